# Bad cases of the partition view refinement (flow/view_model.tcl)
# The refinement must stop on each case with its own message:
# - written: one setup figure of the view that write_timing_model wrote, moved by 5 ps, which the refinement no
#   longer reproduces;
# - late: a late derate of 1.05 for the top, under which the top would read late paths earlier than they are.
# The partition is loaded from its hand-off netlist and parasitics at SS, as the views stage loads it, and the
# tables take one slew instead of six to keep the cases short.

proc cannot_run {message} {
  puts "view_model_bad: $message"
  puts "view_model_bad: FAIL (cannot run)"
  exit 1
}
foreach name {LIBS NETLIST SPEF SDC OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
foreach file [concat $::env(LIBS) [list $::env(NETLIST) $::env(SPEF) $::env(SDC)]] {
  if {![file readable $file]} {
    cannot_run "missing input $file"
  }
}

# Load the partition
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design cfe_port
set ::cfe_no_driver 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set_clock_latency -source 0 [all_clocks]
set raw $::env(OUT)/view_model.raw
write_timing_model -library_name cfe_port_ss -cell_name cfe_port $raw
source [file join [file dirname [info script]] .. flow view_model.tcl]
set view_model::slews {5}
set view_model::kept_pins {rx_rst_n}

# Make the written case
set handle [open $raw r]
set lines [split [read $handle] \n]
close $handle
set moved ""
set setup 0
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [lindex $lines $i]
  if {[regexp {timing_type : setup_rising;} $line]} {
    set setup 1
  } elseif {$setup && [regexp {^(\s*)values\("([-0-9.e]+)"\);} $line -> indent figure]} {
    lset lines $i [format {%svalues("%.5f");} $indent [expr {$figure + 5.0}]]
    set moved $figure
    break
  }
}
if {$moved eq ""} {
  cannot_run "no setup figure found in $raw"
}
set written $::env(OUT)/view_model_written.raw
set handle [open $written w]
puts -nonewline $handle [join $lines \n]
close $handle

# Run each case
# A case counts only when the refinement stops with that case's message.
set failed 0
foreach {case input derate pattern} [list \
    written $written 1.16 {timed .* against the written} \
    late $raw 1.05 {the late path is .* longer than the reading level takes it}] {
  # The refinement clears the derates, so each case starts from the partition's constraints' figures again.
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  if {![catch {view_model::refine $input $::env(OUT)/view_model_$case.lib $::env(OUT)/view_model_${case}_late.lib $derate} message]} {
    puts "view_model_bad: $case: the refinement passed its bad case"
    incr failed
  } elseif {![regexp $pattern $message]} {
    puts "view_model_bad: $case: the refinement stopped for another reason: $message"
    incr failed
  } else {
    puts "view_model_bad: $case: stopped as it must: $message"
  }
}
if {$failed} {
  puts "view_model_bad: FAIL ($failed cases not caught)"
  exit 1
}
puts "view_model_bad: PASS (the refinement stopped on every bad case)"
