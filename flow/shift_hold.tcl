# Hold repair in the shift mode

# The other stages time the functional constraints, so the scan paths and the ports' shift budgets get their hold
# repair here, in a session of its own: the two modes' constraints cannot be swapped in one session, since
# OpenSTA can neither remove an exception nor safely unset an input delay that has a reference pin, and the
# reset pins kept the shift mode's 5 ns input delay under the functional constraints. The functional stages that
# follow repair hold at both corners again, with the same margin.
source [file dirname [info script]]/corners.tcl
puts "$design: shift-mode hold"
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Report the worst hold per clock at each corner
proc report_hold {when} {
  global design
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set slacks {}
    foreach corner {slow fast} {
      set path [find_timing_paths -path_delay min -path_group $name -corner $corner]
      lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    }
    puts [format "%s: shift %s %s hold %s ps at slow, %s ps at fast" $design $when $name {*}$slacks]
  }
}
report_hold before

# Repair, legalize and check
# A level may keep the cells that this stage adds: the functional stages after it neither time the shift mode nor
# keep its hold cells, and route-13's global route removed one of the two on rx_data1[0], which left 58 rx
# endpoints below zero in shift mode at FF after routing.
set before [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
repair_hold -hold_margin $hold_margin -max_utilization $repair_utilization
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_hold after
report_checks -path_delay min -corner slow -group_path_count 3 -digits 1 > $build/reports/shift_hold_slow.txt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 > $build/reports/shift_hold_fast.txt

global_connect
# The kept cells are marked once their supplies are joined, since global_connect skips a cell marked dont_touch.
if {[info exists keep_shift_hold] && $keep_shift_hold} {
  set known [dict create {*}[concat {*}[lmap name $before {list $name 1}]]]
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $known [$inst getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "$design: $kept shift-mode hold cells kept through the later repairs"
}
check_supplies 1
write_db $::env(RESULT)
stage_done "shift-mode hold"
