# Timing arcs of a level's Liberty views across corners

# Stop with a failure verdict when a step cannot run
proc cannot_run {message} {
  puts "liberty_arcs: $message"
  puts "liberty_arcs: FAIL (cannot run)"
  exit 1
}

# Read the settings
foreach name {LEVEL LIBS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
set level $::env(LEVEL)
if {[llength $::env(LIBS)] < 2} {
  cannot_run "LIBS names fewer than two corners"
}

# List the pins and arcs of each view
# The views are written by write_timing_model, which puts pin, related_pin and timing_type each on a line of its own.
set arcs {}
foreach file $::env(LIBS) {
  if {[catch {open $file} input]} {
    cannot_run "cannot read $file"
  }
  set cell ""
  set pin ""
  set related -
  set found {}
  foreach line [split [read $input] \n] {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      continue
    }
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      set related -
      lappend found [list $pin pin -]
      continue
    }
    if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set related -
    }
    regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related
    if {[regexp {^\s*timing_type\s*:\s*"?([^";]+)"?\s*;} $line -> type]} {
      lappend found [list $pin $related $type]
    }
  }
  close $input
  if {$cell ne $level} {
    cannot_run "$file models cell '$cell', not $level"
  }
  if {[llength $found] == 0} {
    cannot_run "no pins found in $file"
  }
  dict set arcs $file [lsort -unique $found]
  puts "liberty_arcs: $file, [llength [lsearch -all -index 1 $found pin]] pins, [llength [lsearch -all -not -index 1 $found pin]] arcs"
}

# Find what each view lacks against the union of all
set union [lsort -unique [concat {*}[dict values $arcs]]]
set report [open $::env(REPORT) w]
puts $report "# Pins and timing arcs of the $level Liberty views, compared across corners by scripts/liberty_arcs.tcl"
set missing 0
dict for {file found} $arcs {
  set lacking {}
  foreach item $union {
    if {[lsearch -exact -sorted $found $item] < 0} {
      lappend lacking $item
    }
  }
  incr missing [llength $lacking]
  puts $report "$file: [llength $found] of [llength $union] pins and arcs, [llength $lacking] missing"
  puts "liberty_arcs: $file lacks [llength $lacking] of [llength $union] pins and arcs"
  foreach item [lrange $lacking 0 19] {
    puts $report "  missing: [lindex $item 0] related [lindex $item 1] [lindex $item 2]"
  }
  if {[llength $lacking] > 20} {
    puts $report "  and [expr {[llength $lacking] - 20}] more"
  }
}

# Give the verdict
if {$missing > 0} {
  set verdict "FAIL ($missing pins and arcs missing from some corner)"
} else {
  set verdict PASS
}
puts $report "verdict $verdict"
close $report
puts "liberty_arcs: report in $::env(REPORT)"
puts "liberty_arcs: $level: $verdict"
exit [expr {$missing > 0}]
