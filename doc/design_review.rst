Alyara-CFE design review
========================

The specification was reviewed before any design work, against the requirements alone. Concrete
cases were worked through it and its budgets were recomputed, and only faults that a case could
show were kept. Each row gives the failing case, its severity, the fix now in the
specification or the reason for none, and the bench run or script that covers it. Bench runs are
named by their plusargs, and the scripts are those of *Alyara-CFE specification*, section
"Verification". A later change to the architecture gets the same review.

Findings of the first reading
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 9 35 22

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - With ``out_ready`` only going into a flop, ``out_ready`` = 1, 0, 1, 1 over a five-word
       record loses word 1 or sends a word twice. Waiting for the registered ready halves the
       output to 500 words per 1,000 cycles.
     - serious
     - ``out_ready`` drives the output flops' load enable directly, about 150 ps of the 505 ps
       left, and the skid buffer sits one stage upstream. ``cell_ready`` comes from an ingress flop.
     - ``+test=out_ready``, ``+test=workload``, setup at SS on the ``out_ready`` path
   * - The timestamp latency was counted to the stream ID word, but the descriptor needs the
       presentation time and format of the next word. With a separate decode stage and a late
       synchronizer sample the path is 4 rx plus 7 core cycles (19.4 ns) against 18.45 ns.
     - serious
     - Decode in the word stage, match the stream ID while the next word crosses, and load the
       descriptor straight from the FIFO read of that word. Worst case 3 rx plus 5 core cycles
       (14.3 ns).
     - the latency assertion in ``cfe_port``, and the arrival-stamp check of every bench run
   * - The record had no byte length, so a 958-byte payload could not be told from 960, and a
       padded 64-byte frame with a 12-byte ``stream_data_length`` stored 10 bytes of padding.
     - serious
     - ``cfe_strip`` keeps exactly ``stream_data_length`` bytes and closes short fragments with a
       length error. Word 1 of the record carries length, status flags and lost count.
     - ``+test=frames``
   * - With ``out_ready`` low for 5 us the pool fills in about 3 us. The third back-to-back
       minimum frame's descriptor found the ingress buffer full and was dropped, and every later
       record of that port carried the previous frame's payload.
     - serious
     - The ingress always retires a descriptor, drops and counts a fragment that finds no page, and
       keeps a context for each open fragment.
     - ``+test=pool_full``, the message model
   * - Two 9,018-byte frames on two ports need 72 of 64 pages. Both ingresses held ``cell_ready``
       low for pages, the closing cells could not pass, and no page was ever freed.
     - serious
     - ``cfe_strip`` closes a frame at 1,522 bytes with a length error. The ingress never holds
       ``cell_ready`` low for pages and frees a dropped fragment's pages at ``cell_last``.
     - ``+test=pool_full``, both reorder models
   * - The keys 0x1000_0000, 0x6000_0000 and 0xB000_0000 form a cycle under the wrap-aware compare,
       so no head wins and the merge stops for good.
     - serious
     - Keys are clamped as records enter a release queue, and the select falls back to the
       lowest-numbered valid head.
     - ``+test=merge_wrap``
   * - Stream table entries behind a write-enabled clock gate got no edge during a synchronous
       ``core_rst_n``, so old IDs still matched after reset, and from an unknown start the match
       stayed unknown.
     - serious
     - Every clock gate's enable includes its domain's reset.
     - ``+test=reset_core``, four-state reset simulation
   * - With falling-edge flops first in each rx chain and 5.0 ns of input delay on ``scan_in`` at
       10 ns, the first flop captures at 5 ns and has no time.
     - serious
     - Each rx chain begins with a rising-edge flop. A shift-only false path with its reason is
       added if the timer keeps the capture flops' setup arc from ``rx_data`` in shift.
     - setup in shift at SS, scan shift simulation
   * - The command adds the specification's SRAM power to each macro's Liberty power, which already
       gives about 3.0 mW, so the drop check would see 5.5 and 4.5 mW.
     - serious
     - The SRAM Liberty views for power are built at run time from the kit's with their power
       groups removed.
     - ``signoff run --only power,ir``, with the SRAMs at 2.5 and 1.5 mW in the instance power
   * - The cell limits of 44,000 and 32,000 are twice the estimates, so the size check would pass a
       partition of 66,000 cells.
     - serious
     - Not changed. The counts are estimates, synthesis settings alone move them by half, and the
       limit is a ceiling. Sizing with ``STREAM_ENTRIES`` holds ``cfe_port`` near 22,000 cells.
     - utilization and channels script
   * - OpenSTA's ``set_max_delay`` has no ``-datapath_only``.
     - minor
     - ``-ignore_clock_latency`` is used, and the read pointer is bounded at 941 ps because it can
       step every core cycle.
     - ``signoff run --early`` at each level
   * - The SRAM output is valid only in the cycle after a read, and a write to the read address
       gives old data.
     - minor
     - Reads are captured in the next cycle and issued only against free output space.
     - ``+test=workload``, ``+test=out_ready``
   * - ``cell_bytes[3:0]`` cannot encode 16 bytes.
     - minor
     - The port is ``cell_bytes[4:0]``.
     - ``+test=frames``
   * - A load with a fraction carry pending leaves the time 1 ns off, and a step with a fraction
       can carry 2.
     - minor
     - The time is one exact 92-bit sum, with load and step defined on it.
     - ``+test=regs``, the formal proof of ``cfe_ptp_time``
   * - A 64-bit stream ID written as two words while its entry is enabled matches half an ID.
     - minor
     - An entry's ID is written only while the entry is disabled.
     - ``+test=regs``
   * - A restarted talker's numbers can fall behind the window and be dropped as stale.
     - minor
     - A stream with no committed record takes a new base once its age has run out.
     - ``+test=reorder_gap``
   * - With several talkers on one port, the keys of that port's queue can run backward.
     - minor
     - Only the heads are merged, and the bench does not expect a globally sorted output.
     - ``+test=merge_wrap``
   * - Every fragment holds a whole page, so the pool holds at most 64 records.
     - minor
     - The throughput window uses camera-size fragments, 10 records of 178 words in a full pool.
     - ``+test=workload``
   * - 22,000 cells at 0.16 um2 in a 60 x 100 um core is already 58.7%.
     - minor
     - The outline is derived from the first synthesis.
     - utilization and channels script
   * - The bench cannot see ``desc_valid`` inside ``u_port0``.
     - minor
     - The latency is checked by an RTL assertion and by the arrival stamp at the output.
     - the latency assertion in ``cfe_port``, and the arrival-stamp check of every bench run

Findings of the second reading
------------------------------

Each of these cases held against the earlier specification and is fixed in the current one.

.. list-table::
   :header-rows: 1
   :widths: 34 9 35 22

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - One lost fragment makes the reorder unit discard or misorder later fragments of the
       stream, because they land beyond a window that still waits for the lost number.
     - serious
     - A good fragment 4 to 127 ahead of the base ends the wait, and the base moves to seq - 3.
     - ``+test=reorder_gap``, the pipeline model
   * - A reset of one domain asserts asynchronously into live logic of another domain, which can
       leave that logic metastable or half cleared.
     - serious
     - A reset crosses into another domain only through ``cfe_sync``. Each FIFO side clears its
       pointer only after the other side has stopped using it.
     - ``+test=reset_rx``, ``+test=reset_core``, ``+test=reset_all``, the crossings check
   * - The inherited keys of tv = 0 records go stale while time moves on, and the wrap-aware order
       breaks once they fall 2^31 ns behind.
     - serious
     - An inherited key is clamped to now.
     - ``+test=merge_wrap``
   * - ``hresetn`` alone corrupts a register write that the core domain is accepting.
     - serious
     - The bridge's address, data and write flag are left out of ``hresetn`` and held until the
       core side has finished or dropped the request.
     - ``+test=regs_reset``
   * - In the rx scan chains the first rising-edge flop and the first falling-edge flop always
       hold the same bit, so one functional bit can be neither set nor observed alone.
     - serious
     - The first rising-edge flop of each rx chain is a scan-only flop with no functional state,
       added by the scan stitching script.
     - scan shift simulation, floorplan check of the chains

Findings on the hand-off of release 1.0
---------------------------------------

These were found by reading release 1.0's hand-off and records as a chip integrator would. Release 1.1 fixes
each of them.

.. list-table::
   :header-rows: 1
   :widths: 34 9 35 22

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A view gives one clock-to-output table for early and late paths, so a reader that derates every
       cell alike by its own 5% reads the late paths out of ``cfe_top`` too early, unless it derates the
       block by a factor of its own (1.134 times its own late derate on route-9).
     - serious
     - Each level has an early and a late view for each corner, to be read as the minimum and maximum
       library, each correct under the reader's own derates of 0.95 and 1.05. The top's own sign-off,
       which takes one Liberty file a corner, keeps the partition's early view with a late derate of 1.16
       in the top's constraints.
     - ``make handoff-liberty-check`` (the partition's views in the top, and the top's views at its ports,
       at SS and FF), and its three view cases in ``make handoff-bad``
   * - The README names release 1.0 by a tag, which is not part of what lands.
     - minor
     - The README and the run table name each release by its commit.
     - the table of releases in the README and in the run table
   * - The README gives two states, release 1.0's figures and route-9's.
     - minor
     - The README gives one table of targets against the figures of the release's own clean run. Release
       1.0's table moved to its run record.
     - the release 1.1 run record
   * - The integration notes give route-8's figures outside the section on timing views.
     - moderate
     - Every figure is route-9's, the layouts of release 1.1, and names its run.
     - the integration notes
   * - ``make handoff-bad`` was not run on route-9's layouts.
     - minor
     - It runs on the release's build, with the new view cases.
     - the release 1.1 run record

Findings on the power and area plan of release 1.2
--------------------------------------------------

The plan for release 1.2 (clock gates on register groups that load in few cycles, SRAM clocks ahead of their
write registers, no shift-mode hold at the rx data pins, and a power recovery step) was read against this
specification, the interface and the RTL before the RTL changed, with scratch timing sessions on release 1.1's
signed-off layouts. Each case below was tried against the plan.

.. list-table::
   :header-rows: 1
   :widths: 34 9 35 22

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - An SRAM advance of 40 ps at SS puts the earliest SRAM pin 81 ps before the latest top register at SS and
       at FF, over the 80 ps skew limit within the top, once the SRAM pins land as loosely as in release 1.1
       (303.9 to 328.2 ps at SS).
     - serious
     - The advance is 30 ps, derived in the section on clock trees from the skew within the top. The SRAM
       pins are balanced finely and trimmed, and the tree stage reports each at SS and FF.
     - ``make checks`` (clock insertion at SS and FF), the tree stage's log
   * - A gate whose enable includes the core reset stays open through a reset. A register without a reset whose
       load condition moves into the enable alone would then load in every reset cycle. ``read_data_c`` would
       return wrong data to an AHB read that the core side had answered just before a core reset, which the
       interface allows to end with OKAY.
     - serious
     - Every gated register keeps its own load condition in its logic, so it loads exactly as in release 1.1,
       and the gate only removes the edges in which it would hold.
     - bench runs ``reset_core`` and ``regs_reset`` at RTL and gate level; the case itself has no bench phase
       and no formal proof
   * - ``cfe_regs``, ``cfe_pool``, ``cfe_bank`` and ``cfe_ptime_check`` had no test enable. A new gate with
       its test enable tied low would drop shift edges whenever its enable is low.
     - serious
     - Each has a ``test_enable`` port, driven by ``scan_en`` as in the other units.
     - the scan shift simulation through every chain
   * - The latest top registers at SS are the configuration and time registers (345.0 ps for
       ``u_ptp_time.ns_q[50]``). Gating the configuration registers changes how their tree is balanced.
     - moderate
     - Gated groups are balanced to the same target as the others, and the insertion of every register is
       judged after routing.
     - ``make checks`` (clock insertion)
   * - A flavour swap on clock cells or on the rx pins' paths would move insertion, skew, the SRAM advance
       or the capture skew.
     - moderate
     - The recovery step swaps only SLVT cells on data paths to LVT. Clock nets, port buffers and cells that
       repair must leave alone keep their cells, and setup at SS stays above its margin.
     - ``make checks`` (capture report, clock insertion, flat timing)
   * - The SRAM advance removes less than half of the SRAM inputs' hold buffers: their shortfall was 68 to
       79 ps at FF and an advance of 30 ps at SS is about 20 ps at FF.
     - minor
     - The estimate in the plan is corrected. The hold buffer count is measured by stage and class.
     - ``make hold-classes``
   * - Removing the shift-mode hold at ``rx_data`` and ``rx_ctrl`` could hide a capture flop whose scan enable
       is not high in shift.
     - minor
     - Such a flop would corrupt its chain, which the scan shift simulation drives with random data on these
       pins. The functional checks at these pins are unchanged.
     - the scan shift simulation, the capture skew checks

The clock gates were written with these fixes and passed every bench run at RTL, but the tree stage could not yet
balance them within the 350 ps insertion limit, so the route-10 and route-11 builds carry release 1.1's RTL. The
findings on the gates stand for their next build (runs/release-1.2.rst).
