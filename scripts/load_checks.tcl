# Checks of a loaded design

# Read Liberty files
# An entry written as min=FILE or max=FILE is read as the minimum or maximum library of its cells: the early and
# late views of a level, which the hand-off gives for each corner. A file that cannot be read calls $fail.
proc lib_file {entry} {
  regsub {^(min|max)=} $entry {} file
  return $file
}
proc read_libs {libs fail} {
  foreach lib $libs {
    set flags [expr {[regexp {^(min|max)=} $lib -> side] ? "-$side" : ""}]
    if {[catch {read_liberty {*}$flags [lib_file $lib]} message]} {
      {*}$fail "cannot read $lib: $message"
    }
  }
}

# Count the leaf cells, each with a timing view
# Taps, fill and decap cells have only a LEF view, so they alone may stay black boxes. A cell of any other kind
# without a view calls $fail.
proc linked_cells {fail} {
  set cells 0
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    incr cells
    if {[get_property $cell liberty_cell] eq "NULL" &&
        ![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} {
      {*}$fail "[get_full_name $cell] ([get_property $cell ref_name]) has no Liberty view"
    }
  }
  return $cells
}

# List the loaded drivers without parasitics
# The report lists unannotated drivers, then partly annotated drivers, each followed by its unannotated loads. A
# driver whose net has no load is left out. Returns the loaded drivers without parasitics, the count of partly
# annotated drivers and the count of all unannotated drivers; a report that does not parse calls $fail.
proc unannotated_drivers {fail} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    {*}$fail "parasitic annotation report not understood"
  }
  set section ""
  set missing {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} {
      continue
    }
    if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      {*}$fail "unannotated driver $name not found"
    }
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $ports] > 0} {
      lappend missing $name
    }
  }
  return [list $missing $partial $unannotated]
}
