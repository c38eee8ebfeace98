# Flat timing across levels

# Stop with a failure verdict when a step cannot run
proc cannot_run {script message} {
  puts "$script: $message"
  puts "$script: FAIL (cannot run)"
  exit 1
}

# Read the settings
set script [expr {[info exists check_script] ? $check_script : "flat_timing"}]
foreach name {LEVEL CORNER MODE SDC LIBS PORT_NETLIST PORT_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run $script "$name is not set"
  }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set inputs [concat $::env(LIBS) [list $::env(SDC) $::env(PORT_NETLIST) $::env(PORT_SPEF)]]
if {$level eq "cfe_top"} {
  foreach name {TOP_NETLIST TOP_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      cannot_run $script "$name is not set"
    }
  }
  lappend inputs $::env(TOP_NETLIST) $::env(TOP_SPEF)
} elseif {$level ne "cfe_port"} {
  cannot_run $script "unknown level $level"
}
foreach file $inputs {
  if {![file readable $file]} {
    cannot_run $script "missing input $file"
  }
}
puts "$script: $level, mode $mode, corner $corner"

# Read the cell and macro views of the corner
foreach lib $::env(LIBS) {
  if {[catch {read_liberty $lib} message]} {
    cannot_run $script "cannot read $lib: $message"
  }
}
puts "$script: read [llength $::env(LIBS)] Liberty files"

# Link the top with its partitions
if {[catch {read_verilog $::env(PORT_NETLIST)} message]} {
  cannot_run $script "cannot read $::env(PORT_NETLIST): $message"
}
puts "$script: read $::env(PORT_NETLIST)"
if {$level eq "cfe_top"} {
  if {[catch {read_verilog $::env(TOP_NETLIST)} message]} {
    cannot_run $script "cannot read $::env(TOP_NETLIST): $message"
  }
  puts "$script: read $::env(TOP_NETLIST)"
}
if {[catch {link_design $level} message]} {
  cannot_run $script "link of $level failed: $message"
}

# Check that the partitions are linked to their netlist
set partitions {}
if {$level eq "cfe_top"} {
  foreach cell [get_cells -filter "ref_name == cfe_port" *] {
    if {![get_property $cell is_hierarchical]} {
      cannot_run $script "[get_full_name $cell] is a black box"
    }
    lappend partitions [get_full_name $cell]
  }
  set partitions [lsort $partitions]
  set expected [lsort [expr {[info exists ::env(PARTITIONS)] ? $::env(PARTITIONS) : {u_port0 u_port1 u_port2 u_port3}}]]
  if {$partitions ne $expected} {
    cannot_run $script "partitions found: {$partitions}, expected {$expected}"
  }
}

# Check that every cell has a timing view
source [file join [file dirname [info script]] load_checks.tcl]
set cells [linked_cells [list cannot_run $script]]
puts "$script: linked $level flat, $cells cells, partitions {$partitions}"

# Read the mode's constraints
# The SDC takes its port budgets from the built tree's registers.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  cannot_run $script "constraints $::env(SDC) do not read: $message"
}
set_propagated_clock [all_clocks]
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set clocks [lsort $clocks]
puts "$script: read $::env(SDC), clocks $clocks"

# Bound each partition's ingress FIFO crossings as the partition's own constraints do
# The top's constraints see each partition as a block, so its rx_clk and core_clk crossings are named here, by the
# partition's bound for the mode: one core period in the functional mode, one shift period in the shift mode.
if {$level eq "cfe_top"} {
  set bound [expr {$::env(MODE) eq "shift" ? 10000 : 941}]
  foreach partition $partitions {
    regexp {(\d+)$} $partition -> index
    set rx_clock [get_clocks -quiet rx_clk$index]
    if {$rx_clock eq ""} {
      cannot_run $script "no clock rx_clk$index for $partition"
    }
    set_max_delay $bound -ignore_clock_latency -from $rx_clock -to [get_clocks core_clk]
    set_false_path -hold -from $rx_clock -to [get_clocks core_clk]
    set_max_delay $bound -ignore_clock_latency -from [get_clocks core_clk] -to $rx_clock
    set_false_path -hold -from [get_clocks core_clk] -to $rx_clock
  }
  puts "$script: the partitions' rx_clk and core_clk crossings bounded by $bound ps"
}

# Read the parasitics, the partition's once for each copy
# The SPEF comes after the SDC, because a load set after it is timed wrongly until the SPEF is read again.
if {$level eq "cfe_top"} {
  if {[catch {read_spef $::env(TOP_SPEF)} message]} {
    cannot_run $script "cannot read $::env(TOP_SPEF): $message"
  }
  puts "$script: read $::env(TOP_SPEF)"
  foreach partition $partitions {
    if {[catch {read_spef -path $partition $::env(PORT_SPEF)} message]} {
      cannot_run $script "cannot read $::env(PORT_SPEF) for $partition: $message"
    }
    puts "$script: read $::env(PORT_SPEF) for $partition"
  }
} else {
  if {[catch {read_spef $::env(PORT_SPEF)} message]} {
    cannot_run $script "cannot read $::env(PORT_SPEF): $message"
  }
  puts "$script: read $::env(PORT_SPEF)"
}

# Fail on a driver without parasitics, unless its net has no load
lassign [unannotated_drivers [list cannot_run $script]] missing partial unannotated
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)}]
if {[llength $missing] > 0 || $partial > 0} {
  set message "[llength $missing] loaded drivers without parasitics (first [lindex $missing 0]), $partial partly annotated"
  if {!$estimate} {
    cannot_run $script $message
  }
  puts "$script: note: $message, accepted for an estimate"
} else {
  puts "$script: parasitics on every loaded driver ($unannotated drivers without load left out)"
}
if {$estimate} {
  puts "$script: note: parasitics estimated from placement, so no figure here is a sign-off figure"
}

# Stop here when capture_skew.tcl or clock_insertion.tcl loads the design through this script
if {[info exists flat_load_only]} {
  return
}

# Collect the worst and total negative slack of each clock
set setup_corner [expr {$corner eq "SS"}]
set report [open $::env(REPORT) w]
puts $report "# Flat timing of $level, mode $mode, corner $corner, generated by scripts/flat_timing.tcl"
puts $report "# inputs: [lrange $inputs [llength $::env(LIBS)] end]"
puts $report [format "%-10s %-6s %12s %12s %10s" clock check wns_ps tns_ps failing]
puts [format "%-10s %-6s %12s %12s %10s" clock check wns_ps tns_ps failing]
set failed 0
set checks [expr {$setup_corner ? {setup hold} : {hold}}]
foreach clock $clocks {
  foreach check $checks {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set worst ""
    foreach path [find_timing_paths -to [get_clocks $clock] -path_delay $delay \
                    -group_path_count 1 -endpoint_path_count 1] {
      set worst [get_property $path slack]
    }
    set total 0.0
    set count 0
    foreach path [find_timing_paths -to [get_clocks $clock] -path_delay $delay -slack_max 0 \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      set total [expr {$total + [get_property $path slack]}]
      incr count
    }
    if {$worst eq ""} {
      set line [format "%-10s %-6s %12s %12s %10s" $clock $check none - -]
    } else {
      set line [format "%-10s %-6s %12.1f %12.1f %10d" $clock $check $worst $total $count]
      if {$worst < 0} {
        incr failed
      }
    }
    puts $report $line
    puts $line
  }
}

# Give the verdict
if {$failed > 0} {
  set verdict "FAIL ($failed clock checks with negative slack)"
} else {
  set verdict PASS
}
if {$estimate} {
  append verdict " (estimate)"
}
puts $report "verdict $verdict"
close $report
puts "$script: report in $::env(REPORT)"
puts "$script: $level $mode $corner [join $checks " and "]: $verdict"
exit [expr {$failed > 0}]
