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

# Move the buffer of each partition pin on a partition's south edge into the strip under it
# Each buffer between a top input and such a pin goes right under the pin, and legalization puts it in the strip's
# rows, which the global placer kept clear.
if {$partition_strip > 0} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set partitions [partition_instances]
  set moved 0
  foreach inst [$block getInsts] {
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {![string match BUF* [[$inst getMaster] getName]] || $input eq "NULL" || $output eq "NULL" ||
        [$input getNet] eq "NULL" || [$output getNet] eq "NULL" || [llength [[$input getNet] getBTerms]] == 0} {
      continue
    }
    set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [lsearch $partitions [[lindex $loads 0] getInst]] < 0} {
      continue
    }
    lassign [[lindex $loads 0] getAvgXY] -> x y
    set box [[[lindex $loads 0] getInst] getBBox]
    if {$y > ([$box yMin] + [$box yMax]) / 2} {
      continue
    }
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {[$core yMin] + $row_height}]
    incr moved
  }
  puts "$design: $moved buffers of partition pins moved into the strip"
}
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
