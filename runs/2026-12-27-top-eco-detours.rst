Top: ECO with placement estimates, detours taken off failing paths
===================================================================

This run changed the top's ECO stage for the setup, hold and slew misses
left on the fourth layout (run 2026-12-27-top-fourth-layout) and ran it
again on the same routed database (``5_route.odb`` of that run and its
extraction). Nothing before the ECO was run again.

Causes read on the fourth layout
--------------------------------

Estimates of changed nets. The ECO log showed ``EST-0027 no estimated
parasitics. Using wire load models.`` at ``repair_design``: the resizer
timed every net that the ECO split or made without any wire, since the
platform gives no wire load model. That put its setup estimate at -43.2
ps where sign-off read -68.2, and hid the hold miss of 1.3 ps on the scan
input whose net ``repair_design`` had split. The ECO now reads the routed
SPEF as reduced models and sets the parasitics source to placement, so
the resizer estimates from their placement the nets that it changes and
keeps the extraction of all others. Two variants failed in probes (each
run up to the repairs, under 10 GB):

- the SPEF read as full networks, with the placement source: the resizer
  took every routed network for a missing estimate and estimated every net
  that it looked at, the routed clock tree too. Partition pins moved from
  264.3 to 366.6 ps late, and setup read -505.9 ps after the repairs;
- the detailed-routing source: ``insert_buffer`` stopped with a floating
  point exception in the legalizer's grid, which that source calls and
  nothing had set up.

Detours. The worst path, the input ``gnt6_ready`` at the south edge to
the enable of the clock gate ``_54639_`` 40 um away, ran 125 um north to an
OR3 and an inverter in the spine, whose other inputs come from the link's
drain registers there, and back (-68.2 ps). The release class ran from a
NAND at the south edge (593, 6 um) up to a NOR and an AND2 in the spine
(501, 126 um) and back down to an AND3 beside the NAND (-33.9 ps). The new
detour step looks along each failing path, buffers skipped, for logic
that strays at least 60 um, and at least twice their distance, from the
way between two logic neighbours, and moves it beside the later neighbour
and takes out the path's buffers between them. A cell whose other loads
would lose more slack than 1 ps for every um that it moves away, plus 20
ps, is copied there instead, and the copy drives the path (the NOR of the
release class, whose other load is a clock-gate enable in the spine with
71.9 ps of slack). At most three cells move in one detour.

Trials of the step, in order:

- the resizer's buffer removal stopped with GRT-0703, since the global
  router joins the two routes and cannot find a moved pin on the old one;
  the step now moves the loads itself, and the global route of the
  changed nets is brought up to date before the repairs;
- a check of the side inputs instead of the other loads kept every detour
  but the first (89 left), although a moved cell's inputs lose nothing
  when the path goes on to the later neighbour anyway;
- spans of seven and nine cells (the register block's ``link_target``
  paths, the crossbar's ``update_link``) took the register block's
  ``link_rdata`` paths to -233.8 ps in the setup repair of a trial that
  then stopped on GRT-0703; spans now hold three cells at most;
- in the first full ECO with the step, the resizer kept the routed
  parasitics of the nets that the step had joined, moved or copied, so
  none was repaired. Sign-off read 1,788 ps of slew at the copy's input,
  92.9 fF on two drivers, and setup -235.2 ps on the ``link_rdata`` paths.
  The step now estimates each net that it changed. Before the repairs the
  ECO then read -301.8 ps, after them no setup miss.

Long routed wires run ahead of the repairs now, so that the repairs see
their buffers, and each register clock pin over 55 ps (slow, routed) more
than 60 um from its leaf driver gets a buffer of its own halfway along
(5 pins; ``g_link[3].u_enq_under.out_valid`` sat 95 um east of its
BUFx16f leaf driver and read 81.2 ps at TT).

A last change routed the leaf nets as signal nets in the reroute, on the
belief that the router held clock nets to M5 and M6. It did the opposite:
the leaf nets went above M4 on 320 shapes (113 before), and it was taken
out again after this run's ECO (see below).

The ECO at commit c039ac6
-------------------------

``make top-eco TOP_CPUS=0-11`` (reroute at 12 threads), alone on the
machine but for sign-off checks of earlier trials. Figures of the ECO's
log (late, slow):

- before the ECO: setup -118.3 ps, hold -3.8 ps at fast; clock spread
  97.5 ps through the hierarchy as routed (as before);
- clock: 19 leaf drivers sized, 5 far clock pins split, 2 delay buffers at
  the partition pin buffers, 3 useful-skew buffers (33 failing endpoints
  with a clock input, 30 without room);
- detours on 4 failing paths: 6 cells moved, 2 copied, 22 buffers taken
  out, 23 nets estimated again; long routed wires: 334 buffers;
- before the repairs setup -301.8 ps, hold -4.8 ps; ``repair_design`` 39
  buffers in 19 nets; setup repair to no miss (18 endpoints, 15 buffers,
  24 cells sized); hold repair 25 buffers, +10.0 ps;
- 611 new or resized cells legalized (53.3 um at most, 9 over 5 um), 3,784
  nets routed again; 6,266 markers after the router's first step, repair
  steps 0 and 1 stopped on DRT-1231 at the same two pins as before, then
  203, 28, 4, 4 and 0 markers;
- 52 minutes with the extraction, 31.5 GB at the peak.

``make top-final`` then wrote the final database, SPEF and GDS in 2
minutes.

Sign-off
--------

``signoff run signoff/eqm_top.toml --only
slack,clocks,electrical,routing,lvs`` on that database (CPUs 0 to 11):

============ ========================================= ========================
check        after the ECO of commit c039ac6           after the ECO of 337cb86
============ ========================================= ========================
slack        setup -13.8 ps at SS, 18 of 16,481        -68.2 ps, 11 endpoints;
             endpoints (crossbar ``update_link[3]``    hold -1.3 ps at FF
             to the clock gate ``_54665_``, register
             block ``link_target`` to ``link_rdata``,
             ``gnt4_ready`` to ``_54633_``); hold
             passes at every corner
clocks       passes (clock pin slew within 60 ps at TT;   81.2 ps on 2 pins
             fails only on its stale pending row)
electrical   slew over 320 ps on 29 pins at SS, worst  49 pins, 472.8 ps
             557.2 ps at ``wire23823/A`` (a repair
             buffer's input); capacitance passes
routing      clean                                     clean
lvs          clean                                     clean
============ ========================================= ========================

The input ``gnt6_ready`` no longer appears among the misses, nor does the
release class through the copied NOR. What misses now are paths within
14 ps, and slew at the inputs of buffers that the repairs placed, whose
nets the resizer judged on straight lines over the partitions.

Own checks on the same database (``make clock-tree flat-timing
manufacturability``, CPUs 12 to 14):

- ``make clock-tree``: passes. Skew through the hierarchy 99.1 ps at SS
  (100.2 after the ECO of 337cb86), 74.9 at TT, 66.2 at FF; insertion
  541.3 ps at SS.
- ``make flat-timing``: setup -31.9 ps at SS on 58 endpoints (-88.9 on 25),
  hold +4.4 ps at FF (-1.3).
- ``make manufacturability``: clock-layer rule 500 shapes at the top (117
  trunk, 383 leaf; 249 after the ECO of 337cb86), from the leaf nets routed
  as signal nets; padding and the reserved M7 tracks 0. The first full
  trial of the step, with the leaf nets routed the same way, read 450.

Not run on this layout: the full sign-off run (DRC, IR and the rest).

The ECO at commit 08afa8a: margins for the repairs
--------------------------------------------------

The next ECO took the leaf nets' signal range out again and gave the
repairs margins for the gap between estimate and route: 20 ps of setup
and 20% of slew. ``make top-eco`` as above, started at 11:01:

- the same clock steps, detours and long-wire buffers as before;
- ``repair_design`` 265 buffers in 193 nets (203 slew violations at the
  margin, 22 without it); setup repair on 52 endpoints to no miss at the
  margin; hold repair 25 buffers, +10.0 ps;
- 882 new or resized cells legalized (47.6 um at most, 26 over 5 um),
  5,346 nets routed again (3,784), 8,115 markers after the first step
  (6,266), steps 0 and 1 stopped on DRT-1231 as before, then 246, 24, 5,
  5 and 0 markers;
- 62 minutes with the extraction, 31.4 GB at the peak.

Full ``signoff run signoff/eqm_top.toml --record`` on it (CPUs 0 to 11):
SIGNOFF FAIL, 27 passed; failed: record; open: slack, electrical. DRC
(the deck on its sampled windows), IR (1.58% at the bumps against 2.0%),
routing, LVS, clocks (port-register skew 34.5 ps), gatesim, mutants,
equiv, crossings and the rest pass. The record check failed only because
``--record`` had written the failing run's figures to
``runs/signoff.csv``, which is not committed; hold passes at every corner
(+5.0 ps at FF).

The margins made setup worse: -105.3 ps at SS on 11 endpoints (-13.8 on 18
without them). The worst path, the crossbar's ``update_link[1]`` to the
clock gate ``_54689__clone1``, now reaches the AND2 that the detour step
moved to the south edge through four ``repair_design`` buffers, one of
which spends 199.0 ps on a 37.0 fF route; the margin made more buffers and
more nets to route again (5,346 against 3,784), and the routes of the new
nets went their own way. Slew fell to 20 pins, but the worst pin rose to
643.4 ps (``wire23899/A``), again at the input of a repair buffer. The
margins were set back to 0 afterwards; the code at the head therefore
differs from the run of the ECO at c039ac6 only in that the leaf nets keep
their clock range in the reroute, a combination not yet run.

Own checks on it (CPUs 12 to 14): ``make clock-tree`` passes (skew 98.4
ps at SS, 75.3 at TT, 67.1 at FF; insertion 541.8 ps); ``make
flat-timing`` setup -105.3 ps at SS on 12 endpoints, hold +4.4 ps at FF;
``make manufacturability`` clock-layer rule 301 shapes at the top (163
trunk, 138 leaf, with the leaf nets in their clock range again; 249 after
the ECO of 337cb86).

Noticed
-------

- A script that a running stage reads must not change. The flow's Tcl
  interpreter reads the script as it goes, so an edit during the first
  full ECO of this run ran a mix of two versions; its database was then
  removed when ``make top-final`` found the ECO's inputs changed and ran
  it again. Its figures are not used.
- Repair steps 0 and 1 of the ECO's router stop on DRT-1231 at the same
  two pins on every ECO of this layout (``u_release.pending[0][462]/SI``,
  ``g_link[4].u_drain_west.out_data[25]/D``), about 15 minutes each time.
