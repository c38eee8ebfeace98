# Global placement
source [file dirname [info script]]/setup.tcl
puts "$design: global placement"
read_constraints $::env(SDC_FILE)

# Set routing layers
set_routing_layers -signal [join $signal_layers -]

# Keep repair off the capture row
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 1
  }
}

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(RESULT).partial

# Check that the placement legalizes onto the grid
# The trial legalization is thrown away, so scan stitching starts from the global placement. The endpoints are
# checked once the chains are stitched.
detailed_placement
check_placement -verbose
global_connect
check_supplies 1

file rename -force $::env(RESULT).partial $::env(RESULT)
stage_done "global placement"
