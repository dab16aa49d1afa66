Top: partition pin drivers, the clock-layer ECO and the top's views
===================================================================

This run changed the top's ECO and added a stage after it, then ran the
ECO, the new stage, the final stage, the hand-off views, ``signoff run
--record`` and the project's own checks on the fourth layout's routed
database (``5_route.odb`` of run 2026-12-27-top-fourth-layout). Nothing
before the ECO was run again. Flow at commit 228bcdc (the ECO's step of
commit 6e6dd47, the clock-layer ECO as corrected in 228bcdc, the views
of 55d319f).

Causes
------

The flat timing of run 2026-12-27-top-eco-rounds failed by 15.6 ps on
the reset paths into ``u_link7``. A BUFx2 at the top drove the
partition's ``rst_n`` pin over 33.5 fF of routed wire, 278.8 ps of slew
at the pin (slow, routed), and the partition's input buffer then took
141.6 ps. The partition's timing view gives each input a setup constraint
with no index on the pin's transition, so the top's ECO and sign-off read
+59.9 ps there. A probe on the routed parasitics sized the driver up
(slew at the pin, slack at the pin in the top's timing):

========== =========== ============
driver     slew (ps)   slack (ps)
========== =========== ============
BUFx2      278.8       +59.9
BUFx4f     200.6       +99.4
BUFx6f     179.4       +108.4
BUFx12f    161.1       +114.6
========== =========== ============

The wire sets a floor near 160 ps. The ECO now gives each buffer that
drives a partition input pin over 150 ps with less than 150 ps of slack
the long-wire buffer's size, BUFx6f (``TOP_ECO_PIN_SLEW``,
``TOP_ECO_PIN_SLACK``). On this layout that is one driver,
``place11715``; the 54 other pins over 150 ps have 218 ps of slack or
more.

The clock-layer rule read 177 shapes after the ECO: trunk wires on M2 to
M4 just beyond the window of one row height round their pins, and leaf
wires on M5 and M6. They are the clock nets that the ECO's reroute took
up again without the pre-route's blockages. A new stage,
``flow/eqm_top/clock_layer_eco.tcl`` (``make top-eco``, after the second
round, which now writes ``5_7_eco.odb``), routes those nets again, each
pass in a session of its own, with every other net's wires fixed:

- leaf pass: every leaf net with metal above M4, under blockages on M5 to
  M7 over its pins' box grown by four rows;
- trunk rounds: trunk nets that break the rule, pins two windows apart,
  with M2 to M4 blocked in a ring of 3 um round each pin's window.

A pass that leaves markers keeps the database as it found it and lists
the nets in its markers, which later rounds leave alone.

The first trial of the leaf pass left the other nets' wires routed, not
fixed: the router then reported a marker wherever a blockage met a
routed wire, 9,762 after its first step, and the trial was stopped. With
the other nets fixed it reported 75.

The ECO and the clock-layer ECO
-------------------------------

``make top-eco2`` then ``make top-eco`` (``TOP_CPUS=0-11``, 12 threads):

- first round: ``place11715`` to BUFx6f (``u_link7/rst_n``, 284.2 ps,
  +69.6 ps); otherwise the steps of the run before; 604 cells added,
  resized or moved, 3,792 nets routed again; markers 6,380 after the
  first step, then 129, 15, 1 and 0; 20 minutes;
- second round: its input read setup -46.5 ps and hold -8.7 ps after the
  port step (on estimates); 23 long-wire buffers, 8 port buffers moved,
  repairs to +10 ps setup and +5.3 ps hold on estimates; 50 cells
  changed, 339 nets routed again; 980 markers after the first step;
  repair steps 0, 1 and 2 (offsets -10, 0, -5) stopped on DRT-1231 at the
  flop pins ``u_release.pending[2][295]`` SE, ``u_release.pending[0][462]``
  SI and ``g_link[4].u_drain_west.out_data[25]`` D, then 11, 2, 2 and 0
  markers; 24 minutes, 30.8 GB at the peak;
- clock-layer ECO, 70 minutes, 25.2 GB at the peak:

  ========== ====== ======== ========= ============================
  pass       nets   markers  kept      shapes over the rule after
  ========== ====== ======== ========= ============================
  leaf       12     0        yes       115 trunk, 0 leaf (61 before)
  trunk 0    45     54       no        10 nets left alone
  trunk 1    37     0        yes       50
  trunk 2    10     10       no        1 net left alone
  trunk 3    11     0        yes       36
  trunk 4    1      0        yes       35
  trunk 5    0                         35
  ========== ====== ======== ========= ============================

  The markers of the failed rounds lie between a net's wire and the
  ring's blockage at the edge of a pin's window (end-of-line keep-outs,
  shorts and spacing on M4): where other nets' fixed wires fill the
  tracks inside the window, the via stack has no room. Every pass lost
  about 12 minutes to three repair steps stopped on DRT-1231 at the
  same three flop pins as in the second round;
- final database, SPEF and GDS in 1 minute; ``make top-views`` in 2
  minutes (sessions under 1.3 GB).

Sign-off
--------

``signoff run signoff/eqm_top.toml --record -j 10`` on CPUs 0 to 9, with
the partition's directory of run 2026-12-26-link-clock-layers beside it:

``SIGNOFF PASS eqm_top: 29 passed; not applicable: frozen, antenna,
rebuilt, faults, record``

============== ============================= =============================
check          this run                      run 2026-12-27-top-eco-rounds
============== ============================= =============================
setup, SS      +2.0 ps                       +1.7 ps
hold, FF       +4.7 ps                       +5.7 ps
clock pin slew 53.9 ps at TT                 53.9 ps
port skew      35.6 ps                       35.7 ps
clock arrival  476.2 ps SS, 362.5 TT, 298.0  476.1, 362.4, 298.0
routing        clean, 944,980 um             clean, 944,949 um
drc            0 on 396 of 1,980 windows     0 on 396 windows
ir             1.58% (11.0 mV)               1.58%
power          487.9 mW                      487.9 mW
============== ============================= =============================

``--record`` wrote the top's figures to ``runs/signoff.csv`` again (five
changed: setup, hold, wire length, power and cell area in their last
digits).

Own checks
----------

On the same databases (CPUs 10 to 14):

- ``make manufacturability``: clock-layer rule 35 shapes at the top, all
  trunk, on 12 nets (177 before: 112 trunk, 65 leaf); 0 in the
  partition; padding and the reserved M7 tracks 0 at both levels.
- ``make flat-timing``: setup -0.5 ps at SS (func) on one endpoint, hold
  +4.4 ps at FF (inside ``u_link1``); the reset paths into ``u_link7``
  pass. The failing path runs from the input port ``crd7_valid`` through
  two hold buffers (78.1 and 120.6 ps) to the enable of the top's clock
  gate ``_54689__clone1``. It is a port path, and the flat session takes
  its input delay (560 ps) from a mean clock arrival of 531.4 ps, counted
  over the partitions' own registers, where sign-off counts the
  partitions by their views (476.1 ps in the run before).
- ``make clock-tree``: fails by 0.1 ps. Skew through the hierarchy 100.1
  ps at SS (limit 100; 99.8 ps in the run before), from
  ``g_link[5].u_gnt_edge.skid_data[7]`` at the top to
  ``u_link2/u_credit.sat_balance[358]``, whose clock insertion rose from
  541.5 to 541.8 ps. The clock-layer ECO routed 61 clock nets again after
  the ECO's clock balance, which had planned the tree on the routed
  parasitics before them.
- ``make scan-shift cells-and-area four-state``: pass (36 chains at the
  top, 4 in the partition; SLVT 7.75%; no unknown control output).

Trial: a rule for early leaves (commit 245729c)
-----------------------------------------------

The own clock check read its earliest register under one of the top's
clock gates, whose leaves hold 9 to 16 registers; the clock balance goes
by a leaf's mean and had raised none of them. A rule in the ECO's clock
plan (``TOP_ECO_CLOCK_SPREAD``) then gave each leaf whose earliest
register arrives more than the spread before the block's latest register
one delay buffer, as long as its latest register stays below the block's
latest. At 95 ps it raised no leaf, because the plan is made on the
detailed route, where the block's latest register read 565.1 ps against
570.7 after the reroutes; at 90 ps it raised six clock-gate leaves
(470.4 to 474.8 ps). The repair steps of the ECO and of the clock-layer
ECO started at offsets -2, -7 and -12 in the same commit, and no step
stopped on DRT-1231: round 1 took 20 minutes (markers 6,493, 142, 15, 3,
3, 3, 0), round 2 11 minutes (876, 33, 0), the clock-layer ECO 59
minutes (leaf pass 15 nets and 77 shapes; trunk rounds of 42 nets with 47
markers, dropped, then 36, 13 with 1 marker, dropped, 12 and 2; 205
shapes down to 42).

Results on that layout (CPUs 0 to 11; sign-off stopped after its slack
check had failed):

================================ ================= ===================
check                            trial             this run's layout
================================ ================= ===================
``make clock-tree``, skew at SS  95.0 ps, passes   100.1 ps
sign-off slack, setup at SS      -21.5 ps (2)      +2.0 ps
``make flat-timing``, setup      -40.2 ps (3)      -0.5 ps (1)
clock-layer rule, top            42                35
================================ ================= ===================

The failing paths of both timing checks run from the input
``gnt4_ready`` to the enables of the clock gate ``_54633_`` and its
clone. The trial was taken back at commit 5a8732c, so that the flow
builds this run's signed-off layout again.

Open after this run
-------------------

- ``clk_core`` skew through the hierarchy, 100.1 ps. The clock balance of
  the ECO's first round aims the top's late registers at the block's
  latest register, and the stage after it moves the trunk. The trial
  above held it at 95.0 ps but cost 21.5 ps of setup on a port path into
  a clock gate: the rule needs the paths through the raised gates in its
  limit.
- Flat timing, -0.5 ps on the port path ``crd7_valid``. The flat session
  and sign-off take the port budgets from different mean arrivals.
- Clock-layer rule, 35 trunk shapes on 12 nets whose via stacks do not
  fit in their pins' windows among the other nets' wires. Clearing the
  signal wires out of those windows before the trunk pass and routing
  them after it would give the via stacks room.
- Repair steps at offsets -10, 0 and -5 stop on DRT-1231 at three flop
  pins of the release box in every session; starting at -2, -7 and -12,
  as in the trial, no step stopped and each clock-layer pass took about
  9 minutes instead of 15.
