Placement after the data-register reset change
==============================================

The second placement met timing, but the top's synthesis gave 49,723 logic cells against the sign-off's
ceiling of 48,000. Every one of the top's 11,621 flops carried a synchronous reset. About 8,240 of those
bits hold data that is always written before it is read (queue entries, skid words, fragment contexts, SRAM
command data), so their resets were removed at commit 5fb5633 and the top was placed again with
``make cfe_top-place THREADS=4`` in a separate build folder.

========================  ============  ============
figure                    placement-2   placement-3
========================  ============  ============
logic cells, synthesis    49,723        46,849
all cells, synthesis      56,345        50,834
cells placed              52,611        49,555
cell area (um2)           8,143         7,844
core_clk WNS              +3.8 ps       +3.2 ps
hclk WNS                  +752.2 ps     +762.7 ps
========================  ============  ============

The saving was about 0.35 cells a bit, because synthesis folds a reset into the load enable that most of
these registers need anyway. The bench, the four-state reset simulation on the RTL and the mutant check
(27 of 30 and 16 of 20) pass on this RTL. The one new surviving mutant, a reset stuck off in
``cfe_ptime_check``, needs a tv = 0 record right after a core reset that follows records keyed ahead of the
new time, which no bench run sends yet.

Not run: clock trees, hold, the FF corner, the shift mode and routing.
