# Top clock tree: the partitions' and SRAMs' clock pins
# Sourced by the tree stage of a level with partitions, once the register trees and gates are balanced.

# Feed each partition's clock pin so that its registers arrive with the top's
# Each pin gets a branch buffer beside it on the trunk, and buffers in front of the pin until it arrives at the
# top registers' mean less the partition's own insertion delay, the late clock tree path of its Liberty view.
set internal ""
foreach lib $slow_libs {
  if {[string match "*${partition_master}*.lib" [file tail $lib]]} {
    set view [open $lib]
    set text [read $view]
    close $view
    regexp -indices {pin\("?core_clk"?\)} $text pin_at
    set path_at [string first max_clock_tree_path $text [lindex $pin_at 1]]
    regexp -start $path_at {values\("([-0-9.]+)} $text -> internal
  }
}
if {$internal eq ""} {
  error "no late clock tree path for core_clk in the views of $partition_master"
}

# Lift the top's early leaves
# The tree builder's leaves reached the top's registers from 266.0 to 320.0 ps at SS (route-6, flat), and the
# earliest of them set the skew across the hierarchy against the partitions' latest registers (104.6 ps against
# 100). Each leaf of registers below the hub that arrives more than a tolerance before the top's mean gets pads in
# front of its buffer: 6 ps unless the level sets $leaf_lift_tolerance. With 12 ps, the earliest leaf stayed 12 ps
# before the mean at the tree stage. Every buffer net
# below the hub whose loads are all registers counts as a leaf, the copies of split drivers among them: with the
# tree builder's own nets alone, the registers on copies were left out and arrived from 262.9 ps, 42 ps before
# the mean of 305.4 ps at SS (a trial tree stage on route-7's placement with the far-load repeaters 80 um apart,
# placement estimates).
# Registers that hang on an inner net of the tree, beside buffers, first get a leaf buffer of their own, so that
# they can be lifted too: one register on a split copy of an inner driver arrived at 260.6 ps, 34 ps before the
# next earliest register (tree stage of 21152d4, placement estimates).
set own_leaves 0
foreach net [lindex [tree_below $hub_net] 0] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set registers [lmap iterm $loads {expr {[registers_only [list $iterm]] ? $iterm : [continue]}}]
  if {$registers ne "" && [llength $registers] < [llength $loads]} {
    set leaf [clock_buffer BUFx12f_ASAP7_75t_$clock_flavour clock_leaf_[incr own_leaves] {*}[centre $registers] $net]
    foreach iterm $registers {
      reconnect $iterm $leaf
    }
  }
}
puts "$design: $own_leaves leaf buffers for registers on inner nets of the tree"
# The leaf gates' copies (flow/cts.tcl) count as leaf buffers, padded in front of their clock pin or behind them.
set leaves {}
foreach net [lindex [tree_below $hub_net] 0] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
  } elseif {[string match leaf_gate_* [[$driver getInst] getName]]} {
    set input [[$driver getInst] findITerm CLK]
  } else {
    continue
  }
  if {[registers_only [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
    dict set leaves [$net getName] [list $input]
  }
}
set hub_input [[[$hub_net getFirstOutput] getInst] findITerm A]
estimate_parasitics -placement
if {![info exists leaf_lift_tolerance]} {
  set leaf_lift_tolerance 6
}
set before $pad_count
balance "top leaves" $leaves [mean_arrival [list $hub_input]] 1 0 $leaf_lift_tolerance
puts "$design: [expr {$pad_count - $before}] pads lift the early ones of [dict size $leaves] leaves below the hub"

# Run a trunk from the pin's buffer to each partition pin, beside the hub
dict for {inst pin} $partition_pins {
  lassign [$pin getAvgXY] -> x y
  set branch [clock_buffer BUFx12f_ASAP7_75t_$clock_flavour clock_branch_[$inst getName] $x $y [trunk $core_root $x $y]]
  reconnect $pin $branch
}
estimate_parasitics -placement
set latest [tcl::mathfunc::max {*}[lmap pin [dict values $partition_pins] {clock_arrival [timer_pin $pin] slow}]]

# Delay the hub until the top's registers arrive with the latest partition's
# The partitions' registers may then arrive up to 30 ps after the top's mean, which leaves room in the 100 ps
# skew across the hierarchy for the spread at each level. The top's mean stays at the level's cap, so that its
# latest registers keep within the 350 ps insertion limit, where both can't be met.
set hub [[$hub_net getFirstOutput] getInst]
lassign [[$hub_net getFirstOutput] getAvgXY] -> hub_x hub_y
set top_target [mean_arrival [list [$hub findITerm A]]]
set wanted [expr {min($latest + $internal - 30, $top_register_cap)}]
# The count is rounded down, since a buffer that overshoots the cap puts the latest registers over the limit: one
# rounded up took the top's mean from about 298 ps to 330.0 ps against the cap of 300 ps.
set delays [expr {max(0, int(floor(($wanted - $top_target) / 24.0)))}]
for {set delay 0} {$delay < $delays} {incr delay} {
  reconnect [$hub findITerm A] [clock_buffer BUFx4_ASAP7_75t_L clock_hub_delay_$delay $hub_x $hub_y \
    [[$hub findITerm A] getNet]]
}
estimate_parasitics -placement
set top_target [mean_arrival [list [$hub findITerm A]]]
puts [format "%s: latest partition pin at %.1f ps, %d buffers before the hub, top registers at %.1f ps" $design \
  $latest $delays $top_target]
# The pins aim at the top's mean less the partition's insertion, or at the latest pin where that comes later: the
# partitions' registers then arrive together. With the pins aimed only at the top's mean, the trunks to the inner
# and outer partitions left their registers 346.6 to 429.0 ps after the top's pin (route-5, flat at SS), and that
# spread alone nearly filled the 100 ps skew limit across the hierarchy.
set pin_target [expr {max($latest, $top_target - $internal)}]
dict for {inst pin} $partition_pins {
  balance "[$inst getName] clock pin" [dict create [$inst getName] [list $pin]] $pin_target 1 1
}
puts [format "%s: partition pins aim at %.1f ps, their registers at about %.1f ps, the top's at %.1f ps" $design \
  $pin_target [expr {$pin_target + $internal}] $top_target]

# Feed each SRAM's clock pin ahead of the top's registers
# An SRAM's clock pin is a heavy load, which made it arrive 100 ps after the registers on a leaf of theirs. Each
# gets a buffer beside the pin instead, fed from the nearest net of the free tree that arrives at least 40 ps
# before the pin's target, and buffers in front of the pin until it arrives at the target, the registers' mean
# less the SRAM clock advance. A pin that arrives after its target on its feed moves to the nearest feed that is
# early enough to make up the difference, since the pads can only delay it: one SRAM arrived 37.7 ps after the
# mean in the first tree with SLVT cells.
set sram_target [expr {$top_target - $sram_clock_advance}]
set feeds {}
foreach net [lindex [tree_below $hub_net 0] 0] {
  set arrival [clock_arrival [timer_pin [$net getFirstOutput]] slow]
  if {$arrival <= $sram_target - 40} {
    dict set feeds $net $arrival
  }
}
foreach pin $sram_pins {
  lassign [$pin getAvgXY] -> x y
  # The nearest feed within 100 ps of the target is taken where there is one: the nearest of all fed one SRAM at
  # about 110 ps, and six pads left it 58.7 ps early.
  set close [dict keys [dict filter $feeds script {net arrival} {expr {$arrival >= $sram_target - 100}}]]
  set feed [nearest [expr {$close ne "" ? $close : [dict keys $feeds]}] $x $y]
  set branch [clock_buffer BUFx12f_ASAP7_75t_$clock_flavour clock_branch_[$pin getId] $x $y $feed]
  reconnect $pin $branch
  for {set try 1} {$try <= 3} {incr try} {
    estimate_parasitics -placement
    set late [expr {[clock_arrival [timer_pin $pin] slow] - $sram_target}]
    set earlier [dict keys [dict filter $feeds script {net arrival} {
      expr {$arrival <= [dict get $feeds $feed] - $late - 12}
    }]]
    if {$late <= 0 || $earlier eq ""} {
      break
    }
    set feed [nearest $earlier $x $y]
    reconnect [[[$branch getFirstOutput] getInst] findITerm A] $feed
    puts [format "%s: %s clock pin %.1f ps late, moved to a feed at %.1f ps" $design [[$pin getInst] getName] \
      $late [dict get $feeds $feed]]
  }
  # The pads go in front of the branch buffer: one that drove the SRAM's pin itself added 49.7 ps, not 24. They
  # are balanced finely and trimmed, since an SRAM pin that lands early eats into the skew within the top: with
  # the coarse 12 ps tolerance the pins landed from 10.5 ps early to 8.7 ps late.
  balance "[[$pin getInst] getName] clock pin" [dict create [[$pin getInst] getName] \
    [list [[[$branch getFirstOutput] getInst] findITerm A]]] $sram_target 1 1
}
puts [format "%s: SRAM clock pins aim at %.1f ps, %.1f ps ahead of the top's registers" $design $sram_target \
  $sram_clock_advance]

# Report the SRAM pins at both corners
# The skew within the top counts them, and it is widest at FF.
estimate_parasitics -placement
foreach pin $sram_pins {
  puts [format "%s: %s clock pin at %.1f ps at slow, %.1f ps at fast" $design [[$pin getInst] getName] \
    [clock_arrival [timer_pin $pin] slow] [clock_arrival [timer_pin $pin] fast]]
}
