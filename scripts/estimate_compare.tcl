# Wire estimates against extraction on one layout

# Load the layout with the flow's settings
source flow/corners.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set parasitics $::env(PARASITICS)
set out $::env(OUT)
puts "estimate_compare: $::env(INPUT) with $parasitics parasitics"

# Estimate or read the parasitics
switch $parasitics {
  spef {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(SPEF)
    }
  }
  placement {
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
  default {
    error "unknown parasitics $parasitics"
  }
}
report_worst_slack -max

# Choose nets and endpoints from the extracted layout
# The nets are those of the worst 200 setup paths at SS and every signal net whose driver lies over 60 um from a
# load. The other runs read the same lists.
if {$parasitics eq "spef"} {
  set nets {}
  set found {}
  set last {}
  report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -fields {net} \
    -format full > $out.paths
  set paths [open $out.paths]
  foreach line [split [read $paths] \n] {
    if {[regexp {^\s+\d+\S*\s+(\S+) \(net\)} $line -> name]} {
      lappend nets $name
    }
    if {[regexp {^\s+[-\d.]+\s+[-\d.]+\s+[v^]\s+(\S+)\s+\(} $line -> pin]} {
      set last $pin
    }
    if {[string match "*data arrival time*" $line] && $last ne ""} {
      set endpoint $last
      set last {}
    }
    if {[regexp {^\s+([-\d.]+)\s+slack} $line -> value]} {
      lappend found [list $value $endpoint]
    }
  }
  close $paths
  set endpoints {}
  foreach item [lsort -real -index 0 $found] {
    if {[lsearch -exact $endpoints [lindex $item 1]] < 0} {
      lappend endpoints [lindex $item 1]
    }
    if {[llength $endpoints] == 200} {
      break
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] -> x y
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      } else {
        lappend loads [list $x $y]
      }
    }
    if {$driver eq ""} {
      continue
    }
    foreach load $loads {
      if {abs([lindex $load 0] - [lindex $driver 0]) + abs([lindex $load 1] - [lindex $driver 1]) > 60000} {
        lappend nets [$net getName]
        break
      }
    }
  }
  set nets [lsort -unique $nets]
  set file [open $::env(LIST).nets w]
  puts $file [join $nets \n]
  close $file
  set file [open $::env(LIST).endpoints w]
  puts $file [join $endpoints \n]
  close $file
}
set file [open $::env(LIST).nets]
set nets [split [string trim [read $file]] \n]
close $file
set file [open $::env(LIST).endpoints]
set endpoints [split [string trim [read $file]] \n]
close $file

# Write each net's driver slew, worst load slew and wire delay
proc number {value} {
  if {[catch {expr {abs($value) < 1e6}} finite] || !$finite} {
    return nan
  }
  return $value
}
set file [open $out.nets w]
foreach name $nets {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts $file "$name missing"
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set arrival [number [get_property $driver arrival_max_rise]]
  set load_slew 0.0
  set wire 0.0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set slew [number [get_property $load slew_max]]
    if {$slew ne "nan" && $slew > $load_slew} {
      set load_slew $slew
    }
    set load_arrival [number [get_property $load arrival_max_rise]]
    if {$load_arrival ne "nan" && $arrival ne "nan" && $load_arrival - $arrival > $wire} {
      set wire [expr {$load_arrival - $arrival}]
    }
  }
  puts $file [format "%s %s %s %s %.2f %.2f" $name [get_full_name $driver] \
    [get_property [get_cells -of_objects $driver] ref_name] [number [get_property $driver slew_max]] $load_slew $wire]
}
close $file

# Write the setup slack of each endpoint
set file [open $out.slack w]
foreach endpoint $endpoints {
  set object [get_pins -quiet $endpoint]
  if {$object eq ""} {
    set object [get_ports $endpoint]
  }
  set path [find_timing_paths -path_delay max -corner slow -to $object]
  puts $file "$endpoint [number [get_property $path slack]]"
}
close $file
puts "estimate_compare: wrote $out.nets and $out.slack"
