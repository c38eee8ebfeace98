# Libraries and level settings
set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set build $::env(LEVEL_DIR)
file mkdir $build/reports

# Read timing views at the slow corner
source $platform/liberty_suppressions.tcl
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# Load the netlist or the previous checkpoint
if {[info exists ::env(NETLIST)]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $design
} else {
  read_db $::env(INPUT)
}

# Set wire parasitics
# The layers take the routed top's extraction (route-6): the median over nets routed nine tenths on one layer, or a
# least-squares fit over every net for M2 and M7, which carry few such nets. The platform's M2 is 45% high and its
# M6 and M7 capacitance 10 to 20% low. Placement estimates take the extraction per micron of a net's bounding
# box on nets of 60 um and more, since those are where repairs decide: their routes run 1.3 times the box and
# more, over 0.241 fF/um against the platform's 0.173. The platform gives M8 and M9 no resistance, which stops any
# grid analysis, so they get the extraction rules' values.
source $platform/setRC.tcl
foreach {layer resistance capacitance} {
  M2 0.0320 0.173
  M3 0.0324 0.156
  M4 0.0198 0.195
  M5 0.0194 0.178
  M6 0.0124 0.195
  M7 0.0109 0.178
} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_wire_rc -signal -resistance 0.0247 -capacitance 0.241
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Bar cells that the flow must not choose
# Flops with Q have no scan twin, and the R flavour is loaded only for the clock gate that the RTL names.
foreach pattern $::env(DONT_USE) {
  set_dont_use [get_lib_cells -quiet */$pattern]
}

# Read the level's settings
source [file dirname [info script]]/$design.tcl

# List the partition instances in port order
proc partition_instances {} {
  global partition_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      regexp {(\d+)} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

# Report a stage's run time
proc stage_done {stage} {
  global design
  puts [format "%s: %s done after %.0f s" $design $stage [expr {[clock seconds] - $::stage_start}]]
}
set stage_start [clock seconds]

# Read the constraints, with any warning taken as a failure
# A name that matches nothing is only a warning in OpenSTA.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed || [regexp {(WARNING|ERROR) STA} $log]} {
    error "constraints in $sdc do not read cleanly: $message"
  }
  puts "read $sdc"
  # The repair stages (flow/corners.tcl) hold the level's listed outputs to an extra hold margin, counted from
  # the same reference as the constraints' own budget.
  if {[info exists ::repair_stage] && [info exists ::output_hold_extra] && [info exists ::core_outside]} {
    set_output_delay {*}$::core_outside -min [expr {-$::output_hold_extra}] [get_ports $::output_hold_ports]
  }
}

# Repair slew and capacitance with the scan controls free
# Case analysis makes scan_en and test_mode constants, which repair_design leaves unbuffered: the clock-gate copies
# of the tree stage once shared one unbuffered test-enable net of 246 pins. repair_design meets the slew limit at
# the slow corner only, and the scan flops' SE pins load a net more at FF (61 to 80 fF of pins at SS, 74 to 92 at
# FF on one 75-load scan-enable net, which met the limit at SS and reached 321.7 ps at FF against the libraries' 320). The repair is therefore held to
# $electrical_slew ps at every net, 260 ps unless the level's settings give less. A fanout limit is set only where
# the level's settings give one ($max_fanout): one of 24 loads cost the partition about 100 ps of setup slack at
# placement. The constraints are read again after the repair, and the design-wide limits are lifted so that
# reports and later repairs see the libraries' own.
if {![info exists ::electrical_slew]} {
  set ::electrical_slew 260
}
# No repaired net runs longer than 90 um: at the 90th percentile of the routed top's long nets (0.0106 ps/um2 per
# micron of bounding box), the wire alone adds 2.2 x rcL^2/2 = 94 ps of slew there, the room between a 220 ps
# target and the libraries' 320 ps.
set max_wire_length 90
proc repair_electrical {args} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_max_transition $::electrical_slew [current_design]
  if {[info exists ::max_fanout]} {
    set_max_fanout $::max_fanout [current_design]
  }
  repair_design -max_wire_length $::max_wire_length {*}$args
  set_max_transition 1e6 [current_design]
  if {[info exists ::max_fanout]} {
    set_max_fanout 1e6 [current_design]
  }
  read_constraints $::env(SDC_FILE)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Fail on unconstrained endpoints, missing clocks and loops
# Endpoints listed in the level's settings as unchecked are left out, each with its reason there.
proc check_constraints {} {
  global unchecked_endpoints
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
  set log [utl::teeStringEnd]
  set problems {}
  foreach line [split $log \n] {
    set item [string trim $line]
    if {$item eq "" || [regexp {^Warning: There (is|are) \d+ } $item]} {
      continue
    }
    set listed 0
    foreach pattern $unchecked_endpoints {
      if {[string match $pattern $item]} {
        set listed 1
      }
    }
    if {!$listed} {
      lappend problems $item
    }
  }
  if {$problems ne ""} {
    error "check_setup found [llength $problems] problems, first [lindex $problems 0]"
  }
  puts "check_setup is clean"
}

# Fail on a supply pin that is on no net, and on a grid that does not reach its pins
proc check_supplies {placed} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        if {[$iterm getNet] eq "NULL"} {
          incr open
        }
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are on no net"
  }
  foreach net {VDD VSS} {
    if {$placed} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
  puts "every supply pin is connected"
}
