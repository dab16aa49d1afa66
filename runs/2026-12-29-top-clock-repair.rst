Top: clock layer repair of the fifth layout
===========================================

The fifth layout of the top (run 2026-12-29-top-fifth-layout) signed off
with 60 shapes over the clock-layer rule: 53 trunk shapes on 28 nets and 7
leaf shapes on ``clknet_1_0__leaf__28909_``. The fourth layout had left 35.
This run tried a clock layer repair stage after the closing ECO (commit
34fdcba, ``flow/eqm_top/clock_layer_repair.tcl``, ``make top-repair``). It
took the rule to 34 shapes, but its layout failed sign-off, so the flow
was set back to the signed-off fifth layout and the script stays in the
tree outside the build.

Cause
-----

A probe on the signed-off database listed each breaking shape with its
net's pins and its distance outside the nearest window:

- 14 nets had never been routed again by a kept pass. Their trunk rounds
  of the clock-layer ECO had left router markers (11 in round 0, 3 in
  round 1), so they kept their earlier wires.
- On most of the others the shape joins two pins of one net that lie under
  two rows apart, such as a clock gate's delay buffer output and the next
  buffer's input (``clk_gate_delay18589_net``: pins at x 398.27 and
  398.88 um, an M4 wire from 398.265 to 398.829 um). The clock-layer ECO
  opens a hole of the rule's full window at each pin, so the two windows
  meet and the router draws the short wire below M5. The wire lies in the
  union of the windows but in neither one, and the rule counts it.
- Four shapes stop 10 to 18 nm past the window's edge, where the hole and
  the window are the same box.
- Four nets drop to M4 3.1 to 4.6 um from any pin, beyond the ECO's ring
  of blockages.

The leaf net kept its M5 and M6 shapes because every leaf pass that took
it left markers on M3 and M4 beside them.

Repair stage
------------

Each round routes every breaking clock net again with all other wires
fixed. The trunk nets take M2 to M4 blockages in tiles of eight rows near
their guides. Each pin's hole stays one M4 pitch (48 nm) inside the rule's
window and is cut back halfway to any nearby pin of the round, the net's
own pins included. A net that fails (a marker, no wire, or no fewer
breaking shapes) gets its old wire back. Its second try takes off the
signal nets with wires on M1 to M6 within 108 nm of its pins, and those
named with it in earlier markers, and routes them after the clock nets
in a session of their own. Its third try keeps that and uses holes one M4
wire (24 nm) inside the window. A leaf net clears the signal wires on M1
to M4 within one row of its breaking shapes at once.

Round 1 ran in ``make top-repair`` on CPUs 0 to 7, rounds 2 to 4 on CPUs
0 to 13, all at 12 threads:

====== ================================== ============================== ===================
round  nets                               router                         after the round
====== ================================== ============================== ===================
1      28 trunk, plain holes (the leaf    87 markers after the first     45 trunk, 7 leaf
       net waited, its pins lie near      step, 36 after 9 repair steps;
       their tiles)                       8 nets kept; 1,625 s, 41.6 GB
2      20 trunk with cleared pins, 951    clock step 41 markers, 21      34 trunk, 7 leaf
       signal nets off (10 of them        after repair, 7 nets kept,
       named in round 1's markers)        754 s; signal step 1,878
                                          markers after the first step,
                                          0 after step 6, 1,833 s
3      14 trunk with wider holes, the     clock step 42 markers, 17      34 trunk, 0 leaf
       leaf net with cleared shapes,      after repair, the leaf net
       595 signal nets off                kept, 847 s; signal step
                                          1,390 markers, 0 after step
                                          6, 1,718 s
4      none left to route                 12 s                           34 trunk, 0 leaf
====== ================================== ============================== ===================

Each signal step's first repair step stopped once on DRT-1231 (a scan pin
of ``g_link[7].g_mid.u_enq_mid`` without an access point), and the next
step went on, as in the ECO rounds.

Round 1 ran with a first version of the script, which cleared the signal
wires on M1 to M4 in the whole hole and routed them in the same session.
Its round 2 found 1,233 signal nets to clear and was stopped during its
clock step, since round 1's markers lay on M5 as much as on M4 and the
round's first session had already peaked at 41.6 GB. The script then took
its committed form. Round 1 clears nothing in either version, so its
database stands. Rounds 2 to 4 ran on it with the recipe's own commands,
from a makefile outside the tree that holds the recipe's loop for those
rounds. Round 2 ran before the third try was added, which changes no step
of round 2.

The 17 markers of round 3 show what still stops the 14 nets:

============================================ =====
marker                                       count
============================================ =====
short or spacing with a VDD or VSS stripe,   10
M5, at the via stack's landing
short or spacing with a hole's edge, M4      7
============================================ =====

``make manufacturability`` on the final database:

============================================= ================ ==========
rule                                          fifth layout     this run
============================================= ================ ==========
clock layers, top                             60 (53 trunk, 7  34 trunk
                                              leaf)            on 14
                                                               nets, 0
                                                               leaf
clock layers, partition                       0                0
padding, both levels                          0                0
reserved M7 tracks, both levels               0                0
============================================= ================ ==========

Sign-off
--------

``make top-final TOP_CPUS=0-13`` wrote the final database and GDS in
under two minutes. ``signoff run signoff/eqm_top.toml --record -j 10`` on
CPUs 0 to 11, 00:09 to 00:52:

``SIGNOFF FAIL eqm_top (not signed off): 26 passed; failed: routing, lvs,
electrical``

=============== ================================== =========================
check           this run                           fifth layout, signed off
=============== ================================== =========================
setup, SS       +6.7 ps                            +7.2 ps
hold, FF        +1.2 ps                            +1.1 ps
clocks          pass                               pass, 59.9 ps at TT
electrical      fail: ``place12061/A`` 328.6 ps    pass, worst 293.3 ps
                and ``_53617_/A`` 327.4 ps at SS
                (limit 320)
routing         fail: 1 short on M6 between        clean
                ``clknet_2_3_0_clk_region_spine1
                _regs`` and ``clknet_leaf_21_clk_
                region_spine1`` at (292.164,
                149.264) um; 4 corner-spacing
                errors on M3 and M4
lvs             fail: the same short               clean
drc             pass                               pass
=============== ================================== =========================

The short is the stage's own fault. ``clknet_leaf_21_clk_region_spine1``
took a new wire in round 1 while ``clknet_2_3_0_clk_region_spine1_regs``
was off, and the latter then got its old wire back across it. The stage
checks a restored wire against nothing, and in the later router runs both
wires were fixed, so no marker named the short. The corner-spacing pairs
(``_20249_`` and ``_20348_``, ``_05284_`` and ``clknet_1_1__leaf_hclk``,
``clk_gate_delay18536_net`` and ``net10358``, ``net9341`` and ``net9384``)
and the nets of the two slow pins were not traced to a round. The stage
does not time the nets that it routes again.

``--record`` rewrote the top's figures in ``runs/signoff.csv``; the file
was set back to the signed-off run's figures, since a failed run is not
recorded. The project's own checks ran on the same database until they
were stopped: ``make manufacturability`` read 34 shapes (above),
``make flat-timing`` passed (setup +4.2 ps at SS, hold +1.2 ps at FF),
and ``make four-state`` passed; ``make clock-tree`` read 99.2 ps of skew at
SS and was stopped in its last sessions. No views were made.

What was set back
-----------------

The flow files ``flow/eqm_top/top.mk`` and ``doc/plan.rst`` were set back
to commit 7ae796d, so that ``make`` builds the signed-off fifth layout
again. ``flow/eqm_top/clock_layer_repair.tcl`` stays in the tree and runs
in the flow of commit 34fdcba (``make top-repair``). The build folder
holds the signed-off databases again. No layout picture was committed for
this run: its layout is not kept, and at the scale of
``runs/eqm_top_route.png`` it shows no change.

Open after this run
-------------------

- The clock-layer rule at the top stays at 60 shapes on the signed-off
  layout.
- The repair stage must check each restored wire against the new wires of
  its round and give those nets back their old wires too, or route the
  restored net again. Run before the closing ECO, it would leave the nets
  that its signal steps route again to that ECO's slew step and repair.
- 14 trunk nets failed three tries, their via stacks meeting an M5 power
  stripe at the pin or a hole's edge on M4 (10 and 7 of round 3's 17
  markers).
- The trunk rounds of the clock-layer ECO still open full windows.
