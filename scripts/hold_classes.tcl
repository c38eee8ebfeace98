# Hold buffers of a layout by path class

# Load the layout with the flow's settings
source flow/corners.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
puts "hold_classes: $::env(INPUT)"

# Walk through buffers to the loads and to the driver
proc loads_after {iterm} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    if {[regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} {
      lappend found {*}[loads_after [[$load getInst] findITerm Y]]
    } else {
      lappend found $load
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found port:[$bterm getName]
  }
  return $found
}
proc driver_before {iterm} {
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set bterms [$net getBTerms]
    return [expr {$bterms eq "" ? "none" : "port:[[lindex $bterms 0] getName]"}]
  }
  if {[regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    return [driver_before [[$driver getInst] findITerm A]]
  }
  return $driver
}
proc describe {item} {
  if {[string match port:* $item] || $item eq "none"} {
    return $item
  }
  return "[[$item getInst] getName]/[[$item getMTerm] getName]:[[[$item getInst] getMaster] getName]"
}

# Find a register's clock pin
proc clock_pin {cell} {
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      return $pin
    }
  }
  return ""
}

# Read a clock pin's late arrival at the fast corner
proc clock_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ fast } [$path tag]]} {
      set time [sta::time_sta_ui [$path arrival]]
      set latest [expr {$latest eq "" ? $time : max($latest, $time)}]
    }
  }
  $paths finish
  return $latest
}

# Classify each buffer
# A buffer that reaches a partition pin, or is reached from one, serves the partition boundary; one whose loads
# are all scan inputs serves the scan chains; one that reaches an SRAM pin serves its hold time. The rest follow
# the clocks of the worst hold path through the buffer.
sta::worst_slack_cmd min
set report [open $::env(REPORT) w]
set count 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set start [describe [driver_before [$inst findITerm A]]]
  set ends [lmap item [loads_after [$inst findITerm Y]] {describe $item}]
  set all [join [concat $ends [list $start]]]
  set skew ""
  if {[regexp {:cfe_port\M} $all]} {
    set class partition_boundary
  } elseif {$ends ne "" && [llength [lsearch -all -regexp $ends {/SI:}]] == [llength $ends]} {
    set class scan
  } elseif {[regexp {:fakeram} [join $ends]]} {
    set class sram_input
  } else {
    set path [find_timing_paths -path_delay min -through [get_pins [$inst getName]/A] -group_path_count 1]
    if {$path eq ""} {
      set class unconstrained
    } else {
      set launch [get_property [get_property $path startpoint_clock] full_name]
      set capture [get_property [get_property $path endpoint_clock] full_name]
      set class [expr {$launch eq $capture ? "register_$capture" : "crossing_${launch}_${capture}"}]
      set from [get_cells -quiet -of_objects [get_property $path startpoint]]
      set to [get_cells -quiet -of_objects [get_property $path endpoint]]
      set from_clock [clock_pin $from]
      set to_clock [clock_pin $to]
      if {$from_clock ne "" && $to_clock ne ""} {
        set launch_time [clock_arrival $from_clock]
        set capture_time [clock_arrival $to_clock]
        if {$launch_time ne "" && $capture_time ne ""} {
          set skew [format %.1f [expr {$capture_time - $launch_time}]]
        }
      }
    }
  }
  puts $report "[$inst getName] $class skew=$skew start $start ends [join $ends { }]"
  incr count
}
close $report
puts "hold_classes: $count hold buffers written to $::env(REPORT)"
