# cfe_top settings of the route stages

# Power recovery at global route
# After the repairs, cells on paths with setup to spare beyond the level's margin are downsized or swapped to a
# slower flavour. On release 1.1's global-routed top it took 1,818 cells and 138 um2 of cell area back (placement
# estimates, scratch session).
set recover_power_percent 100

# Fanout limit of the global route's repairs
# The detailed router joins the pins of a net of many loads in chains, which doubled the resistance from the
# driver to its far loads: on route-9's top, nets of 20 to 31 loads routed 8.5 ps slower than their global-route
# estimate, of 32 to 64 loads 12.8 ps and one of 81 loads 26.6 ps, and such nets lay on 185 of the 200 worst
# setup paths after detailed route, which lost a median 21 ps and at worst 51 ps against global route. The
# global route's repairs therefore split nets of over 32 loads, whichever stage made them.
set max_fanout 32
