Surviving mutants of the partition
==================================

Four mutants of ``cfe_port`` survived partition sign-off runs 10 and 11: 20, 23, 102 and 108. The bench tests
the partition where it stands in the top, and the sign-off replaces the module, so every mutant sits in all four
partitions at once and can only be seen through the ports of ``cfe_top``. Three of the four change the
partition's ports under inputs within the specification's clock rates, reset lengths and functional mode, and the
top carries that change to its output or its counters. The bench now has a test for each of them, and all three
are caught. The fourth, 108, changes only bytes of ``cell_data`` past ``cell_bytes`` in the last cell of a
fragment, which the interface leaves undefined and which the top never sends on, so no test through the top can
catch it. Mutant numbers and lines are those of partition runs 10 and 11, whose RTL is that of commit 7e84494.

======  ================================================  =====================================  ============================================
mutant  change                                            where                                  outcome
======  ================================================  =====================================  ============================================
20      ``hit[1]`` stuck at 0 in the mask of entry 4      ``u_table.first_hit``,                 caught in ``frames`` by the entry pair sweep
                                                          cfe_stream_table.sv:80
23      ``!space_for_close`` never true for the load of   ``u_strip.pending_status``,            caught in ``pool_full`` by the cell buffer
        ``pending_status``                                cfe_strip.sv:182                       fill
102     ``cell_full`` inverted in ``drop_cell``           ``u_strip.drop_cell``,                 caught in ``pool_full`` by the cell buffer
                                                          cfe_strip.sv:118                       fill
108     the flush no longer clears the packed cell        ``u_strip.cell_contents``,             survives, no test through the top can see it
                                                          cfe_strip.sv:154
======  ================================================  =====================================  ============================================


Why each one survived, and the test that catches it
---------------------------------------------------

**Lowest matching entry (20).** In the netlist the mask of entry 4 is an OR of ``hit[0]`` to ``hit[3]``, and the
mutant leaves ``hit[1]`` out of it. Entries above 4 do not take part in ``first_hit[4]``. When entries 1 and 4 both
hold the frame's stream ID and entries 0, 2 and 3 do not, ``first_hit[1]`` and ``first_hit[4]`` are both set, and
``first_index`` becomes 1 | 4 = 5. The descriptor then carries stream 5 and the format check uses entry 5's
format, so the frame is either counted as ``BAD_FORMAT`` or delivered under the wrong stream. The bench had one
case of a stream ID in two entries, entries 1 and 5 of port 2, which tests only that pair. In the differential
simulation below, no run of the old bench ever had entries 1 and 4 as the lowest matching pair.

The ``frames`` run now writes one stream ID into every entry of port 0, each with its own expected format, and walks
the enables so that the two lowest enabled entries go through all 120 pairs. Each step changes one enable and sends
one frame, which must come out as a record of the lower entry of the pair (``sweep_entry_pairs``). A frame tests
exactly the pair of the two lowest enabled entries, so the walk catches ``hit[i]`` stuck at 0 in the mask of any
entry j. The walk takes 194 register writes and 120 minimum frames, 14 us of simulated time. The reference model
has the same rule in a new directed case, tests/cases/case_lowest_entry.json (pairs on each port, a disabled
lower entry, and a format checked against the lower entry), which ``make model-check`` passes with the other 28.

**Status of a deferred close (23).** The condition ``!space_for_close`` loads both ``close_pending`` and
``pending_status``. The mutant removes it from the load of ``pending_status`` only, so ``pending_status`` keeps its
reset value ``GOOD`` from then on. A close is deferred when a fragment closes while 8 cells are waiting, and its
closing cell then goes out with ``pending_status``. A fragment that closes against a full buffer has mostly lost
payload cells and closes with ``OVERFLOW``, and the mutant sends ``GOOD`` instead, with the bytes it kept. The
ingress commits that fragment as a good record, and the merge sends a short record, of length 0 in the new test,
where the fragment should have been dropped. Eight cells wait only while the ingress holds ``cell_ready`` low for
a long time. In the old bench that happened three times, all in the phase of ``pool_full`` in which the pool was
full as well. The partition's ``cell_status`` differed, but the ingress dropped each fragment for want of a page
whatever its status, and no output of the top differed.

**Early overflow (102).** ``drop_cell`` becomes ``!cell_full && !closing && !space_for_cell``, and this changes only
``overflowed`` and the pack. The mutant sets ``overflowed`` in every cycle in which 7 cells are waiting, no close is
being made and the cell being packed is not full, whether or not a payload word arrives, and blocks that cycle's
pack. The design drops only a full cell that finds 7 cells waiting. The opposite case, a full cell with no room
that the mutant fails to drop, cannot occur under the mutant. Its cell can only become full by a pack in a cycle
with room, no other cell is written in that cycle, and so the full cell still finds room in the next one. The
mutant therefore closes with ``OVERFLOW`` a fragment that fits the buffer, whenever 7 cells are waiting at its
descriptor or before its close. In the old bench the condition arose only in the back-up phase of ``pool_full``,
in 109 cycles, and no output of a partition differed in that run. The fragments of that phase may be dropped, and
its ``OVERFLOW`` and ``POOL_DROP`` counters are checked as ranges, so a changed status there would pass as well.

The ``pool_full`` run now starts with a phase that fills port 0's cell buffer (``fill_cell_buffer``). With
``out_ready`` low, port 1 sends six 128-byte fragments, which the merge and port 1's release queue take until the
queue has no credit left. Port 1 then skips a number s of entry 1 and commits s + 1 and s + 5. The jump to the
new base s + 2 must release s + 1 first, and with no credit the reorder unit waits, taking no report from any
port. Port 0 then sends a fragment with a bad FCS, and the bench polls port 0's ``POOL_DROP`` until it counts it.
That count shows that the ingress has taken the fragment's last cell, so port 0's cell buffer is empty. The report
of that fragment waits behind the stall, and the ingress takes no cell meanwhile. Port 0 then sends a fragment of
120 bytes, 7 full cells and a closing cell of 8 bytes, and one of 100 bytes. By the interface the first fits the
8 cells and must close good, whatever ``cell_ready`` does, and the second may be delivered whole or dropped. After
``out_ready`` rises, port 1 sends s + 2 to s + 4 and every record is checked. The interface now states the rule
that the bench relies on, in *Alyara-CFE interface*, section "Descriptor and cell ports": a payload cell that
finds 7 cells waiting is dropped, so a fragment of at most 8 cells that finds the buffer empty never overflows.

In the reference partition of the differential simulation below, port 0's buffer held 7 cells at 3.887 us and 8
at 3.897 us while ``cell_ready`` stayed low, and the 100-byte fragment closed deferred with ``OVERFLOW`` at 4.022
us. Mutant 102 closes the 120-byte fragment with ``OVERFLOW``, so its record never comes. Mutant 23 closes the
100-byte fragment with ``GOOD`` and 0 bytes, so a record of length 0 comes in its place. The phase takes about
4 us of simulated time.

**Packed cell kept after a flush (108).** The flush no longer clears ``cell_contents``, while ``cell_bytes`` and
``cell_full`` still clear. The pack writes the word slots of a cell in order from slot 0, and ``kept_data`` clears
the bytes of a partial last word. Every cell but the last of a fragment carries 16 bytes, so all four of its slots
are written after its flush. Only the last cell, with n = ``cell_bytes`` below 16, keeps the previous cell's words
in slots n / 4 (rounded up) to 3, and a closing cell with n = 0 keeps all four. Every difference therefore lies in
bytes at or past ``cell_bytes`` of a cell with ``cell_last``, which the interface leaves undefined, and no other
output of the partition depends on ``cell_contents``.

No output of the top sees those bytes.

* The ingress writes each cell to the pool unchanged, and the record length is the sum of ``cell_bytes``, which is
  the same in both designs. A fragment that closes with a bad status, or misses a page, is dropped and never read.
* The pool can only be read by the merge, not over AHB-Lite.
* For a record of length L, the merge reads payload cells 1 to L / 16 (rounded up), sends the upper half of the
  last cell only when L mod 16 is 0 or 9 to 15, and masks the final word to L mod 8 bytes (all 8 when that is 0).
  Every cell but the last is full, so L mod 16 equals n mod 16, and the mask clears exactly the bytes at and past
  n. A closing cell with n = 0 lies past cell L / 16 and is not read.

A bench of ``cfe_port`` on its own could see the difference, but only against a rule that bytes past
``cell_bytes`` are 0, which the interface does not make. The sign-off tests the partition through the top, and the
bench may not look inside it.


Differential simulation
-----------------------

The harness is the bench of this change with a second top, whose four partitions are the unmutated RTL that the
sign-off wrote (``signoff_unmutated``), beside the mutated netlist of partition run 11 (``mutated.v``, the mutant
chosen with ``+signoff_mutant=N``), both driven by the same inputs. From the end of the first reset it compares
``out_valid``, ``out_last``, ``out_data`` and ``scan_out`` at every falling edge of ``core_clk`` and ``hreadyout``,
``hresp``, ``hrdata`` and ``irq`` at every falling edge of ``hclk``. It also compares every output of each pair
of partitions at every falling edge of ``core_clk``, with ``cell_data`` split into bytes below ``cell_bytes`` and
bytes past it, and counts the cycles in which each mutant's changed logic would act, judged on the unmutated
partitions. It stays in a scratch folder, because it reaches inside both designs.

Besides the 12 bench runs, two stress seeds ran 60 rounds each: all four ports at random lengths of 0 to 300 bytes
with random ``out_ready``, and at random times an ``rx_rst_nN`` of 32 to 60 ns, a ``core_rst_n`` of 32 to 60 ns
followed by a new stream table, or ``out_ready`` low for 1 to 4 us.

======  ===============================  ====================================  =================================================
mutant  top output cycles that differ    partition output cycles that differ   cycles in which the change acts
======  ===============================  ====================================  =================================================
none    0 in every run                   0 in every run
20      425 in ``frames``, 0 elsewhere   partition 0's descriptor in 106       3 in ``frames`` (entries 1 and 4 the lowest
                                         cycles of ``frames``, 0 elsewhere     matching), 0 elsewhere
23      39 (core) and 83 (hclk) in       the cell port of partitions 0 to 2    3 in ``pool_full``, 14 and 17 in stress,
        ``pool_full``, 25,863 and 9,034  in 4,717, 2,769 and 2,768 cycles of   0 elsewhere
        in stress, 0 elsewhere           ``pool_full``, 0 elsewhere
102     56 (core) and 43 (hclk) in       the cell port of partitions 0 to 2    133 in ``pool_full``, 1,624 and 1,324 in stress,
        ``pool_full``, 6,295 and 8,114   in 4, 3 and 1 cycles of               0 elsewhere
        in stress, 0 elsewhere           ``pool_full``, 0 elsewhere
108     0 in every run                   only ``cell_data`` bytes past         348 to 3,573 a run, 29,730 and 32,656 in stress
                                         ``cell_bytes``: 32 to 8,434 cycles
                                         with ``cell_last`` and 6,795 to
                                         203,052 with ``cell_valid`` low, 0
                                         in other cells
======  ===============================  ====================================  =================================================

For mutant 108 no differing byte fell inside the word that holds the last valid byte, as the argument expects.
Mutants 23 and 102 fail the bench in ``pool_full`` in the harness as in the sign-off (a record of length 0 in
place of a dropped one, and a record of exactly 8 cells that never comes). The stress seeds do not check records,
so their bench verdict is not read.

The same harness with the bench of commit 7e84494 ran the 12 runs of mutants 20, 23 and 102. All passed.
Mutant 20's change never acted. Mutant 23 changed ``cell_status`` in partitions 0 to 2 in ``pool_full`` (2,920,
2,753 and 2,755 cycles) with no top output changed, and mutant 102 changed no output of a partition or of the top.


Sign-off
--------

``signoff run signoff/cfe_port.toml -j 4 --only mutants,coverage`` on this change gave SIGNOFF PARTIAL with both
groups passing, mutants in 308 s and coverage in 96 s. With no mutant, all 12 runs passed.

=========================  ==========================  =================================
figure                     partition run 11 (2a92caa)  this change
=========================  ==========================  =================================
mutants caught, all        28 of 30 (93.3%)            30 of 30 (100%)
mutants caught, control    18 of 20 (90%)              19 of 20 (95%)
survivors                  20, 23, 102, 108            108
caught by                                              20 in ``frames``, 23 and 102 in
                                                       ``pool_full``
lines, branches            99.5%, 98.2%                99.5%, 98.2%
simulated time, 12 runs    271 us                      289 us (``frames`` 53 to 67 us,
                                                       ``pool_full`` 43 to 47 us)
=========================  ==========================  =================================

``make bench`` passed all 12 runs on the same change, with the workload at 1,000 words per 1,000 cycles and no
frame dropped.

The top's sign-off uses the same bench. ``signoff run signoff/cfe_top.toml -j 4 --only bench,mutants,coverage``
on this change passed all three groups: 12 of 12 runs, 27 of 30 and 16 of 20 mutants caught with the same seven
survivors as top run 8 (runs/top-mutants.rst), and 99.3% of lines and 98.9% of branches.

Not run: the gate-level runs of the new phases at either level, because the netlists are being rebuilt.
