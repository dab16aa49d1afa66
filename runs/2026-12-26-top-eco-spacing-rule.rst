Top: the ECO's reroute and the clock spacing rule, fourth layout started
========================================================================

The top's ECO stage (``make top-eco``, ``flow/eqm_top/eco.tcl``) had never
ended its reroute: on the second and third routed tops the router's first
step left 19,084 to 21,353 markers. This run found the cause, ran the ECO
to a clean route on the third layout and measured it, and started the
fourth layout from the global route with the leaf pass of the clock
pre-route first and the clock cells held through the global route's
repair.

The cause: the tree builder's spacing rule on the clock nets
------------------------------------------------------------

The tree builder puts a double-spacing rule (``CTS_NDR_*``) on clock nets.
The partition takes it off before the global route
(``flow/common/route_rules.tcl``); the top keeps it. Read back from the
database in a new router session, the routed wires of those nets carry
markers at their pins against the cells' own shapes and the rails, which
the detailed route that laid them did not report.

Probe on the routed third top (``5_route.odb`` of run
2026-12-26-top-balanced-tree), fillers removed, no cell changed and nothing
to route, the ECO's first router step (``drt::step_dr 28 0 3 8 0 64 0.95 3
1``) at 3 threads:

========================== ===================================================
spacing rule               markers after the step
========================== ===================================================
kept (640 clock nets)      6,001 at 30% of the die, stopped there
taken off                  6 over the whole die (the detailed route ended with 50)
========================== ===================================================

The earlier probe on the second layout (run 2026-12-26-top-routed, 190
signal nets freed, 16,571 markers) was read then as freed nets against
neighbouring cells. That reading was wrong: 10,004 of the 10,150 markers in
its report name a clock net under the rule (8,518 on M1, 1,478 on M2), and
the nets named most often are leaf nets that kept their wires (for example
``_29002_``, 16 flops of ``g_link[6].g_mid.u_enq_mid``).

Fix (``eco.tcl``): the ECO takes the rule off every clock net before its
incremental global route. The wires stay as routed and meet the default
rule. The leaf pass of the clock pre-route, which routes the leaf nets in
a session of their own, was checked the same way on the leaf-pass database
of run 2026-12-26-top-balanced-tree: its check pass (router step over the
whole die, nothing to route) found 0 markers in 982 s at 4 threads, so the
pre-route's own passes are not affected.

The ECO on the third layout, rule off
-------------------------------------

Three trials on a copy of the routed third top with the spacing rule
taken off. Their planning and repair steps read the same (late, slow, the
flow's extraction):

- routed spread of the top's registers 415.3 to 536.5 ps, partition
  registers 432.6 to 537.8 ps, spread 122.6 ps;
- 54 leaf drivers sized up for clock pin slew over 55 ps;
- clock plan: 2 delay buffers at the partition pin buffers, 17 at leaves
  raised to 452.8 ps; useful skew 3 buffers at 31 failing endpoints;
- ``repair_design``: 182 buffers in 208 nets, 3 cells resized;
- setup repair from -123.4 ps to -43.4 ps on 7 endpoints (the worst the
  clock gate ``_54689__clone1/ENA``), on the extracted wires for unchanged
  nets and estimates for changed ones; hold repair 44 buffers, +5.0 ps;
- 354 cells added, resized or moved (35 moved over 5 um, 30.3 um at
  most), 2,517 nets to route again (1,723 of them for their M1, V1 or M2
  shapes over those cells).

Trial 1 (6 threads, CPUs 9 to 14): 4,032 markers after the first router
step (19,084 with the rule on). The first repair step stopped at 2,670
markers on DRT-1231 at ``g_link[0].u_drain_west.out_data[19]/SE`` (net
``net13105``, which the repair made) and
``u_release.pending[0][462]/SI``. The retry, which freed the net and swept
the die again, was stopped by this run's memory guard beside the fourth
layout's trunk pass.

Trial 2 (3 threads, CPUs 12 to 14) had one step more, a ``pin_access`` run
after legalizing, to list connected pins without an access point (it
listed none). That run took the wires off every net in the database: the
database that the router took held no wire on any of its 49,817 nets. So
the trial was a whole detailed route from the guides, not an ECO. It ended
with 0 markers (12,738 after the first step, then 3,227, 307, 46, 8, 7, 2,
2, 0) in 2 h 06 min, but with 1,603 clock nets without any wire, which the
router does not count as markers. Sign-off found them as 1,582 open nets
(lvs) and nets without parasitics, and ``make clock-tree`` on that
database failed for 1,582 nets without parasitics. The ``pin_access`` step
was taken out, and the ECO now stops (FLW 964) when a net that had wires,
or a new net with two or more pins, has none after the reroute. That check,
run on this trial's database against the routed third top, lists 1,582
nets, and 0 on the routed third top against itself. The sign-off figures
of trial 2 are not used.

Trial 2 also showed that a net and a cell of one name break the netlist
that sign-off reads (yosys: "Cannot add cell ``clk_eco_delay23573``
because a signal with the same name was already created"): the delay
buffers' nets took the buffers' own names. They are now named apart
(commit fc7c0e1).

DRT-1231: in the router's source (``FlexDRWorker::initNet_term_helper``)
the error is raised when a net's wire meets a pin inside a worker's tile
and none of the pin's access points lies inside that tile; it is not a pin
without access points. Freeing the net and starting over cannot help a
net that the repair made, since it has no wire in the database, and the
same thread count repeats the same stop. A repair step stopped by DRT-1231
now goes on with the next step (commit 8bb51b1).

Trial 3 (12 threads, CPUs 0 to 11, ``eco.tcl`` of commit cfbbb25, alone
on the machine but for CI): 4,032 markers after the first step, as trial
1. The first repair step stopped on DRT-1231 at the same two pins, and the
next step went on from 2,670 markers: 156, 2, 1, 1 and 0 markers before
repair steps 2 to 6. No net was left without wires. The ECO took 26
minutes from start to the written database (21:55 to 22:21), 30.8 GB at
its peak.

Measured after the ECO (trial 3)
--------------------------------

The trial's ``6_1_fill.odb`` went through the flow's ``do-6_final.sdc
do-6_report do-gds`` in a work folder of its own (the rest of the third
layout's results beside it), with the partitions' GDS merged. ``signoff
run signoff/eqm_top.toml -D top_work=<that folder> -j 8`` (CPUs 0 to 9),
the partition's recorded run beside its output folder:

============ ======================================== ========================
check        after the ECO                            before (third layout)
============ ======================================== ========================
slack        setup -62.9 ps at SS, 10 of 16,481       -123.5 ps, 33 endpoints;
             endpoints; hold -2.1 ps at FF on 1 (a    hold passes
             scan input)
clocks       clock pin slew 82.2 ps at TT on 2 pins   79.2 ps on 5 pins; port
             against 60; port-register skew 44.1 ps   skew 45.2 ps
             passes
electrical   slew over 320 ps on 101 pins at SS,      403 pins, 559.1 ps; one
             worst 564.4 ps; capacitance passes       output over its cap
routing      clean (fails only on its stale pending   1 spacing, 5 shorts
             row, now removed)
lvs          clean (the same)                         5 shorts
parasitics   passes                                   passes
ir           passes: VDD 1.58%, VSS 1.49% at the      0.42%, 0.70%
             bumps against 2.0%
drc          passes (the deck on 396 of 1,980         passes
             windows)
levels       passes                                   passes with the
                                                      partition's run beside
verdict      SIGNOFF FAIL, 24 passed; failed:         FAIL, 22 passed
             routing, lvs (stale rows); open: slack,
             clocks, electrical, record
============ ======================================== ========================

The IR drop at the bumps read 0.42% and 0.70% on the same layout before
the ECO and 1.58% and 1.49% on the second layout; why it moved with the
ECO was not traced. ``runs/eqm_top_route.png`` is now the picture of this
final GDS (M2 to M6).

The setup misses are the release class, ``drain_word`` to the enables of
the clock gates ``_54690_`` and ``_54689_`` at the link edges, and the
input ``gnt6_ready`` to the clock gate ``_54639_``. The hold miss is new:
``g_link[2].g_mid.u_enq_mid.out_data[52]`` to the scan input of
``g_link[0].u_crossbar.update_amount[12]``, -2.1 ps at FF.

The project's own checks on the same final database (``make clock-tree
flat-timing manufacturability``, CPUs 10 to 14):

- ``make clock-tree``: skew 110.8 ps at SS (134.6 before), 80.4 at TT
  (95.3), 63.3 at FF (72.0); insertion 525.2 ps at SS;
- ``make flat-timing``: setup -77.7 ps at SS on 18 endpoints (-123.4 on
  65), hold -2.1 ps at FF, every loaded net with parasitics;
- ``make manufacturability``: clock-layer rule 1,829 shapes at the top
  (3,170 before): 158 on 95 trunk nets (41 before) and 1,671 on 159 leaf
  nets (3,129 before). The ECO's reroute keeps no layer bound for the clock
  nets that it routes again; padding and the reserved M7 tracks read 0.

Fourth layout: global route and the clock pre-route
---------------------------------------------------

``make top-route TOP_CPUS=0-11`` from the global route (the tree of run
2026-12-26-top-balanced-tree).

- The global route's repair first stopped on RSZ-3006: the held clock gate
  ``_54655_`` was a load of a scan-enable net that the repair had to
  buffer. Clock gates are now left free (their own cells are on the
  don't-use list, so no swap can reach them); 1,666 tree buffers were held
  and released after the repair.
- Global route: 0 overflow, 14.27% of resources; repair 569 buffers for
  295 slew and 1 capacitance violations; setup -77.3 ps on 13 endpoints
  (-84.1 ps on 15 for the third layout), hold +10.0 ps with 41 buffers.
- Clock pre-route: leaf pass 0 markers, 0 shapes over the clock-layer rule,
  2,066 s. Trunk passes 0 to 3: 2,061, 2,162, 1,540 and 1,162 s (730, 865,
  729 and 616 s on the third layout), ending with 20, 22, 1 and 1 markers.
  The markers of pass 0 step by step read as on the third layout (106, 90,
  28, then 20 to 25 through the last eight repair steps; 103, 89, 26, then
  19 to 24 before), but its sweep and first repair step now take about 10
  minutes each, with the leaf wires already in place. The stalled repair
  steps cost about 13 minutes a pass. The pass script stays as it is while
  this layout's global route is in use, since a change to it restarts the
  top at the global route.

Detailed route: started at 20:58 at 12 threads and killed by the kernel's
out-of-memory killer at 21:47, 30% into the router's second pass (33,527
markers after the first pass; 41,256 on the third layout). At that moment
a sign-off run, the flat clock-tree sessions and two probes ran beside it;
the router held 21.1 GB. The global route's database stands, so the next
``make top-route`` starts at the detailed route. Lesson kept: nothing else
that loads the whole top runs beside the top's detailed route.
