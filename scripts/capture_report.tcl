# Capture skew report per port

# Stop with a failure verdict when a step cannot run
proc cannot_run {message} {
  puts "capture_report: $message"
  puts "capture_report: FAIL (cannot run)"
  exit 1
}

# Note a table fault, which fails the report
proc problem {message} {
  global problems
  lappend problems $message
  puts "capture_report: $message"
}

# Read the settings
foreach name {LEVEL TABLES REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
set level $::env(LEVEL)
set corners {SS FF}
set tables $::env(TABLES)
if {[llength $tables] != [llength $corners]} {
  cannot_run "TABLES must name one table for each corner of {$corners}, in that order"
}
set spread_limit 40.0
set insertion_limit 350.0
set spread_source "Alyara-CFE specification, Timing budgets, Ingress capture"
set insertion_source "Alyara-CFE specification, Clock trees"

# List the inputs of each port
if {$level eq "cfe_top"} {
  set ports {0 1 2 3}
} elseif {$level eq "cfe_port"} {
  set ports {""}
} else {
  cannot_run "unknown level $level"
}
set inputs {}
foreach port $ports {
  set names {}
  foreach bus [list rx_data$port rx_ctrl$port] width {16 2} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
  }
  dict set inputs rx_clk$port $names
}

# Parse each corner's table
# Every line must be understood. A row that is missing, repeated, or names an input of no port fails the report.
set problems {}
set rows {}
set insertions {}
set reads {}
set estimate 0
set absent {}
foreach corner $corners table $tables {
  if {![file readable $table]} {
    problem "$corner: no table $table, so its run stopped before measuring"
    lappend absent $corner
    continue
  }
  set handle [open $table]
  set lines [split [read $handle] \n]
  close $handle
  set header {}
  set ended 0
  set count 0
  set number 0
  foreach line $lines {
    incr number
    set where "[file tail $table] line $number"
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {$ended} {
      problem "$where: text after the end line"
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    set kind [lindex $fields 0]
    set numbers {}
    if {$kind eq "input" && [llength $fields] == 11} {
      set numbers [lrange $fields 5 10]
    } elseif {$kind eq "insertion" && [llength $fields] == 6} {
      set numbers [lrange $fields 3 4]
    }
    set numeric 1
    foreach value $numbers {
      if {![string is double -strict $value] || [string match -nocase "*inf*" $value] ||
          [string match -nocase "*nan*" $value]} {
        set numeric 0
      }
    }
    if {$kind in {level corner estimate} && [llength $fields] == 2} {
      dict set header $kind [lindex $fields 1]
    } elseif {$kind eq "read" && [llength $fields] == 2} {
      dict lappend reads $corner [lindex $fields 1]
    } elseif {$kind eq "input" && [llength $fields] == 11 && $numeric && [lindex $fields 3] in {rise fall}} {
      lassign $fields kind clock name edge flop
      set key [list $corner $clock $name $edge]
      if {![dict exists $inputs $clock] || $name ni [dict get $inputs $clock]} {
        problem "$where: $name on $clock is no capture input of $level"
      } elseif {[dict exists $rows $key]} {
        problem "$where: a second $edge-edge row for $name"
      } elseif {$level eq "cfe_top" && ![string match "u_port[string range $clock 6 end]/*" $flop]} {
        problem "$where: $name is captured at $flop, outside its partition"
      } else {
        dict set rows $key [lrange $fields 4 end]
        incr count
      }
    } elseif {$kind eq "insertion" && [llength $fields] == 6 && $numeric && [lindex $fields 2] in {capture all}} {
      lassign $fields kind clock group flops worst cell
      if {![string is integer -strict $flops]} {
        problem "$where: not understood: $line"
      } elseif {![dict exists $inputs $clock]} {
        problem "$where: $clock is no rx clock of $level"
      } elseif {[dict exists $insertions [list $corner $clock $group]]} {
        problem "$where: a second $group insertion row for $clock"
      } else {
        dict set insertions [list $corner $clock $group] [list $flops $worst $cell]
      }
    } elseif {$kind eq "end" && [llength $fields] == 1} {
      set ended 1
    } else {
      problem "$where: not understood: $line"
    }
  }
  if {!$ended} {
    problem "$corner: $table has no end line, so its run stopped early"
  }
  foreach {field value} [list level $level corner $corner] {
    if {![dict exists $header $field] || [dict get $header $field] ne $value} {
      problem "$corner: $table is not the table of $level at $corner"
    }
  }
  if {![dict exists $header estimate] || [dict get $header estimate] ni {0 1}} {
    problem "$corner: $table does not say whether its parasitics are extracted"
  } elseif {[dict get $header estimate]} {
    set estimate 1
  }
  if {![dict exists $reads $corner]} {
    problem "$corner: $table names no layout that it read"
  }
  puts "capture_report: read $table, $count capture rows"
}

# Check that every input and edge has its row
foreach corner $corners {
  if {$corner in $absent} {
    continue
  }
  foreach port $ports {
    set clock rx_clk$port
    foreach name [dict get $inputs $clock] {
      foreach edge {rise fall} {
        if {![dict exists $rows [list $corner $clock $name $edge]]} {
          problem "$corner: no $edge-edge capture row for $name"
        }
      }
    }
    foreach group {capture all} {
      if {![dict exists $insertions [list $corner $clock $group]]} {
        problem "$corner: no $group insertion row for $clock"
      }
    }
  }
}

# Write the heading
set report [open $::env(REPORT) w]
set title "Capture skew of $level at [join $corners " and "]"
puts $report $title
puts $report [string repeat = [string length $title]]
puts $report ""
puts $report "Written by scripts/capture_report.tcl from the tables of scripts/capture_skew.tcl:"
foreach corner $corners table $tables {
  puts $report [format "  %-3s %s" $corner $table]
}
foreach corner $corners {
  if {[dict exists $reads $corner]} {
    puts $report "Constraints, netlists and parasitics read at $corner:"
    foreach file [dict get $reads $corner] {
      puts $report "  $file"
    }
  }
}
if {$estimate} {
  puts $report "Parasitics were estimated from placement, so every figure here is an estimate."
} else {
  puts $report "Parasitics were extracted from the routed layout."
}
if {$level eq "cfe_top"} {
  puts $report "Each port's rx_data and rx_ctrl bits enter at the top's pins and are captured inside its partition"
  puts $report "u_portN, timed flat through the top and the partition."
}
puts $report ""
puts $report "d is the delay from an input pin to the D pin of its capture flop, and c the delay from the rx_clk pin to"
puts $report "that flop's clock pin at its capturing edge, each late and early with 5% OCV, as the timer counts them from"
puts $report "the pin with the constraints' driving cell. The offset is d - c. The slacks are the timer's setup and hold"
puts $report "slack at the D pin against the input window of 250 ps either side of each edge, after uncertainty and the"
puts $report "flop's setup or hold time. The worst input is the capture with the least slack."
puts $report ""
puts $report "Limits:"
puts $report [format "  spread of d - c across the 18 inputs of a port, at each edge and corner: %.0f ps (%s)" \
  $spread_limit $spread_source]
puts $report [format "  rx_clk insertion delay to every register of the port's rx_clk: %.0f ps (%s)" \
  $insertion_limit $insertion_source]

# Tabulate each port at each corner
set failed 0
set summary {}
foreach port $ports {
  set clock rx_clk$port
  set heading "$clock, rx_data$port\[15:0\] and rx_ctrl$port\[1:0\]"
  if {$level eq "cfe_top"} {
    set heading "Port $port: $heading, captured in u_port$port"
  }
  puts $report "\n$heading"
  puts $report [string repeat - [string length $heading]]
  foreach corner $corners {
    puts $report "\n$corner, in ps"
    puts $report [format "%-13s %-4s %-40s %7s %7s %7s %7s %7s %7s %7s %7s" input edge flop \
      d_late c_late offset d_early c_early offset setup hold]
    set offsets {}
    set worst ""
    set complete 1
    foreach name [dict get $inputs $clock] {
      foreach edge {rise fall} {
        set key [list $corner $clock $name $edge]
        if {![dict exists $rows $key]} {
          puts $report [format "%-13s %-4s %s" $name $edge "no row"]
          set complete 0
          continue
        }
        lassign [dict get $rows $key] flop data_late clock_late data_early clock_early setup hold
        set offset_late [expr {$data_late - $clock_late}]
        set offset_early [expr {$data_early - $clock_early}]
        dict lappend offsets [list $edge late] [list $offset_late $name]
        dict lappend offsets [list $edge early] [list $offset_early $name]
        set slack [expr {min($setup, $hold)}]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack $name $edge [expr {$setup <= $hold ? "setup" : "hold"}]]
        }
        puts $report [format "%-13s %-4s %-40s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $name $edge $flop \
          $data_late $clock_late $offset_late $data_early $clock_early $offset_early $setup $hold]
      }
    }

    # Compare the spreads with their limit
    set lines {}
    if {$complete} {
      foreach edge {rise fall} {
        foreach side {late early} {
          set sorted [lsort -real -index 0 [dict get $offsets [list $edge $side]]]
          lassign [lindex $sorted 0] low low_name
          lassign [lindex $sorted end] high high_name
          set spread [expr {$high - $low}]
          set status [expr {$spread <= $spread_limit ? "pass" : "FAIL"}]
          if {$status eq "FAIL"} {
            incr failed
          }
          set range [format "d - c from %.1f ps (%s) to %.1f ps (%s)" $low $low_name $high $high_name]
          lappend lines [format "%-7s %s %s %-5s spread %5.1f ps (limit %.0f ps) %s, %s" \
            $clock $corner $edge $side $spread $spread_limit $status $range]
        }
      }
      lassign $worst slack name edge check
      lappend lines [format "%-7s %s worst input %s %s, %s slack %.1f ps" $clock $corner $name $edge $check $slack]
    } else {
      incr failed
      lappend lines "$clock $corner spread not measured, because rows are missing: FAIL"
    }

    # Compare the insertion delays with their limit
    foreach group {capture all} label {"the capture flops" "all rx_clk flops"} {
      set key [list $corner $clock $group]
      if {![dict exists $insertions $key]} {
        continue
      }
      lassign [dict get $insertions $key] flops latest cell
      set status [expr {$latest <= $insertion_limit ? "pass" : "FAIL"}]
      if {$status eq "FAIL"} {
        incr failed
      }
      lappend lines [format "%-7s %s insertion to %-17s (%4d) %6.1f ps (limit %.0f ps) %s, latest %s" \
        $clock $corner $label $flops $latest $insertion_limit $status $cell]
    }
    foreach line $lines {
      lappend summary $line
      puts "capture_report: $line"
    }
  }
}

# List the results of every port
puts $report "\nResults"
puts $report "-------"
foreach line $summary {
  puts $report $line
}

# List the table faults
if {[llength $problems] > 0} {
  puts $report "\nTable faults"
  puts $report "------------"
  foreach message $problems {
    puts $report $message
  }
}

# Give the verdict
set reasons {}
if {$failed > 0} {
  lappend reasons "limit checks missed or not measured: $failed"
}
if {[llength $problems] > 0} {
  lappend reasons "table faults: [llength $problems]"
}
set verdict [expr {[llength $reasons] > 0 ? "FAIL ([join $reasons ", "])" : "PASS"}]
if {$estimate} {
  append verdict " (estimate)"
}
puts $report "\nverdict $verdict"
close $report
puts "capture_report: report in $::env(REPORT)"
puts "capture_report: $level: $verdict"
exit [expr {[llength $reasons] > 0}]
