# Spare groups before detailed placement

# Add the spare groups of release 1.1 at their centres
# Detailed placement then legalizes each group around its centre. The cells
# are kept from repair, which would otherwise see unused logic.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] eco spares.tcl]
foreach inst $::spare_cells {
  $inst setDoNotTouch 1
}

# Pad the tie cells, the spare groups' included
source [file join [file dirname [info script]] padding.tcl]
