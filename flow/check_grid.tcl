# Supply connection check

# Stop the flow when a placed cell or an SRAM is cut off from its supply
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    check_power_grid -net [$net getName]
  }
}
