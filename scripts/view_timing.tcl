# Ports and clock-to-output delays of a timing view

# Check the inputs
foreach variable {VIEW_LIB VIEW_PORTS VIEW_NETLIST} {
  if {![info exists ::env($variable)] || $::env($variable) eq {}} {
    puts "FAIL $variable is not set"
    exit 2
  }
  if {![file readable $::env($variable)]} {
    puts "FAIL cannot read $::env($variable)"
    exit 2
  }
}

# Read the view
read_liberty $::env(VIEW_LIB)
set cells [get_lib_cells -quiet */dmc]
if {[llength $cells] != 1} {
  puts "FAIL [file tail $::env(VIEW_LIB)] holds [llength $cells] cells named dmc"
  exit 1
}
set library [get_name [get_property $cells library]]
puts "VIEW library $library"

# Compare the ports with the layout's
set ports [open $::env(VIEW_PORTS)]
set port_count 0
while {[gets $ports line] >= 0} {
  lassign $line name direction
  incr port_count
  set lib_pin [get_lib_pins -quiet "$library/dmc/$name"]
  if {![llength $lib_pin]} {
    puts "PORT MISSING $name"
  } elseif {[get_property $lib_pin direction] ne $direction} {
    puts "PORT DIRECTION $name [get_property $lib_pin direction] $direction"
  }
}
close $ports
puts "VIEW ports $port_count"

# Instantiate the view with every port at the top
read_verilog $::env(VIEW_NETLIST)
link_design views_top

# Clock every clock pin at its port, with the clock tree of the model
set clock_names {}
foreach lib_pin [get_lib_pins $library/dmc/*] {
  if {[get_property $lib_pin is_clock]} {
    set name [get_name $lib_pin]
    create_clock -name $name -period 10.0 [get_ports $name]
    lappend clock_names $name
  }
}
set_propagated_clock [all_clocks]
puts "VIEW clocks [lsort $clock_names]"

# Report the latest and earliest arrival at every clocked output
set timed 0
foreach port [get_ports -filter "direction == output" *] {
  set arrival {}
  set clock {}
  foreach side {max min} {
    set ends [find_timing_paths -unconstrained -to $port -path_delay $side]
    if {![llength $ends]} {
      break
    }
    set end [lindex $ends 0]
    set start_clock [get_property $end startpoint_clock]
    if {$start_clock eq {}} {
      break
    }
    set clock [get_name $start_clock]
    lappend arrival [get_property [lindex [get_property $end points] end] arrival]
  }
  if {[llength $arrival] == 2} {
    puts [format "ARRIVAL %s %s %.4f %.4f" [get_full_name $port] $clock {*}$arrival]
    incr timed
  }
}
puts "VIEW clocked_outputs $timed"
puts "VIEW DONE"
