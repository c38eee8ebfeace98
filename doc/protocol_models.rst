Reorder protocol models
=======================

The reorder protocol decides which record of a stream leaves next, which page belongs to which fragment, and when a missing sequence number is given up. It is shared by ``cfe_ingress``, ``cfe_pool``, ``cfe_reorder`` and ``cfe_merge``, and two Murphi models check it before the RTL settles. The message model checks the protocol rules with each unit taking one message at a time. The pipeline model checks ``cfe_reorder`` cycle by cycle, with its per-stream tables and its descriptor SRAM. Both are in ``model/murphi``.

Running the models
------------------

You run both models with ``make model``. It calls ``model/murphi/run_models.sh``, which generates a verifier with ``rumur`` (Debian package ``rumur``), compiles it with ``cc -O2 -mcx16``, runs it on two threads and prints its progress every 15 seconds. A model fails when the verifier reports an error or a deadlock, when a tool is missing, or when it has no result after five minutes. The generated C, the verifiers and the logs go to ``build/h_murphi``. The target is not part of CI.

Model size
----------

Both models use the smallest size at which requests collide: two ports, one stream on each, a window of two and four pages. The sequence field is cut to three bits so that the window, the ahead range and the behind range keep their proportions.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Design
     - Models
   * - Ports, streams
     - 4, 64
     - 2, 2 (stream s on port s)
   * - Sequence field
     - 8 bits
     - 3 bits
   * - Window (in window, ``seq - base`` mod span)
     - 4 (0 to 3)
     - 2 (0 to 1)
   * - Ahead of the window
     - 4 to 127, new base ``seq - 3``
     - 2 to 3, new base ``seq - 1``
   * - Behind the window
     - 128 to 255
     - 4 to 7
   * - Pages, pages a fragment
     - 64, up to 96
     - 4, 1 or 2
   * - Fragments sent a stream
     - unbounded
     - messages 3 and 2, pipeline 3 and 3

The base rule maps directly. Every rule that names the window size uses ``WINDOW`` (the new base is ``seq - WINDOW + 1``), so a window of two changes no rule, only how far ahead a number may lie before the wait ends.

Each talker starts at number 0 and may then send any number from 0 to 3, in any order and any number of times, so that reordering, gaps, duplicates and stale numbers all arrive. A number n is sent as sequence field (n + 6) mod 8, so every stream wraps through 0. Each fragment may close good or bad. A ghost record of each fragment's talker number is kept so that the checks can compare what is released with what was sent.

Message model
-------------

``reorder_messages.m`` has one rule for each message: descriptor, cell on a new page, close (good or bad), the commit or lost report that the close sends to the reorder unit, release, timeout, and page free. The age of a stream runs out by a rule of its own at any time, which stands for every value of ``REORDER_TIMEOUT``. The ingress takes the lowest free page, drops the rest of a fragment when no page is free, and frees the fragment's pages at the close. The merge takes any non-empty release queue head, so every merge order by presentation time is covered.

The model checks the following:

* Order. Each stream is released in increasing talker number, and no fragment is released twice.
* Page ownership. Every page is free or held by exactly one open fragment, window slot or release queue entry, and no page is freed twice.
* Data. A record that the merge sends carries its own descriptor and only pages that were allocated to its own fragment.
* Deadlock. A state with no enabled rule is an error unless every talker is done and every page is free. Because every rule uses up a message or moves a base, the state graph has no cycle, so this also shows that every run drains.
* Unexpected messages. A report that a stream does not expect is an error.

Cover points show that the pool is full behind a missing head (675,634 states), that a fragment is dropped while it holds a page (1,105,472 states) and that both streams wait for a head at once (61,360 states).

The model leaves out the counters, the presentation-time keys, the cell contents and the crossbar. It keeps one open fragment a port, where the ingress keeps up to nine, so it never holds the pages of two fragments of one port at once. The report reaches the reorder unit and a freed page reaches the pool in the same step as the close or the send. An earlier version with a report channel between the ingress and the reorder unit passed with 14,585,798 states in 241 s. With a page-free message of its own as well, it passed at two fragments a stream (4,009,690 states) but ran past five minutes at three.

Pipeline model
--------------

``reorder_pipeline.m`` steps ``cfe_reorder`` one clock at a time. Its state is the per-stream flops (base, filled and committed bits as an empty, hole or committed state a slot, and an expired age bit), the descriptor SRAM with one word a slot, the SRAM output register and four stages:

#. The pick stage chooses one op, a report from an ingress or a release of a stream whose head can move, and registers its kind and stream.
#. The read stage reads the stream's flops.
#. The decide stage executes the op on the value read, writes the flops back and does the one SRAM access of the cycle. A commit writes its slot, a release or a pass over a committed head reads the head slot.
#. The capture stage takes the SRAM data, which is valid for that cycle only, and puts the record in the release queue.

A stream whose op is in the read or decide stage is not picked again, and its next report or release waits in the pick stage. Every read therefore sees the flops that the stream's previous op left, and no write-back is forwarded, so the pick and the decision never share a cycle. One stream takes an op at most every third cycle, while ops of different streams follow each other in every cycle. A commit ahead of the window stays in the decide stage and passes one head a cycle, and the pick and read stages stall until it has written its slot. In the RTL the pick also counts the messages in flight against the pool's free queue, and it steps a stream whose base has just been committed ahead of the other streams. A release never waits for its queue, since the four queues together hold a record for every page of the pool. In the RTL a release also takes one of the merge's eight release slots, which come back once the merge has read the record's presentation time and placed it, whatever the output does, and a release without a free slot holds the decide stage. Releases that wait for a slot, and holes at the head that wait for their step, would let a later report of the same port go ahead. A port's next report therefore waits while an op of one of its streams is in the read or decide stage and while one of its streams has a step due, which is a committed head, a hole at the head, or an empty head with a commit behind it once the age has run out. The model leaves the slots out; the bench's timeout and drain parts cover them.

The checks are that no stream is in the read and decide stages at once, that no committed record is overwritten in the SRAM, that every committed bit names a record that is stored and not yet read, that a released record is the one for its head number, that no record is released twice, that each stream is released in order, and that a drained model has released or dropped every record. As in the message model, a state with no enabled rule is an error unless the model has drained. The model leaves out pages (a record's serial number stands for them), the ingress and merge, and the counters.

Decisions
---------

The following rules were decided while the models were written. The specification and the RTL must follow them.

#. A lost report for a stream that has no base yet is ignored.
#. A lost report for a number outside the window is ignored. Behind the window it is stale. Ahead of it the wait ends by a later commit or by the timeout.
#. A lost report marks a slot as a hole only when the slot is empty. A filled slot keeps its record, because the loss is then a duplicate's.
#. A commit to a slot that is a hole is a duplicate and is dropped.
#. The age counts from the last store, release or new base. A timeout and a restart both need it to have run out.
#. A restart empties the whole window, holes included, before it takes the new base.
#. A restart takes any number as the new base, even one older than the last record released, so a copy that arrives after ``REORDER_TIMEOUT`` of silence is delivered again. Order holds between restarts only. ``REORDER_TIMEOUT`` must therefore be longer than a copy can be delayed in the network.
#. The window is empty when no slot is committed. A window with holes only can restart.
#. A commit ahead of the window holds the decide stage and stalls the pick and read stages. It passes one head a cycle, reading and releasing the head when it is committed, and writes its own slot in the first cycle in which its number is in the window.
#. No op of any kind is picked for a stream that is in the read or decide stage. Without this stall a commit, lost report or release works on the flops as they were before the op ahead of it.

Counterexamples
---------------

Each counterexample was found by a run of the model, led to the rule named, and became a testbench case in ``tests/cases``. Message model cases 4 and 5 were found again on the final model with the rule taken out. The pipeline cases come from the final model with the stall taken out, first in full, then only between two releases, then only for a report behind a release.

.. list-table::
   :header-rows: 1

   * - Model
     - Failing case
     - Rule
     - Testbench case
   * - Messages
     - A bad first fragment sends a lost report to a stream without a base, which the reorder unit cannot place.
     - 1
     - ``murphi_lost_before_base.txt``
   * - Messages
     - A bad copy of a released number sends a lost report behind the window.
     - 2
     - ``murphi_lost_outside_window.txt``
   * - Messages
     - After the age runs out on an empty window, a late copy of an older number becomes the base and is released after a newer one.
     - 7
     - ``murphi_restart_older_number.txt``
   * - Messages
     - A bad copy of a number that is already committed turns its slot into a hole, so the committed record's pages are never freed.
     - 3
     - ``murphi_lost_on_committed_slot.txt``
   * - Messages
     - A hole from before a restart lies in the slot of the new base, so the new base is dropped as a duplicate.
     - 6
     - ``murphi_restart_clears_holes.txt``
   * - Pipeline
     - Two commits of one number in consecutive cycles both find the slot empty, so the second overwrites the first in the SRAM.
     - 10
     - ``murphi_back_to_back_commits.txt``
   * - Pipeline
     - Two releases of one stream in consecutive cycles read the same head, so one record is released twice.
     - 10
     - ``murphi_back_to_back_releases.txt``
   * - Pipeline
     - A lost report in the cycle after a release writes back the flops from before the release, so the released record is committed again.
     - 10
     - ``murphi_release_then_report.txt``

You can reproduce the first pipeline case by setting ``STALL`` to false in ``reorder_pipeline.m``. The RTL also asserts that no commit writes a slot whose committed bit is set, since the testbench can steer only the order of frames and not the cycle in which two ops of one stream meet.

Results
-------

The figures are from one ``make model`` run on two threads. The pipeline model also reached the cover points of a commit waiting behind a release of its own stream (1,641,024 states) and of a read stalled behind a commit ahead of the window (626,040 states).

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Verifier time
     - Result
   * - ``reorder_messages``
     - 4,428,702
     - 24,679,596
     - 76 s
     - no error
   * - ``reorder_pipeline``
     - 28,548,676
     - 94,355,302
     - 157 s
     - no error
