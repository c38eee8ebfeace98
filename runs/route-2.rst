cfe_port to GDS and its first whole sign-off
=============================================

``cfe_port`` was rebuilt from floorplan to GDS with the scripts of commit 187b490 (``make cfe_port-views
THREADS=8``) and signed off with ``signoff run signoff/cfe_port.toml`` (runs 1 to 5 of this record). Its RTL is
unchanged since the first commit of the partition.

The first whole sign-off run, on the partition routed in the previous session, failed 12 checks. Most had one
of two causes. A clock buffer and its output net shared a name (``clock_pad_1``), which Yosys rejects, so
every check that reads the netlist stopped. And ``scan_en`` drove 4,053 pins through one buffer with a slew of
75 ns, because the capture flops on its net are kept out of repair and case analysis made the net a constant
that ``repair_design`` leaves alone. The net now gets its own buffer for the capture row, and the scan
controls are freed for the placement repair. The shift mode missed hold at every input port, since its
budgets counted from the clock edge instead of the registers' mean arrival.

The clock gates now use ``ICGx2_ASAP7_75t_L`` in place of the RTL's ``ICGx1_ASAP7_75t_R``, and the trees use
``BUFx12f`` alone. The gated groups arrived 202 to 237 ps after the pin before balancing, against 234 to
272 ps before, and the registers' mean insertion fell from 276 to 234 ps at SS.

Detailed routing left a hold miss of 12 ps from ``scan_in[0]`` to the rx chain's head flop and 20 slews over
0.32 ns at FF. A new stage, ``9_eco``, repairs on the extracted wires and routes again. Its first version
routed only the nets it had changed, and the router then routed every net afresh over the old wires (307,731
violations, then a crash). It now removes every signal wire and routes again on the updated guides, in 17
minutes. Its second version wrote the database after extraction, which dropped three router patches on M2
from the GDS (lvs ``gds/wires``). The third writes it first and repairs slew with a 15% margin.

=======================  ============  ============  ============  ============  ============
figure                   placement     clock tree    global route  detail route  ECO
=======================  ============  ============  ============  ============  ============
core_clk WNS (SS)        +120.6 ps     +96.3 ps      +64.1 ps      +82.3 ps      +62.6 ps
core_clk hold (FF)                     +4.2 ps       +5.3 ps       +2.1 ps       +4.0 ps
rx_clk WNS (SS)          +123.9 ps     +189.5 ps     +193.5 ps     +187.4 ps     +187.3 ps
rx_clk hold (FF)                       +5.2 ps       +5.2 ps       -3.1 ps       +4.7 ps
overflow                                             0
DRC (router)                                                       0             0
slew and cap. misses                                                             19
=======================  ============  ============  ============  ============  ============

The detail-route and ECO hold figures come from the stages' own reports. Sign-off read -11.6 ps at SS on the
same path before the ECO, where the stage reported the fast corner only.

Sign-off runs of the partition:

=====  ==========================  =====================================================================
run    layout                      result
=====  ==========================  =====================================================================
1      previous session's route    FAIL, 12 checks: netlist names, scan_en slew, shift budgets, record
2      rebuilt, before the ECO     FAIL: crossings unlisted, hold -11.6 ps (scan_in[0]), 20 slews at FF
3      first ECO                   FAIL: lvs gds/wires (3 shapes), 82 slews up to 0.359 ns at FF
4      third ECO (``--record``)    FAIL: electrical only, 19 slews up to 0.326 ns at FF
5      third ECO, with pending     see the README's table
=====  ==========================  =====================================================================

Figures of run 4::

  setup_slack_ns=0.062638 hold_slack_ns=0.004042 cell_area_um2=3188.5 core_area_um2=5687.4
  die_area_um2=6030.3 power_mw=3.6897 wire_length_um=1.3882e+05 synth_cells=21682

Clock insertion at the clock-tree stage (placement parasitics)::

  core_clk  SS  215.8 to 252.8 ps, mean 234.3 ps, skew 37.1 ps
  core_clk  FF  137.2 to 160.9 ps, mean 146.2 ps
  rx_clk    SS   69.9 to 191.5 ps, mean 166.5 ps

Capture spread from the views of the routed partition (flow/views.tcl, the 18 inputs): 6.2 ps at SS,
4.8 ps at TT and 4.2 ps at FF, against 40 ps.

The 19 remaining slews are gate inputs on one placement buffer (``BUFx10``) that drives 100 loads. They pass
at SS and TT and miss by up to 6 ps at FF, and stand in signoff/pending. The constraints set no fanout
limit, which is the next fix.

Not run here: the project's flat timing and clock-insertion scripts, which need the top's routed netlist.
