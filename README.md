# Alyara-CFE

Alyara-CFE is the capture front end for four tapped 10 Gb/s IEEE 1722 camera links of an automotive logger
chip. Each link arrives from the PHY die on a forwarded-clock DDR bus. The block checks and parses each frame,
matches its stream, stamps its arrival time, strips the headers, reorders the fragments of each stream in a
16 KB cell pool, and merges the four ports by presentation time onto one 64-bit valid/ready output. Firmware
reaches it over AHB-Lite. It is built in ASAP7 at a 1.0625 GHz core clock, in two levels: the port partition
`cfe_port`, hardened once and placed four times, and the top `cfe_top` with ten SRAMs.

![cfe_top placed](runs/cfe_top_place.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), and integration notes in [doc/integration.rst](doc/integration.rst).

## Status

The RTL, testbench, reference model, protocol models, constraints and the flow through placement are in place
at full size. Both levels are placed, and `cfe_port` has its clock trees and a global route with no overflow. Detailed
routing, GDS and the full sign-off are not done yet, so the design is **not signed off**. The RTL is not
frozen.

## Targets and measured results

Figures marked *placed* come from the placement stage at SS with ideal clocks and placement parasitics, not
from sign-off. Figures that include the SRAMs rest on their abstract models and are estimates.

| target | limit | cfe_port | cfe_top | commit, run |
|---|---|---|---|---|
| core_clk setup, placed | 941 ps, no worse than -47 ps this round | +124.0 ps | +3.2 ps | 5fb5633, runs/placement-3.rst |
| rx_clk setup, placed | 3.2 ns | +123.9 ps | +128.6 ps | 5fb5633, runs/placement-3.rst |
| hclk setup, placed | 2.5 ns | | +762.7 ps | 5fb5633, runs/placement-3.rst |
| cells, placed | 22,000 and 16,000 (estimates) | 19,145 | 49,555 of its own | 5fb5633, runs/placement-3.rst |
| logic cells after synthesis | at most 48,000 at the top (1.5 x 32,000) | 18,140 | 46,849 | 5fb5633, runs/placement-3.rst |
| utilization | 58% in the partition | 52.2% placed | 74% of the core with macros | 5fb5633, runs/placement-3.rst |
| channels between partitions | at most 12 um | | 10.82 um | 6f6d72b, runs/placement-1.rst |
| SLVT share | at most 25% | 0.0% | 0.1% | 5fb5633, runs/placement-3.rst |
| output throughput | 1,000 words per 1,000 cycles | | 1,000 | 1f5678b, bench workload run |
| frames of known streams dropped | 0 | | 0 | 1f5678b, bench workload run |
| bench runs | all pass | 12 of 12 | 12 of 12 | 1f5678b, signoff --only bench |
| mutants caught | 85% of 30, 70% of 20 | | 27 of 30, 16 of 20 | 5fb5633, signoff --only mutants |
| coverage | 90% of lines and branches | | 99.3% lines, 98.9% branches | 5fb5633, signoff --only coverage |
| setup and hold at SS and FF, signed off | no negative slack | not run | not run | |
| capture skew per port | 40 ps at SS and FF | 4.5 ps SS, 3.0 ps FF (estimate, clock-tree stage) | not run | 69c4746, runs/route-1.rst |
| core_clk insertion and skew | 350, 595, 80 and 100 ps | not run (needs the trees) | not run | |
| static IR drop | 0.5% and 1.5% | not run | not run | |
| DRC and LVS | clean | not run | not run | |

## What is open

- `cfe_top` synthesizes to 46,849 logic cells, close to the 48,000 that the sign-off's size check allows,
  and about three times the planned 16,000 of its own. The ingress contexts, the reorder state of 64
  streams, the merge output buffer and the 28 register counters make up most of it.
- The partition is 19,145 placed cells against 22,000 with `STREAM_ENTRIES` at its maximum of 16.
- Detailed routing of `cfe_port` does not converge yet (runs/route-1.rst). The top's clock tree, routing, GDS,
  the partition's hand-off views and the full `signoff run` at both levels are still to come.

## Known weaknesses

- Surviving mutants of the last mutant run (27 of 30 and 16 of 20 caught): a lost reset on the one-cycle
  early-event register of `cfe_ptime_check` (it can differ only in the first reset cycle, while everything
  that reads it is still held in reset), the zeroing of unused cell bytes in `cfe_strip` (the merge masks the
  same bytes by length, so they never reach the outputs), a FIFO pointer clear one cycle early and FIFO
  entries loaded on every write in `cfe_async_fifo` (the core side reads each word before the next rx write
  at the specification's clock rates), the reset of `cfe_strip`'s abort counter pulse (shown only by a core
  reset shorter than the 32 ns minimum), and `hrdata` loading during wait states in `cfe_regs` (the
  specification sets no value for `hrdata` before an access ends).
- The ingress FIFO's reset handshake has no formal proof. It rests on the minimum reset length of 32 ns and on
  the bench's reset runs.
- The latency assertion in `cfe_port` can fire in the first cycles of a run from a random start state, before
  reset has acted. Sign-off's bench starts from zeros, where it does not fire.
- With the output stalled, the split of lost fragments between the partition's OVERFLOW counter and the top's
  POOL_DROP counter depends on timing, so the bench checks both as ranges in its back-up phases.
- Gate-level simulation, equivalence, crossings and every layout check have not been run yet.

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

Set `THREADS` to pin the thread count of the flow (default 8). Results go to `build/`.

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
