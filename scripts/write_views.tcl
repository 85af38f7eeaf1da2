# Hand-off views of the routed layout

# Check the inputs
foreach variable {VIEWS_ODB VIEWS_LIBS VIEWS_SDC VIEWS_CORNER VIEWS_RCX_RULES VIEWS_WORK} {
  if {![info exists ::env($variable)] || $::env($variable) eq {}} {
    puts "FAIL $variable is not set"
    exit 2
  }
}
foreach file [concat $::env(VIEWS_ODB) $::env(VIEWS_LIBS) $::env(VIEWS_SDC) $::env(VIEWS_RCX_RULES)] {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 2
  }
}
proc output {variable} {
  if {[info exists ::env($variable)] && $::env($variable) ne {}} {
    return $::env($variable)
  }
  return {}
}
set lib_file [output VIEWS_LIB_FILE]
set lef_file [output VIEWS_LEF_FILE]
set sdc_file [output VIEWS_SDC_FILE]
if {$lib_file eq {} && $lef_file eq {} && $sdc_file eq {}} {
  puts "FAIL none of VIEWS_LIB_FILE, VIEWS_LEF_FILE and VIEWS_SDC_FILE is set"
  exit 2
}
set corner $::env(VIEWS_CORNER)
file mkdir $::env(VIEWS_WORK)

# Load the layout with one corner's libraries
# A session holds one corner only, because a model written with several
# corners loaded takes the slow corner's delays into the fast view.
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
puts "views: [$block getName], corner $corner, [llength [$block getBTerms]] ports"

# Read the constraints with the clocks propagated
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# Extract the corner's parasitics
set spef [file join $::env(VIEWS_WORK) dmc_$corner.spef]
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $spef
read_spef $spef

# Stop if many drivers lack parasitics, since a net without wires looks fast
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "FAIL cannot read the parasitic annotation: $annotation"
  exit 1
}
set net_count [llength [$block getNets]]
puts "views: parasitics from [file tail $::env(VIEWS_RCX_RULES)], $unannotated of $net_count drivers unannotated"

# Outputs that drive no net, such as those of spare cells, have no wires to
# annotate, so they do not count against the extraction.
set open_outputs 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] eq "NULL"} {
      incr open_outputs
    }
  }
}
set unannotated [expr {max(0, $unannotated - $open_outputs)}]
puts "views: $open_outputs outputs drive no net, $unannotated drivers of nets unannotated"
if {$unannotated > 0.01 * $net_count} {
  puts "FAIL $unannotated of $net_count drivers have no parasitics"
  exit 1
}

# Write the timing model
if {$lib_file ne {}} {
  write_timing_model -library_name dmc_$corner -cell_name dmc $lib_file
  puts "views: timing model of $corner in $lib_file"
}

# Write the abstract
if {$lef_file ne {}} {
  write_abstract_lef -bloat_occupied_layers $lef_file
  puts "views: abstract in $lef_file"
}

# Write the constraints as the layout resolves them
if {$sdc_file ne {}} {
  write_sdc $sdc_file
  puts "views: constraints in $sdc_file"
}

puts "VIEWS WRITTEN $corner"
