# Power recovery on the routed database

# Read the slow and fast views
source [file dirname [info script]]/corners.tcl
puts "$design: power recovery"
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

# Time the routed wires at both corners with the detailed route's extraction
# A flavour swap keeps a cell's outline and pins, so the wires and the extraction stand.
foreach corner {slow fast} {
  read_spef -corner $corner $build/reports/drt.spef
}

# Measure setup, hold, electrical misses, SLVT cells and leakage
proc worst {delay corner} {
  return [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay $delay -corner $corner] {
    get_property $path slack
  }]]
}
proc state {} {
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  return [list [worst max slow] [expr {min([worst min slow], [worst min fast])}] $electrical $slvt]
}

# Find the cells that may change
# Only SLVT logic and buffers on data paths go back to LVT. The clock network keeps its cells, since a swap there
# moves insertion delay, skew and the SRAMs' clock advance, and so do cells that repair must leave alone, the port
# buffers and the cells on the rx pins' paths, which set the capture skew.
proc candidates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)SL$} $name -> stem] || [string match ICG* $name] || [$inst isDoNotTouch] ||
        [$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    set skip 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
        set skip 1
        break
      }
    }
    if {!$skip} {
      lappend found $inst [[ord::get_db] findMaster ${stem}L]
    }
  }
  return $found
}

# Collect the cells of every setup path below a slack at SS
# A slower cell only lengthens hold paths, so they are not read.
proc cells_below {slack} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 10 \
      -slack_max $slack] {
    foreach point [get_property $path points] {
      set cell [[get_property $point pin] instance]
      if {$cell ne "NULL" && $cell ne ""} {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL"} {
          dict set cells $inst 1
        }
      }
    }
  }
  return $cells
}

lassign [state] setup hold electrical slvt
lassign [list $setup $hold $electrical] setup_before hold_before electrical_before
puts [format "%s: before recovery, setup %.1f ps, hold %.1f ps, %d slew and capacitance misses, %d SLVT cells" \
  $design $setup $hold $electrical $slvt]
set report [open $build/reports/recover.txt w]
puts $report [format "before setup_ps %.1f hold_ps %.1f electrical %d slvt %d" $setup $hold $electrical $slvt]

# Swap SLVT cells back to LVT off the critical paths, then undo the swaps on paths that fall below the margin
# A cell is swapped when the worst setup slack through its output lies a guard above the margin. The guard covers
# what the swaps of one path cost it together; a path that still falls below the margin gets its swaps undone,
# in rounds, since undoing one path's swaps can leave another below it.
set guard 10.0
set swapped {}
set found [candidates]
foreach {inst master} $found {
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
      }
    }
  }
  if {$slack >= $recover_margin + $guard} {
    dict set swapped $inst [$inst getMaster]
    $inst swapMaster $master
  }
}
puts "$design: [dict size $swapped] of [expr {[llength $found] / 2}] SLVT cells to LVT at first"
for {set round 1} {$round <= 10} {incr round} {
  set undone 0
  dict for {inst cell} [cells_below $recover_margin] {
    if {[dict exists $swapped $inst]} {
      $inst swapMaster [dict get $swapped $inst]
      dict unset swapped $inst
      incr undone
    }
  }
  lassign [state] setup hold electrical slvt
  puts [format "%s: round %d undid %d swaps, setup %.1f ps, hold %.1f ps, %d slew and capacitance misses" \
    $design $round $undone $setup $hold $electrical]
  if {$undone == 0} {
    break
  }
}

# Undo the swaps whose slower edges break a slew or capacitance limit
if {$electrical > $electrical_before} {
  foreach corner {slow fast} {
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -corner $corner -violators -digits 1
    set log [utl::teeStringEnd]
    foreach {match name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $log] {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [$driver instance]]
        if {$inst ne "NULL" && [dict exists $swapped $inst]} {
          $inst swapMaster [dict get $swapped $inst]
          dict unset swapped $inst
        }
      }
    }
  }
  lassign [state] setup hold electrical slvt
}
# The swaps may not take setup below the margin, or below where the ECO left it, nor add a miss
if {$setup < min($recover_margin, $setup_before) || $hold < min(0, $hold_before) || $electrical > $electrical_before} {
  error [format "recovery left setup %.1f ps, hold %.1f ps and %d electrical misses" $setup $hold $electrical]
}

# Report the swaps by cell type
puts [format "%s: %d cells to LVT; after recovery, setup %.1f ps, hold %.1f ps, %d slew and capacitance misses, %d SLVT cells" \
  $design [dict size $swapped] $setup $hold $electrical $slvt]
puts $report [format "after setup_ps %.1f hold_ps %.1f electrical %d slvt %d swapped %d" $setup $hold $electrical \
  $slvt [dict size $swapped]]
set kinds {}
dict for {inst cell} $swapped {
  dict incr kinds [regsub {_ASAP7_75t_SL$} [$cell getName] {}]
}
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
  puts $report "swapped $kind $count"
}
close $report

check_supplies 1
write_db $::env(RESULT)
stage_done "power recovery"
