Placement after the reorder pipeline change
===========================================

The first placement left 20 endpoints of the top failing in one stage of ``cfe_reorder`` (-94.6 ps). The
unit was split into pick, read and decide stages, and a stream now waits instead of being forwarded while an
earlier operation on it is in flight (commit 9fbcb21). Both levels were then placed again with
``make cfe_top-place THREADS=6`` in a separate build folder, at commit 426dbb5.

=========================  ================  ================
figure                     placement-1       placement-2
=========================  ================  ================
cfe_top core_clk WNS       -94.6 ps          +3.8 ps
cfe_top core_clk TNS       -1,399 ps         0
cfe_top hclk WNS           +760.7 ps         +752.2 ps
cfe_top cells placed       53,465            52,611
cfe_top SLVT share         4.1%              0.1%
cfe_port core_clk WNS      +134.1 ps         +124.0 ps
=========================  ================  ================

Both levels now meet the round's target at SS with ideal clocks. The top needed almost no SLVT cells, where
the first placement had swapped 4.1% of its cells to SLVT on the reorder path.

The top's synthesis now gives 49,723 logic cells, which is over the sign-off's size ceiling of 48,000 (1.5
times the 32,000 planned). The pipeline change added about 500. Most of the excess is the synchronous reset
in front of data registers that are always written before they are read.

Not run: clock trees, hold, the FF corner, the shift mode and routing.
