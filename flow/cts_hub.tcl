# Top clock tree: the core_clk hub
# Sourced by the tree stage of a level with partitions. The top's settings of the tree stage stand here, so that
# a change to them reruns the top from its tree stage alone.

# Where the groups of a root are balanced among themselves, they are delayed to the arrival that half of them
# reach, not to the latest, so that the far gates do not set every register's insertion delay. The free registers'
# tree is one of those groups, and with its leaf gate copies it holds the top's latest registers. At nine in ten,
# its root took a pad of 28 ps and the latest register reached 356.8 ps at SS; at one half it took none, and the
# registers stood at 269.5 to 327.8 ps with a mean of 288.9 ps (tree stage on route-19's placement, estimates).
set balance_quantile 0.5
# The hub is delayed towards the partitions' registers until the top's mean reaches 300 ps at SS, which leaves
# 50 ps for the spread below the 350 ps insertion limit.
set top_register_cap 300.0
# Each SRAM's clock pin aims this far ahead of the top's register mean at SS, so that its write registers beside
# it meet its 50 ps hold time at FF with fewer buffers. The skew limit of 80 ps within the top, which counts the
# SRAM pins, bounds it (the specification's section on clock trees derives it). At 40 ps the SRAM pins landed
# 261.2 to 280.4 ps at SS against a latest top register of 343.9 ps, 82.7 ps apart (tree-stage trial on route-9's
# placement). The skew limit of 100 ps across the hierarchy bounds it too, since the partitions' registers stand
# near 345 ps: with the register mean at 288.9 ps, 30 ps put the SRAM pins at 253.8 to 273.2 ps, and 20 ps at
# 272.4 to 286.4 ps, with the tree stage's hold at +5.3 ps against +3.0 ps (route-19's placement, estimates).
set sram_clock_advance 20.0
# Delay cells for the balancing pads, with what each adds at most at SS: the cell's own delay into a BUFx12f input
# (2.3 fF, 30 ps of slew) and some margin, so that a pad never takes a group past its target. In release 1.1 the
# top's 949 BUFx4 and BUFx2 pads took 2.4 mW of its 19.5 mW; a hold buffer's cell switches about a sixth of a
# BUFx4's internal energy for twice its delay.
set delay_pads {}
# A gate's next pad goes behind it while its enable keeps this much setup slack at SS, in ps: the level's 30 ps
# setup margin and about 40 ps for the pad. 237 of route-11's 284 gates had pads in front, and the enable of all
# but five of them kept 75 ps or more (tree stage, placement estimates).
set pads_after_gates 70.0
# Early leaves below the hub are lifted to within this many ps of the top's register mean at SS. The lift was
# set at 6 ps when the earliest leaf set the skew across the hierarchy (route-6). The SRAM pins now stand 30 ps
# before the mean, so a leaf up to 12 ps early widens neither skew limit's measure. On route-10's placement, 12 ps
# took the lift's pads from 470 to 264, each of them switching in every cycle, the tree stage's hold buffers from
# 857 to 785, and the registers' mean and latest arrival from 310.8 and 343.4 ps to 308.0 and 338.7 ps at SS
# (tree stage, placement estimates).
set leaf_lift_tolerance 12.0

# Carry a clock net to a point through repeaters at most 80 um apart
# The repeaters run down from the net's driver and then across, as the trunk is routed. At 60 um apart the latest
# partition pin arrived 150.5 ps after the top's pin at SS, at 80 um 138.5 ps (placement estimates of the tree
# stage on one placement): the SLVT BUFx16f's own delay outweighs the longer wire.
set trunk_count 0
proc trunk {net x y {spacing 80.0}} {
  global dbu trunk_count clock_flavour
  lassign [[$net getFirstOutput] getAvgXY] -> from_x from_y
  set rise [expr {abs($y - $from_y)}]
  set length [expr {$rise + abs($x - $from_x)}]
  set steps [expr {int(ceil($length / ($spacing * $dbu)))}]
  for {set step 1} {$step < $steps} {incr step} {
    set distance [expr {double($length) * $step / $steps}]
    if {$distance <= $rise} {
      set point [list $from_x [expr {$from_y + ($y > $from_y ? $distance : -$distance)}]]
    } else {
      set point [list [expr {$from_x + ($x > $from_x ? $distance - $rise : $rise - $distance)}] $y]
    }
    set net [clock_buffer BUFx16f_ASAP7_75t_$clock_flavour clock_trunk_[incr trunk_count] {*}$point $net]
  }
  return $net
}

# Split the tree builder's wide inner nets
# The tree builder drove 14 leaf buffers of the gate tree, spread over 94 x 78 um, from one BUFx12f: 76 ps of slew
# on estimated wires, and with global-route parasitics 163 ps from its driver to the farthest leaf, which put the
# ingress registers behind that leaf 100 ps after the rest and left hold at -46.5 ps at FF (first top with SLVT
# clock cells, global route). Each net of the tree with six loads or more that spread over more than 40 um gets a
# copy of its driver for each part, on the same input, in passes until none is left, since the copies widen their
# input net. The H-tree's own levels, two loads far apart by design, stay as built: splitting those too moved the
# hub 31 um and raised the registers' mean from 298.9 to 340.6 ps at SS.
for {set pass 1} {$pass <= 4} {incr pass} {
  set copies 0
  foreach {net loads} [builder_nets] {
    if {[llength $loads] >= 6 && max([spread $loads 1], [spread $loads 2]) > 40 * $dbu} {
      incr copies [split_driver [[$net getFirstOutput] getInst] {A} Y 40]
    }
  }
  puts "$design: pass $pass, $copies driver copies for wide nets of the tree"
  if {$copies == 0} {
    break
  }
}

# Reach the far loads of the tree's inner nets through repeaters
# The copies of a split driver share its input net. The gate tree's root copies spread over 200 um from one
# BUFx16f, and with global-route parasitics one of them arrived 158 ps after that driver (49 ps on placement
# estimates), which left hold at -110 ps behind it (route-7). Each load of an inner net of three or more loads
# that lies over 50 um from the driver is fed through repeaters at most 80 um apart, the trunk's spacing. At 40 um
# apart (route-7) the repeaters delayed the latest gate groups to 336.9 ps at SS on placement estimates, which put
# the top's latest flop at 361.4 ps against the insertion limit of 350 ps.
set far_loads 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" ||
      ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set inner [lmap iterm $loads {expr {[regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]
  if {[llength $loads] < 3 || [llength $inner] != [llength $loads]} {
    continue
  }
  lassign [$driver getAvgXY] -> driver_x driver_y
  foreach load $loads {
    lassign [$load getAvgXY] -> x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 50 * $dbu} {
      reconnect $load [trunk $net $x $y]
      incr far_loads
    }
  }
}
puts "$design: $far_loads far loads of the tree's inner nets fed through repeaters"

# Feed the top's core_clk trees from a hub at their roots
# The port buffer stands at the north pin, and its one net reached the register tree, the gate tree and the
# partition branches over up to 200 um of wire, which took 75 to 145 ps. A hub buffer amid the tree roots takes
# them over, fed by a trunk of repeaters from the pin, and the partition branches leave from the hub.
set loads [lmap iterm [$core_root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
lassign [centre $loads] hub_x hub_y
set hub_net [clock_buffer BUFx16f_ASAP7_75t_$clock_flavour clock_hub $hub_x $hub_y [trunk $core_root $hub_x $hub_y]]
foreach iterm $loads {
  reconnect $iterm $hub_net
}
dict set hubs $core_root $hub_net
puts [format "%s: core_clk hub at (%.1f, %.1f) um with %d loads, %d trunk repeaters" $design \
  [expr {$hub_x / double($dbu)}] [expr {$hub_y / double($dbu)}] [llength $loads] $trunk_count]
