# Tie cell padding

# Keep one site free on both sides of every tie cell, because a conb_1
# that abuts some cells breaks the npc.2 spacing rule.
set tie_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [lsearch -exact $tie_masters [$master getName]] >= 0} {
    continue
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      if {[$mterm getIoType] eq "INPUT"} {
        incr inputs
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        incr outputs
      }
    }
  }
  if {$inputs == 0 && $outputs > 0} {
    lappend tie_masters [$master getName]
  }
}
if {$tie_masters ne {}} {
  set_placement_padding -masters $tie_masters -left 1 -right 1
}
