# SPARE CELLS
if {[info exists ::env(SPARE_REACH)]} {
  source $::env(HAMAL_SCRIPTS)/spares.tcl
}

# SCAN CHAINS
# A level without SCAN_CHAINS keeps its scan ports as the RTL ties them.
if {[info exists ::env(SCAN_CHAINS)]} {
  source $::env(HAMAL_SCRIPTS)/scan_stitch.tcl
} else {
  utl::warn FLW 996 "SCAN_CHAINS is not set, so no scan chains are stitched"
}

# CHECKS
source $::env(HAMAL_SCRIPTS)/check_placed.tcl
