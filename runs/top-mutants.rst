Surviving mutants of the top
============================

Seven mutants of ``cfe_top`` have survived every top sign-off run from run 3 on (route-3 to route-6), and
they are the same at commit 7e84494. None of them changes an output of ``cfe_top`` in any cycle under inputs
that keep to the specification's clock rates and minimum reset lengths in the functional mode (``test_mode`` and
``scan_en`` at 0), so no test through the ports can kill any of them. This was shown in two ways: by tracing
each mutant through the RTL and through the mutated netlist that top sign-off run 8 wrote, and by a differential
simulation of each mutated netlist against the RTL. No bench change followed, since there is nothing for a new
test to catch. Mutant numbers and line numbers are those of the top's sign-off runs 3 to 8.

======  ==============================================  ==================================================
mutant  change                                          where
======  ==============================================  ==================================================
4       ``i < keep_bytes`` stuck at 1                   ``u_port3.u_strip.kept_data``, cfe_strip.sv:92
6       ``read_hold`` stuck at 1 in ``read_clear``      ``u_port1.u_fifo``, cfe_async_fifo.sv:126
19      reset of ``ev_early`` lost                      ``u_ptime_check``, cfe_ptime_check.sv:75
101     entry 5 loads on every write                    ``u_port3.u_fifo.g_entry[5].load``, cfe_async_fifo.sv:103
105     ``!write_rst_n`` inverted in entry 13's load    ``u_port3.u_fifo.g_entry[13].load``, cfe_async_fifo.sv:103
106     ``AHB_REQUEST`` match stuck at 1                ``u_regs.hrdata_q``, cfe_regs.sv:150
109     reset of ``count_aborted`` lost                 ``u_port2.u_strip``, cfe_strip.sv:196
======  ==============================================  ==================================================


Why each one survives
---------------------

**Reset of ``ev_early`` (19).** Only ``cfe_regs`` reads ``ev_early`` (``IRQ_STATUS`` bit 4 and the ``EARLY``
counters), and it is reset by the same ``core_rst_n_sync``. Without its reset, ``ev_early`` loads
``rel_valid && early`` at every reset edge. ``rel_valid`` is cleared by that same reset, so ``ev_early`` can be 1
only in the cycle after the first reset edge. ``cfe_regs`` samples it at the second edge, where it is still in
reset. ``cfe_reset_sync`` asserts asynchronously and releases on the second core edge after the pin rises, so
every ``core_rst_n`` pulse, however short, gives at least two reset edges. Only ``test_mode`` = 1, in which
``core_rst_n_sync`` follows the pin, allows a reset of one edge.

**Byte 1 of ``kept_data`` (4).** ``keep_bytes`` is below 4 only in a fragment's last payload word. When one byte
of that word is kept (payload length 1 mod 4), the mutant packs the frame's next byte (padding or FCS) into the
last cell, one place past its last valid byte. The cell port lies inside the top, and the pool cannot be read
over AHB, so the byte can reach a port only through the merge. The ingress drops every fragment that closes
with a bad status. For a good fragment the record length is the sum of ``cell_bytes``, which equals
``stream_data_length``. The merge reads cells 1 to length / 16 (rounded up), sends the upper half of the last
cell only when it holds payload, and masks the last word to length mod 8 bytes. The stray byte always lies at
byte length mod 8 of the last word, so the mask clears it.

**Early read pointer clear (6).** ``read_clear`` becomes ``write_hold_seen``. It differs from the design only in
the first cycle in which ``write_hold_seen`` is high while ``read_hold`` is still low, which happens after an rx
reset. During a core reset ``read_hold`` is already high from ``read_rst_n``, because the reset takes at most
about 17 ns of the 32 ns minimum to come round to ``write_hold_seen``. In that cycle ``read_enable`` is already 0,
so ``read_valid`` and ``read_data`` do not change, and the design clears the pointer one cycle later, because
``write_hold_seen`` stays high for at least three core cycles. The only difference is ``read_gray`` during one
core cycle, which ``u_read_gray_sync`` may sample at the first rx edge after ``write_hold`` rose.
``read_gray_seen`` then differs for one rx cycle, two to three rx cycles after ``write_hold`` rose. It feeds only
``full``, which acts only through ``write_enable``, and ``write_hold`` holds ``write_enable`` at 0 for the whole rx
reset (at least 10 rx cycles at the 32 ns minimum, plus the two cycles of the reset synchronizer).

**FIFO entry loads (101 and 105).** In mutant 101 entry 5 loads on every write. In mutant 105 the entry loads
``write_data`` at every rx edge outside an rx reset. Either way the entry keeps the word written to it only until
the next rx edge, which is enough because the core side reads each word before that edge. A word written at rx
edge T moves ``write_gray`` at T. ``u_write_gray_sync`` takes it at the first core edge after T and passes it on at
the second, and ``read_data`` loads it at the third, by T + 3 x 0.941 = T + 2.823 ns. The next rx edge comes at
T + 3.1997 ns at the earliest (3.2 ns less 100 ppm). The core side has no backlog that could delay the read. Its
reads stop only while ``read_hold``, ``write_hold_seen`` or ``read_rst_n`` holds them, and every such stop ends
with both pointers cleared, so the words left behind are never read. After a clear, entries 5 and 13 are written
again before they are read. An rx period shorter than three core periods (2.823 ns, a clock 13% faster than the
specification's) would show both mutants.

**Reset of ``count_aborted`` (109).** Without its reset, ``count_aborted`` loads ``closing && closed_abort`` at
every reset edge. ``closing`` needs ``closed_valid`` and ``fragment_open``, which the same ``core_reset_n``
clears, so the pulse can appear only after the partition's first reset edge. ``cfe_port_regs`` would count it at
the second edge, where its counters are still in reset. ``core_reset_n`` is ``core_rst_n_sync`` delayed by two
flops (``port_rst_n`` in ``cfe_top``, ``core_reset_n`` in ``cfe_port``), so it is low for at least two consecutive
edges after any ``core_rst_n`` pulse. As with ``ev_early``, only ``test_mode`` = 1 allows a reset of one edge.

**``hrdata`` (106).** The match of ``AHB_REQUEST`` in the ``hrdata_q`` logic is stuck at 1, so ``hrdata_q`` loads
``read_data_c`` whenever ``ack_h`` is high, in any state. ``read_data_c`` changes only in the core cycle that
raises ``ack_c``, and only for a request that the hclk side launched with ``request_h`` and ``ack_h`` both low. It
then holds until the next such request, which cannot start before ``ack_h`` has fallen. While the hclk side waits
in ``AHB_REQUEST``, the first cycle with ``ack_h`` high ends the access in both designs with the same
``read_data_c``, and later cycles with ``ack_h`` high load that same value again. The hclk side leaves
``AHB_REQUEST`` without an acknowledge in two cases. On a core reset, an acknowledge already on its way reaches
``ack_h`` no later than the reset reaches ``core_ready_h``, because both pass through one synchronizer and the
reset clears ``ack_c`` at its first core edge. ``AHB_REQUEST`` tests ``ack_h`` first, so such an access still
ends normally, and no acknowledge can follow the ERROR exit. On ``hresetn``, a request that the core side has
already sampled is acknowledged within about 21 ns, while ``hresetn_sync`` holds ``hrdata_q`` at 0 for at least
32 ns and two ``hclk`` edges. ``hrdata`` is therefore the same in every cycle. A shorter ``hresetn`` could show
read data in idle cycles, where AHB-Lite gives ``hrdata`` no meaning.


Earlier reasons corrected
-------------------------

The README gave reasons for these survivors from route-3 on. Their conclusion stands, but three were wrong or
incomplete.

* Mutant 106 does not load ``hrdata`` during wait states, as the README said. It loads ``read_data_c`` whenever
  ``ack_h`` is high, in any state, and ``hrdata`` at the pin is identical in every cycle. It is not merely a
  value that the specification leaves unset.
* Mutant 109 is not shown by a core reset shorter than 32 ns. ``cfe_reset_sync`` holds every core flop in reset
  for at least two core edges after any pulse on ``core_rst_n``. Only ``test_mode`` = 1 with a one-edge pulse
  shows it.
* Mutant 6 does not survive because the core side reads each word before the next rx write. Its one-cycle
  difference in ``read_gray`` can reach the rx side, and it survives only because ``write_hold`` stops the write
  side for the whole rx reset.


Differential simulation
-----------------------

The harness ran the bench of commit 7e84494 with two designs side by side: the mutated netlist of top sign-off
run 8 (``mutated.v``, the mutant chosen with ``+signoff_mutant=N``) and the unmutated RTL top that the sign-off
wrote, both driven by the same inputs. It compared ``out_valid``, ``out_last``, ``out_data`` and ``scan_out`` at
every falling edge of ``core_clk``, and ``hreadyout``, ``hresp``, ``hrdata`` and ``irq`` at every falling edge of
``hclk``. It also counted the cycles in which the mutated signal differs inside the design, to show that each
mutant was excited. The harness stays in a scratch folder and out of the repository, because it reaches inside
both designs.

Besides the 12 bench runs, two stress seeds ran 80 rounds each: line-rate traffic on all four ports with
early, late and tv = 0 records, random ``out_ready``, continuous AHB reads of ``IRQ_STATUS``, ``EARLY``,
``ABORTED`` and the port counters, and at random times ``rx_rst_nN`` (port 1 or 3 favoured, 32 to 62 ns, random
phase), ``core_rst_n`` (32 to 62 ns), ``hresetn`` (32 to 52 ns) and all of them together. One core reset was aimed
at the cycle in which an early record enters ``cfe_ptime_check``, and one at two cycles before ``u_port2``
closes an aborted fragment.

======  ====================================  ===================================  =====================================================================
mutant  mutated signal                        output cycles that differ            cycles differing inside
======  ====================================  ===================================  =====================================================================
4       ``u_port3.u_strip.kept_data`` byte 1  0                                    1 to 17 a bench run, 71 and 75 in stress
6       ``u_port1.u_fifo.read_clear``         0                                    1 in reset_rx and reset_all, 20 and 24 in stress
19      ``u_ptime_check.ev_early``            0                                    1 a run (the first reset from the all-ones start), 11 and 6 in stress
101     ``u_port3.u_fifo.g_entry[5]`` load    0                                    546 to 9,085 a run, 33,358 and 38,292 in stress
105     ``u_port3.u_fifo.g_entry[13]`` load   0                                    1,994 to 16,099 a run, 48,119 and 51,965 in stress
106     ``u_regs.hrdata_q`` load              0 (``hrdata`` equal in every cycle)  ``ack_h`` high outside ``AHB_REQUEST`` in 209 to 18,608 cycles
109     ``u_port2.u_strip.count_aborted``     0                                    2 and 6 in stress
======  ====================================  ===================================  =====================================================================

The output cycles count the 12 bench runs and the two stress seeds.

The harness and the mechanisms were checked on these runs. The runs outside the specification used stress
seed 31 with 40 rounds.

=================================================================  ==========================================
run                                                                output cycles that differ
=================================================================  ==========================================
no mutant, all 12 bench runs and stress                            0
mutant 0 (caught by the bench)                                     4 to 925 in each of 11 bench runs
no mutant, rx at 2.72 ns (outside the specification)               0
mutants 101 and 105, rx at 2.72 ns, below three core periods       50,834 and 66,902 (records change)
mutants 101 and 105, rx at 2.88 ns, above three core periods       0
mutant 6, rx at 2.72 ns or 2.88 ns                                 0
no mutant, ``test_mode`` = 1 with 0.5 ns core resets               0
mutants 19 and 109, ``test_mode`` = 1 with 0.5 ns core resets      166 and 144 ``hrdata`` cycles, 17 of them
                                                                   read data
=================================================================  ==========================================

Not checked: the ``model`` bench run of the harness checks (no mutant, and mutant 0) stopped at once, because
the scratch folder lacked ``tb/vectors``, so those two checks cover 11 of the 12 bench runs. The seven
survivors ran the ``model`` run in full.


Sign-off at commit 7e84494
--------------------------

``signoff run signoff/cfe_top.toml -j 4 --only mutants,coverage`` at commit 7e84494 gave SIGNOFF PARTIAL with
both groups passing. The mutants group took 636 s and coverage 113 s. The bench had not changed, so the scores
are those of top run 8.

=========================  ==========================  ==========================
figure                     top run 8 (575b131)         commit 7e84494
=========================  ==========================  ==========================
mutants caught, all        27 of 30 (90%)              27 of 30 (90%)
mutants caught, control    16 of 20 (80%)              16 of 20 (80%)
survivors                  4, 6, 19, 101, 105, 106,    the same seven
                           109
lines, branches            99.3%, 98.9%                99.3%, 98.9%
=========================  ==========================  ==========================

``make bench`` passed all 12 runs on the same commit (workload 1,000 words per 1,000 cycles, 0 frames dropped).


Release 1.2 draw (RTL of 8cb009f)
---------------------------------

The clock gates of release 1.2 changed the RTL, and with it the sign-off's draw of mutants and their numbers.
``signoff run signoff/cfe_top.toml --only gatesim,equiv,mutants`` on route-14's layouts (8cb009f's RTL, own output
folder) gave::

    PASS  mutants      2 of 2 items passed, 1133 s
    90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

======  ==============================================  ==================================================
mutant  change                                          where
======  ==============================================  ==================================================
4       ``i < keep_bytes`` stuck at 1                   ``u_port3.u_strip.kept_data``, cfe_strip.sv:92
6       ``read_hold`` stuck at 1 in ``read_clear``      ``u_port1.u_fifo``, cfe_async_fifo.sv:126
16      ``in_valid`` inverted in the key gate's enable  ``u_ptime_check.u_key_gate.enable``, cfe_ptime_check.sv:96
102     entry 5 loads on every write                    ``u_port3.u_fifo.g_entry[5].load``, cfe_async_fifo.sv:103
106     ``!write_rst_n`` inverted in entry 13's load    ``u_port3.u_fifo.g_entry[13].load``, cfe_async_fifo.sv:103
107     ``ack_h`` match stuck at 1                      ``u_regs.hrdata_q``, cfe_regs.sv:151
======  ==============================================  ==================================================

Five are the earlier survivors 4, 6, 101, 105 and 106 under new numbers (the same changes at the same lines,
cfe_regs.sv one line further down), and the reasons above stand for them. The earlier 19 and 109 were not drawn
or were caught in this draw; the run's mutants.csv was not compared with the old draw line by line.

**Key gate enable (16), new.** This mutant is not shown to be equivalent. With ``in_valid`` inverted, the port
keys' gated clock runs only in cycles without a record, while the keys still load only with ``in_valid``, so
``previous_key`` never loads after reset. ``previous_key`` is read only for a record with ``tv`` = 0 whose port
holds a previous key still ahead of the current time (``keep_previous``); such a record then takes the current
time as its merge key instead of the previous key. The key sets only the merge order. The bench's random-key
test sends ``tv`` = 0 records (cfe_tb.sv) but checks each record's contents, not the merge order among ports in
that test. This reading of the RTL and the bench was not simulated. The bench is locked for release 1.2, so no
test was added. The survivor stands as a weakness of the bench.


Draw of the RTL repairs (d920272)
---------------------------------

The RTL repairs changed the draw again. ``make test``'s ``signoff run signoff/cfe_top.toml --only
mutants,coverage`` on a clean clone of d920272 with an empty home folder (16 min 45 s for the whole suite) gave::

    PASS  coverage     3 of 3 items passed, 134 s
    PASS  mutants      2 of 2 items passed, 534 s

with 27 of 30 mutants caught (90%), 18 of 20 control mutants (90%), 98.7% of lines and 98.1% of branches.

======  ==============================================  ==================================================
mutant  change                                          where
======  ==============================================  ==================================================
5       ``i < keep_bytes`` stuck at 1                   ``u_port3.u_strip.kept_data``, cfe_strip.sv:92
7       ``read_hold`` stuck at 1 in ``read_clear``      ``u_port1.u_fifo``, cfe_async_fifo.sv:126
16      ``in_valid`` inverted in the key gate's enable  ``u_ptime_check.u_key_gate.enable``, cfe_ptime_check.sv:91
92      reset value of ``alloc_last`` bit 1 stuck at 1  ``u_pool.alloc_last``, cfe_pool.sv:160
104     entry 5 loads on every write                    ``u_port3.u_fifo.g_entry[5].load``, cfe_async_fifo.sv:103
======  ==============================================  ==================================================

Mutants 5, 7 and 104 are the earlier 4, 6 and 102, and 16 is the key gate's enable above; none of their reasons
has changed. **Allocation pointer reset (92), new.** The mutant changes only where the pool's round-robin page
search starts after a reset, so the pages that records take differ while every record's contents, order and
timing stay the same, provided the search takes the same time from any start. This is a reading of cfe_pool.sv,
not a simulation. The bench checks the records at the output, not the page numbers that carry them, so it cannot
tell the two apart.
