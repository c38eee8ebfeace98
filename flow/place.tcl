# Detailed placement and repair
source [file dirname [info script]]/setup.tcl
puts "$design: detailed placement and repair"
read_constraints $::env(SDC_FILE)
set_routing_layers -signal [join $signal_layers -]
estimate_parasitics -placement
report_worst_slack -max

# Repair slew, capacitance and fanout
repair_electrical -max_utilization $repair_utilization

# Legalize
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Repair setup
repair_timing -setup -repair_tns 100 -max_utilization $repair_utilization
detailed_placement
optimize_mirroring
check_placement -verbose

# Check supplies and constraints
global_connect
check_supplies 1
check_constraints

# Report timing per clock
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > $build/reports/place_paths.txt
report_checks -path_delay min -group_path_count 1 -digits 1 > $build/reports/place_hold.txt
set summary [open $build/reports/place_summary.txt w]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set worst [get_property [find_timing_paths -path_delay max -path_group $name] slack]
  set total 0.0
  foreach path [find_timing_paths -path_delay max -path_group $name -group_path_count 100000 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  puts $summary [format "clock %s wns_ps %.1f tns_ps %.1f" $name $worst $total]
  puts [format "%s: %s worst slack %.1f ps, TNS %.1f ps" $design $name $worst $total]
}

# Count cells and flavours
set cells 0
set slvt 0
set buffers 0
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[regexp {^(BUF|TIE|HB)} [$master getName]]} {
    incr buffers
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $summary "cells $cells"
puts $summary "logic_cells [expr {$cells - $buffers}]"
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "cell_area_um2 %.1f" $area]
close $summary
puts [format "%s: %d cells, %d without buffers and ties, %.1f%% SLVT, %.1f um2" $design \
  $cells [expr {$cells - $buffers}] [expr {100.0 * $slvt / $cells}] $area]
report_design_area

write_db $::env(RESULT)
stage_done "detailed placement and repair"
