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

Both levels have been taken to GDS once, and each has had a whole `signoff run`. The design is **not signed
off**. `cfe_port` is OPEN with one item: 19 gate inputs on one 100-load net reach 0.326 ns of slew at FF
against 0.32 ns. `cfe_top` is OPEN in its second run, with six checks on signoff/pending, each with its figure: setup
and hold, slew, clock slew, gate-level simulation from random starts, static drop and a DRC width rule. Its
`levels` check is open through the partition's open item. The RTL is not
frozen yet, for the reasons given under "What is open".

## Targets and measured results

Figures marked *signoff* come from the sign-off command on the routed layout with extracted parasitics.
Figures marked *placed* come from the placement stage at SS with placement parasitics. Figures that include
the SRAMs rest on their abstract models and are estimates.

| target | limit | cfe_port | cfe_top | commit, run |
|---|---|---|---|---|
| setup, signoff, worst of SS, TT and FF | no negative slack | +62.6 ps | -37.5 ps at SS, 41 endpoints (open) | runs/route-2.rst; runs/route-3.rst |
| hold, signoff, worst of SS, TT and FF | no negative slack | +4.0 ps | -5.3 ps at FF in func, -54.4 ps at SS in shift (open) | runs/route-2.rst; runs/route-3.rst |
| slew, capacitance, fanout, signoff | Liberty's limits | 19 pins at FF up to 0.326 ns (open) | clock-gate test enables up to 1.0 ns; 77 ports without a buffer (open) | runs/route-2.rst; runs/route-3.rst |
| DRC and LVS, signoff | clean | clean (0 router markers, deck clean, LVS by trace) | 0 router markers; deck: 39 of M6.W.3 and M7.W.3 (open); LVS by trace clean | runs/route-2.rst; runs/route-3.rst |
| static IR drop, signoff | 0.5% and 1.5% | 0.15% | 5.8% VDD, 5.4% VSS (open) | runs/route-2.rst; runs/route-3.rst |
| power, signoff (workload run) | | 3.69 mW | 84.6 mW, 67.7 mW of it in macros (estimate, SRAMs at the specification's figures) | runs/route-2.rst; runs/route-3.rst |
| capture skew per port | 40 ps at SS and FF | 4.1 ps SS, 4.2 ps FF (rise and fall, late) | 3.8 to 4.2 ps, every port (flat) | runs/route-2.rst, make check-capture-skew |
| rx_clk insertion | 350 ps | 189 ps SS to all rx flops, 74 ps to the capture flops | | runs/route-2.rst, make check-capture-skew |
| core_clk insertion and skew | 350, 595, 80 and 100 ps | 216 to 253 ps SS inside the partition (clock-tree stage) | top 329 to 436 ps SS, SRAMs 305 to 397 ps, partitions 330 to 422 ps, 131 ps across the hierarchy (flat; fails 350, 80 and 100 ps) | runs/route-3.rst |
| utilization | 58% in the partition | 56.6% routed | 75.2% of the core with macros | runs/route-2.rst |
| channels between partitions | at most 12 um | | 10.82 um | 6f6d72b, runs/placement-1.rst |
| SLVT share | at most 25% | 0.0% | 1.1% of its own, 0.8% over all levels (flat) | 5fb5633 placed; runs/route-3.rst |
| cells | 22,000 and 16,000 (estimates) | 20,751 placed and routed | 56,146 placed of its own, 119,405 over all levels | runs/route-2.rst; runs/route-3.rst |
| logic cells after synthesis | at most 48,000 at the top (1.5 x 32,000) | 18,139 | 46,849 | 5fb5633, runs/placement-3.rst |
| output throughput | 1,000 words per 1,000 cycles | | 1,000 | bench workload run, runs/route-2.rst |
| frames of known streams dropped | 0 | | 0 | bench workload run, runs/route-2.rst |
| bench runs, RTL and gate level | all pass | 16 of 16 RTL, 24 of 24 gate level | 20 of 20 RTL; gate level fails from random starts (open) | runs/route-2.rst; runs/route-3.rst |
| mutants caught | 85% of 30, 70% of 20 | 93.3%, 90% | 90%, 80% | runs/route-2.rst; runs/route-3.rst |
| coverage | 90% of lines and branches | 99.5% lines, 98.2% branches | 99.3% lines, 98.9% branches | runs/route-2.rst; runs/route-3.rst |
| scan shift through every chain | all pass | 2 of 2 chains | 10 of 10 chains | runs/route-2.rst, make check-scan-shift |

The partition's figures come from its fifth sign-off run (runs/route-2.rst), on its layout built with the
scripts of commit 187b490, and the top's from its first and second (runs/route-3.rst). runs/signoff.csv holds the figures
that `signoff run --record` wrote for each; the command generates that file.

## What is open

- Both levels need one more pass. The top's checkpoints were built against the partition's views before its
  last ECO, and the partition's checkpoints were rebuilt once at 4 threads by mistake, so `make` now rebuilds
  both; the signed-off layouts and views are those that runs/route-2.rst and runs/route-3.rst name.
- The top misses its setup by 37.5 ps on the crossbar-to-bank write path, where 71 ps of clock skew inside the
  top's tree work against it, and hold by 5.3 ps on two paths. In the shift mode the rx pins miss hold into
  the partitions by up to 54 ps, since the flow repairs hold in the functional mode only.
- `core_clk` insertion at the top is 329 to 436 ps at SS against 350 ps, with 107 ps of skew inside the top
  and 131 ps across the hierarchy. The gated registers' own trees run from one flop to three levels of
  buffers, which the gate tree does not see; shallower gated trees, or gates fed by depth, are the next step.
  The partitions' flops arrive within their 595 ps.
- The top's static drop is 5.8% against 1.5%, and its clock trunk's doubled width on M6 and M7 breaks the
  deck's width rule in 39 places.
- The clock-gate copies that the clock-tree stage makes share the test-enable net unbuffered (1.0 ns of
  slew), 77 ports reach a partition pin or logic with no buffer, and one 100-load net of the partition misses
  slew at FF by 6 ps.
- The partition's timestamp-latency assertion fires in the top's gate-level runs from random starts, 4 ns in,
  before the core reset has reached it. The check needs arming by a seen reset, an RTL change to a
  verification-only register.
- Flat timing of both levels (`make checks`) agrees with the top's sign-off: core_clk setup -37.5 ps at SS,
  hold -5.3 ps at FF in the functional mode, and rx hold down to -60.4 ps into the capture flops in the
  shift mode.
- The RTL is not frozen. The top's setup miss may need a register stage on the crossbar's write path, and
  the assertion above needs its arming. At freeze the outline is the partition die that puts its placed
  cells and taps at 58% (58.1 x 101.52 um for the 3,221 um2 of cells and taps in runs/route-2.rst, in place of
  59.4 x 101.52 um), and the top die that the floorplan script derives from that row of four partitions.

## Known weaknesses

- Surviving mutants of the top's sign-off run (27 of 30 and 16 of 20 caught, runs/route-3.rst): a lost reset on the one-cycle
  early-event register of `cfe_ptime_check` (it can differ only in the first reset cycle, while everything
  that reads it is still held in reset), the zeroing of unused cell bytes in `cfe_strip` (the merge masks the
  same bytes by length, so they never reach the outputs), a FIFO pointer clear one cycle early and FIFO
  entries loaded on every write in `cfe_async_fifo` (the core side reads each word before the next rx write
  at the specification's clock rates), the reset of `cfe_strip`'s abort counter pulse (shown only by a core
  reset shorter than the 32 ns minimum), and `hrdata` loading during wait states in `cfe_regs` (the
  specification sets no value for `hrdata` before an access ends). The same run also kept a mutant that inverts
  the reset term of a FIFO entry's load, so that the entry loads on every rx cycle outside reset; it
  survives for the same reason as the entries loaded on every write.
- The ingress FIFO's reset handshake has no formal proof. It rests on the minimum reset length of 32 ns and on
  the bench's reset runs.
- The latency assertion in `cfe_port` can fire in the first cycles of a run from a random start state, before
  reset has acted. Sign-off's bench starts from zeros, where it does not fire.
- With the output stalled, the split of lost fragments between the partition's OVERFLOW counter and the top's
  POOL_DROP counter depends on timing, so the bench checks both as ranges in its back-up phases.
- The scan shift simulation runs two-state under Verilator, so an unknown value at `scan_out` is not seen
  there. The random start state and random SRAM outputs cover this only in part.
- The top's crossing of each rx reset into its partition is listed as `other` and is not verified by the
  sign-off's structural search, which does not look inside the partitions. The partition's own run verifies
  the synchronizer behind it.
- The flat timing and clock-insertion scripts read both levels' signed-off netlists; a result of theirs rests
  on the partition's own extraction and the top's, joined by instance path.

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
