# Hold padding of the lane inputs

# Pad each lane input on its own net, ahead of the hold repair
# Every lane input is timed from its lane clock at the pin with a 0 ns
# minimum, and the lane's tree reaches the elastic buffer 0.5 to 0.6 ns later
# at the fast corner, so every end of one input misses hold by about as much.
# Left to the repair, a data bit's padding went after the select in front of
# each elastic-buffer flop, which the valid's write enable passes too, and
# its 0.5 ns at the fast corner cost the valid's path 1.6 ns at the slow one.
# Pads between the port and its port buffer delay every end of that input
# once and no other path. With plain buffers and with delay cells alike, each
# ns of hold at the fast corner costs about three at the slow one, but a
# buffer's step of about 0.05 ns stops near the need, where the repair's
# 0.38 ns dlygate4sd3_1 overshoots it by most of a step. A clkdlybuf4s50_1,
# the kit's delay cell with the least setup lost for each ns of hold, is taken
# only where the need covers its whole step and the setup left after it stays
# over the reserve, as on the data bits, and plain buffers take the rest.
# Padding stops where the input's setup slack at the slow corner would fall
# under the reserve, and the repair pads what is left. The reserve covers the
# 0.08 ns that the lane inputs lost from the tree to global routing in the
# trial, with room for routing.
set lane_pad_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__buf_1}
set lane_setup_reserve 0.5
set lane_pads_per_input 12

# Hold gained at fast and setup lost at slow by each pad, as last measured
set pad_hold_step [dict create sky130_fd_sc_hd__clkdlybuf4s50_1 0.30 sky130_fd_sc_hd__buf_1 0.045]
set pad_setup_step [dict create sky130_fd_sc_hd__clkdlybuf4s50_1 0.85 sky130_fd_sc_hd__buf_1 0.15]

proc port_slack {port delay scene} {
  set worst {}
  foreach end [find_timing_paths -from $port -path_delay $delay -scenes $scene -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set block [ord::get_db_block]
set lane_pads 0
set lane_ports_padded 0
set margin $::env(HOLD_SLACK_MARGIN)
foreach port [get_ports -regexp {lane[0-9]+_(valid|data.*)}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set hold [port_slack $port min fast]
  set setup [port_slack $port max slow]
  if {$hold eq {} || $setup eq {} || $hold >= $margin} {
    continue
  }
  set pads {}
  while {$hold < $margin && [llength $pads] < $lane_pads_per_input} {
    set cell {}
    foreach candidate $lane_pad_cells {
      set fits [expr {$setup - [dict get $pad_setup_step $candidate] >= $lane_setup_reserve}]
      set whole [expr {$candidate eq [lindex $lane_pad_cells end] || [dict get $pad_hold_step $candidate] <= $margin - $hold}]
      if {$fits && $whole} {
        set cell $candidate
        break
      }
    }
    if {$cell eq {}} {
      break
    }
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    insert_buffer -load_pins $loads -buffer_cell $cell \
      -buffer_name lane_hold_pad$lane_pads -net_name lane_hold_net$lane_pads
    incr lane_pads
    lappend pads [string map {sky130_fd_sc_hd__ {}} $cell]
    set next_hold [port_slack $port min fast]
    set next_setup [port_slack $port max slow]
    dict set pad_hold_step $cell [expr {max(0.01, $next_hold - $hold)}]
    dict set pad_setup_step $cell [expr {max(0.0, $setup - $next_setup)}]
    set hold $next_hold
    set setup $next_setup
  }
  if {[llength $pads]} {
    incr lane_ports_padded
    puts [format "Lane input %s: pads %s, hold %.3f ns at fast, setup %.3f ns at slow" \
      [get_full_name $port] [join $pads] $hold $setup]
  }
}
estimate_parasitics -placement
puts "Lane inputs padded: $lane_ports_padded, with $lane_pads cells"
