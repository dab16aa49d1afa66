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

``signoff run signoff/eqm_top.toml`` on this final database (the
partition's recorded run beside its output folder) and the project's own
checks (``make clock-tree manufacturability flat-timing``) were started
after the final stage. At this record's first commit they had not ended;
the sign-off figures in the README and in ``signoff/pending`` are still
those of the third layout (run 2026-12-26-top-eco-spacing-rule).

The picture ``runs/eqm_top_route.png`` is this layout's final GDS, M2 to
M6.
