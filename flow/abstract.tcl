# Partition views
# The constraints are read without set_driving_cell, because write_timing_model would count the clock port's
# driver into every arc.
set ::cfe_no_driver 1
source [file dirname [info script]]/setup.tcl
puts "$design: abstract views"
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# Write the timing model at the slow corner
# write_timing_model adds the clock source latency to the arcs, so it is taken out first.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_slow -cell_name $design $build/${design}_slow.lib.raw

# Drop the clock pin's tree-path arcs
# The placed partition has no clock tree yet, and these arcs time its unbuffered clock net (over a nanosecond),
# so the view is left with ideal clocks like the rest of this stage.
set handle [open $build/${design}_slow.lib.raw r]
set lines [split [read $handle] \n]
close $handle
set kept {}
set group {}
set depth 0
foreach line $lines {
  if {$depth == 0 && [regexp {^\s*timing\(\) \{} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  if {$depth > 0} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0 && ![regexp {clock_tree_path} [join $group]]} {
      lappend kept {*}$group
    }
    continue
  }
  lappend kept $line
}
set handle [open $build/${design}_slow.lib w]
puts -nonewline $handle [join $kept \n]
close $handle
file delete $build/${design}_slow.lib.raw
puts "wrote $build/${design}_slow.lib"

# Write the abstract
write_abstract_lef -bloat_occupied_layers $build/$design.lef
puts "wrote $build/$design.lef"
stage_done "abstract views"
