Arranmore-EQM design review
===========================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it cycle by cycle and recomputing its budgets.
Every case below held, that is, the plan as reviewed failed it. Each row gives
the failing case, its severity, the fix now in the specification (or the
reason for none) and the test or run that covers it. Bench runs are named by
level and test, so ``eqm_link test=hazards`` is the partition testbench with
``+test=hazards``. ``link_pipeline.m`` is the cycle-level Murphi model of the
partition pipeline and ``credit_protocol.m`` the message-level model of credit
and release, both run by ``make model``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At one enqueue and one dequeue per frame the queue-state read port is
       busy in both phases, yet a credit update to a queue with
       ``credit_ok`` low must compare its new balance with the head cost held
       only there.
     - serious
     - ``head_cost`` of all 128 queues in flops, written by dequeue t2 and by
       an enqueue to an empty queue, read by the credit check and the credit
       update.
     - ``eqm_link test=hazards`` (a blocked queue gets credit while a lower
       class runs at full rate); ``eqm_link test=workload``;
       ``link_pipeline.m``
   * - R2
     - The unit and pipeline tables used different phases, and at a count of
       1 a single-port link bank got a read and a write in one cycle.
     - serious
     - One RAM slot table of phases A and B that every pipeline follows.
     - RAM wrapper assertions (one access per port per cycle) in every
       bench run; ``link_pipeline.m``
   * - R3
     - Balance 10, count 2, both costs 10: a dequeue commits (balance 0) in
       the same phase-A cycle as a +10 credit update. If the dequeue's write
       of ``credit_ok`` wins, the queue holds credit and is never eligible
       again.
     - serious
     - ``credit_ok`` is registered every cycle from the next-state
       ``sat_balance`` and ``head_cost``, so both writers give one result.
     - ``eqm_link test=hazards`` (this sequence); ``link_pipeline.m``
       mutation 2 (case ``model_credit_ok_merge``)
   * - R4
     - A class-7 queue limited by credit, or at count 1, is granted again on
       stale eligibility and cancelled at t1 in every frame, so a backlogged
       class-0 queue with credit gets nothing and the rate halves.
     - serious
     - Two registered winners (W1, and W2 with the queue in flight masked),
       chosen in t0 from the forwarded state of the queue in flight.
     - ``eqm_link test=hazards`` (class 7 limited by credit against a
       backlogged class 0, at full rate); ``link_pipeline.m``
   * - R5
     - ``deq_ready`` falls and stays low. Grants past t1 have already spent
       their credit and freed their index, and only two registers follow, so
       the third descriptor is lost.
     - serious
     - Output FIFO of 4, and a grant only while the FIFO has room for every
       grant in flight.
     - ``eqm_link test=hazards`` (``deq_ready`` falls with grants in flight,
       at every length and alignment); ``eqm_link test=backpressure``;
       ``eqm_top test=backpressure``
   * - R6
     - ``gnt5_ready`` is low while 17 release events of 255 arrive for one
       module and class. The merged count, 4,335, wraps in 12 bits and 4,096
       buffers of credit are lost.
     - serious
     - Pending counts of 16 bits, drained in grant words of at most 4,095.
     - ``eqm_top test=release`` (this sequence; granted sum equals released
       sum)
   * - R7
     - ``rel_ready`` and ``crd<i>_ready`` were decided in the cycle from
       logic up to 560 um away, needing about 850 ps against 518 ps.
     - serious
     - Every ready output of the block comes from a register.
     - Sign-off timing of ``eqm_top`` at the port budgets;
       ``eqm_top test=backpressure``
   * - R8
     - An enqueue to an empty queue with balance 0 leaves ``credit_ok`` low.
       A software write of 64 to the balance does not set it, and no credit
       return comes for a queue that has sent nothing. Under sustained
       credit returns a register write had no slot.
     - serious
     - ``BALANCE`` and ``LIMIT`` accesses travel through the credit pipeline,
       take the next credit slot ahead of crossbar updates and set
       ``credit_ok``.
     - ``eqm_link test=credit`` (stuck queue freed by a ``BALANCE`` write,
       register accesses while the credit port is busy in every frame);
       ``eqm_top test=registers``
   * - R9
     - ``rst_core_n`` pulses alone in mid-traffic. After the RAM clear every
       limit is 0, so a credit return of 100 is clipped to 0 and lost, and a
       release event follows the reset module table.
     - serious
     - ``crd<i>_ready`` and ``rel_ready`` stay low until ``CORE_ENABLE``,
       which a core reset clears. Table entries have a valid bit. An access
       during the RAM clear waits for it.
     - ``eqm_top test=core_reset``, ``test=ahb_reset``,
       ``test=both_resets``; ``eqm_link test=reset``;
       ``credit_protocol.m`` mutation 1, which opens the ports at the end
       of the clear (case ``model_release_before_enable``)
   * - R10
     - With every third M7 track reserved, a 0.16 um M7 strap needs 0.304 um
       between reserved wires that are 0.160 um apart, yet every connection
       from M8 to the partitions passes M7.
     - serious
     - Minimum-width M7 stubs under the M8 straps, single-cut V6 and V7
       stacks, at least 300 per rail per partition. Clock trunk on M5 and M6.
     - Manufacturability report (rule 3 counts power and clock wires); top
       IR analysis
   * - R11
     - The macro row draws about 2.2 W/mm2, and an IR share of 2.0% left the
       top grid no margin.
     - serious
     - 0.5% for the partition and 2.5% for the top, bumps at 35 um or less,
       top IR analysis at the floorplan.
     - Sign-off IR at both levels; the top's IR run at the floorplan
       (``make top-ir``, 1.86% on VDD and 2.08% on VSS, an estimate)
   * - R12
     - A credit update that waited a cycle for its partition's phase reached
       the scheduler in cycle 8, not 7.
     - minor
     - The partition takes updates only in phase A, so its input register
       always meets the c0 slot. A word that arrives in phase B waits one
       cycle in the crossbar output register, and the path is 6 or 7 cycles.
     - ``eqm_link test=latency``; ``eqm_top test=latency`` (every link, farthest
       crossbar hop)
   * - R13
     - The west slice and the spine slice under link 3 are at least 450 um
       apart, against 300 um per segment.
     - minor
     - A mid-spine slice for links 2, 3, 6 and 7.
     - Placed timing of the top
   * - R14
     - The spine wire count left out the scan, release and clock trunk
       wires, and 50 um of spine gave 911 tracks for about 910 wires.
     - minor
     - The spine is sized from every wire group that crosses its west end,
       clock trunk included: 934 wires, 55.4 um on the power-rail lattice.
     - Global-route overflow of the top
   * - R15
     - Four pairs of 16.72 + 8 + 8.36 um take 132.3 um of the 140 um edge,
       which leaves no room for a stock macro halo.
     - minor
     - Abutted pairs placed by script.
     - Floorplan check in CI (macro legality, channel widths, orientation)
   * - R16
     - A queue without credit takes descriptors until none is free, and
       ``enq_ready`` then falls for the whole link.
     - minor
     - None: the requirements define no admission policy per queue. The
       behaviour is stated in the specification and the integration notes.
     - ``eqm_link test=hazards`` (a queue without credit takes every
       descriptor, and the link recovers when credit returns)

Second review
-------------

The plan with the first fixes was reviewed a second time in the same way.
These four cases held against it, and the specification now fixes them in
the scheduler, the release path, the credit and grant word and the
eligibility flops.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A class-7 queue with a balance of 200 and costs of 10 is granted. At
       the end of t1 its balance, 190, is below 255, so the scheduler takes
       the winner with it masked, a class-0 queue. The class-7 queue is served
       only every other frame although it stays eligible.
     - serious
     - Both winners are registered and the choice is made in t0, once the
       next cost of the queue in flight has arrived, so a queue with any
       balance keeps strict priority.
     - ``eqm_link test=hazards`` (class 7 with a limit of 200 and cost-1
       descriptors against a backlogged class 0); ``link_pipeline.m``
   * - S2
     - ``gnt5_ready`` is held low by the peer. Link 5's coalescing buffer
       fills, ``rel_ready`` falls for every module, and no link grants any
       more. When the peer on link 5 waits for credit from this module in
       turn, the stack deadlocks.
     - serious
     - 128 pending counts of 16 bits in the top, and each link drains only the
       modules that the module table maps to it. ``rel_ready`` never falls
       for a stalled grant port.
     - ``eqm_top test=release`` (a grant port stalled while events arrive);
       ``credit_protocol.m`` (deadlock and progress)
   * - S3
     - The grant word carried the module that filled the buffers, which is the
       peer itself, and no link. Arriving at the peer as a credit-return
       word, it credited the peer's queue for its own module number on an
       undefined link instead of its queue towards this module.
     - serious
     - One word for both directions, ``{dest, source, link, class, amount,
       reserved, parity}``, with ``OWN_MODULE`` as source and the peer's
       egress link from ``MODULE_TABLE[dest].PEER_LINK``.
     - ``eqm_top test=release`` (grant word fields); ``eqm_top test=credit``
       (credit for every link on every port); ``credit_protocol.m`` (credit
       neither lost nor duplicated)
   * - S4
     - Enqueues to empty queues with no credit arrive at the enqueue rate.
       Each one marks its queue eligible, the scheduler grants it, and t1
       cancels the grant, so the frames of a backlogged queue with credit
       are wasted.
     - serious
     - ``sat_balance[q]`` = ``min(balance, 255)`` in flops, and ``credit_ok``
       registered from the next-state ``sat_balance`` and ``head_cost``, so an
       enqueue to an empty queue sets eligibility exactly.
     - ``eqm_link test=hazards`` (enqueues to empty class-7 queues without
       credit against a backlogged queue); ``link_pipeline.m``

Changes found in layout
-----------------------

These cases were shown by a layout run rather than by a review, and changed
the floorplan. Each has the run that showed it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The release counts sat at the spine's west end, under every enqueue
       bus from the west column. The detailed router left 8,779 of its 8,873
       markers in that box after five passes, and the global router, which
       counted every M2 track as free, had put 357 mm of guides on M2 (run
       2026-12-25-top-route).
     - serious
     - The counts, their input register and the module table sit in a
       200 um box in the middle of the spine, about a fifth full, and the
       global router keeps 45% of M2 for pin access. The grant words now run
       at most 300 um.
     - Guide share of the box's tracks (M2 72.9%, was 106.3%) and the
       router's markers by region (run 2026-12-25-top-release-box)
   * - L2
     - The north edge strip was clocked from the spine and back up a
       channel, 85 ps after the spine regions, and every other region and
       the partitions were padded to it: 658 ps of insertion against 600.
     - serious
     - The north strip takes the clock along the edge from a buffer at the
       port, the south band is repeated halfway down its channel, and the
       regions are padded towards the middle of the partitions' registers.
     - Flow estimate at the tree, 607 ps and 96.5 ps of spread (run
       2026-12-25-top-release-box); ``make clock-tree`` on the routed top


Review of the two-cycle release drain
-------------------------------------

The release drain was split into a choice cycle and a write cycle after the
top's setup misses (run 2026-12-25-release-pipeline). The changed plan was
reviewed in the same way, against the requirements and the interface guide.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - ``MODULE_TABLE[3]`` is rewritten at edge W while module 3 is the only
       module on link 2. In cycle W the link still sees the old mask and
       chooses module 3, but the word takes ``PEER_LINK`` from the new
       entry, so the peer credits a queue of the wrong link.
     - serious
     - ``VALID``, ``LINK`` and ``PEER_LINK`` are copied beside the counts in
       one cycle, and the choice reads only the copy.
     - ``eqm_top test=remap``, which fails on the RTL before the fix
       (``make release-cases``); ``release_pipeline.m`` leaves
       ``PEER_LINK`` out
   * - D2
     - Five words held behind a stalled ``gnt2_ready`` for module 3 when
       software moves module 3 to link 5. The words were already subtracted,
       and they leave on link 2 with the old ``PEER_LINK`` if the port ever
       takes them. The interface stated no outcome.
     - serious
     - The interface's meeting requests table states the outcome and how to
       move a module (clear ``VALID`` and let the old port take its words).
     - ``eqm_top test=remap`` (direct rewrites and the documented move);
       ``release_pipeline.m`` (module moved between links in any cycle)
   * - D3
     - A core reset with words held. The counts and up to five words per
       link are cleared, which the interface's "granted exactly once" did
       not allow.
     - moderate
     - The interface lists the exceptions: discarded events, saturation and
       what a core reset clears.
     - ``eqm_top test=core_reset``, whose model drops the pending counts at
       a core reset
   * - D4
     - The plan's flop figures for the release counts (1,900) and the slices
       (2,300) were below a count of the RTL (2,401 and at least 2,932).
     - minor
     - Figures restated from the synthesis of run
       2026-12-25-release-pipeline.
     - Run 2026-12-25-release-pipeline
   * - D5
     - The drains carry the whole 32-bit word, not 24 wires, and the cut
       between the first and second columns also carries the event and
       table wires: 916 to 942 wires against 949.
     - moderate
     - The plan states the cut and its margin. The word stays whole.
     - Router markers by region in the next layout run
   * - D6
     - The plan gave one adder per module, but an event and a drain of two
       classes of one module write in one cycle. The M6 strap share read
       7.1%, while the floorplan takes 14.2% (17.12 tracks per um).
     - minor
     - Text corrected.
     - Floorplan log (``floorplan: spine wires``)

Write data cut by the ``hclk`` reset
------------------------------------

This case was shown by a bench case rather than by a review, and changed the
register access path.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - ``hresetn`` falls in the first data cycle of a core write. The slave
       sees its own reset only two or three edges later and sent the bus
       value of a master in reset to the core side at the first data edge,
       so ``OWN_MODULE``, ``CTRL``, ``MODULE_TABLE``, ``BALANCE`` or
       ``LIMIT`` took a value that no master wrote.
     - major
     - The slave takes the write data at the first data edge and sends the
       request at the fourth at the earliest, only while its synchronized
       reset is high. A core access takes 3 ``hclk`` cycles more.
     - ``eqm_top test=ahb_reset``, 40 writes cut in their first data cycle
