# Floorplan and scan check
set design $::env(DESIGN)
source $::env(SETTINGS)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    regexp {(\d+)} [$inst getName] -> index
    lappend partitions [list $index [$inst getName]]
  }
}
set partitions [lmap item [lsort -integer -index 0 $partitions] {lindex $item 1}]
puts "check_floorplan: $design in $::env(CHECK_DB) against $::env(SETTINGS)"

# Report one check
proc verdict {passed text} {
  global failures
  if {$passed} {
    puts "  pass  $text"
  } else {
    puts "  FAIL  $text"
    incr failures
  }
}

# Utilization
# The specification limits partitions to 58% of the core, counting cells, taps and macros.
set partition_limit 58.0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  }
}
set percent [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
if {$partitions eq ""} {
  verdict [expr {$percent <= $partition_limit}] [format "utilization %.1f%%, at most %.0f%%" $percent $partition_limit]
  verdict [expr {100 * $utilization <= $partition_limit}] [format "planned utilization %.0f%%" [expr {100 * $utilization}]]
} else {
  puts [format "  note  utilization %.1f%% of the top's core" $percent]
}

# Outline fixed at RTL freeze
if {[info exists outline]} {
  set die_width [expr {[$die dx] / double($dbu)}]
  set die_height [expr {[$die dy] / double($dbu)}]
  verdict [expr {abs($die_width - [lindex $outline 0]) < 0.001 && abs($die_height - [lindex $outline 1]) < 0.001}] \
    [format "die %.3f x %.3f um, outline %.3f x %.3f um" $die_width $die_height {*}$outline]
}

# Pin sides
proc expand {entries} {
  global block
  set names {}
  foreach entry $entries {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> bus first last]} {
      for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$bus\[$bit\]"
      }
    } elseif {[$block findBTerm $entry] ne "NULL"} {
      lappend names $entry
    } else {
      foreach bterm [$block getBTerms] {
        if {[regexp "^[string map {[ \\[ ] \\]} $entry]\\\[\\d+\\\]\$" [$bterm getName]]} {
          lappend names [$bterm getName]
        }
      }
    }
  }
  return $names
}
set planned {}
foreach side {north south east west} {
  foreach name [expand [set ${side}_pins]] {
    dict set planned $name $side
  }
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set side unplaced
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  }
  set name [$bterm getName]
  set plan [expr {[dict exists $planned $name] ? [dict get $planned $name] : "none"}]
  if {$side ne $plan} {
    lappend misplaced "$name on $side, planned $plan"
  }
}
verdict [expr {$misplaced eq ""}] "every pin on its planned edge [lrange $misplaced 0 3]"

# Capture row
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set capture_far {}
foreach name [expand $capture_inputs] {
  set pin_x [[[$block findBTerm $name] getBBox] xCenter]
  foreach inst [$block getInsts] {
    if {[string match $capture_rise_pattern [$inst getName]] || [string match $capture_fall_pattern [$inst getName]]} {
      set net [[$inst findITerm D] getNet]
      foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [[$driver findITerm A] getNet] eq [[$block findBTerm $name] getNet]} {
          set box [$inst getBBox]
          if {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) > $dbu || [$box yMax] - [$core yMin] > 3 * $row_height} {
            lappend capture_far [$inst getName]
          }
        }
      }
    }
  }
}
if {$capture_inputs ne ""} {
  verdict [expr {$capture_far eq ""}] "capture flops in the three rows behind their pins [lrange $capture_far 0 3]"
}

# Macros, halos and orientations
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set no_halo {}
set wrong_orient {}
set outside {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  if {[$inst getHalo] eq "NULL"} {
    lappend no_halo [$inst getName]
  }
  foreach {pattern orient} $macro_orientations {
    if {[string match $pattern [$inst getName]] && [$inst getOrient] ne $orient} {
      lappend wrong_orient "[$inst getName] [$inst getOrient], planned $orient"
    }
  }
}
if {$macros eq ""} {
  puts "  note  no macros, so no halos or orientations to check"
} else {
  verdict [expr {$outside eq ""}] "macros inside the core [lrange $outside 0 3]"
  verdict [expr {$no_halo eq ""}] "a halo around every macro [lrange $no_halo 0 3]"
  verdict [expr {$wrong_orient eq ""}] "macro orientations as planned [lrange $wrong_orient 0 3]"
}

# Rows beside macros
# A row segment shorter than the tap rule's minimum would hold cells without a tap.
set short_rows 0
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < $row_min_width * $dbu} {
    incr short_rows
  }
}
verdict [expr {$short_rows == 0}] "no row shorter than $row_min_width um ($short_rows)"

# Partition channels
if {$partitions ne ""} {
  set boxes {}
  foreach name $partitions {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [$box xMin] [$box xMax]]
  }
  set widest 0
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    set widest [expr {max($widest, [lindex $right 0] - [lindex $left 1])}]
  }
  verdict [expr {$widest <= $channel_limit * $dbu}] [format "partition channels at most %.0f um (widest %.2f um)" \
    $channel_limit [expr {$widest / double($dbu)}]]
}

# Buffers of the partitions' south pins
# Every buffer between a top input and a pin on a partition's south half must lie in the strip of rows under the
# partitions, within 5 um of the pin's x, so that the rx paths stay short and equal. Walks back from each such pin
# through buffers and delay cells to the input port.
if {$partitions ne "" && [info exists partition_strip] && $partition_strip > 0} {
  set strip_top [expr {[$core yMin] + round($partition_strip * $dbu)}]
  set reach [expr {5 * $dbu}]
  set walked 0
  set stray {}
  foreach name $partitions {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] -> pin_x pin_y
      if {$pin_y > ([$box yMin] + [$box yMax]) / 2} {
        continue
      }
      set net [$iterm getNet]
      set cells {}
      while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set cell [$driver getInst]
        set input [$cell findITerm A]
        if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
          set cells {}
          break
        }
        lappend cells $cell
        set net [$input getNet]
      }
      if {[llength [$net getBTerms]] == 0 || $cells eq ""} {
        continue
      }
      incr walked
      foreach cell $cells {
        set cell_box [$cell getBBox]
        set centre [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
        if {[$cell_box yMax] > $strip_top || abs($centre - $pin_x) > $reach} {
          lappend stray "[$cell getName] for $name/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  verdict [expr {$walked > 0 && $stray eq ""}] [format \
    "buffers of %d south partition pins in the %.2f um strip, within 5 um of their pin (%d outside) %s" \
    $walked $partition_strip [llength $stray] [lrange $stray 0 2]]
}

# Routing layers
# The locked limits give the top signal layer, and only supply wires may lie above it.
set limits [open signoff/$design.limits.toml r]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
verdict [expr {[[$tech findLayer [lindex $signal_layers end]] getRoutingLevel] <= $top_level}] \
  "signal layers [join $signal_layers -] end at or below $top_layer"
set high_signal {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend high_signal [$bterm getName]
        }
      }
    }
  }
}
verdict [expr {$high_signal eq ""}] "no signal pin above $top_layer [lrange $high_signal 0 3]"

# Scan chains
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
          set input [$driver findITerm A]
        }
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}
# Find the next flop of a chain behind a net and any buffers on it
proc next_on_chain {net output} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
    set net [lindex $nets $index]
    if {$net eq $output} {
      return end
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [$iterm getInst]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched == 0} {
  puts "  note  [llength $scan_flops] scan flops, chains not stitched yet"
} else {
  verdict [expr {$stitched == [llength $scan_flops]}] "every scan flop on a chain ($stitched of [llength $scan_flops])"
  foreach chain $scan_chains {
    lassign $chain clock index
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set output [[$block findBTerm "scan_out\[$index\]"] getNet]
    set order {}
    set reaches 0
    for {set step 0} {$step <= [llength $scan_flops]} {incr step} {
      set next [next_on_chain $net $output]
      if {$next eq "end"} {
        set reaches 1
        break
      } elseif {$next eq ""} {
        break
      }
      lappend order $next
      set net [[$next findITerm QN] getNet]
    }
    set edges [lmap inst $order {string index [[$inst getMaster] getName] 3}]
    set expected_edges [expr {[lsearch $edges L] >= 0 ? "H[string repeat L [llength [lsearch -all $edges L]]]" : ""}]
    set pattern [join $edges ""]
    set ordered [expr {$expected_edges eq "" || [string first $expected_edges $pattern] == 0}]
    set last [expr {$order eq "" ? "" : [[lindex $order end] getName]}]
    set foreign [llength [lmap inst $order {expr {[clock_port [$inst findITerm CLK]] eq $clock ? [continue] : $inst}}]]
    verdict [expr {$reaches && [llength $order] > 0}] "chain $index on $clock runs from scan_in to scan_out ([llength $order] flops)"
    verdict [expr {$foreign == 0}] "chain $index holds only flops clocked by $clock ($foreign others)"
    if {$expected_edges ne ""} {
      verdict $ordered "chain $index puts one rising flop, then the falling flops, first"
    }
    # A synchronizer's first stage is found by the settings' name pattern and, apart from any name, as a flop
    # whose D comes from a flop of another clock through buffers and inverters at most, since the pattern and the
    # stitching share one setting.
    set crossing 0
    if {$order ne ""} {
      set data [[[lindex $order end] findITerm D] getNet]
      set source [expr {$data eq "NULL" ? "NULL" : [$data getFirstOutput]}]
      while {$source ne "NULL" && [regexp {^(BUF|HB|INV)} [[[$source getInst] getMaster] getName]] &&
             [[[$source getInst] findITerm A] getNet] ne "NULL"} {
        set source [[[[$source getInst] findITerm A] getNet] getFirstOutput]
      }
      if {$source ne "NULL" && [[$source getInst] findITerm CLK] ne "NULL" &&
          [clock_port [[$source getInst] findITerm CLK]] ne $clock} {
        set crossing 1
      }
    }
    verdict [expr {![string match $sync_first_stage $last] && !$crossing}] \
      "chain $index does not end on a synchronizer's first stage ($last)"
  }
}

# Partition chains
set unlinked {}
foreach name $partitions {
  set inst [$block findInst $name]
  set index [lsearch $partitions $name]
  for {set chain 0} {$chain < $partition_chains} {incr chain} {
    set top_chain [expr {$partition_chains * $index + $chain}]
    set output [[$block findBTerm "scan_out\[$top_chain\]"] getNet]
    set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
    if {$net eq "NULL" || [next_on_chain $net $output] ne "end"} {
      lappend unlinked "$name/scan_out\[$chain\]"
    }
  }
}
if {$partitions ne ""} {
  verdict [expr {$unlinked eq ""}] "partition chains reach their scan_out pins [lrange $unlinked 0 3]"
}

if {$failures > 0} {
  puts "check_floorplan: FAIL, $failures checks"
  exit 1
}
puts "check_floorplan: PASS"
