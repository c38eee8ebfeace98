# Alyara-CFE

Alyara-CFE is the capture front end for four tapped 10 Gb/s IEEE 1722 camera links of an automotive logger
chip. Each link arrives from the PHY die on a forwarded-clock DDR bus. The block checks and parses each frame,
matches its stream, stamps its arrival time, strips the headers, reorders the fragments of each stream in a
16 KB cell pool, and merges the four ports by presentation time onto one 64-bit valid/ready output. Firmware
reaches it over AHB-Lite. It is built in ASAP7 at a 1.0625 GHz core clock, in two levels: the port partition
`cfe_port`, hardened once and placed four times, and the top `cfe_top` with ten SRAMs.

![cfe_top routed, with its four cfe_port partitions along the south edge](runs/cfe_top_route.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), and integration notes in [doc/integration.rst](doc/integration.rst).

## Status

Both levels have been rebuilt from synthesis with the scripts of commit a2c9ddf and signed off again
(runs/route-4.rst). The design is **not signed off**. `cfe_port` is OPEN with one item: setup misses by 8.5 ps
at SS on 17 endpoints, behind fanout buffers that a new limit of 24 loads a net added. `cfe_top` is OPEN with
three items and its `levels` check open through the partition: setup -19.2 ps at SS and hold -7.4 ps at FF,
33 slews over the limit on nets that its ECO resized after its slew repair, and a static drop of 1.69% on VDD
against 1.5%. Clock slew, gate-level simulation, the DRC deck, port buffering and shift-mode hold, open in
route-3, now pass. The RTL is not frozen yet, for the reasons given under "What is open".

## Targets and measured results

Figures marked *signoff* come from the sign-off command on the routed layout with extracted parasitics.
Figures marked *placed* come from the placement stage at SS with placement parasitics. Figures that include
the SRAMs rest on their abstract models and are estimates.

| target | limit | cfe_port | cfe_top | commit, run |
|---|---|---|---|---|
| setup, signoff, worst of SS, TT and FF | no negative slack | -8.5 ps at SS, 17 endpoints (open) | -19.2 ps at SS, 55 endpoints (open) | a2c9ddf, runs/route-4.rst |
| hold, signoff, worst of SS, TT and FF, both modes | no negative slack | +0.7 ps | -7.4 ps at FF, 8 endpoints (open) | a2c9ddf, runs/route-4.rst |
| slew, capacitance, fanout, signoff | Liberty's limits | met | 33 pins at SS up to 0.400 ns (open) | a2c9ddf, runs/route-4.rst |
| a buffer at every port, signoff | all ports | met | met | a2c9ddf, runs/route-4.rst |
| clock-pin slew, signoff | 60 ps at TT | 29.9 ps | 53.4 ps | a2c9ddf, runs/route-4.rst |
| DRC and LVS, signoff | clean | clean (0 router markers; deck clean on the 36 of 66 windows that it ran; LVS by trace) | clean (0 router markers; deck clean on the 112 of 560 windows that it ran; LVS by trace) | a2c9ddf, runs/route-4.rst |
| static IR drop, signoff | 0.5% and 1.5% | 0.13% | 1.69% VDD (open), VSS within 1.5% | a2c9ddf, runs/route-4.rst |
| power, signoff (workload run) | | 3.72 mW | 84.9 mW (estimate, SRAMs at the specification's figures) | a2c9ddf, runs/route-4.rst |
| capture skew per port | 40 ps at SS and FF | 1.4 to 2.1 ps | up to 20.9 ps (flat) | a2c9ddf, runs/route-4.rst, make check-capture-skew |
| rx_clk insertion | 350 ps | 167 ps SS to all rx flops, 74 ps to the capture flops | 187 ps SS (flat) | a2c9ddf, runs/route-4.rst, make check-capture-skew |
| core_clk insertion and skew | 350, 595, 80 and 100 ps | 231 to 261 ps SS inside the partition (clock-tree stage) | top flops 344 to 407 ps SS, SRAMs 306 to 380 ps, partitions 324 to 441 ps; skew 62.9 ps in the top, 100.7 ps with the SRAMs, 134.3 ps across the hierarchy (flat; fails 350, 80 and 100 ps) | a2c9ddf, runs/route-4.rst |
| utilization | 58% in the partition | 57.0% routed | 74% of the core with macros (detailed route) | a2c9ddf, runs/route-4.rst |
| channels between partitions | at most 12 um | | 10.82 um | 6f6d72b, runs/placement-1.rst |
| SLVT share | at most 25% | 0.7% | 3.2% of its own, 1.7% over all levels (flat) | a2c9ddf, runs/route-4.rst |
| cells | 22,000 and 16,000 (estimates) | 21,373 placed and routed | 58,958 placed and routed of its own, 119,361 over all levels | a2c9ddf, runs/route-4.rst |
| logic cells after synthesis | at most 48,000 at the top (1.5 x 32,000) | 18,128 | 46,849 | a2c9ddf, runs/route-4.rst |
| output throughput | 1,000 words per 1,000 cycles | | 1,000 | bench workload run, runs/route-4.rst |
| frames of known streams dropped | 0 | | 0 | bench workload run, runs/route-4.rst |
| bench runs, RTL and gate level | all pass | 16 of 16 RTL, 24 of 24 gate level | 20 of 20 RTL, 25 of 25 gate level | a2c9ddf, runs/route-4.rst |
| mutants caught | 85% of 30, 70% of 20 | 93.3%, 90% | 90%, 80% | a2c9ddf, runs/route-4.rst |
| coverage | 90% of lines and branches | 99.5% lines, 98.2% branches | 99.3% lines, 98.9% branches | a2c9ddf, runs/route-4.rst |
| scan shift through every chain | all pass | 2 of 2 chains | 10 of 10 chains | a2c9ddf, make check-scan-shift |

The partition's figures come from its seventh sign-off run and the top's from its fourth (runs/route-4.rst),
both on layouts built with the scripts of commit a2c9ddf. runs/signoff.csv holds the figures that
`signoff run --record` wrote for each; the command generates that file.

## What is open

- The limit of 24 loads a net, added in this pass for one 100-load net that had missed the slew limit at FF
  by 6 ps, cost the partition its setup margin: its placement read +2.2 ps with the limit, +50.3 ps with 64
  loads and +100.9 ps with none (trials in runs/route-4.rst), and the worst paths of both levels now run
  through weak fanout buffers into clock-gate enables. A trial of the partition without the limit reached
  +59.8 ps after its ECO, with 10 slews on the scan enable's tree 1.7 ps over the FF limit. The next pass
  takes the limit out and gives the repair the fast corner's slew limit less a margin.
- The top's ECO repairs setup to 50 ps and hold to 10 ps on the extracted wires, then routes every net again,
  which took most of the gain back (-22.2 to -19.2 ps of setup; hold -5.9 to -7.4 ps). Its slew repair runs
  before its setup repair, which then cloned and resized cells into 33 slew misses.
- The top's static drop is 1.69% on VDD at the first buffer of the clock-gate tree; the mesh reaches 1.5%
  elsewhere.
- `core_clk` insertion at the top is 344 to 407 ps at SS against 350 ps, 100.7 ps of skew among the top's flops and SRAMs against 80, and 134.3 ps across the hierarchy against 100 (make check-clock-insertion); the partitions' flops arrive within their 595 ps. The skew inside the top's own registers fell from 107 to 63 ps with the leaf splitting and the soft blockage.
- The RTL is not frozen. At freeze the outline is the partition die that puts its placed cells and taps at
  58% (58.1 x 101.52 um for the 3,221 um2 of cells and taps, in place of 59.4 x 101.52 um), and the top die
  that the floorplan script derives from that row of four partitions, with the strip of eight rows beneath
  them.

## Known weaknesses

- Surviving mutants of the top's sign-off runs 3 and 4 (runs/route-4.rst), the same seven as in route-3: a lost
  reset on the one-cycle early-event register of `cfe_ptime_check` (it can differ only in the first reset
  cycle, while everything that reads it is still held in reset), the zeroing of unused cell bytes in
  `cfe_strip` (the merge masks the same bytes by length, so they never reach the outputs), a FIFO pointer clear
  one cycle early and FIFO entries loaded on every write in `cfe_async_fifo` (the core side reads each word
  before the next rx write at the specification's clock rates), an inverted reset term of a FIFO entry's load
  (the entry then loads on every rx cycle outside reset, and survives for the same reason), the reset of
  `cfe_strip`'s abort counter pulse (shown only by a core reset shorter than the 32 ns minimum), and `hrdata`
  loading during wait states in `cfe_regs` (the specification sets no value for `hrdata` before an access
  ends).
- The ingress FIFO's reset handshake has no formal proof. It rests on the minimum reset length of 32 ns and on
  the bench's reset runs.
- With the output stalled, the split of lost fragments between the partition's OVERFLOW counter and the top's
  POOL_DROP counter depends on timing, so the bench checks both as ranges in its back-up phases.
- The scan shift simulation runs two-state under Verilator, so an unknown value at `scan_out` is not seen
  there. The random start state and random SRAM outputs cover this only in part.
- The top's crossing of each rx reset into its partition is listed as `other` and is not verified by the
  sign-off's structural search, which does not look inside the partitions. The partition's own run verifies
  the synchronizer behind it.
- The flat timing and clock-insertion scripts read both levels' signed-off netlists; a result of theirs rests
  on the partition's own extraction and the top's, joined by instance path.
- The routed floorplan check does not yet check that each rx pin's buffer lies in the strip under its pin;
  runs/route-4.rst counts them from the global placement (80 cells in the strip, nothing else).

## Building and testing

The project needs these tools on the machine: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout, SBY with Z3, and rumur for the
protocol models. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7` where it lies.

| command | what it does |
|---|---|
| `make test` | the CI suite: reference model cases, bench at both levels, mutants and coverage, `cfe_port` through placement with its floorplan check, and early constraint runs at both levels |
| `make bench` | the 12 bench runs under Verilator |
| `make model` | the Murphi models of the reorder protocol (outside CI) |
| `make model-check` | the reference model against the directed cases in tests/cases |
| `make place` | both levels from synthesis through placement |
| `make checks` | the project's own checks: flat timing, capture skew, clock insertion, Vt mix, reset and scan simulations |
| `make checks-bad` | each project check on its bad case, which it must fail |
| `make signoff` | both levels to GDS, the partition's views, `signoff run` at both levels, the routed floorplan checks, `make checks` and `make checks-bad` |
| `make cfe_port-views` | the partition to GDS and its hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, constraints) |

The flow always runs at 8 threads, since its results depend on the thread count; `THREADS` sets the
parallelism of the tests only. Each flow stage reruns when the content of its inputs or settings changes, and
saves its database under `build/LEVEL/`.

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench and its vectors |
| model/ | the reference model, its case checker, and the Murphi models |
| constraints/ | SDC per level and mode |
| flow/ | Yosys and OpenROAD stage scripts and their make targets |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations and the specification's limits |
| formal/ | the proof of the gPTP time counter |
| runs/ | the run table, run records and layout pictures |
| doc/ | specification, interface, review table, integration notes |
