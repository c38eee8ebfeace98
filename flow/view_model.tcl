# Timing views, refined with the level's own timing
# write_timing_model gives each input one setup and one hold figure, timed at an ideal input slew and without the
# level's derates, and each output one clock-to-output table, the late path without derates. Timed in the top,
# such a partition view was optimistic by up to 43.6 ps for setup into the partition and 21.5 ps for hold out of
# it (route-8). The procedures here time the level in the view's own session and write two views a corner, to be
# read as the minimum and the maximum library under the reader's own derates of 0.95 early and 1.05 late:
# - each setup and hold figure becomes a table over the input's slew, with the level's derates, in both views;
# - each output's clock-to-output table is scaled to the early path in the early view and to the late path in the
#   late view: write_timing_model's late table is scaled by the derated delay over the underated late one, both
#   at the constraints' load, and divided by the reader's derate of that side, so that the reader's derates give
#   each path back. One table cannot serve both, since the kit's input pins carry a capacitance range whose low
#   end early paths read and whose high end late paths read.
# The early view is also the one view a corner of a reader that takes one Liberty file a corner (the top's own
# flow and sign-off): such a reader must derate the view's cells late by more than its own late derate. Where that
# derate is given (the top's on the partitions), the refinement stops the stage if any late path is longer than
# the reader then takes it; either way it reports the largest ratio of a late path to its early table, underated.
# The setup and hold figures are also timed as write_timing_model took them (no derate, no uncertainty, ideal
# input slew), and the stage stops where one differs from the written figure by more than view_model::tolerance,
# so that the refined figures rest on the tool's own reading of each arc.

namespace eval view_model {
  # Slews of the constraint tables, in ps: from an ideal edge to beyond the top's slew limit at SS (320 ps)
  variable slews {5 20 50 100 200 350}
  # The derates of the level that reads the views: the top's, which the chip is taken to share
  variable reader_early_derate 0.95
  variable reader_late_derate 1.05
  # Inputs whose figures stay as written: those bounded by a set_max_delay that ignores clock latency (the
  # asynchronous resets), whose figures are not a clocked check's and so not the period less the slack. The views
  # stage sets them for each level.
  variable kept_pins {}
  # Largest difference allowed between this script's timing and write_timing_model's figures, in ps
  variable tolerance 1.0
}

# The clock of each clock port, by port name
proc view_model::clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set ports [get_full_name $source] $clock
    }
  }
  return $ports
}

# Parse a view into lines and its timing groups
# Each group is a dict: pin, related, type, its tables (such as rise_constraint), first and last line index.
proc view_model::read_view {file} {
  set handle [open $file r]
  set lines [split [read $handle] \n]
  close $handle
  set groups {}
  set pin ""
  set depth 0
  set index 0
  foreach line $lines {
    if {$depth == 0} {
      if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> name]} {
        set pin $name
      } elseif {[regexp {^\s*timing\(\) \{} $line]} {
        set group [dict create pin $pin related "" type "" tables {} first $index]
        set depth 1
      }
    } else {
      regexp {^\s*related_pin : "([^"]+)";} $line -> related
      regexp {^\s*timing_type : ([a-z_]+);} $line -> type
      if {$depth == 1 && [regexp {^\s*([a-z_]+)\([^)]*\) \{} $line -> table]} {
        dict lappend group tables $table
      }
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0} {
        dict set group related [expr {[info exists related] ? $related : ""}]
        dict set group type [expr {[info exists type] ? $type : ""}]
        dict set group last $index
        lappend groups $group
        unset -nocomplain related type
      }
    }
    incr index
  }
  return [list $lines $groups]
}

# The numbers of one table of a group, such as rise_constraint or cell_fall
proc view_model::table_values {lines group table} {
  set inside 0
  for {set i [dict get $group first]} {$i <= [dict get $group last]} {incr i} {
    set line [lindex $lines $i]
    if {[regexp "^\\s*${table}\\(" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*values\("([^"]*)"\);} $line -> numbers]} {
      return [lmap number [split $numbers ,] {string trim $number}]
    }
  }
  error "view_model: no $table table in the group of [dict get $group pin]"
}

# The load index of a clock-to-output group
proc view_model::table_index {lines group} {
  for {set i [dict get $group first]} {$i <= [dict get $group last]} {incr i} {
    if {[regexp {^\s*index_1\("([^"]*)"\);} [lindex $lines $i] -> numbers]} {
      return [lmap number [split $numbers ,] {string trim $number}]
    }
  }
  error "view_model: no load index in the group of [dict get $group pin]"
}

# Worst path of one query, or stop
proc view_model::worst_path {label args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    error "view_model: no path for $label"
  }
  return $worst
}

# Setup and hold figures of every constraint group at one input slew
# Each pin gets an input delay of 0 at its related clock's edge, so a setup figure is the period less the slack and
# a hold figure the negative slack, with the clock uncertainty set to 0 beforehand.
proc view_model::time_constraints {groups clocks slew} {
  set figures {}
  set_input_transition $slew [get_ports [lsort -unique [lmap group $groups {dict get $group pin}]]]
  foreach edge {rise fall} {
    array unset pins
    foreach group $groups {
      if {[string match "*_[expr {$edge eq "rise" ? "rising" : "falling"}]" [dict get $group type]]} {
        lappend pins([dict get $group related]) [dict get $group pin]
      }
    }
    foreach related [array names pins] {
      set clock [dict get $clocks $related]
      set ports [get_ports [lsort -unique $pins($related)]]
      if {$edge eq "rise"} {
        set_input_delay 0 -clock $clock $ports
      } else {
        set_input_delay 0 -clock $clock -clock_fall $ports
      }
    }
    foreach group $groups {
      set type [dict get $group type]
      if {![string match "*_[expr {$edge eq "rise" ? "rising" : "falling"}]" $type]} {
        continue
      }
      set clock [dict get $clocks [dict get $group related]]
      set check [lindex [split $type _] 0]
      foreach data {rise fall} {
        if {"${data}_constraint" ni [dict get $group tables]} {
          continue
        }
        set path [worst_path "$data data at [dict get $group pin], $type at the $edge edge of [get_name $clock]" \
          -${data}_from [get_ports [dict get $group pin]] -${edge}_to $clock \
          -path_delay [expr {$check eq "setup" ? "max" : "min"}]]
        set slack [get_property $path slack]
        set figure [expr {$check eq "setup" ? [get_property $clock period] - $slack : -$slack}]
        dict set figures [list [dict get $group pin] $type $data] $figure
      }
    }
  }
  return $figures
}

# Clock-to-output delays of every output group at the constraints' load, late or early
proc view_model::time_outputs {groups clocks delay} {
  set figures {}
  foreach group $groups {
    if {[dict get $group type] ne "rising_edge"} {
      error "view_model: [dict get $group type] arc of [dict get $group pin] is not handled"
    }
    set clock [dict get $clocks [dict get $group related]]
    foreach data {rise fall} {
      set path [worst_path "$data at [dict get $group pin], $delay" \
        -rise_from $clock -${data}_to [get_ports [dict get $group pin]] -path_delay $delay]
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      dict set figures [list [dict get $group pin] $data] $arrival
    }
  }
  return $figures
}

# Refine a view written by write_timing_model into an early and a late view
# The session holds the level with its constraints (no driving cell), parasitics and propagated clocks, and the
# clock source latency at 0. reader_late is the late derate that a reader of the early view alone puts on the
# view's cells, or empty where it is not known. Writes the early view to $output and the late view to
# $late_output, and returns a line for the log.
proc view_model::refine {input output late_output reader_late} {
  variable slews
  variable reader_early_derate
  variable reader_late_derate
  variable tolerance
  variable kept_pins
  lassign [read_view $input] lines groups
  set clocks [clock_ports]
  set constraint_groups {}
  set output_groups {}
  foreach group $groups {
    switch -glob -- [dict get $group type] {
      setup_* - hold_* {
        if {[dict get $group pin] ni $kept_pins} {
          lappend constraint_groups $group
        }
      }
      rising_edge - falling_edge { lappend output_groups $group }
    }
  }
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]

  # Time the figures with the partition's derates
  set constraint_tables {}
  foreach slew $slews {
    set figures [time_constraints $constraint_groups $clocks $slew]
    dict for {key figure} $figures {
      dict lappend constraint_tables $key $figure
    }
  }
  set late [time_outputs $output_groups $clocks max]
  set early [time_outputs $output_groups $clocks min]

  # Time the figures as write_timing_model took them
  # write_timing_model sets every derate aside, those of single cells (the top's SRAMs and partitions) too.
  unset_timing_derate
  set agreement 0.0
  set figures [time_constraints $constraint_groups $clocks 0]
  foreach group $constraint_groups {
    foreach data {rise fall} {
      if {"${data}_constraint" ni [dict get $group tables]} {
        continue
      }
      set written [lindex [table_values $lines $group ${data}_constraint] 0]
      set timed [dict get $figures [list [dict get $group pin] [dict get $group type] $data]]
      set agreement [expr {max($agreement, abs($timed - $written))}]
      if {abs($timed - $written) > $tolerance} {
        error [format "view_model: %s %s %s timed %.2f ps against the written %.2f ps" \
          [dict get $group pin] [dict get $group type] $data $timed $written]
      }
    }
  }
  set underated [time_outputs $output_groups $clocks max]
  set underated_early [time_outputs $output_groups $clocks min]

  # Scale the clock-to-output tables
  # Each table is scaled by the derated delay over the underated late one, both at the constraints' load, and
  # divided by the reader's derate of its side. Where the late derate of a reader of the early view alone is
  # given, it must not take a late path earlier than it is.
  set factors {}
  set late_factors {}
  set margin ""
  set ratio ""
  dict for {key figure} $early {
    dict set factors $key [expr {$figure / [dict get $underated $key] / $reader_early_derate}]
    dict set late_factors $key [expr {[dict get $late $key] / [dict get $underated $key] / $reader_late_derate}]
    set share [expr {[dict get $underated $key] / [dict get $underated_early $key]}]
    if {$ratio eq "" || $share > [lindex $ratio 0]} {
      set ratio [list $share $key]
    }
    if {$reader_late ne ""} {
      set spare [expr {$reader_late * $figure / $reader_early_derate - [dict get $late $key]}]
      if {$margin eq "" || $spare < [lindex $margin 0]} {
        set margin [list $spare $key]
      }
    }
  }
  if {$reader_late ne "" && [lindex $margin 0] < 0} {
    error [format "view_model: %s: the late path is %.1f ps longer than the reading level takes it with the late derate %s" \
      [lindex $margin 1] [expr {-[lindex $margin 0]}] $reader_late]
  }

  # Write the two views
  set name [lindex [regexp -inline {^library \(([^)]+)\)} [lindex $lines 0]] 1]
  if {$name eq ""} {
    error "view_model: $input does not begin with its library name"
  }
  write_view $lines $constraint_groups $output_groups $constraint_tables $factors $name $output
  write_view $lines $constraint_groups $output_groups $constraint_tables $late_factors ${name}_late $late_output
  set low [tcl::mathfunc::min {*}[dict values $factors]]
  set high [tcl::mathfunc::max {*}[dict values $factors]]
  set late_low [tcl::mathfunc::min {*}[dict values $late_factors]]
  set late_high [tcl::mathfunc::max {*}[dict values $late_factors]]
  set line [format "view_model: %d constraint groups refined, write_timing_model's figures timed within %.2f ps; %d clock-to-output groups scaled by %.3f to %.3f in the early view and %.3f to %.3f in the late view; late paths at most %.3f of their early tables, underated (%s)" \
    [llength $constraint_groups] $agreement [llength $output_groups] $low $high $late_low $late_high {*}$ratio]
  if {$reader_late ne ""} {
    append line [format "; with the reader's late derate of %s, the late paths stay under its reading by %.1f ps or more (%s)" \
      $reader_late {*}$margin]
  }
  return $line
}

# Write one refined view
# The constraint groups get their tables over the slew, and the clock-to-output groups' delay tables are scaled by
# their factors, by pin and data edge; the rest of the written view is kept, under the library name given.
proc view_model::write_view {lines constraint_groups output_groups constraint_tables factors name output} {
  variable slews
  set template [format {  lu_table_template(constraint_slew) {
    variable_1 : constrained_pin_transition;
    index_1("%s");
  }} [join [lmap slew $slews {format %.5f $slew}] ", "]]
  set replaced {}
  foreach group [concat $constraint_groups $output_groups] {
    dict set replaced [dict get $group first] $group
  }
  set kept {}
  set skip -1
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {$i <= $skip} {
      continue
    }
    if {$i == 0} {
      set line "library ($name) \{"
    }
    if {[regexp {^\s*lu_table_template\(template_1\)} $line]} {
      lappend kept {*}[split $template \n]
    }
    if {![dict exists $replaced $i]} {
      lappend kept $line
      continue
    }
    set group [dict get $replaced $i]
    set type [dict get $group type]
    set pin [dict get $group pin]
    if {[string match {setup_*} $type] || [string match {hold_*} $type]} {
      # Keep the group's attributes and replace its two scalar constraints by tables over the slew.
      lappend kept $line
      for {set j [expr {$i + 1}]} {$j < [dict get $group last]} {incr j} {
        set inner [lindex $lines $j]
        if {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $inner -> data]} {
          lappend kept "        ${data}_constraint(constraint_slew) \{"
          lappend kept "          values(\"[join [lmap figure [dict get $constraint_tables [list $pin $type $data]] {format %.5f $figure}] {, }]\");"
          lappend kept "        \}"
          incr j 2
        } else {
          lappend kept $inner
        }
      }
      lappend kept [lindex $lines [dict get $group last]]
    } elseif {$type eq "rising_edge"} {
      # Keep the group and its transitions, and replace the values of its delay tables.
      lappend kept $line
      set data ""
      for {set j [expr {$i + 1}]} {$j <= [dict get $group last]} {incr j} {
        set inner [lindex $lines $j]
        if {[regexp {^\s*cell_(rise|fall)\(} $inner -> found]} {
          set data $found
        } elseif {[regexp {^\s*(rise|fall)_transition\(} $inner]} {
          set data ""
        }
        if {$data ne "" && [regexp {^(\s*)values\(} $inner -> indent]} {
          regexp {values\("([^"]*)"\)} $inner -> numbers
          set factor [dict get $factors [list $pin $data]]
          set inner "${indent}values(\"[join [lmap number [split $numbers ,] {format %.5f [expr {$number * $factor}]}] {,}]\");"
        }
        lappend kept $inner
      }
    } else {
      lappend kept {*}[lrange $lines $i [dict get $group last]]
    }
    set skip [dict get $group last]
  }
  set handle [open $output w]
  puts -nonewline $handle [join $kept \n]
  close $handle
}
