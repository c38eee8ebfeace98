# Hand-off views

# Read one corner's views
# Each timing view is written in a session of its own corner, since with several loaded the fast view got the
# slow clock-to-output. The constraints skip set_driving_cell, which write_timing_model would count into every arc.
set ::cfe_no_driver 1
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set corner $::env(CORNER)
set suffix [dict get {slow ss typical tt fast ff} $corner]
set views $build/views
file mkdir $views
puts "$design: views at the $corner corner"

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/views_$corner.spef

# Time against the built tree
# The parasitics are read again after the constraints, because a load set after them is timed wrongly otherwise.
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build/reports/views_$corner.spef
report_worst_slack -max
report_worst_slack -min
report_clock_latency

# Write the timing model
# write_timing_model adds the clock source latency to the arcs, so it is taken out first. A view to be refined is
# written aside, and refined once the reports below have read the session's own constraints.
set_clock_latency -source 0 [all_clocks]
set view $views/${design}_$suffix.lib
write_timing_model -library_name ${design}_$suffix -cell_name $design $view.raw

# Write the views that do not depend on the corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  # The copies take the current time, since make would otherwise find them older than their stamp.
  file copy -force $build/final.v $views/$design.v
  file copy -force $build/reports/views_$corner.spef $views/$design.spef
  foreach mode {func shift} {
    file copy -force constraints/$design.$mode.sdc $views/$design.$mode.sdc
  }
  foreach file [list $design.v $design.spef $design.func.sdc $design.shift.sdc] {
    file mtime $views/$file [clock seconds]
  }
  puts "wrote $views/$design.lef, .v, .spef and the constraints of both modes"
}

# Report the capture skew
# The offset of an input is its pin-to-D delay less the rx_clk pin-to-CK delay of its flop, each taken late.
if {$capture_rise_pattern ne ""} {
  set offsets {}
  foreach cell [get_cells [list $capture_rise_pattern $capture_fall_pattern]] {
    set edge [expr {[string match $capture_fall_pattern [get_full_name $cell]] ? "fall" : "rise"}]
    foreach pin [get_pins -of_objects $cell] {
      set flop_pin([get_property $pin lib_pin_name]) $pin
    }
    set points [get_property [find_timing_paths -to $flop_pin(D) -path_delay max] points]
    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set edge_time [sta::time_sta_ui [[sta::find_clock rx_clk] time $edge]]
    set clock [expr {[get_property $flop_pin(CLK) arrival_max_$edge] - $edge_time}]
    lappend offsets [list [expr {$data - $clock}] [get_full_name $cell] $data $clock]
  }
  set report [open $build/reports/capture_skew_$corner.txt w]
  puts $report "# Capture offsets of $design at the $corner corner, in ps, written by flow/views.tcl"
  foreach item [lsort -real -index 0 $offsets] {
    puts $report [format "%-34s data %6.1f clock %6.1f offset %6.1f" [lindex $item 1] [lindex $item 2] [lindex $item 3] [lindex $item 0]]
  }
  set spread [expr {[lindex [lsort -real -index 0 $offsets] end 0] - [lindex [lsort -real -index 0 $offsets] 0 0]}]
  puts $report [format "spread %.1f" $spread]
  close $report
  puts [format "%s: capture spread %.1f ps at the %s corner" $design $spread $corner]
}

# Refine the timing model
# The refinement changes the session's constraints (derates, uncertainty, input delays and slews), so it comes last.
# It writes the early view, which the top's flow and sign-off read as the one view a corner, and the late view;
# the hand-off gives the two as the minimum and maximum library of the corner. VIEW_LATE_DERATE is the late
# derate that the top puts on the partition's early view, or empty for the top's views, and VIEW_KEPT_INPUTS the
# inputs whose figures stay as written.
source [file dirname [info script]]/view_model.tcl
set view_model::kept_pins $::env(VIEW_KEPT_INPUTS)
set late_view $views/${design}_${suffix}_late.lib
puts [view_model::refine $view.raw $view $late_view $::env(VIEW_LATE_DERATE)]
file delete $view.raw
puts "wrote $view and $late_view"
stage_done "views at the $corner corner"
