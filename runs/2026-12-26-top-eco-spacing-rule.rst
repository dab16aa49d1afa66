Top: the ECO's reroute and the clock spacing rule; fourth layout started
=======================================================================

The top's ECO stage (``make top-eco``, ``flow/eqm_top/eco.tcl``) had never
ended its reroute: on the second and third routed tops the router's first
step left 19,084 to 21,353 markers. This run found the cause, tried the
ECO twice more on the third layout, and started the fourth layout from the
global route with the leaf pass of the clock pre-route first and the clock
cells held through the global route's repair.

The cause: the tree builder's spacing rule on the clock nets
-----------------------------------------------------------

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

Two trials on a copy of the routed third top, with ``eco.tcl`` as in this
commit (trial 1 at 6 threads, CPUs 9 to 14; trial 2 at 3 threads, CPUs 12
to 14, both beside the fourth layout's run). The planning and repair steps
read the same in both (late, slow, the flow's extraction):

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

========== ========================== ================================================
trial      markers after the sweep    then
========== ========================== ================================================
1 (6 thr.) 4,032 (19,084 with the     first repair step: 2,670 at 60%, then DRT-1231
           rule on, run               on ``g_link[0].u_drain_west.out_data[19]/SE``
           2026-12-26-top-balanced-   (net ``net13105``, made by the repair) and on
           tree)                      ``u_release.pending[0][462]/SI``; the retry
                                      started the sweep again and was stopped by this
                                      run's memory guard (2 GB left beside the fourth
                                      layout's trunk pass)
2 (3 thr.) 12,738                     first repair step: 6,686 at 60% after 30 min;
                                      stopped when the fourth layout's detailed route
                                      needed the memory
========== ========================== ================================================

So the sweep no longer leaves the false markers, and the repair steps now
take the markers down by about half a step, as the router's repair passes
do in a full route. The sweep's count depends strongly on the thread count
(4,032 at 6 threads, 12,738 at 3). Neither trial reached the end of its
reroute, so the ECO's timing and clock figures after routing are not
measured.

DRT-1231: in the router's source (``FlexDRWorker::initNet_term_helper``)
the error is raised when a net's wire meets a pin inside a worker's tile
and none of the pin's access points lies inside that tile; it is not a pin
without access points. A check added for this run (``pin_access`` after
legalizing, every connected pin with no access point) found none, so it
was taken out again. The ECO still retries by freeing the net and
starting over, which costs a whole sweep.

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
