# Stand-alone hand-off constraints

# Stop with a failure verdict when a step cannot run
proc cannot_run {message} {
  puts "handoff_sdc: $message"
  puts "handoff_sdc: FAIL (cannot run)"
  exit 1
}

# Read the settings
foreach name {LEVEL MODE CORNER LIBS DB SPEF SDC OUTPUT REFERENCE FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
foreach file [concat $::env(LIBS) [list $::env(DB) $::env(SPEF) $::env(SDC)]] {
  if {![file readable $file]} {
    cannot_run "missing input $file"
  }
}
puts "handoff_sdc: $level, mode $mode, corner $corner"

# Read the corner's views and the routed layout
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(LIBS) {
  if {[catch {read_liberty $lib} message]} {
    cannot_run "cannot read $lib: $message"
  }
}
if {[catch {read_db $::env(DB)} message]} {
  cannot_run "cannot read $::env(DB): $message"
}
if {[catch {read_spef $::env(SPEF)} message]} {
  cannot_run "cannot read $::env(SPEF): $message"
}
puts "handoff_sdc: read [llength $::env(LIBS)] Liberty files, $::env(DB) and $::env(SPEF)"

# Read the constraints against the built tree, as the flow does after clock tree synthesis
# A warning fails here as in the flow, since a name that matches nothing is only a warning in OpenSTA.
set ::clock_tree_built 1
utl::teeStringBegin
set failed [catch {read_sdc $::env(SDC)} message]
set log [utl::teeStringEnd]
if {$failed || [regexp {(WARNING|ERROR) STA} $log]} {
  cannot_run "constraints $::env(SDC) do not read cleanly: $message"
}
set_propagated_clock [all_clocks]

# Read the parasitics again, because a load set after them is timed wrongly otherwise
if {[catch {read_spef $::env(SPEF)} message]} {
  cannot_run "cannot read $::env(SPEF) again: $message"
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
puts "handoff_sdc: read $::env(SDC), clocks $clocks"

# Record the worst slack of each clock and each port under the original constraints
# handoff_check.tcl compares the stand-alone constraints against these figures.
set reference [open $::env(REFERENCE) w]
puts $reference "# Slack in ps of $level, mode $mode, corner $corner, under $::env(SDC), written by scripts/handoff_sdc.tcl"
foreach clock $clocks {
  foreach check {setup hold} delay {max min} {
    set worst none
    foreach path [find_timing_paths -to [get_clocks $clock] -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set worst [format %.3f [get_property $path slack]]
    }
    puts $reference "clock $clock $check $worst"
    puts "handoff_sdc: $clock $check $worst ps"
  }
}

# List the signal ports
# Supply pins are left out, since the netlist that handoff_check.tcl reads has none.
set ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[[[ord::get_db_block] findBTerm $name] getSigType] ni {POWER GROUND}} {
    lappend ports $name
  }
}
set ports [lsort $ports]
foreach port $ports {
  foreach check {setup hold} delay {max min} {
    set slack [get_property [get_ports $port] slack_$delay]
    if {$slack eq "" || abs($slack) > 1e20} {
      set slack none
    } else {
      set slack [format %.3f $slack]
    }
    puts $reference "port $port $check $slack"
  }
}
close $reference
puts "handoff_sdc: slack of [llength $clocks] clocks and [llength $ports] ports in $::env(REFERENCE)"

# Write the constraints as the timer holds them
set raw $::env(OUTPUT).raw
write_sdc -no_timestamp -digits 6 $raw

# Round a number to a thousandth of a picosecond
proc number {value} {
  set text [string trimright [string trimright [format %.3f $value] 0] .]
  return [expr {$text eq "-0" ? "0" : $text}]
}

# Give the clock latency of a reference pin, early or late, at this corner
proc latency {pin side clock} {
  set edge [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
  set arrival [get_property [get_pins $pin] arrival_${side}_rise]
  if {$arrival eq "" || abs($arrival) > 1e20} {
    cannot_run "no $clock arrival at reference pin $pin"
  }
  return [expr {$arrival - $edge}]
}

# Resolve every port delay that counts from a reference pin
# OpenSTA adds the reference pin's clock arrival of the same side (early for -min, late for -max) to an input delay
# and takes it from an output delay's required time, so the number is the delay plus or minus that latency.
set input [open $raw]
set lines [split [read $input] \n]
close $input
set body {}
set references {}
foreach line $lines {
  if {[regexp {^#} $line] || [regexp {^current_design } $line]} {
    continue
  }
  if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $line \
         -> command direction value options pin objects]} {
    if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $options -> clock] || [regexp {\-clock_fall} $options]} {
      cannot_run "reference not understood: $line"
    }
    if {[regexp {(^| )-min( |$)} $options]} {
      set sides min
    } elseif {[regexp {(^| )-max( |$)} $options]} {
      set sides max
    } else {
      set sides {min max}
    }
    foreach side $sides {
      set offset [latency $pin $side $clock]
      dict set references $clock $pin $side [number $offset]
      set resolved [expr {$direction eq "input" ? $value + $offset : $value - $offset}]
      set words $options
      if {[llength $sides] > 1} {
        append words " -$side"
      }
      lappend body "$command [number $resolved] $words $objects"
    }
    continue
  }
  set words {}
  foreach word [split $line " "] {
    if {[string is double -strict $word] && [string first . $word] >= 0} {
      set word [number $word]
    }
    lappend words $word
  }
  lappend body [join $words " "]
}
file delete $raw

# Refuse anything that still names the reference pins or the helper procedures
foreach line $body {
  if {[regexp {reference_pin|at_mean_arrival|mean_clock_arrival|clock_arrival|source } $line]} {
    cannot_run "line not resolved: $line"
  }
}

# Write the stand-alone file
set mode_name [dict get {func functional shift "scan shift"} $mode]
set output [open $::env(OUTPUT) w]
puts $output "# $level $mode_name mode at the $corner corner, for hand-off"
puts $output "# Generated by scripts/handoff_sdc.tcl from $::env(SDC), timed on $::env(DB) with $::env(SPEF)."
puts $output "# Port budgets that count from the registers' mean clock arrival are given as numbers: the latency of the"
puts $output "# register nearest that mean at this corner is added to an input delay and taken from an output delay."
dict for {clock pins} $references {
  dict for {pin sides} $pins {
    set text [lmap {side value} $sides {string cat [dict get {min early max late} $side] " " $value " ps"}]
    puts $output "# $clock reference $pin: [join $text {, }]"
  }
}
puts $output ""
puts $output "set_units -time ps -capacitance fF"
puts $output "current_design $level"
foreach line $body {
  puts $output $line
}
close $output
puts "handoff_sdc: wrote $::env(OUTPUT), [dict size $references] clocks resolved from their reference registers"
puts "handoff_sdc: PASS"
