Top: fourth layout routed, ECO with buffers on long routed wires
================================================================

This run routed the fourth layout of the top (global route and clock
pre-route of run 2026-12-26-top-eco-spacing-rule: leaf nets of the clock
routed first, the tree's buffers held through the global route's repair),
changed the top's ECO stage for three causes read on the third layout's
sign-off, and ran the ECO, the final stage and sign-off on the fourth
layout.

Detailed route of the fourth layout
-----------------------------------

``make top-route TOP_CPUS=0-11`` (12 threads), alone on the machine but for
the probes below (each under 9 GB), from 23:50 on 2026-12-26. Router markers
after each pass:

============ ================================= ==========================
passes       markers after each                pass time
============ ================================= ==========================
0 to 3       33,527; 7,148; 5,433; 1,446       30, 42, 29 and 17 min
4 to 7       688; 415; 303; 230                10, 7, 7 and 6 min
8 to 11      200; 177; 172; 167                8, 6, 11 and 12 min
12 to 15     155; 154; 149; 149                16, 17, 21 and 25 min
============ ================================= ==========================

The route took 4 h 21 min (3 h 08 min for the third layout at the same
thread count) and peaked at 25.2 GB. It ended with 149 markers (50 on the
third layout); from pass 11 on the markers barely moved while each pass
took longer. The marked nets go to the ECO's reroute.

Three causes read on the third layout's ECO
-------------------------------------------

The ECO on the third layout (run 2026-12-26-top-eco-spacing-rule) left 101
pins over the slew limit, setup -62.9 ps on 10 endpoints, hold -2.1 ps on
one scan input and a skew of 110.8 ps through the hierarchy. Probes on the
third layout's routed database (``5_route.odb`` and its extraction, three
CPUs, beside the route above):

Long routed wires. ``wire17849`` and ``wire17848`` stand 127 um apart; the
wire between them runs 254 um round the partitions (44 fF, 8.0 kOhm in the
extraction) and gives 559 ps of slew at ``wire17848/A`` against 320. The
resizer builds its Steiner tree straight over the partitions, so it sees a
wire of half that length and leaves it: with the routed parasitics read,
402 pins were over the limit at slow; ``repair_design`` left 245 (182
buffers in 208 nets), a second ``repair_design -slew_margin 25`` left 201
(576 buffers), and ``repair_design -max_wire_length 150`` after the first
left 241 (181 buffers, 179 long wires found); ``wire17848/A`` stayed at
559 ps in every case. The worst setup path of the sign-off run crosses the
same kind of wire (54 fF and 175 ps between ``place11335`` and
``place11334``).

Fix (``eco.tcl``, commit 925a183): after the repairs, each net that the ECO
has not changed, with a load pin over 290 ps at slow on the routed
parasitics (or a driver over it, then its loads beyond half the farthest),
and each such net longer than 150 um on a failing setup path, gets one
buffer (BUFx6f) for those loads, placed on its own route at the point
whose distances to the driver and to the loads are most nearly equal. The
step runs after the hold repair, so that no repair reads the stale
parasitics of a net it split. On the third layout's routed database the
step alone buffered 333 nets; in the ECO, after ``repair_design``, 186.

Useful skew past the plan's latest arrival. The latest clock pin of the
third layout after its ECO, ``g_link[3].u_crossbar.u_output.skid_data[0]``
(the late end of the 110.8 ps skew), is clocked through
``clk_eco_delay23580``, a useful-skew delay buffer ahead of the clock gate
``_54770__clone1``. The useful-skew plan now gives no register a predicted
arrival (its late arrival plus every planned delay buffer up its clock
path) past the latest arrival that the clock plan aims at.

Hold drift. The ECO repaired hold to +5 ps at FF on its own parasitics;
sign-off read -2.1 ps after the reroute. The hold margin is now 10 ps.

Blockages for rerouted leaf nets (written, off). The ECO's reroute keeps no
layer bound for the clock nets that it routes again (1,671 leaf shapes on
M5 and M6 after the third layout's ECO). A trial on the third layout put
blockages on M5 to M7 over the box of each leaf net routed again (2 um
round its pins), took off the signal nets with M5 to M7 shapes in those
boxes and cut holes round the fixed clock wires there: 83 leaf nets, 4,571
more signal nets, 8,204 holes and 90,169 blockage pieces. The router's
first step reached 10% in 16.6 minutes at three threads (the whole step
took 6.8 minutes at twelve without blockages), so the trial was stopped
and the step left off (``TOP_ECO_LEAF_MARGIN = -1``).

A second trial of the whole ECO on the third layout at three threads, with
the changes above and no blockages: 669 cells added, resized or moved (186
wire buffers among them), 4,238 nets to route again (2,517 before), 6,690
markers after the router's first step (4,032 before). It was killed by the
memory guard of this run 13 minutes into its first repair step, when the
route above and the trial together left 2 GB free.

The ECO on the fourth layout
----------------------------

``make top-eco TOP_CPUS=0-13`` (``eco.tcl`` of commit 925a183, reroute at 12
threads), right after the route, alone on the machine. Figures of the
ECO's log (late, slow, the flow's extraction of the routed database):

- before the ECO: setup -118.3 ps (TNS -1,150.8 ps), hold -3.8 ps at
  fast (TNS -24.6 ps);
- clock as routed: top registers 470.4 to 551.7 ps (99.5% below 537.0),
  partition pins 251.2 to 264.3 ps, partition registers 454.2 to 550.8
  ps, spread 97.5 ps (third layout: 122.6 ps);
- 19 leaf drivers sized up for clock pin slew over 55 ps (54 on the third
  layout); clock plan: 2 delay buffers at the partition pin buffers, none
  at the leaves (raised to 465.8 ps); useful skew: 5 delay buffers at 39
  failing endpoints, 34 without room;
- ``repair_design``: 186 buffers in 209 nets (211 slew and 1 capacitance
  violations); setup repair to -43.2 ps on 7 endpoints (worst the clock
  gate ``_54639__clone1/ENA``), on extracted wires for unchanged nets and
  estimates for changed ones; hold repair 140 buffers, +10.0 ps;
- long routed wires: 187 nets with a pin over 290 ps, 187 buffers;
- 592 new or resized cells legalized (30.3 um at most, 33 over 5 um),
  2,221 more nets for their M1, V1 or M2 shapes over those cells, 193 nets
  with the route's markers; 3,563 nets routed again;
- router: 6,220 markers after the first step. Repair steps 0 and 1
  stopped on DRT-1231 (``u_release.pending[0][462]/SI``, then
  ``g_link[4].u_drain_west.out_data[25]/D``) and the next went on; then
  283, 83, 18, 14, 12, 12, 1, 1 and 1 markers before steps 3 to 11. One
  marker is left: an M2 short between ``_14698_`` and ``_29261_`` at
  (398.75, 156.44) um. No net was left without wires.
- 45 minutes from the route's end, with the extraction; 31.8 GB at the
  peak.

``make top-final`` wrote the final database, SPEF and the GDS with the
partitions' GDS merged (2 minutes).

Sign-off of the fourth layout
-----------------------------

``signoff run signoff/eqm_top.toml --out <folder>`` on the final database
(CPUs 0 to 14; the partition's recorded run beside its output folder),
and the project's own checks beside it (``make clock-tree manufacturability
flat-timing``, CPUs 10 to 14):

============ ======================================== ========================
check        fourth layout after the ECO              third layout after the
                                                      ECO
============ ======================================== ========================
slack        setup -106.1 ps at SS, 12 of 16,481      -62.9 ps, 10 endpoints;
             endpoints; hold -1.2 ps at FF on 1 (the  hold -2.1 ps on the
             same scan input)                         same scan input
clocks       clock pin slew 81.3 ps at TT on 2 pins   82.2 ps on 2 pins;
             (the same leaf); port-register skew      port skew 44.1 ps
             37.0 ps at SS passes
electrical   slew over 320 ps on 49 pins at SS,       101 pins, 564.4 ps
             worst 516.9 ps; capacitance passes
lvs          4 shorts                                 clean
routing      4 M2 shorts (the one router marker and   clean
             three at fixed clock wires); 3 corner-
             spacing breaks on M3 and M4, each a
             clock net against a signal net
ir           passes: VDD 1.58%, VSS 1.49% at the      1.58%, 1.49%
             bumps against 2.0%
drc          passes (the deck on 396 of 1,980            passes
             windows)
levels       passes                                   passes
verdict      SIGNOFF FAIL, 24 passed; failed:         FAIL, 24 passed
             routing, lvs; open: slack, clocks,
             electrical, record
============ ======================================== ========================

Own checks on the same database:

- ``make clock-tree``: skew 100.1 ps at SS against 100 (110.8 on the third
  layout), 74.3 at TT (80.4), 65.8 at FF (63.3); insertion 541.5 ps at SS
  (525.2). The pair is ``g_link[5].u_gnt_edge.skid_data[7]`` and a register
  of ``u_link2``'s credit engine.
- ``make manufacturability``: clock-layer rule 135 shapes at the top
  (1,829 on the third layout after its ECO): 81 on 35 trunk nets, 54 on 11
  leaf nets; padding and the reserved M7 tracks 0; the partition 0.
- ``make flat-timing``: setup -125.1 ps at SS on 31 endpoints (-77.7 on
  18), hold -1.2 ps at FF on one endpoint.

What the figures say:

- The leaf pass of the clock pre-route and the held tree buffers gave a
  clock that needed no leaf delays (spread 97.5 ps as routed against 122.6)
  and brought the skew through the hierarchy to 100.1 ps and the
  clock-layer rule from 1,829 to 135 shapes.
- The long-wire step halved the slew pins (49 from 101) but put a BUFx6f
  in the middle of wires that BUFx16f and BUFx12f cells drive, after the
  setup repair: the worst setup path, ``gnt6_ready`` to
  ``_54639_/ENA``, runs through ``wire13574`` (BUFx16f), the new
  ``eco_wire23909`` (BUFx6f, 97.8 ps into 21.5 fF) and ``wire13573``.
  The step's buffer should follow the driver's size and run before the
  setup repair, with the parasitics of the split nets estimated rather
  than left stale.
- The hold miss stayed on the same scan input (out_data[52] of
  ``g_link[2].g_mid.u_enq_mid`` to ``update_amount[12]/SI`` of
  ``g_link[0].u_crossbar``) although the hold repair held 10 ps. The net
  (``_03609_``) now holds only the scan input and ``load_slew23611``, a
  buffer that ``repair_design`` put on its long functional load before the
  hold repair; the hold repair then timed the net on its routed
  parasitics, which still hold the whole old wire, so it saw a slow QN
  where the final layout has a fast one. Nets that a repair splits keep
  stale parasitics through the later repairs of the ECO.
- Three of the four shorts are clock wires that the pre-route laid FIXED,
  against a cell or a net that the ECO changed; the router does not check a
  fixed wire, and the ECO takes off only signal nets over changed cells.
  Clock nets over changed cells must come off too.
- Slew and the clock pin slew remain at leaves and wires that the ECO
  does not split (the clock leaf with 10 registers spread over a link's
  area is already a BUFx16f).

The ECO again, with two fixes (commit 337cb86)
----------------------------------------------

Two causes read above were fixed in ``eco.tcl`` and the ECO run again on
the same routed database (``make top-eco TOP_CPUS=0-13``, 12 threads, with
CI running beside it):

- the long-wire buffer takes the driver's cell where the driver is a
  larger buffer than BUFx6f;
- the pre-route's clock wires go from FIXED to ROUTED before the reroute
  (2,071 clock nets), so that the router checks them and may move them at
  a marker.

Planning and repairs read as in the first ECO (584 cells changed, 3,565
nets to route again). Router: 6,078 markers after the first step; repair
steps 0 and 1 stopped on DRT-1231 at the same two pins, then 172, 23 and
0 markers. 31.5 GB at the peak.

``signoff run signoff/eqm_top.toml --only slack,clocks,electrical,routing,lvs``
on its final database, and ``make manufacturability``:

=================== =================================== =====================
check               ECO of 337cb86                      ECO of 925a183
=================== =================================== =====================
slack               setup -68.2 ps at SS on 11          -106.1 ps on 12;
                    endpoints (``gnt6_ready`` to        hold -1.2 ps
                    ``_54639_/ENA``); hold -1.3 ps at
                    FF on the same scan input
electrical          49 slew pins at SS, worst 472.8 ps  49, 516.9 ps
                    (``place11287/A``)
clocks              clock pin slew 81.2 ps at TT on 2   81.3 ps on 2 pins
                    pins; port-register skew passes
routing             clean (fails only on the pending    4 M2 shorts, 3 corner-
                    row of the first ECO, now removed)  spacing breaks
lvs                 clean (the same)                    4 shorts
make clock-tree     skew 100.2 ps SS, 74.3 TT, 65.9     100.1, 74.3, 65.8;
                    FF; insertion 541.8 ps              541.5 ps
make flat-timing    setup -88.9 ps SS on 25 endpoints;  -125.1 ps on 31;
                    hold -1.3 ps FF                     -1.2 ps
clock-layer rule    249 shapes: 136 on 68 trunk nets,   135: 81 trunk, 54 leaf
                    113 on 19 leaf nets
=================== =================================== =====================

Freeing the clock wires lets the router move them at its markers with no
layer bound, so the clock-layer count rose from 135 to 249; the fix that
keeps both is to make no clock change after the pre-route.

The picture ``runs/eqm_top_route.png`` is the final GDS after the ECO of
commit 925a183, M2 to M6; the ECO of 337cb86 changes it only in detail.
The full ``signoff run`` (DRC, IR, levels and the rest) was not repeated
after the ECO of 337cb86.
