# Hand-off constraints check

# Stop with a failure verdict when a step cannot run
set script [expr {[info exists check_script] ? $check_script : "handoff_check"}]
proc cannot_run {message} {
  puts "$::script: $message"
  puts "$::script: FAIL (cannot run)"
  exit 1
}

# Read the settings
set names {LEVEL MODE CORNER LIBS NETLIST SPEF SDC}
if {![info exists handoff_load_only]} {
  lappend names REFERENCE REPORT
}
foreach name $names {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set tolerance 0.5
source [file join [file dirname [info script]] load_checks.tcl]
set files [lmap lib $::env(LIBS) {lib_file $lib}]
foreach name {NETLIST SPEF SDC REFERENCE} {
  if {[info exists ::env($name)]} {
    lappend files $::env($name)
  }
}
foreach file $files {
  if {![file readable $file]} {
    cannot_run "missing input $file"
  }
}
puts "$script: $level, mode $mode, corner $corner, $::env(SDC)"

# Read the views and link the netlist
read_libs $::env(LIBS) cannot_run
if {[catch {read_verilog $::env(NETLIST)} message]} {
  cannot_run "cannot read $::env(NETLIST): $message"
}
if {[catch {link_design $level} message]} {
  cannot_run "link of $level failed: $message"
}

# Check that every cell has a timing view
set cells [linked_cells cannot_run]
puts "$script: linked $level, $cells cells, [llength $::env(LIBS)] Liberty files"

# Refuse constraints that lean on anything outside the file
set input [open $::env(SDC)]
set text [read $input]
close $input
foreach line [split $text \n] {
  if {[regexp {^\s*source\s} $line] || [regexp {reference_pin|at_mean_arrival|mean_clock_arrival} $line]} {
    puts "$script: $::env(SDC) is not stand-alone: $line"
    puts "$script: $level $mode $corner: FAIL (constraints not stand-alone)"
    exit 1
  }
}

# Read the hand-off constraints, with any message taken as a failure
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC)} message]
set log [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $log]
if {$failed || [llength $warnings] > 0} {
  foreach warning $warnings {
    puts "$script: $warning"
  }
  if {$failed} {
    puts "$script: $message"
  }
  puts "$script: $level $mode $corner: FAIL ([llength $warnings] warnings reading the constraints)"
  exit 1
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
puts "$script: read $::env(SDC) without warnings, clocks $clocks"

# Read the parasitics after the constraints, because a load set after them is timed wrongly otherwise
if {[catch {read_spef $::env(SPEF)} message]} {
  cannot_run "cannot read $::env(SPEF): $message"
}

# Fail on a driver without parasitics, unless its net has no load
lassign [unannotated_drivers cannot_run] missing partial unannotated
if {[llength $missing] > 0 || $partial > 0} {
  cannot_run "[llength $missing] loaded drivers without parasitics (first [lindex $missing 0]), $partial partly annotated"
}
puts "$script: read $::env(SPEF), parasitics on every loaded driver"

# Stop here when another script loads the level through this one
if {[info exists handoff_load_only]} {
  return
}

# Read the slack under the original constraints
set reference {}
set input [open $::env(REFERENCE)]
foreach line [split [read $input] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 4 || [lindex $line 0] ni {clock port}} {
    cannot_run "line not understood in $::env(REFERENCE): $line"
  }
  dict set reference [lrange $line 0 2] [lindex $line 3]
}
close $input
if {[dict size $reference] == 0} {
  cannot_run "no slack in $::env(REFERENCE)"
}

# Compare two slacks, either of which may be none
proc differs {expected measured} {
  global tolerance
  if {$expected eq "none" || $measured eq "none"} {
    return [expr {$expected ne $measured}]
  }
  return [expr {abs($measured - $expected) > $tolerance}]
}

# Time the same paths under the hand-off constraints
set measured {}
foreach clock $clocks {
  foreach check {setup hold} delay {max min} {
    set worst none
    foreach path [find_timing_paths -to [get_clocks $clock] -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set worst [format %.3f [get_property $path slack]]
    }
    dict set measured [list clock $clock $check] $worst
  }
}
foreach port [get_ports *] {
  foreach check {setup hold} delay {max min} {
    set slack [get_property $port slack_$delay]
    if {$slack eq "" || abs($slack) > 1e20} {
      set slack none
    } else {
      set slack [format %.3f $slack]
    }
    dict set measured [list port [get_full_name $port] $check] $slack
  }
}

# Compare each item, and every item that only one side has
set report [open $::env(REPORT) w]
puts $report "# Hand-off constraints of $level, mode $mode, corner $corner, against the original constraints"
puts $report "# checked by scripts/handoff_check.tcl: $::env(SDC), $::env(NETLIST), $::env(SPEF)"
puts $report "# reference: $::env(REFERENCE); tolerance $tolerance ps"
set header [format "%-6s %-24s %-6s %12s %12s %10s" kind name check original_ps handoff_ps diff_ps]
puts $report $header
puts "$script: $header"
set mismatches {}
set largest 0.0
set compared 0
foreach key [lsort -unique [concat [dict keys $reference] [dict keys $measured]]] {
  lassign $key kind name check
  set expected [expr {[dict exists $reference $key] ? [dict get $reference $key] : "missing"}]
  set value [expr {[dict exists $measured $key] ? [dict get $measured $key] : "missing"}]
  incr compared
  if {$expected eq "missing" || $value eq "missing"} {
    set bad 1
    set difference -
  } else {
    set bad [differs $expected $value]
    set difference -
    if {$expected ne "none" && $value ne "none"} {
      set difference [format %.3f [expr {$value - $expected}]]
      set largest [expr {max($largest, abs($value - $expected))}]
    }
  }
  set line [format "%-6s %-24s %-6s %12s %12s %10s" $kind $name $check $expected $value $difference]
  if {$bad} {
    lappend mismatches $line
  }
  if {$kind eq "clock" || $bad} {
    puts $report "$line[expr {$bad ? "  MISMATCH" : ""}]"
    puts "$script: $line[expr {$bad ? "  MISMATCH" : ""}]"
  }
}
puts $report "compared $compared items ([dict size $reference] in the reference), largest difference [format %.3f $largest] ps"

# Give the verdict
if {[llength $mismatches] > 0} {
  set verdict "FAIL ([llength $mismatches] items differ by more than $tolerance ps)"
} else {
  set verdict PASS
}
puts $report "verdict $verdict"
close $report
puts "$script: compared $compared items, largest difference [format %.3f $largest] ps, report in $::env(REPORT)"
puts "$script: $level $mode $corner: $verdict"
exit [expr {[llength $mismatches] > 0}]
