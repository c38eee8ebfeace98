# Floorplan
source [file dirname [info script]]/setup.tcl
puts "$design: floorplan"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Remove the buffers that ABC added without placement
remove_buffers

# Swap flops for scan flops
# The scan twins share D, CLK and QN but have more pins, so each flop is rebuilt under its own name.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regsub {^DFF([HL])QN(x[0-9]+)_} $master {SDF\1\2_} scan_master]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master] $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "$design: $swapped flops swapped for scan flops"

# Sum the cell area of the scan netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "%s: %d instances, %.1f um2 of cells, %.1f um2 of macros" $design \
  [llength [$block getInsts]] $cell_area $macro_area]

# Expand port entries in edge order into single bits
# An entry is a port, a whole bus in ascending bits, or a bit range written bus[first:last].
proc edge_ports {entries} {
  set names {}
  foreach entry $entries {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> bus first last]} {
      for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$bus\[$bit\]"
      }
    } elseif {[llength [get_ports -quiet $entry]] == 1} {
      lappend names $entry
    } else {
      set indexed {}
      foreach port [get_ports -quiet "$entry\[*\]"] {
        regexp {\[(\d+)\]$} [get_name $port] -> bit
        lappend indexed [list $bit [get_name $port]]
      }
      if {$indexed eq ""} {
        error "no port matches $entry"
      }
      foreach item [lsort -integer -index 0 $indexed] {
        lappend names [lindex $item 1]
      }
    }
  }
  return $names
}
set north [edge_ports $north_pins]
set south [edge_ports $south_pins]
set east [edge_ports $east_pins]
set west [edge_ports $west_pins]

# Check that every port has exactly one edge
set planned [concat $north $south $east $west]
foreach port [get_ports *] {
  if {[lsearch -exact $planned [get_name $port]] < 0} {
    error "port [get_name $port] has no planned edge"
  }
}
if {[llength [lsort -unique $planned]] != [llength $planned]} {
  error "a port is planned on two edges"
}

# Find the partitions in port order, and the SRAMs
set partitions [partition_instances]
set partition [lindex $partitions 0]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch $partitions $inst] < 0} {
    lappend macros $inst
  }
}

# Size the die
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set pin_pitch [expr {[[$tech findLayer $pin_layer] getPitch] / double($dbu)}]
set side_pitch [expr {[[$tech findLayer $side_pin_layer] getPitch] / double($dbu)}]
if {$partition_master eq ""} {
  # The north pins set the width, and the cell area at the planned utilization sets the height.
  set core_width [expr {[llength $north] * $north_pitch_tracks * $pin_pitch}]
  set core_width [expr {ceil($core_width / $site_width / 10) * 10 * $site_width}]
  set core_height [expr {$cell_area * (1 + $growth) / $utilization / $core_width}]
} else {
  # The partition row sets the width and the outline the height. Above the partitions lie the ingress band,
  # the SRAM row and the band that holds the rest of the top's cells.
  set partition_width [expr {[[$partition getMaster] getWidth] / double($dbu)}]
  set partition_height [expr {[[$partition getMaster] getHeight] / double($dbu)}]
  set core_width [expr {[llength $partitions] * $partition_width + ([llength $partitions] - 1) * $channel}]
  set sram_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
  set core_height [expr {[lindex $outline 1] - 2 * $core_margin}]
  set upper_band [expr {$core_height - $partition_strip - $partition_height - $ingress_band - $sram_height -
    2 * $macro_halo}]
  puts [format "%s: partitions %.2f x %.2f um, ingress band %.2f um, band above the SRAMs %.2f um" $design \
    $partition_width $partition_height $ingress_band $upper_band]
}
set core_height [expr {ceil($core_height / $row_height / 2) * 2 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
if {[info exists outline] && (abs($die_width - [lindex $outline 0]) > 0.001 ||
    abs($die_height - [lindex $outline 1]) > 0.001)} {
  error [format "%s: die %.3f x %.3f um misses the outline %s" $design $die_width $die_height $outline]
}
puts [format "%s: die %.3f x %.3f um, core %.3f x %.3f um, scan netlist at %.1f%% of the core" $design \
  $die_width $die_height $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set core [$block getCoreArea]

# Place pins evenly along an edge, centred, on the layer's tracks
proc place_edge {edge names layer pitch {span {}}} {
  global die_width die_height dbu block tech
  if {$names eq ""} {
    return
  }
  set horizontal [expr {$edge eq "north" || $edge eq "south"}]
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  lassign [expr {$horizontal ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
  if {$span eq ""} {
    set span [list 0 [expr {$horizontal ? $die_width : $die_height}]]
  }
  lassign $span low high
  set pitch [expr {round($pitch * $dbu / $step) * $step}]
  set first [expr {(($low + $high) * $dbu - ([llength $names] - 1) * $pitch) / 2}]
  set first [expr {$origin + round(($first - $origin) / double($step)) * $step}]
  set depth 0.192
  set size [expr {$horizontal ? [list 0.024 $depth] : [list $depth 0.024]}]
  foreach name $names {
    set along [expr {($first + [lsearch -exact $names $name] * $pitch) / double($dbu)}]
    switch $edge {
      north { set location [list $along [expr {$die_height - $depth / 2}]] }
      south { set location [list $along [expr {$depth / 2}]] }
      east { set location [list [expr {$die_width - $depth / 2}] $along] }
      west { set location [list [expr {$depth / 2}] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  }
  puts "placed [llength $names] pins on the $edge edge"
}
# Place the partitions in a row along the south edge of the core, above the strip of rows for their pins' cells
if {$partitions ne ""} {
  set step [expr {round(($partition_width + $channel) * $dbu)}]
  foreach inst $partitions {
    place_macro -macro_name [$inst getName] -orientation R0 \
      -location [list [expr {([$core xMin] + [lsearch $partitions $inst] * $step) / double($dbu)}] \
        [expr {[$core yMin] / double($dbu) + $partition_strip}]]
  }

  # Place the SRAM row above the ingress band
  # Bank 0 and bank 3 sit centred on their partitions and the centre pair on the centre of the core. Banks 1
  # and 2 sit centred between them, so each bank stays above its own partition.
  set sram_y [expr {[$core yMin] / double($dbu) + $partition_strip + $partition_height + $ingress_band + $macro_halo}]
  set banks {}
  set centre {}
  foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $bank_srams $name -> bank half]} {
      dict set banks $bank $half [$inst getName]
    } else {
      dict for {side pattern} $centre_srams {
        if {[regexp "^$pattern\$" $name]} {
          dict set centre $side [$inst getName]
        }
      }
    }
  }
  proc place_pair {west east centre} {
    global block dbu sram_channel sram_y site_width
    set width [expr {[[[$block findInst $west] getMaster] getWidth] / double($dbu)}]
    set left [expr {round(($centre - $width - $sram_channel / 2) / $site_width) * $site_width}]
    place_macro -macro_name $west -orientation MY -location [list $left $sram_y]
    place_macro -macro_name $east -orientation R0 -location [list [expr {$left + $width + $sram_channel}] $sram_y]
    return [list $left [expr {$left + 2 * $width + $sram_channel}]]
  }
  proc partition_centre {index} {
    global partitions
    set box [[lindex $partitions $index] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  }
  set core_centre [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
  if {[dict size $banks] > 0} {
    set bank0_east [lindex [place_pair [dict get $banks 0 lo] [dict get $banks 0 hi] [partition_centre 0]] 1]
    set bank3_west [lindex [place_pair [dict get $banks 3 lo] [dict get $banks 3 hi] [partition_centre 3]] 0]
    lassign [place_pair [dict get $centre west] [dict get $centre east] $core_centre] centre_west centre_east
    place_pair [dict get $banks 1 lo] [dict get $banks 1 hi] [expr {($bank0_east + $centre_west) / 2}]
    place_pair [dict get $banks 2 lo] [dict get $banks 2 hi] [expr {($centre_east + $bank3_west) / 2}]
  }
}

# Keep cells off the macros' edges
# A halo holds the distance that it keeps on each side of its instance.
foreach inst [concat $partitions $macros] {
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
  $inst setPlacementStatus FIRM
}

# Place the pins
# Side pins of the top are centred on the band above the partitions.
set north_pitch [expr {floor($core_width / [llength $north] / $pin_pitch) * $pin_pitch}]
set north_pitch [expr {min($north_pitch, $north_pitch_tracks * $pin_pitch)}]
set side_span [list 0 $die_height]
if {$partitions ne ""} {
  set side_span [list [expr {$partition_strip + $partition_height + $core_margin}] $die_height]
}
place_edge north $north $pin_layer $north_pitch
place_edge east $east $side_pin_layer [expr {$side_pitch_tracks * $side_pitch}] $side_span
place_edge west $west $side_pin_layer [expr {$side_pitch_tracks * $side_pitch}] $side_span
if {$partitions eq ""} {
  place_edge south $south $pin_layer [expr {$south_pitch_tracks * $pin_pitch}]
}

# Place each partition's rx pins on the south edge right under the partition's own
foreach inst $partitions {
  set index [lsearch $partitions $inst]
  set origin_x [lindex [$inst getLocation] 0]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {![regexp {^(rx_[a-z_]+)(\[\d+\])?$} [$mterm getName] -> port bit]} {
      continue
    }
    set x [expr {($origin_x + ([[$mterm getBBox] xMin] + [[$mterm getBBox] xMax]) / 2) / double($dbu)}]
    place_pin -pin_name "$port$index$bit" -layer $pin_layer -location [list $x 0.096] -pin_size {0.024 0.192}
  }
  puts "placed the rx pins of [$inst getName] on the south edge"
}

# Buffer every port
# A top pin that feeds a partition pin gets its buffer in the strip of rows under the partitions.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Place the capture row
# Each capture input gets its port buffer in the first row and its rising and falling flops in the two rows above, centred on the pin.
if {$capture_inputs ne ""} {
  set capture_rows {}
  foreach index {0 1 2} {
    set y [expr {[[$block getCoreArea] yMin] + $index * round($row_height * $dbu)}]
    foreach row [$block getRows] {
      if {[lindex [$row getOrigin] 1] == $y} {
        lappend capture_rows $row
        break
      }
    }
  }
  set capture_placed 0
  foreach name [edge_ports $capture_inputs] {
    set bterm [$block findBTerm $name]
    set pin_x [[$bterm getBBox] xCenter]
    set buffer ""
    foreach iterm [[$bterm getNet] getITerms] {
      set buffer [$iterm getInst]
    }
    set flops {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[string match $capture_rise_pattern [$inst getName]]} {
        dict set flops 1 $inst
      } elseif {[string match $capture_fall_pattern [$inst getName]]} {
        dict set flops 2 $inst
      }
    }
    if {[dict size $flops] != 2} {
      error "capture input $name does not drive one rising and one falling capture flop"
    }
    dict set flops 0 $buffer
    dict for {row inst} $flops {
      set row [lindex $capture_rows $row]
      set origin_x [lindex [$row getOrigin] 0]
      set step [[$row getSite] getWidth]
      set x [expr {$origin_x + (($pin_x - [[$inst getMaster] getWidth] / 2 - $origin_x) / $step) * $step}]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [lindex [$row getOrigin] 1]
      $inst setPlacementStatus FIRM
      incr capture_placed
    }
  }
  if {$capture_placed != $capture_flops + $capture_flops / 2} {
    error "placed $capture_placed capture cells, planned [expr {$capture_flops + $capture_flops / 2}]"
  }
  puts "$design: $capture_placed capture cells placed behind the rx pins"
}

# Insert taps and end caps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Keep the global placer out of the strip under the partitions
# The placer spread the ingress logic into the strip, a partition's height away from the partitions' north pins,
# and the mean spread of a clock gate's registers rose from 51 to 76 um. A soft blockage keeps global placement
# out; legalization still puts the pins' buffers and their hold delay there.
if {$partitions ne "" && $partition_strip > 0} {
  set strip [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] \
    [expr {[$core yMin] + round($partition_strip * $dbu)}]]
  $strip setSoft
  puts "$design: soft blockage over the strip under the partitions"
}

# Block the narrow gaps beside macros, which hold no rows
# The placer would otherwise fill them and leave the legalizer to move those cells far.
set gaps 0
foreach inst [concat $partitions $macros] {
  set box [$inst getBBox]
  set east [$core xMax]
  set east_halo 0
  foreach other [concat $partitions $macros] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] >= [$box xMax] && [$other_box xMin] < $east &&
        [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      set east [$other_box xMin]
      set east_halo [expr {round($macro_halo * $dbu)}]
    }
  }
  set west [$core xMin]
  set west_halo 0
  foreach other [concat $partitions $macros] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMax] <= [$box xMin] && [$other_box xMax] > $west &&
        [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      set west [$other_box xMax]
      set west_halo [expr {round($macro_halo * $dbu)}]
    }
  }
  set halo [expr {round($macro_halo * $dbu)}]
  foreach {low high inner} [list $west [$box xMin] $west_halo [$box xMax] $east $east_halo] {
    if {$high > $low && $high - $low - $halo - $inner < $row_min_width * $dbu} {
      odb::dbBlockage_create $block $low [expr {[$box yMin] - $halo}] $high [expr {[$box yMax] + $halo}]
      incr gaps
    }
  }
}
puts "$design: $gaps narrow gaps beside macros blocked"

# Tap the capture rows at both ends
# tapcell leaves out a tap that would fall under a capture cell, so each capture row gets its own pair.
if {$capture_inputs ne ""} {
  set tap_master [[ord::get_db] findMaster $tap_cell]
  foreach row $capture_rows {
    set y [lindex [$row getOrigin] 1]
    set west_end ""
    set east_end ""
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "FIRM" && [lindex [$inst getLocation] 1] == $y} {
        set box [$inst getBBox]
        set west_end [expr {$west_end eq "" ? [$box xMin] : min($west_end, [$box xMin])}]
        set east_end [expr {$east_end eq "" ? [$box xMax] : max($east_end, [$box xMax])}]
      }
    }
    if {$west_end eq ""} {
      continue
    }
    foreach {side x} [list west [expr {$west_end - [$tap_master getWidth]}] east $east_end] {
      set tap [odb::dbInst_create $block $tap_master "TAP_CAPTURE_${side}_[expr {$y / round($row_height * $dbu)}]"]
      $tap setOrient [$row getOrient]
      $tap setLocation $x $y
      $tap setPlacementStatus LOCKED
    }
  }
}

# Check that macros lie inside the core and apart
set macros [concat $partitions $macros]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set box2 [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] &&
        [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}
puts "[llength $macros] macros lie inside the core without overlap"

write_db $::env(RESULT)
stage_done floorplan
