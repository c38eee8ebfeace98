# Timing views against the layout
# STEP flat times the top with both levels' netlists and parasitics; STEP liberty times it with each partition
# as its early and late views, read as the minimum and maximum library; STEP view times the top's own early and
# late views in a wrapper that holds only them. Each reads the top's stand-alone functional constraints of the
# corner, so the port budgets are the hand-off's, and each view is timed under the reader's own derates alone (0.95
# early, 1.05 late). STEP compare sets each view's worst slack of every path class against the flat one.

# Read the settings
set check_script liberty_check
set names {STEP CORNER}
if {[info exists ::env(STEP)]} {
  lappend names {*}[expr {$::env(STEP) eq "compare" ? {FLAT LIBERTY REPORT} : {OUTPUT}}]
  if {$::env(STEP) eq "view"} {
    lappend names LIBS TOP_NETLIST SDC
  }
}
foreach name $names {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "liberty_check: $name is not set"
    puts "liberty_check: FAIL (cannot run)"
    exit 1
  }
}
set corner $::env(CORNER)

# Compare the views' figures and give the verdict
# The view may be pessimistic, but it must not be optimistic by more than the hold uncertainty, 10 ps, in any class,
# corner and check. CLASSES, where set, names the classes compared (the top's views have only its ports'
# classes); each of them must then be in both files.
if {$::env(STEP) eq "compare"} {
  set limit 10.0
  set figures {}
  set classes {}
  set wanted [expr {[info exists ::env(CLASSES)] ? $::env(CLASSES) : ""}]
  foreach view {flat liberty} {
    foreach file $::env([string toupper $view]) {
      if {![file readable $file]} {
        puts "liberty_check: missing input $file"
        puts "liberty_check: FAIL (cannot run)"
        exit 1
      }
      set input [open $file]
      foreach line [split [string trim [read $input]] \n] {
        lassign $line class corner check slack from to
        if {$wanted ne "" && $class ni $wanted} {
          continue
        }
        dict set figures [list $class $corner $check] $view [list $slack $from $to]
        if {$class ni $classes} {
          lappend classes $class
        }
      }
      close $input
    }
  }
  set report [open $::env(REPORT) w]
  puts $report "# Liberty views against the flat layout, written by scripts/liberty_check.tcl"
  puts $report "# flat: $::env(FLAT)"
  puts $report "# liberty: $::env(LIBERTY)"
  puts $report "# The views are timed under the reader's own derates alone, 0.95 early and 1.05 late."
  puts $report "# Slack in ps of the worst path of each class; difference = Liberty - flat, so a positive one is optimistic."
  set header [format "%-18s %-6s %-5s %10s %10s %10s" class corner check flat liberty difference]
  puts $report $header
  puts "liberty_check: $header"
  set optimistic 0
  set largest 0.0
  set paths {}
  set keys {}
  foreach class $classes {
    foreach corner $::env(CORNER) {
      foreach check {setup hold} {
        lappend keys [list $class $corner $check]
      }
    }
  }
  if {$wanted ne "" && [lsort $wanted] ne [lsort $classes]} {
    puts "liberty_check: the figures do not cover the classes $wanted"
    puts "liberty_check: FAIL (cannot run)"
    exit 1
  }
  if {[lsort $keys] ne [lsort [dict keys $figures]]} {
    puts "liberty_check: the figures do not cover every class at the corners $::env(CORNER)"
    puts "liberty_check: FAIL (cannot run)"
    exit 1
  }
  foreach key $keys {
    foreach view {flat liberty} {
      if {![dict exists $figures $key $view]} {
        puts "liberty_check: no $view figure for $key"
        puts "liberty_check: FAIL (cannot run)"
        exit 1
      }
    }
    lassign [dict get $figures $key flat] flat flat_from flat_to
    lassign [dict get $figures $key liberty] liberty liberty_from liberty_to
    set difference [expr {$liberty - $flat}]
    set largest [expr {max($largest, abs($difference))}]
    set line [format "%-18s %-6s %-5s %10.1f %10.1f %10.1f" {*}$key $flat $liberty $difference]
    if {$difference > $limit} {
      incr optimistic
      append line "  OPTIMISTIC"
    }
    puts $report $line
    puts "liberty_check: $line"
    lappend paths [format "%-18s %-6s %-5s flat %s -> %s; liberty %s -> %s" {*}$key $flat_from $flat_to $liberty_from $liberty_to]
  }
  puts $report ""
  puts $report "# Worst paths"
  foreach line $paths {
    puts $report $line
  }
  if {$optimistic > 0} {
    set verdict "FAIL ($optimistic figures optimistic by more than $limit ps)"
  } else {
    set verdict PASS
  }
  puts $report "largest difference [format %.1f $largest] ps, limit $limit ps on the optimistic side"
  puts $report "verdict $verdict"
  close $report
  puts "liberty_check: report in $::env(REPORT)"
  puts "liberty_check: [dict size $figures] figures, largest difference [format %.1f $largest] ps: $verdict"
  exit [expr {$optimistic > 0}]
}

# Load the top flat, with each partition as its pair of views, or the top's own pair of views
proc cannot_run {args} {
  puts "liberty_check: [lindex $args end]"
  puts "liberty_check: FAIL (cannot run)"
  exit 1
}
if {$::env(STEP) eq "flat"} {
  set flat_load_only 1
  source [file join [file dirname [info script]] flat_timing.tcl]
} elseif {$::env(STEP) eq "liberty"} {
  set handoff_load_only 1
  source [file join [file dirname [info script]] handoff_check.tcl]
  set partitions [get_cells -filter "ref_name == cfe_port" *]
  foreach cell $partitions {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] eq "NULL"} {
      cannot_run "[get_full_name $cell] is not linked to the partition's Liberty view"
    }
  }
  # The top's constraints derate the partitions late by 1.16, for its own sign-off, which reads the early view
  # alone. Read as a pair, the views take the reader's own late derate instead.
  set_timing_derate -cell_delay -late 1.05 $partitions
  puts "liberty_check: [llength $partitions] partitions read as early and late views, derated late by 1.05"
} elseif {$::env(STEP) eq "view"} {
  source [file join [file dirname [info script]] load_checks.tcl]
  source [file join [file dirname [info script]] view_wrapper.tcl]
  view_wrapper::load cfe_top $::env(TOP_NETLIST) $::env(LIBS) $::env(SDC) $::env(OUTPUT).v cannot_run
} else {
  cannot_run "unknown step $::env(STEP)"
}

# Path classes of each interface
# A path into a partition ends at its pin in the Liberty view and at a flop inside it when flat, so it is found by
# -to in the one and by -through in the other. The top's own views have only the classes of its ports.
set into [expr {$::env(STEP) eq "flat" ? "-through" : "-to"}]
set partition_inputs {core_rst_n time_ns* cfg_req cfg_write cfg_addr* cfg_wdata* cell_ready}
set partition_outputs {cfg_ack cfg_rdata* desc_* cell_valid cell_data* cell_last cell_bytes* cell_status*}
set classes [list \
  rx_inputs [list [list -from [get_ports {rx_data* rx_ctrl*}]]] \
  out_outputs [list [list -to [get_ports {out_valid out_data* out_last}]]] \
  out_ready [list [list -from [get_ports out_ready]]] \
  ahb [list [list -from [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]] \
            [list -to [get_ports {hreadyout hresp hrdata* irq}]]] \
  scan_outputs [list [list -to [get_ports scan_out*]]]]
if {$::env(STEP) ne "view"} {
  lappend classes \
    partition_inputs [list [list $into [get_pins [lmap name $partition_inputs {string cat u_port*/ $name}]]]] \
    partition_outputs [list [list -through [get_pins [lmap name $partition_outputs {string cat u_port*/ $name}]]]]
}

# Time the worst path of each class
# A class that has no path cannot be compared, so it stops the check.
set output [open $::env(OUTPUT) w]
foreach {class queries} $classes {
  foreach check {setup hold} delay {max min} {
    set worst ""
    foreach query $queries {
      foreach path [find_timing_paths {*}$query -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
      }
    }
    if {$worst eq ""} {
      cannot_run "no $check path in class $class"
    }
    lassign $worst slack from to
    puts $output [list $class $corner $check [format %.3f $slack] $from $to]
    puts [format "liberty_check: %-8s %-18s %-5s %9.1f ps  %s -> %s" $::env(STEP) $class $check $slack $from $to]
  }
}
close $output
puts "liberty_check: $::env(STEP) view at $corner in $::env(OUTPUT)"
