Route-18: the release lists in an SRAM, at the outline fixed at freeze
=====================================================================

Route-18 is the layout of b944a5a. Its RTL keeps the release queues' lists in the second ``fakeram7_256x32``
(c6d57f9), which before held only each descriptor slot's presentation time, and reads that time from the record's
descriptor cell in the pool. Its floorplan takes the top's outline from the settings (272.16 x 197.1 um) and
derives the band above the SRAMs from it.

Cause
-----

Route-17's RTL kept the lists in a store of 64 entries of 49 bits and their 6-bit links in flops, with a 64-to-1
read. The top synthesized to 58,709 logic cells against the size check's 48,000, and the floorplan, which then
sized the band above the SRAMs from the scan netlist's cell area, grew the die to 272.16 x 212.76 um. Every SRAM
bit of the plan was in use, but the presentation time in the second descriptor SRAM was a copy of the descriptor
cell's. The fragment contexts of the ingresses also carried it only to pass it to the reorder unit.

======================================  ======================  ======================
Figure                                  Route-17 (4f650b0)      Route-18 (b944a5a)
======================================  ======================  ======================
Top logic cells after synthesis         58,709                  47,705
Top flops                               15,228                  11,270
Merge, logic cells (hierarchy kept)     18,566                  11,246
Die                                     272.16 x 212.76 um      272.16 x 197.1 um
Band above the SRAMs                    46.97 um                31.44 um
Placement, core_clk setup               +1.2 ps                 +2.0 ps
Placement, top cell area                10,649.3 um2            8,444.1 um2
======================================  ======================  ======================

The synthesis figures are the flow's (``make cfe_top-synth``) and ``scripts/unit_cells.sh`` at b944a5a.
``signoff run signoff/cfe_top.toml --only size`` at b944a5a found the netlist within the ceiling and failed only
on the pending row that still stood for it, which was then removed.

The age scan
------------

The first placement of the new RTL (c6d57f9) left core_clk at -56.7 ps (TNS -3,471.8 ps) after repair, from
-189.6 ps before it. 64 of its 78 failing endpoints were the reorder unit's ``expired`` flags, all from
``scan_index``::

    place12200/Y (BUFx6f_ASAP7_75t_SL)       97.6
    ...                                     354.3   64-to-1 read of the 9-bit stamps
    place9581/Y (BUFx24_ASAP7_75t_L)        440.8
    wire12982/Y (BUFx6f_ASAP7_75t_L)        480.8
    ...                                     936.3   subtract, compare, expired[37]_reg/D
                                            -56.7   slack (VIOLATED)

The stamps are spread over the unit, and the read alone took the path to 481 ps. b944a5a registers the read
stamp and compares it in the next cycle, dropping a read in the cycle that refreshes the stream. The second
placement met setup at +2.0 ps with no failing endpoint. The other misses of the first placement (the pick loop
through ``read_stream`` at -24.0 ps, counters at up to -15.5 ps) were left to the later repairs.

Stages
------

The first tree stage, with the settings of b944a5a, met core_clk setup at +26.0 ps and hold at +6.7 ps, but left
the top's latest register at 369.0 ps at SS against the 350 ps of the insertion limit. The late group hung below
the merge's output-buffer cell gates (``u_merge.g_buffer[0].data_clk``), which the tree had not driven from its
leaves. c462b14 adds those gates to the leaf gates of the top's settings. Since the settings are an input of every
stage of the top, the run started again from the floorplan, and it was stopped in its tree stage when the session
that ran it ended. Its build was not kept, and no later stage of route-18 exists.

Bench
-----

At b944a5a eleven of the twelve runs pass. ``out_ready`` fails in trial 3 of its releases during refills (seed
3): its drain ends on a quiet output while port 1's last short fragment is still on its way, since the fragments
are droppable. A trace showed the record released at 10,472 ns and taken at 10,480 ns, against the trial's check
at 10,483 ns, and every record leaving once and in order.
abb460c makes each drain wait 1 us after the last fragment captured, and with it all twelve runs pass at c462b14.

Open
----

Route-18 has no routed layout and no sign-off. Its RTL gained the mends of 76090ff (a port's report order against
release slots, and the merge's wait for a refilled head) before the next layout, route-19, started from
synthesis.
