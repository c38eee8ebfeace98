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
    if {[get_property $pin lib_pin_name] in {CLK clk}} {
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

# Classify each buffer by the worst hold path through it
# A path that starts or ends at a partition pin serves the partition boundary, one that ends at a scan input the
# scan chains, one that ends at an SRAM pin that SRAM's hold time. The rest are named by their clocks. A buffer on
# no timed path is classed by the loads that it reaches through buffers.
sta::worst_slack_cmd min
set report [open $::env(REPORT) w]
set count 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set skew ""
  set path [find_timing_paths -path_delay min -through [get_pins [$inst getName]/A] -group_path_count 1]
  if {$path eq ""} {
    set ends [lmap item [loads_after [$inst findITerm Y]] {describe $item}]
    set start [describe [driver_before [$inst findITerm A]]]
    set class [expr {$ends ne "" && [llength [lsearch -all -regexp $ends {/SI:}]] == [llength $ends] ? "scan" : "untimed"}]
  } else {
    set from_pin [get_property $path startpoint]
    set to_pin [get_property $path endpoint]
    set from [get_cells -quiet -of_objects $from_pin]
    set to [get_cells -quiet -of_objects $to_pin]
    set start [get_full_name $from_pin]
    set ends [list [get_full_name $to_pin]]
    set from_master [expr {$from eq "" ? "port" : [get_property $from ref_name]}]
    set to_master [expr {$to eq "" ? "port" : [get_property $to ref_name]}]
    set launch [get_property [get_property $path startpoint_clock] full_name]
    set capture [get_property [get_property $path endpoint_clock] full_name]
    if {$from_master eq "cfe_port" || $to_master eq "cfe_port"} {
      set class partition_boundary
    } elseif {[get_property $to_pin lib_pin_name] eq "SI"} {
      set class scan
    } elseif {[string match fakeram* $to_master]} {
      set class sram_input
    } elseif {$launch ne $capture} {
      set class crossing_${launch}_${capture}
    } else {
      set class register_$capture
    }
    set from_clock [expr {$from eq "" ? "" : [clock_pin $from]}]
    set to_clock [expr {$to eq "" ? "" : [clock_pin $to]}]
    if {$from_clock ne "" && $to_clock ne ""} {
      set launch_time [clock_arrival $from_clock]
      set capture_time [clock_arrival $to_clock]
      if {$launch_time ne "" && $capture_time ne ""} {
        set skew [format %.1f [expr {$capture_time - $launch_time}]]
      }
    }
  }
  puts $report "[$inst getName] $class skew=$skew start $start ends [join $ends { }]"
  incr count
}
close $report
puts "hold_classes: $count hold buffers written to $::env(REPORT)"
