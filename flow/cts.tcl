# Clock trees

# Read the slow and fast views
source [file dirname [info script]]/corners.tcl
puts "$design: clock trees"
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]

# Estimate clock wires as M5
# The platform's clock wire resistance (51 ohm/um) is nearly three times M5's, which makes trees too deep.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Find the net behind a clock port's buffer
proc clock_root {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set output [[$iterm getInst] findITerm Y]
    if {$output ne "NULL"} {
      return [$output getNet]
    }
  }
  return $net
}

# Connect a pin, also on a cell that repair must leave alone
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  if {$net ne ""} {
    $iterm connect $net
  }
  $inst setDoNotTouch $held
}

# List the clock nets below a net, through buffers and gates, and the register and macro clock pins that they reach
proc tree_below {net {through_gates 1}} {
  set nets [list $net]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set output [[$iterm getInst] findITerm Y]
    if {$output eq "NULL" && $through_gates} {
      set output [[$iterm getInst] findITerm GCLK]
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lassign [tree_below [$output getNet] $through_gates] below_nets below_sinks
      lappend nets {*}$below_nets
      lappend sinks {*}$below_sinks
    } else {
      lappend sinks $iterm
    }
  }
  return [list $nets $sinks]
}

# Read the late arrival of a rising or falling edge at a pin, at one corner, from the clock's own edge
# The caller estimates parasitics again after an edit, and reading the worst slack brings the arrivals up to date.
proc clock_arrival {pin corner {edge rise}} {
  sta::worst_slack_cmd max
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock} [$path tag] -> path_corner clock mark] && $path_corner eq $corner} {
      set source_edge [expr {$mark eq "v" ? "fall" : "rise"}]
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]]
      set latest [expr {$latest eq "" ? $time : max($latest, $time)}]
    }
  }
  $paths finish
  return $latest
}

# Find the timer's pin of an odb pin
proc timer_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Give each clock port's buffer the drive of a root
# BUFx16f stays off the tree builder's list, because the builder skips a net that a listed buffer already drives
# (CTS-0105). A port without a buffer feeds a partition's own pin, which needs no tree.
set roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set root [clock_root [get_name $source]]
    set driver [$root getFirstOutput]
    if {$driver ne "NULL"} {
      [$driver getInst] swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$clock_flavour]
      dict set roots [get_name $clock] $root
    }
  }
}

# Create a clock buffer and its output net
# The net takes a suffix, since a net and a cell of one name can't both stand in the Verilog netlist.
proc clock_buffer {master name x y input} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm Y] connect $net
  return $net
}

# Take the partitions' and SRAMs' clock pins off the top's core_clk root
# The tree builder would put them on a macro tree of its own, apart from the registers. The root net is the
# trunk from the north pin to the tree's root buffer at the registers' centre, and the tree builder's H-tree
# spreads from there to the banks, the ingress and merge registers. The SRAMs hang on that register tree and
# each partition pin on its own branch once the tree is built.
set partitions [partition_instances]
set partition_pins {}
set sram_pins {}
if {$partitions ne ""} {
  set core_root [dict get $roots core_clk]
  foreach inst $partitions {
    dict set partition_pins $inst [$inst findITerm core_clk]
    reconnect [$inst findITerm core_clk] ""
  }
  foreach iterm [$core_root getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend sram_pins $iterm
      reconnect $iterm ""
    }
  }
  puts "$design: [llength $sram_pins] SRAM and [dict size $partition_pins] partition clock pins taken off the tree"
}
set roots [dict values $roots]

# Clock gates at the leaves
# A level may name clock gates (patterns of instance names) whose registers the tree builder clusters with the
# free registers. The gates are taken out here and come back as copies at the leaves of the built tree, so a gate
# of many registers adds no level to the tree. With a tree
# of its own behind it, the gate and that tree arrived 100 to 150 ps after its clock pin, and balancing the free
# registers up to such gates took the top's latest register to 352 to 408 ps at SS against the insertion limit of
# 350 ps (runs/release-1.2.rst, clock gates).
if {![info exists leaf_gates]} {
  set leaf_gates {}
}
set leaf_members [dict create]
set leaf_gate_pins [dict create]
set leaf_gate_hits [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact $roots [[$inst findITerm CLK] getNet]] < 0} {
    continue
  }
  set listed 0
  foreach pattern $leaf_gates {
    if {[string match $pattern $name]} {
      set listed 1
      dict incr leaf_gate_hits $pattern
    }
  }
  if {!$listed} {
    continue
  }
  set root [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm GCLK] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set registers [lmap iterm $loads {
    expr {[regexp {^(SDF|DFF|DHL|DLL)} [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
  }]
  if {$loads eq "" || [llength $registers] < [llength $loads]} {
    error "clock gate $name is listed for the leaves but drives [expr {[llength $loads] - [llength $registers]}] pins other than registers"
  }
  dict set leaf_gate_pins $name [list [[$inst findITerm ENA] getNet] [[$inst findITerm SE] getNet]]
  foreach iterm $registers {
    reconnect $iterm $root
    dict set leaf_members [[$iterm getInst] getName] $name
  }
  reconnect [$inst findITerm CLK] ""
  reconnect [$inst findITerm ENA] ""
  reconnect [$inst findITerm SE] ""
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
foreach pattern $leaf_gates {
  if {![dict exists $leaf_gate_hits $pattern]} {
    error "no clock gate on a root matches the leaf gate pattern $pattern"
  }
}
puts "$design: [dict size $leaf_gate_pins] clock gates with [dict size $leaf_members] registers go to the leaves"

# Find the roots whose clock gates spread wide
# A gate adds about 100 to 150 ps of its own before its registers. Gates that lie within 100 um of each other
# hang on their root itself, beside the free tree. Spread wider, they would make the root a long, slow net.
proc spread {iterms axis} {
  set values [lmap iterm $iterms {lindex [$iterm getAvgXY] $axis}]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
proc centre {iterms} {
  set x [expr {round([tcl::mathop::+ {*}[lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]] / [llength $iterms])}]
  set y [expr {round([tcl::mathop::+ {*}[lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]] / [llength $iterms])}]
  return [list $x $y]
}
set wide_roots {}
foreach root $roots {
  set pins {}
  foreach iterm [$root getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend pins $iterm
    }
  }
  if {$pins ne "" && max([spread $pins 1], [spread $pins 2]) > 100 * $dbu} {
    lappend wide_roots $root
  }
}

# Split a clock driver whose sinks lie far apart
# Its sinks are halved at the median of their longer spread until no part spreads over more than the limit. The
# driver moves to the first part's centre, and a copy of it, on the same inputs, drives each other part. Returns
# the number of copies.
set clones 0
proc split_driver {inst inputs output limit {most 0}} {
  global block dbu clones
  set open [list [lmap iterm [[[$inst findITerm $output] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  set parts {}
  while {$open ne ""} {
    set part [lindex $open 0]
    set open [lrange $open 1 end]
    set axis [expr {[spread $part 1] >= [spread $part 2] ? 1 : 2}]
    if {[llength $part] < 2 || ([spread $part $axis] <= $limit * $dbu && ($most == 0 || [llength $part] <= $most))} {
      lappend parts $part
      continue
    }
    set ordered [lmap item [lsort -integer -index 1 [lmap iterm $part {list $iterm [lindex [$iterm getAvgXY] $axis]}]] {lindex $item 0}]
    set half [expr {[llength $ordered] / 2}]
    lappend open [lrange $ordered 0 $half-1] [lrange $ordered $half end]
  }
  if {[llength $parts] < 2} {
    return 0
  }
  $inst setLocation {*}[centre [lindex $parts 0]]
  foreach part [lrange $parts 1 end] {
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_part[incr clones]"]
    $clone setLocation {*}[centre $part]
    $clone setPlacementStatus PLACED
    foreach pin $inputs {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$clone getName]_clk"]
    $net setSigType CLOCK
    [$clone findITerm $output] connect $net
    foreach sink $part {
      reconnect $sink $net
    }
  }
  return [expr {[llength $parts] - 1}]
}

# Split the gates of wide roots whose registers lie far apart or are many
# No part of a gate's registers spreads over more than 40 um, so no gate's own tree has to cross the die. A level
# may also cap the registers of a part, since a gate of many registers needs a deeper tree of its own and arrives
# late against the others.
if {![info exists gate_most_registers]} {
  set gate_most_registers 0
}
set gate_copies 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [lsearch $wide_roots [[$inst findITerm CLK] getNet]] >= 0} {
    incr gate_copies [split_driver $inst {CLK ENA SE} GCLK 40 $gate_most_registers]
  }
}
puts "$design: $gate_copies clock gate copies for registers far apart"

# Take the clock gates off their roots
# The gates of a wide root move to a net of their own, which the tree builder spreads to them; the others come
# off the tree. Both join their root only once the trees stand, because the tree builder would otherwise delay
# the free registers to match them.
set gates {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {[string match ICG* [[$inst getMaster] getName]] && [lsearch $roots [$clock_pin getNet]] >= 0} {
    dict set gates $inst [$clock_pin getNet]
  }
}
set gate_trees {}
foreach root [lsort -unique [dict values $gates]] {
  set members [dict keys [dict filter $gates value $root]]
  set pins [lmap gate $members {$gate findITerm CLK}]
  if {[lsearch $wide_roots $root] < 0} {
    foreach pin $pins {
      reconnect $pin ""
    }
    continue
  }
  set gate_net [clock_buffer BUFx16f_ASAP7_75t_$clock_flavour clock_gates_[$root getId] {*}[centre $pins] ""]
  foreach pin $pins {
    reconnect $pin $gate_net
  }
  dict set gate_trees $root $gate_net
}
set gated_nets [lmap inst [dict keys $gates] {[$inst findITerm GCLK] getNet}]
puts "$design: [dict size $gates] clock gates, [dict size $gate_trees] roots with a gate tree"

# Take the capture flops off the rx tree
# They get their own spine once the tree is built, so the tree builder must not cluster them.
set capture_pins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$capture_rise_pattern ne "" &&
      ([string match $capture_rise_pattern $name] || [string match $capture_fall_pattern $name])} {
    lappend capture_pins [$inst findITerm CLK]
  }
}
if {[llength $capture_pins] != $capture_flops} {
  error "found [llength $capture_pins] capture flops, planned $capture_flops"
}
if {$capture_pins ne ""} {
  set rx_root [[lindex $capture_pins 0] getNet]
  foreach pin $capture_pins {
    reconnect $pin ""
  }
  puts "$design: [llength $capture_pins] capture flops taken off [$rx_root getName]"
}

# Give every clock gate the drive of a tree root
# The RTL names the weakest gate, whose slow edge into the first buffer of its tree cost about 20 ps at the
# top's latest registers.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_$clock_flavour]
  }
}

# Build the register trees, the gate trees and the trees behind each gate
# Every cell that carries the clock, the balancing buffers aside, takes the level's clock flavour.
# Wide rules go on the trunks at global route, since repair_timing can stop on a tree built with them (ODB-0445).
# The tree builder moves the driver of a net that it is given by name to the tree's root, so each driver is
# put back in its place. It also runs once a session: a second run stops on its own characterization (CTS-0065).
set nets [concat $roots [dict values $gate_trees] $gated_nets]
set drivers [dict create]
foreach net $nets {
  dict set drivers [[$net getFirstOutput] getInst] [[[$net getFirstOutput] getInst] getLocation]
}
clock_tree_synthesis -clk_nets [join [lmap net $nets {$net getName}]] \
  -root_buf BUFx12f_ASAP7_75t_$clock_flavour -buf_list [list BUFx12f_ASAP7_75t_$clock_flavour] \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
  -repair_clock_nets -apply_ndr none
dict for {inst location} $drivers {
  $inst setLocation {*}$location
}

# List the tree builder's buffer nets with their loads, and tell a leaf of registers
proc builder_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {[string match clknet_* [$net getName]] && $driver ne "NULL" &&
        [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend found $net [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    }
  }
  return $found
}
proc registers_only {loads} {
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(BUF|ICG)} [$master getName]]} {
      return 0
    }
  }
  return [expr {[llength $loads] > 0}]
}

# Split the leaves whose registers lie far apart
# The tree builder clustered one leaf of the top across an SRAM: its buffer stood below the macro and its 17
# registers lay in two groups 37 um apart on either side, and the routed leaf reached 270 ps of clock slew at TT.
# A leaf of the tree builder whose loads are all registers and spread over more than 30 um gets a copy of its
# buffer for each part. The trees built here by name, such as the rx spine, are left as they stand.
set leaf_copies 0
foreach {net loads} [builder_nets] {
  if {[llength $loads] >= 2 && [registers_only $loads]} {
    incr leaf_copies [split_driver [[$net getFirstOutput] getInst] {A} Y 30]
  }
}
puts "$design: $leaf_copies leaf buffer copies for registers far apart"

# Copy the leaf gates into the leaves
# Below each inner net of the tree whose leaves reach registers of a leaf gate, the registers of those leaves are
# grouped again by gate, the free ones as a group of their own, and each group is halved at the median of its
# longer spread until no part holds more than 16 registers or spans more than 20 um (x plus y), the tree builder's
# cluster size and diameter: a regrouped leaf of 12 registers over 31 um put them at 357 ps at SS. Each part of a gate
# gets a copy of the gate, each free part a leaf buffer, all on the inner net. Copies on the leaf buffers' input
# nets beside leaves that mix gates put up to 98 loads on one inner net and the latest counter register at
# 405.4 ps at SS (tree-stage trial, placement estimates). A copy drives up to four registers as an ICGx3 and more
# as an ICGx5.
proc halve {iterms most} {
  global dbu
  set open [list $iterms]
  set parts {}
  while {$open ne ""} {
    set part [lindex $open 0]
    set open [lrange $open 1 end]
    set axis [expr {[spread $part 1] >= [spread $part 2] ? 1 : 2}]
    if {[llength $part] < 2 || ([llength $part] <= $most && [spread $part 1] + [spread $part 2] <= 20 * $dbu)} {
      lappend parts $part
      continue
    }
    set ordered [lmap item [lsort -integer -index 1 [lmap iterm $part {list $iterm [lindex [$iterm getAvgXY] $axis]}]] {lindex $item 0}]
    set half [expr {[llength $ordered] / 2}]
    lappend open [lrange $ordered 0 $half-1] [lrange $ordered $half end]
  }
  return $parts
}
set leaf_gate_count 0
set leaf_free_count 0
set leaf_regrouped 0
if {[dict size $leaf_members] > 0} {
  set parents {}
  foreach root $roots {
    foreach net [lindex [tree_below $root 0] 0] {
      set leaves {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set leaf_net [[$inst findITerm Y] getNet]
        if {$leaf_net eq "NULL"} {
          continue
        }
        set loads [lmap load [$leaf_net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
        if {[registers_only $loads]} {
          lappend leaves $inst $loads
        }
      }
      set groups [dict create]
      set gated 0
      foreach {inst loads} $leaves {
        foreach load $loads {
          set owner [$load getInst]
          if {[dict exists $leaf_members [$owner getName]]} {
            dict lappend groups [dict get $leaf_members [$owner getName]] $load
            set gated 1
          } else {
            dict lappend groups "" $load
          }
        }
      }
      if {$gated} {
        lappend parents [list $net $leaves $groups]
      }
    }
  }
  foreach parent $parents {
    lassign $parent net leaves groups
    foreach {inst loads} $leaves {
      set leaf_net [[$inst findITerm Y] getNet]
      foreach load $loads {
        reconnect $load ""
      }
      [$inst findITerm A] disconnect
      [$inst findITerm Y] disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $leaf_net
      incr leaf_regrouped
    }
    dict for {gate members} $groups {
      foreach part [halve $members 16] {
        lassign [centre $part] x y
        if {$gate eq ""} {
          set part_net [clock_buffer BUFx12f_ASAP7_75t_$clock_flavour clock_leaf_free_[incr leaf_free_count] $x $y $net]
        } else {
          set size [expr {[llength $part] <= 4 ? "x3" : "x5"}]
          set copy [odb::dbInst_create $block [[ord::get_db] findMaster ICG${size}_ASAP7_75t_$clock_flavour] \
            leaf_gate_[incr leaf_gate_count]]
          $copy setLocation $x $y
          $copy setPlacementStatus PLACED
          lassign [dict get $leaf_gate_pins $gate] enable test_enable
          [$copy findITerm CLK] connect $net
          [$copy findITerm ENA] connect $enable
          [$copy findITerm SE] connect $test_enable
          set part_net [odb::dbNet_create $block leaf_gate_${leaf_gate_count}_clk]
          $part_net setSigType CLOCK
          [$copy findITerm GCLK] connect $part_net
        }
        foreach iterm $part {
          reconnect $iterm $part_net
        }
      }
    }
  }
  puts "$design: $leaf_regrouped leaves regrouped into $leaf_gate_count leaf gate copies and $leaf_free_count leaf buffers"
  # An inner net that now drives more than 16 leaves gets a copy of its driver for each part of up to 16. Without
  # this, nets of 19 to 34 leaves brought the copies' clock pins 100 to 154 ps of slew, and their registers
  # arrived up to 367.4 ps at SS (tree-stage trial, placement estimates).
  set parent_copies 0
  foreach parent $parents {
    set net [lindex $parent 0]
    set driver [[$net getFirstOutput] getInst]
    if {[lsearch -exact $roots $net] < 0 && [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] > 16} {
      incr parent_copies [split_driver $driver {A} Y 1e6 16]
    }
  }
  puts "$design: $parent_copies copies of the drivers of inner nets with more than 16 leaves"
}
dict for {root gate_net} $gate_trees {
  [[[$gate_net getFirstOutput] getInst] findITerm A] connect $root
}
dict for {gate root} $gates {
  if {![dict exists $gate_trees $root]} {
    reconnect [$gate findITerm CLK] $root
  }
}

# Feed the top's core_clk trees from a hub at their roots (flow/cts_hub.tcl)
set hubs {}
if {$partitions ne ""} {
  source [file join [file dirname [info script]] cts_hub.tcl]
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the net whose driver lies nearest to a point
proc nearest {nets x y} {
  set best ""
  foreach net $nets {
    lassign [[$net getFirstOutput] getAvgXY] -> net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  return [lindex $best 1]
}

# Delay groups of clock pins until their registers arrive together
# Each group is a list of pins on the tree whose cells lead to its registers. The latest group at the start, or a
# given arrival, sets the target, and each group whose registers arrive more than 12 ps before it gets one more
# buffer in front of its pins, until none does. A buffer adds about 24 ps, so the target stays fixed: a moving
# one would chase the latest group upwards. Fine balancing takes a group to within 6 ps with a smaller pad once it
# is less than 30 ps early. Trimming then tries each pad of a group in every size and flavour from BUFx2 to BUFx5,
# keeping the one that brings it nearest the target. The 24 ps pads and 12 ps tolerance left the top's partition
# pins from 9 ps early to 9.8 ps late (route-6), and the small SLVT pad alone, at about 19 ps before a partition
# pin, left two of them 9.2 and 10.2 ps late.
set pad_count 0
set pads_behind 0
proc mean_arrival {iterms} {
  set arrivals {}
  foreach iterm $iterms {
    set output [[$iterm getInst] findITerm Y]
    if {$output eq "NULL"} {
      set output [[$iterm getInst] findITerm GCLK]
    }
    set sinks [expr {$output eq "NULL" ? [list $iterm] : [lindex [tree_below [$output getNet]] 1]}]
    foreach sink $sinks {
      lappend arrivals [clock_arrival [timer_pin $sink] slow]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
# Slow pads for groups that are far early
# A level may list delay cells with an upper bound of what each adds at SS, longest first. One takes the place of
# several buffer pads where a group of one pin is at least that early, for a fraction of their switching power.
# A group of many pins keeps buffer pads: an HB4xp67 in front of the top's free tree added 317 ps.
if {![info exists delay_pads]} {
  set delay_pads {}
}
# Pads behind a gate
# A pad in front of a clock gate switches in every cycle, one behind it only while the gate is open: in release
# 1.1's top the 453 pads in front of gates took 1.36 mW and the 103 behind them 0.015 mW (route-11's power table
# at TT in the workload). A level may give the least setup slack at SS, in ps, that a gate's enable must keep for
# the gate's next pad to go behind it, between its output and its tree. That pad then no longer delays the gate's
# own clock pin, so the enable loses the pad's delay from its slack. Empty: every pad goes in front, as before.
if {![info exists pads_after_gates]} {
  set pads_after_gates ""
}
proc enable_slack {gate} {
  set pin [sta::find_pin "[$gate getName]/ENA"]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  return [get_property $pin slack_max]
}
set trim_masters {}
foreach size {2 3 4 5} {
  foreach flavour {SL L R} {
    lappend trim_masters BUFx${size}_ASAP7_75t_$flavour
  }
}
proc balance {label groups {target ""} {fine 0} {trim 0} {tolerance ""}} {
  global design pad_count balance_quantile trim_masters delay_pads pads_after_gates
  if {$tolerance eq ""} {
    set tolerance [expr {$fine ? 6 : 12}]
  }
  set pads {}
  for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set means [dict map {name iterms} $groups {mean_arrival $iterms}]
    if {$target eq ""} {
      set sorted [lsort -real [dict values $means]]
      set target [lindex $sorted [expr {int(ceil($balance_quantile * [llength $sorted])) - 1}]]
    }
    set early [dict keys [dict filter $means script {name mean} {expr {$mean < $target - $tolerance}}]]
    set order [lsort -real -stride 2 -index 1 $means]
    puts [format "%s: %s round %d, groups from %.1f ps (%s) to %.1f ps (%s) for %.1f ps, %d early" $design $label \
      $round [lindex $order 1] [lindex $order 0] [lindex $order end] [lindex $order end-1] $target [llength $early]]
    if {$early eq ""} {
      break
    }
    foreach name $early {
      set iterms [dict get $groups $name]
      lassign [[lindex $iterms 0] getAvgXY] -> x y
      set pad BUFx4_ASAP7_75t_L
      if {$fine && [dict get $means $name] > $target - 30} {
        set pad BUFx2_ASAP7_75t_SL
      }
      foreach {master delay} [expr {[llength $iterms] == 1 ? $delay_pads : {}}] {
        if {$target - [dict get $means $name] >= $delay} {
          set pad $master
          break
        }
      }
      set gate [[lindex $iterms 0] getInst]
      if {$pads_after_gates ne "" && [llength $iterms] == 1 && [string match ICG* [[$gate getMaster] getName]] &&
          [set slack [enable_slack $gate]] ne "" && $slack >= $pads_after_gates} {
        # Behind the gate: the pad takes over the loads of the gate's output
        set output [[$gate findITerm GCLK] getNet]
        set loads [lsearch -all -inline -not -exact [lmap iterm [$output getITerms] {
          expr {[$iterm isInputSignal] ? $iterm : ""}
        }] ""]
        set pad_net [clock_buffer $pad clock_pad_[incr pad_count] $x $y $output]
        foreach iterm $loads {
          reconnect $iterm $pad_net
        }
        incr ::pads_behind
      } else {
        set pad_net [clock_buffer $pad clock_pad_[incr pad_count] $x $y [[lindex $iterms 0] getNet]]
        foreach iterm $iterms {
          reconnect $iterm $pad_net
        }
      }
      dict lappend pads $name [[$pad_net getFirstOutput] getInst]
    }
  }
  if {$trim} {
    dict for {name group_pads} $pads {
      foreach pad $group_pads {
        set best ""
        foreach master $trim_masters {
          $pad swapMaster [[ord::get_db] findMaster $master]
          set miss [expr {abs([mean_arrival [dict get $groups $name]] - $target)}]
          if {$best eq "" || $miss < [lindex $best 1]} {
            set best [list $master $miss]
          }
        }
        $pad swapMaster [[ord::get_db] findMaster [lindex $best 0]]
        puts [format "%s: %s pad %s takes %s, %.1f ps from %.1f ps" $design $name [$pad getName] {*}$best $target]
      }
    }
    estimate_parasitics -placement
  }
  return $target
}

# Balance the gated and free registers of each root
foreach root [lsort -unique [dict values $gates]] {
  set groups [dict create free {}]
  set feed [expr {[dict exists $hubs $root] ? [dict get $hubs $root] : $root}]
  foreach iterm [$feed getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
        !([dict exists $gate_trees $root] && [[$inst findITerm Y] getNet] eq [dict get $gate_trees $root])} {
      dict lappend groups free $iterm
    }
  }
  dict for {gate net} $gates {
    if {$net eq $root} {
      dict set groups [$gate getName] [list [$gate findITerm CLK]]
    }
  }
  balance [$root getName] $groups
}
puts "$design: $pad_count balancing buffers, $pads_behind of them behind their gates"

# Drive the capture row from a spine buffer at its middle
# The buffer sits one row above the capture rows, under the rx_clk pin, and the flops of both edges hang on
# its one net, so the pin-to-CK delay differs across the row only by the spine's wire.
if {$capture_pins ne ""} {
  set pin_box [[$block findBTerm rx_clk] getBBox]
  set capture_top 0
  foreach pin $capture_pins {
    set capture_top [expr {max($capture_top, [[[$pin getInst] getBBox] yMax])}]
  }
  set spine [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$clock_flavour] rx_capture_spine]
  $spine setLocation [$pin_box xCenter] $capture_top
  $spine setPlacementStatus PLACED
  set spine_net [odb::dbNet_create $block rx_capture_clk]
  $spine_net setSigType CLOCK
  [$spine findITerm A] connect $rx_root
  [$spine findITerm Y] connect $spine_net
  foreach pin $capture_pins {
    reconnect $pin $spine_net
  }
  puts "$design: [llength $capture_pins] capture flops on [$spine_net getName], driven from [$rx_root getName]"
}
detailed_placement
estimate_parasitics -placement

# Feed each partition's and SRAM's clock pin with the top's registers (flow/cts_partitions.tcl)
if {$partitions ne ""} {
  source [file join [file dirname [info script]] cts_partitions.tcl]
}

# Regroup each scan chain by clock leaf
# A scan link between two leaves of the tree sees the derate on both unshared branches, and nearly every link
# then needed a hold buffer. Within each run of flops on one clock edge the flops are grouped by the net on their
# clock pin, in the order in which the chain first reaches each net. The first and last flop of every run keep
# their places, so the chain's head, its edge order and its end stay as stitched.
# A link reaches the next flop's SI directly or through buffers: the port buffer at the head, and the fanout
# buffers that repair added where a flop's output also drives many functional loads. A walk that stopped at the
# first buffer left 2,394 of the partition's 3,322 core flops out of the regrouping.
proc chain_next {net seen} {
  set nets [list $net]
  while {$nets ne ""} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && ![dict exists $seen $inst]} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}
foreach chain $scan_chains {
  set index [lindex $chain 1]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set order {}
  set seen [dict create]
  while {[set inst [chain_next $net $seen]] ne ""} {
    lappend order $inst
    dict set seen $inst 1
    set net [[$inst findITerm QN] getNet]
  }
  set runs {}
  foreach inst $order {
    set edge [string index [[$inst getMaster] getName] 3]
    if {$runs eq "" || [lindex $runs end 0] ne $edge} {
      lappend runs [list $edge {}]
    }
    lset runs end 1 [concat [lindex $runs end 1] [list $inst]]
  }
  set regrouped {}
  foreach run $runs {
    set flops [lindex $run 1]
    if {[llength $flops] < 3} {
      lappend regrouped {*}$flops
      continue
    }
    set leaves {}
    foreach inst [lrange $flops 1 end-1] {
      dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
    lappend regrouped [lindex $flops 0] {*}[concat {*}[dict values $leaves]] [lindex $flops end]
  }
  set links 0
  for {set position 1} {$position < [llength $regrouped]} {incr position} {
    set inst [lindex $regrouped $position]
    set previous [[[lindex $regrouped [expr {$position - 1}]] findITerm QN] getNet]
    if {[[$inst findITerm SI] getNet] ne $previous} {
      reconnect [$inst findITerm SI] $previous
      incr links
    }
  }
  set crossings 0
  for {set position 1} {$position < [llength $regrouped]} {incr position} {
    if {[[[lindex $regrouped $position] findITerm CLK] getNet] ne [[[lindex $regrouped [expr {$position - 1}]] findITerm CLK] getNet]} {
      incr crossings
    }
  }
  puts "$design: chain $index, [llength $regrouped] flops in [llength $runs] edge runs, $links links moved, $crossings links between clock nets"
}

# Time against the built tree
# The constraints are read again, so port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scenes slow
report_clock_latency -scenes fast

# Repair slew, capacitance and fanout, then setup with the level's margin, then hold at both corners
# The next stage repairs hold in the shift mode.
repair_electrical -max_utilization $repair_utilization
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Check supplies and constraints
global_connect
check_supplies 1
check_constraints

# Report timing per clock
# Setup is judged at the slow corner, hold at the fast one.
set summary [open $build/reports/cts_summary.txt w]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set setup [find_timing_paths -path_delay max -path_group $name -corner slow -group_path_count 100000 -slack_max 0]
  set total 0.0
  foreach path $setup {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [get_property [find_timing_paths -path_delay max -path_group $name -corner slow] slack]
  set hold [get_property [find_timing_paths -path_delay min -path_group $name -corner fast] slack]
  puts $summary [format "clock %s wns_ps %.1f tns_ps %.1f hold_ps %.1f" $name $worst $total $hold]
  puts [format "%s: %s setup %.1f ps, TNS %.1f ps at slow, hold %.1f ps at fast" $design $name $worst $total $hold]
}
report_clock_latency -scenes slow > $build/reports/cts_latency_slow.txt
report_clock_latency -scenes fast > $build/reports/cts_latency_fast.txt

# Report insertion delay and skew per clock at each corner
foreach clock [get_clocks *] {
  foreach corner {slow fast} {
    set arrivals {}
    foreach edge {rise fall} {
      foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
        set arrival [clock_arrival $pin $corner $edge]
        if {$arrival ne ""} {
          lappend arrivals $arrival
        }
      }
    }
    if {$arrivals eq ""} {
      continue
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $summary [format "insertion %s %s min_ps %.1f mean_ps %.1f max_ps %.1f skew_ps %.1f" [get_name $clock] $corner \
      $low $mean $high [expr {$high - $low}]]
    puts [format "%s: %s at %s reaches %d registers from %.1f to %.1f ps, mean %.1f ps" $design [get_name $clock] \
      $corner [llength $arrivals] $low $high $mean]
  }
}
dict for {inst pin} $partition_pins {
  set arrival [clock_arrival [timer_pin $pin] slow]
  puts $summary [format "partition %s pin_ps %.1f registers_ps %.1f" [$inst getName] $arrival [expr {$arrival + $internal}]]
  puts [format "%s: %s clock pin at %.1f ps, its registers at about %.1f ps at slow" $design [$inst getName] \
    $arrival [expr {$arrival + $internal}]]
}
foreach pin $sram_pins {
  puts $summary [format "sram %s pin_ps %.1f" [[$pin getInst] getName] [clock_arrival [timer_pin $pin] slow]]
}
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew capacitance fanout} -digits 1 \
  > $build/reports/cts_paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 > $build/reports/cts_hold.txt

# Estimate the capture skew at each corner
# The offset of an input is its pin-to-D delay less the rx_clk pin-to-CK delay of its flop. The clock side is the
# late arrival of the flop's active edge at that corner.
if {$capture_pins ne ""} {
  foreach corner {slow fast} {
    set offsets {}
    foreach cell [get_cells [list $capture_rise_pattern $capture_fall_pattern]] {
      set edge [expr {[string match $capture_fall_pattern [get_full_name $cell]] ? "fall" : "rise"}]
      foreach pin [get_pins -of_objects $cell] {
        set flop_pin([get_property $pin lib_pin_name]) $pin
      }
      set points [get_property [find_timing_paths -to $flop_pin(D) -path_delay max -corner $corner] points]
      set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      lappend offsets [expr {$data - [clock_arrival $flop_pin(CLK) $corner $edge]}]
    }
    set spread [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]
    puts $summary [format "capture_spread_%s_ps %.1f" $corner $spread]
    puts [format "%s: capture offsets at %s from %.1f to %.1f ps, spread %.1f ps" $design $corner \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $spread]
  }
}
close $summary

write_db $::env(RESULT)
stage_done "clock trees"
