# Scan chains
source [file dirname [info script]]/setup.tcl
puts "$design: scan chains"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back to its port through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Connect a pin, also on a cell that repair must leave alone
proc connect_pin {inst pin net} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  [$inst findITerm $pin] connect $net
  $inst setDoNotTouch $held
}

# Order flops along bands of rows, turning at each band's end
proc serpentine {flops from_north} {
  global dbu
  set band [expr {round(2.7 * $dbu)}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    if {$from_north} {
      set row [expr {-$row}]
    }
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Create a placed instance beside a location
proc add_cell {master_name name x y} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Find the net behind an input port's buffer
proc inner_net {name} {
  global block
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Buffer a scan input that drove nothing before the chain
proc scan_input {name} {
  global block port_buffer
  set bterm [$block findBTerm $name]
  if {[[$bterm getNet] getITermCount] > 0} {
    return [inner_net $name]
  }
  lassign [[$bterm getBBox] ll] x y
  set buffer [add_cell $port_buffer "[string map {[ _ ] {}} $name]_buffer" $x $y]
  set net [odb::dbNet_create $block "[$buffer getName]_net"]
  [$buffer findITerm A] connect [$bterm getNet]
  [$buffer findITerm Y] connect $net
  return $net
}

# Drive a scan output from the chain in place of its tie cell
proc scan_output {name chain_net} {
  global block port_buffer
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set tied [[$inst findITerm A] getNet]
      foreach tie [$tied getITerms] {
        if {[$tie isOutputSignal]} {
          odb::dbInst_destroy [$tie getInst]
        }
      }
      [$inst findITerm A] connect $chain_net
      odb::dbNet_destroy $tied
      return
    }
    odb::dbInst_destroy $inst
  }
  lassign [[$bterm getBBox] ll] x y
  set buffer [add_cell $port_buffer "[string map {[ _ ] {}} $name]_buffer" $x $y]
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect $net
}

# Sort the scan flops by clock domain and edge
set domains {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])} $master -> edge]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  dict lappend domains "$clock $edge" $inst
}
dict for {key flops} $domains {
  puts "domain $key: [llength $flops] scan flops"
}

# Stitch one chain per clock domain
set report [open $build/reports/scan_chains.txt w]
foreach chain $scan_chains {
  lassign $chain clock index
  set input [scan_input "scan_in\[$index\]"]
  set output_pin [$block findBTerm "scan_out\[$index\]"]
  set from_north [expr {[[$output_pin getBBox] yMin] > [[$block getDieArea] yMax] / 2}]
  set rising [expr {[dict exists $domains "$clock H"] ? [dict get $domains "$clock H"] : {}}]
  set falling [expr {[dict exists $domains "$clock L"] ? [dict get $domains "$clock L"] : {}}]
  dict unset domains "$clock H"
  dict unset domains "$clock L"

  # Begin a chain that has falling-edge flops with a rising-edge flop of its own, so scan_in has a whole cycle
  # The head sits beside the first falling-edge flop, because the capture flops take no repair buffer.
  set order {}
  set falling [serpentine $falling $from_north]
  if {$falling ne ""} {
    lassign [[lindex $falling 0] getLocation] x y
    set head [add_cell SDFHx1_ASAP7_75t_L "scan_head_$clock" $x $y]
    set tie [add_cell TIELOx1_ASAP7_75t_L "scan_head_${clock}_tie" $x $y]
    set tie_net [odb::dbNet_create $block "scan_head_${clock}_low"]
    [$tie findITerm L] connect $tie_net
    [$head findITerm D] connect $tie_net
    [$head findITerm CLK] connect [inner_net $clock]
    [$head findITerm SE] connect [inner_net scan_en]
    lappend order $head
  }
  lappend order {*}$falling {*}[serpentine $rising [expr {!$from_north}]]

  # Keep a synchronizer's first stage off the end of the chain
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match $sync_first_stage [[lindex $order $last] getName]]} {
    incr last -1
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # Connect scan_in, each QN to the next SI, and the last QN to scan_out
  set net $input
  foreach inst $order {
    connect_pin $inst SI $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      connect_pin $inst QN $net
    }
  }
  scan_output "scan_out\[$index\]" $net
  puts "chain $index on $clock: [llength $order] flops, [llength $falling] on the falling edge"
  puts $report "chain $index $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
close $report

# Lead each partition's chains out to the top's scan_out pins
foreach inst [partition_instances] {
  set index [lsearch [partition_instances] $inst]
  for {set chain 0} {$chain < $partition_chains} {incr chain} {
    set iterm [$inst findITerm "scan_out\[$chain\]"]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out_$chain"]
      $iterm connect $net
    }
    scan_output "scan_out\[[expr {$partition_chains * $index + $chain}]\]" $net
  }
  puts "[$inst getName] leads its chains to scan_out\[[expr {$partition_chains * $index}]\] and up"
}

# Fail on scan flops left out of every chain
dict for {key flops} $domains {
  error "[llength $flops] scan flops of domain $key are in no chain"
}

# Give the capture flops their own scan enable buffer
# Repair leaves the capture row alone, and repair_design can't buffer a net that has a load it must not touch.
set enable_net [inner_net scan_en]
set held [lmap iterm [$enable_net getITerms] {expr {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch] ? $iterm : [continue]}}]
if {$held ne ""} {
  set x [expr {round([tcl::mathop::+ {*}[lmap iterm $held {lindex [$iterm getAvgXY] 1}]] / [llength $held])}]
  set y [expr {round([tcl::mathop::+ {*}[lmap iterm $held {lindex [$iterm getAvgXY] 2}]] / [llength $held])}]
  set buffer [add_cell $port_buffer scan_en_capture_buffer $x $y]
  set net [odb::dbNet_create $block scan_en_capture]
  [$buffer findITerm A] connect $enable_net
  [$buffer findITerm Y] connect $net
  foreach iterm $held {
    connect_pin [$iterm getInst] SE $net
  }
  puts "[llength $held] capture flops on their own scan enable buffer"
}

global_connect
read_constraints $::env(SDC_FILE)
check_constraints

write_db $::env(RESULT)
stage_done "scan chains"
