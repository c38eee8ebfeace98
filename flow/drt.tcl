# Detailed route

# Read the slow and fast views
source [file dirname [info script]]/corners.tcl
puts "$design: detailed route"
set route_settings [file join [file dirname [info script]] ${design}_route.tcl]
if {[file exists $route_settings]} {
  source $route_settings
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Route on the global route's guides
# The thread count is pinned, because the router's result depends on it.
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]
set_thread_count $::env(THREADS)
detailed_route -output_drc $build/reports/drt_drc.rpt -output_maze $build/reports/drt_maze.log -drc_report_iter_step 10 -verbose 1

# Check antennas
# The kit has no antenna rules, so a finding means that the technology view is not the one expected.
set antennas [check_antennas -report_file $build/reports/drt_antennas.rpt]
if {$antennas > 0} {
  error "$antennas nets break antenna rules"
}
puts "$design: check_antennas finds no violation"

# Count the router's violations
set violations 0
if {[file exists $build/reports/drt_drc.rpt]} {
  set report [open $build/reports/drt_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "$design: $violations routing violations"

# Keep the database only when it routed clean
# It is written before extraction, which drops the router's patches.
write_db $::env(RESULT).partial
if {$violations > 0} {
  error "$violations routing violations remain, see $build/reports/drt_drc.rpt"
}

# Extract the routed wires for both corners
# The kit has one set of extraction rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/drt.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/reports/drt.spef
}

# Report timing per clock
# Setup is judged at the slow corner, hold at the fast one.
set summary [open $build/reports/drt_summary.txt w]
puts $summary "drc_violations $violations"
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set total 0.0
  foreach path [find_timing_paths -path_delay max -path_group $name -corner slow -group_path_count 100000 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [get_property [find_timing_paths -path_delay max -path_group $name -corner slow] slack]
  set hold [get_property [find_timing_paths -path_delay min -path_group $name -corner fast] slack]
  puts $summary [format "clock %s wns_ps %.1f tns_ps %.1f hold_ps %.1f" $name $worst $total $hold]
  puts [format "%s: %s setup %.1f ps, TNS %.1f ps at slow, hold %.1f ps at fast" $design $name $worst $total $hold]
}
close $summary
report_clock_latency -scenes slow > $build/reports/drt_latency_slow.txt
report_clock_latency -scenes fast > $build/reports/drt_latency_fast.txt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew capacitance fanout} -digits 1 \
  > $build/reports/drt_paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 > $build/reports/drt_hold.txt
report_design_area

file rename -force $::env(RESULT).partial $::env(RESULT)
stage_done "detailed route"
