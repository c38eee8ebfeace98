# Clock trees

# Read the slow and fast views
# Hold is repaired at both corners, so each list is read for its own corner and setup.tcl is left none to read.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
set ::env(LIB_FILES) {}
source [file dirname [info script]]/setup.tcl
puts "$design: clock trees"
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]

# Estimate clock wires as M5
# The platform's clock wire resistance (51 ohm/um) is nearly three times M5's, which makes trees too deep.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Find the net behind a clock port's buffer
proc clock_root {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set output [[$iterm getInst] findITerm Y]
    if {$output ne "NULL"} {
      return [$output getNet]
    }
  }
  return $net
}

# Connect a pin, also on a cell that repair must leave alone
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  if {$net ne ""} {
    $iterm connect $net
  }
  $inst setDoNotTouch $held
}

# List the clock nets below a net, through buffers, and the clock pins that they reach
proc tree_below {net} {
  set nets [list $net]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set output [[$iterm getInst] findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lassign [tree_below [$output getNet]] below_nets below_sinks
      lappend nets {*}$below_nets
      lappend sinks {*}$below_sinks
    } else {
      lappend sinks $iterm
    }
  }
  return [list $nets $sinks]
}

# Read the late arrival of a rising or falling edge at a pin, at one corner, from the clock's own edge
# The caller estimates parasitics again after an edit, and reading the worst slack brings the arrivals up to date.
proc clock_arrival {pin corner {edge rise}} {
  sta::worst_slack_cmd max
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock} [$path tag] -> path_corner clock mark] && $path_corner eq $corner} {
      set source_edge [expr {$mark eq "v" ? "fall" : "rise"}]
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]]
      set latest [expr {$latest eq "" ? $time : max($latest, $time)}]
    }
  }
  $paths finish
  return $latest
}

# Find the timer's pin of an odb pin
proc timer_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Give each clock port's buffer the drive of a root
# BUFx16f stays off the tree builder's list, because the builder skips a net that a listed buffer already drives
# (CTS-0105).
set roots {}
set port_buffers {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set root [clock_root [get_name $source]]
    set driver [$root getFirstOutput]
    if {$driver ne "NULL"} {
      [$driver getInst] swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
      dict set port_buffers [$driver getInst] [[$driver getInst] getLocation]
    }
    lappend roots $root
  }
}

# Take the clock gates off their roots
# Each gate gets its own tree and is hung back on its clock's register tree where the arrival matches the gate's
# own insertion delay, so gated and free registers arrive together.
set gates {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {[string match ICG* [[$inst getMaster] getName]] && [lsearch $roots [$clock_pin getNet]] >= 0} {
    dict set gates $inst [$clock_pin getNet]
    reconnect $clock_pin ""
  }
}
set gated_nets [lmap inst [dict keys $gates] {[$inst findITerm GCLK] getNet}]
puts "$design: [dict size $gates] clock gates taken off their roots"

# Take the capture flops off the rx tree
# They get their own spine once the tree is built, so the tree builder must not cluster them.
set capture_pins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$capture_rise_pattern ne "" &&
      ([string match $capture_rise_pattern $name] || [string match $capture_fall_pattern $name])} {
    lappend capture_pins [$inst findITerm CLK]
  }
}
if {[llength $capture_pins] != $capture_flops} {
  error "found [llength $capture_pins] capture flops, planned $capture_flops"
}
if {$capture_pins ne ""} {
  set rx_root [[lindex $capture_pins 0] getNet]
  foreach pin $capture_pins {
    reconnect $pin ""
  }
  puts "$design: [llength $capture_pins] capture flops taken off [$rx_root getName]"
}

# Build the register trees and one tree behind each gate
# Wide rules go on the trunks after repair, since repair_timing can stop on a tree built with them (ODB-0445).
clock_tree_synthesis -clk_nets [join [lmap net [concat $roots $gated_nets] {$net getName}]] \
  -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
  -repair_clock_nets -apply_ndr none

# Return the port buffers to their pins
# The tree builder moves the driver of a net that it is given by name to the tree's root.
dict for {inst location} $port_buffers {
  $inst setLocation {*}$location
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the gated and free registers of each root
# Every gate hangs on its root beside the free tree's top buffers. The latest group at the start, the free
# registers or the registers behind one gate, sets the target, and each group that arrives more than 12 ps before
# it gets one more buffer in front of its gate or top buffers, until none does. A buffer adds about 24 ps, so the
# target stays fixed: a moving one would chase the latest group upwards.
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set pad_count 0
proc mean_arrival {nets} {
  set arrivals {}
  foreach net $nets {
    foreach sink [lindex [tree_below $net] 1] {
      lappend arrivals [clock_arrival [timer_pin $sink] slow]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
foreach root [lsort -unique [dict values $gates]] {
  set groups [dict create free {}]
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      dict lappend groups free $iterm
    }
  }
  dict for {gate net} $gates {
    if {$net eq $root} {
      reconnect [$gate findITerm CLK] $root
      dict set groups [$gate getName] [list [$gate findITerm CLK]]
    }
  }
  for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set means {}
    dict for {name iterms} $groups {
      dict set means $name [mean_arrival [lmap iterm $iterms {[[$iterm getInst] findITerm [expr {$name eq "free" ? "Y" : "GCLK"}]] getNet}]]
    }
    if {$round == 1} {
      set target [tcl::mathfunc::max {*}[dict values $means]]
    }
    set early [dict keys [dict filter $means script {name mean} {expr {$mean < $target - 12}}]]
    puts [format "%s: %s round %d, groups from %.1f to %.1f ps for %.1f ps, %d early" $design [$root getName] \
      $round [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $target \
      [llength $early]]
    if {$early eq ""} {
      break
    }
    foreach name $early {
      set iterms [dict get $groups $name]
      set net [[lindex $iterms 0] getNet]
      lassign [[lindex $iterms 0] getAvgXY] -> x y
      set pad [odb::dbInst_create $block $pad_master "clock_pad_[incr pad_count]"]
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      set pad_net [odb::dbNet_create $block "[$pad getName]_clk"]
      $pad_net setSigType CLOCK
      [$pad findITerm A] connect $net
      [$pad findITerm Y] connect $pad_net
      foreach iterm $iterms {
        reconnect $iterm $pad_net
      }
    }
  }
}
puts "$design: $pad_count balancing buffers"

# Drive the capture row from a spine buffer at its middle
# The buffer sits one row above the capture rows, under the rx_clk pin, and the flops of both edges hang on
# its one net, so the pin-to-CK delay differs across the row only by the spine's wire.
if {$capture_pins ne ""} {
  set pin_box [[$block findBTerm rx_clk] getBBox]
  set capture_top 0
  foreach pin $capture_pins {
    set capture_top [expr {max($capture_top, [[[$pin getInst] getBBox] yMax])}]
  }
  set spine [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] rx_capture_spine]
  $spine setLocation [$pin_box xCenter] $capture_top
  $spine setPlacementStatus PLACED
  set spine_net [odb::dbNet_create $block rx_capture_clk]
  $spine_net setSigType CLOCK
  [$spine findITerm A] connect $rx_root
  [$spine findITerm Y] connect $spine_net
  foreach pin $capture_pins {
    reconnect $pin $spine_net
  }
  puts "$design: [llength $capture_pins] capture flops on [$spine_net getName], driven from [$rx_root getName]"
}
detailed_placement
estimate_parasitics -placement

# Regroup each scan chain by clock leaf
# A scan link between two leaves of the tree sees the derate on both unshared branches, and nearly every link
# then needed a hold buffer. Within each run of flops on one clock edge the flops are grouped by the net on their
# clock pin, in the order in which the chain first reaches each net. The first and last flop of every run keep
# their places, so the chain's head, its edge order and its end stay as stitched.
foreach chain $scan_chains {
  set index [lindex $chain 1]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set order {}
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI" && [lsearch $order $inst] < 0} {
        lappend order $inst
        set next [[$inst findITerm QN] getNet]
      } elseif {[llength $order] == 0 && [[$inst getMaster] getType] eq "CORE" && [$inst findITerm Y] ne "NULL"} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  set runs {}
  foreach inst $order {
    set edge [string index [[$inst getMaster] getName] 3]
    if {$runs eq "" || [lindex $runs end 0] ne $edge} {
      lappend runs [list $edge {}]
    }
    lset runs end 1 [concat [lindex $runs end 1] [list $inst]]
  }
  set regrouped {}
  foreach run $runs {
    set flops [lindex $run 1]
    if {[llength $flops] < 3} {
      lappend regrouped {*}$flops
      continue
    }
    set leaves {}
    foreach inst [lrange $flops 1 end-1] {
      dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
    lappend regrouped [lindex $flops 0] {*}[concat {*}[dict values $leaves]] [lindex $flops end]
  }
  set links 0
  for {set position 1} {$position < [llength $regrouped]} {incr position} {
    set inst [lindex $regrouped $position]
    set previous [[[lindex $regrouped [expr {$position - 1}]] findITerm QN] getNet]
    if {[[$inst findITerm SI] getNet] ne $previous} {
      reconnect [$inst findITerm SI] $previous
      incr links
    }
  }
  set crossings 0
  for {set position 1} {$position < [llength $regrouped]} {incr position} {
    if {[[[lindex $regrouped $position] findITerm CLK] getNet] ne [[[lindex $regrouped [expr {$position - 1}]] findITerm CLK] getNet]} {
      incr crossings
    }
  }
  puts "$design: chain $index, [llength $regrouped] flops in [llength $runs] edge runs, $links links moved, $crossings links between clock nets"
}

# Time against the built tree
# The constraints are read again, so port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scenes slow
report_clock_latency -scenes fast

# Repair setup, then hold at both corners
repair_timing -setup -repair_tns 100 -max_utilization [expr {100 * $place_density}]
repair_timing -hold -hold_margin 5 -max_utilization [expr {100 * $place_density}]
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Widen and space the trunks
# A trunk net drives only clock buffers, no register.
create_ndr -name clock_trunk -width {*2} -spacing {*2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getITermCount] < 2} {
    continue
  }
  set sinks 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
      } else {
        incr sinks
      }
    }
  }
  if {$sinks == 0 && $buffers > 0} {
    $net setNonDefaultRule $trunk_rule
    incr trunks
  }
}
puts "$design: $trunks trunk nets on the wide rule"

# Check supplies and constraints
global_connect
check_supplies 1
check_constraints

# Report timing per clock
# Setup is judged at the slow corner, hold at the fast one.
set summary [open $build/reports/cts_summary.txt w]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set setup [find_timing_paths -path_delay max -path_group $name -corner slow -group_path_count 100000 -slack_max 0]
  set total 0.0
  foreach path $setup {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [get_property [find_timing_paths -path_delay max -path_group $name -corner slow] slack]
  set hold [get_property [find_timing_paths -path_delay min -path_group $name -corner fast] slack]
  puts $summary [format "clock %s wns_ps %.1f tns_ps %.1f hold_ps %.1f" $name $worst $total $hold]
  puts [format "%s: %s setup %.1f ps, TNS %.1f ps at slow, hold %.1f ps at fast" $design $name $worst $total $hold]
}
report_clock_latency -scenes slow > $build/reports/cts_latency_slow.txt
report_clock_latency -scenes fast > $build/reports/cts_latency_fast.txt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew capacitance fanout} -digits 1 \
  > $build/reports/cts_paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 > $build/reports/cts_hold.txt

# Estimate the capture skew at each corner
# The offset of an input is its pin-to-D delay less the rx_clk pin-to-CK delay of its flop. The clock side is the
# late arrival of the flop's active edge at that corner.
if {$capture_pins ne ""} {
  foreach corner {slow fast} {
    set offsets {}
    foreach cell [get_cells [list $capture_rise_pattern $capture_fall_pattern]] {
      set edge [expr {[string match $capture_fall_pattern [get_full_name $cell]] ? "fall" : "rise"}]
      foreach pin [get_pins -of_objects $cell] {
        set flop_pin([get_property $pin lib_pin_name]) $pin
      }
      set points [get_property [find_timing_paths -to $flop_pin(D) -path_delay max -corner $corner] points]
      set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      lappend offsets [expr {$data - [clock_arrival $flop_pin(CLK) $corner $edge]}]
    }
    set spread [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]
    puts $summary [format "capture_spread_%s_ps %.1f" $corner $spread]
    puts [format "%s: capture offsets at %s from %.1f to %.1f ps, spread %.1f ps" $design $corner \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $spread]
  }
}
close $summary

write_db $::env(RESULT)
stage_done "clock trees"
