# Timing ECO on the routed database

# Read the slow and fast views
source [file dirname [info script]]/corners.tcl
puts "$design: timing ECO"
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]
set_thread_count $::env(THREADS)

# Time the routed wires at both corners with the detailed route's extraction
# The database is not extracted here: extraction drops the router's patches, and a database written after it
# left five M2 shapes out of the top's GDS (route-5, sign-off lvs).
foreach corner {slow fast} {
  read_spef -corner $corner $build/reports/drt.spef
}

# Count the misses that the ECO repairs
proc worst {delay corner} {
  return [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay $delay -corner $corner] {
    get_property $path slack
  }]]
}
proc misses {} {
  set setup [worst max slow]
  set hold [expr {min([worst min slow], [worst min fast])}]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  return [list $setup $hold $electrical]
}

# Swap cells between Vt flavours on the routed layout
# The flavours of a cell share its outline and pins, so the wires stand as routed and the extracted parasitics
# still hold. Repair by new, moved or resized cells needs the nets routed again, and routing every net again
# took the top's worst setup from +50.1 ps after such a repair to -19.2 ps (route-4) and to -41.1 ps (scratch
# trial), and its worst hold from +10 ps to -7.4 and -6.3 ps; routing only the touched nets in a new session
# routed every net over the old wires (1.9 million markers). Clock gates and cells that repair must leave alone
# keep their flavour, and so does the clock tree, which no timing path passes through.
# RVT is taken only by flops, buffers and inverters, the kinds whose RVT views the flow reads, and only for hold:
# a path of buffers from an input port, all LVT already, missed hold by 0.18 ps at SS in route-5.
proc flavour_of {inst to} {
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name] || [$inst isDoNotTouch] || [$inst getPlacementStatus] eq "FIRM" ||
      ![regexp {^(.*_ASAP7_75t_)(L|SL|R)$} $name -> stem from] || $from eq $to ||
      ($to eq "R" && ![regexp {^(SDF|DFF|BUF|HB|INV)} $name]) || [get_lib_cells -quiet */$stem$to] eq ""} {
    return NULL
  }
  return [[ord::get_db] findMaster $stem$to]
}
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set cell [[get_property $point pin] instance]
    if {$cell ne "NULL" && $cell ne ""} {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL"} {
        lappend cells $inst
      }
    }
  }
  return [lsort -unique $cells]
}

# Speed up the cells of every setup path below the target, in rounds, until none is left or no cell can change
# The cells are gathered before any swap, since a swap leaves the timer's paths stale.
proc swap_for_setup {target} {
  set swapped 0
  for {set round 1} {$round <= 10} {incr round} {
    set changed 0
    set cells {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max $target] {
      lappend cells {*}[path_cells $path]
    }
    foreach inst [lsort -unique $cells] {
      set master [flavour_of $inst SL]
      if {$master ne "NULL"} {
        $inst swapMaster $master
        incr changed
      }
    }
    incr swapped $changed
    if {$changed == 0} {
      break
    }
  }
  return $swapped
}

# Slow down the cells of every hold path below the target whose setup slack stays above the setup target: SLVT
# cells to LVT, LVT flops, buffers and inverters to RVT. The capture flop keeps its flavour, since an RVT flop holds longer. Up to five
# paths an endpoint are read, in rounds, since another register's path takes over once the worst is slowed.
# The cells are gathered before any swap, since a swap leaves the timer's paths stale.
proc swap_for_hold {target setup_target} {
  set swapped 0
  set tried {}
  for {set round 1} {$round <= 5} {incr round} {
    set cells {}
    foreach corner {fast slow} {
      foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 10000 -endpoint_path_count 5 \
          -slack_max $target] {
        set endpoint [sta::sta_to_db_inst [[get_property [lindex [get_property $path points] end] pin] instance]]
        lappend cells {*}[lmap inst [path_cells $path] {expr {$inst eq $endpoint ? [continue] : $inst}}]
      }
    }
    set changed 0
    foreach inst [lsort -unique $cells] {
      if {[lsearch -exact $tried $inst] >= 0} {
        continue
      }
      lappend tried $inst
      set master [flavour_of $inst L]
      if {$master eq "NULL"} {
        set master [flavour_of $inst R]
      }
      if {$master eq "NULL"} {
        continue
      }
      set old [$inst getMaster]
      $inst swapMaster $master
      if {[worst_through $inst] < $setup_target} {
        $inst swapMaster $old
      } else {
        incr changed
      }
    }
    incr swapped $changed
    if {$changed == 0} {
      break
    }
  }
  return $swapped
}
proc worst_through {inst} {
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        error "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      set paths [find_timing_paths -path_delay max -corner slow -through $pin]
      foreach path $paths {
        set slack [expr {min($slack, [get_property $path slack])}]
      }
    }
  }
  return $slack
}

# Speed up the drivers of pins over the slew limit at either corner
proc swap_for_slew {} {
  set swapped 0
  foreach corner {slow fast} {
    utl::teeStringBegin
    report_check_types -max_slew -corner $corner -violators -digits 1
    set log [utl::teeStringEnd]
    foreach {match name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $log] {
      set pin [get_pins [string map {[ \\[ ] \\]} $name]]
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set cell [$driver instance]
        if {$cell eq "NULL" || $cell eq ""} {
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        set master [flavour_of $inst SL]
        if {$master ne "NULL"} {
          $inst swapMaster $master
          incr swapped
        }
      }
    }
  }
  return $swapped
}

lassign [misses] setup hold electrical
puts [format "%s: before the ECO, setup %.1f ps, hold %.1f ps, %d slew and capacitance misses" $design \
  $setup $hold $electrical]

# Swap flavours against the level's margins: setup first, then slew, then hold without giving setup back
# ECO_TO_MARGINS=1 runs the swaps wherever a figure lies below its margin, and 0 only where one is negative. The
# top repairs to its margins: on route-8's routed top it took setup from +5.3 to +29.9 ps with 258 cells to SLVT
# (scratch trial). The partition repairs only misses, so that its routed layout stands as signed off.
if {![info exists ::env(ECO_TO_MARGINS)] || $::env(ECO_TO_MARGINS) ni {0 1}} {
  error "eco: set ECO_TO_MARGINS to 0 or 1"
}
if {$::env(ECO_TO_MARGINS)} {
  set repair [expr {$setup < $setup_margin || $hold < $hold_margin || $electrical > 0}]
} else {
  set repair [expr {$setup < 0 || $hold < 0 || $electrical > 0}]
}
if {$repair} {
  set to_slvt [swap_for_setup $setup_margin]
  incr to_slvt [swap_for_slew]
  set to_lvt [swap_for_hold $hold_margin $setup_margin]
  lassign [misses] setup hold electrical
  puts [format "%s: %d cells to SLVT and %d slower; after the ECO, setup %.1f ps, hold %.1f ps, %d slew and capacitance misses" \
    $design $to_slvt $to_lvt $setup $hold $electrical]
  check_supplies 1
  write_db $::env(RESULT)
} else {
  puts "$design: nothing to repair"
  file copy -force $::env(INPUT) $::env(RESULT)
  # The copy takes the current time, since make would otherwise find it older than its stamp and run the stage
  # again on every call.
  file mtime $::env(RESULT) [clock seconds]
}

# Report timing per clock
set summary [open $build/reports/eco_summary.txt w]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set worst [get_property [find_timing_paths -path_delay max -path_group $name -corner slow] slack]
  set hold [get_property [find_timing_paths -path_delay min -path_group $name -corner fast] slack]
  puts $summary [format "clock %s wns_ps %.1f hold_ps %.1f" $name $worst $hold]
}
puts $summary "electrical_misses $electrical"
close $summary
report_checks -path_delay min -corner slow -group_path_count 3 -digits 1 > $build/reports/eco_hold_slow.txt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 > $build/reports/eco_hold_fast.txt
stage_done "timing ECO"
