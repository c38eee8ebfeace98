# cfe_top settings of the route stages

# The global route's power recovery (recover_power_percent) stays off. On route-10 it resized 2,000 cells after
# the repairs and took setup from +28.7 to +14.4 ps at global route; detailed route then left 314 slew and
# capacitance misses and -27.2 ps, and the ECO needed 2,140 cells in SLVT and still left 35 misses.

# Fanout limit of the global route's repairs
# The detailed router joins the pins of a net of many loads in chains, which doubled the resistance from the
# driver to its far loads: on route-9's top, nets of 20 to 31 loads routed 8.5 ps slower than their global-route
# estimate, of 32 to 64 loads 12.8 ps and one of 81 loads 26.6 ps, and such nets lay on 185 of the 200 worst
# setup paths after detailed route, which lost a median 21 ps and at worst 51 ps against global route. The
# global route's repairs therefore split nets of over 32 loads, whichever stage made them.
set max_fanout 32

# Passes of the global route's slew and capacitance repair
# One pass left the nets of its own fanout buffers unrepaired: on route-14's top 73 pins, most of them scan-enable
# pins of clock gates and their leaf copies, stood over the 320 ps limit after global route and 35 after the ECO.
set electrical_passes 2

# Slew repair at the end of global route
# The last round's timing and hold repair left six pins over 320 ps on route-15's top, and the ECO's cell swaps
# brought the worst only to 324.6 ps.
set final_electrical 1
