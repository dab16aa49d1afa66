Top: fifth layout, floorplan to sign-off
========================================

The top's RTL changed at commit f28a962 (the AHB slave holds a core write
until its own ``hclk`` reset could have been seen), so the signed-off
layout of run 2026-12-27-top-clock-layers no longer matches it. This run
starts the top's fifth layout on that RTL, with the partition views that
``make link-views`` wrote in run 2026-12-28-link-clock-eco and the flow of
commit d7283b8 (the top's flow files are those of commit 8021034, whose
detailed route ends at pass 11)::

    make top-grt TOP_CPUS=0-7

Synthesis of the new RTL had run in run 2026-12-28-link-rebuild. The
floorplan, placement and clock-tree stages redid themselves because the
partition's LEF and timing views changed in content.

Stages
------

=========================== ============ ========================================================================
stage                       wall time    result
=========================== ============ ========================================================================
floorplan                   under 1 min  outline 654.372 x 294.300 um, partitions and pins as on the fourth
                                         layout; 7,509 scan flops
placement                   about 6 min  69% utilization
clock tree and repair       7 min 51 s   setup at slow -4.8 ps (TNS -4.8 ps), hold at fast +8.4 ps, on
                                         placement estimates
global route and repair     12 min       0 overflow on every layer, 1,018,058 um of guides; repair_design
                                         522 buffers in 271 nets; setup -151.3 ps to -46.0 ps on 8 endpoints
                                         (clock-gate enables, ``_54092__clone1/ENA`` the worst), hold +10.0 ps
                                         with 64 buffers
clock pre-route, leaf pass  2,097 s      589 leaf nets, 0 markers, 0 shapes over the clock-layer rule; 13.0 GB
trunk pass 0                1,883 s      623 nets, 22 markers; 34 trunk shapes over the rule; 14.9 GB
trunk pass 1                2,276 s      596 nets, 11 markers; 45 trunk shapes over the rule; 15.3 GB
trunk pass 2                2,238 s      207 nets, 10 markers; 58 trunk shapes over the rule; 15.1 GB
trunk pass 3                1,450 s      66 nets, 1 marker; 61 trunk shapes over the rule; 15.1 GB
check pass                  583 s        0 markers, 0 clock nets left to the detailed route; 61 trunk shapes
                                         over the clock-layer rule, 0 leaf shapes
=========================== ============ ========================================================================

``make top-grt`` ended at 03:04, 3 h 23 min after it started (the clock
pre-route 2 h 55 min of it). On the fourth layout the leaf and first two
trunk passes took 2,066, 2,061 and 2,162 s (run
2026-12-26-top-eco-spacing-rule). The 61 trunk shapes over the rule go to
the clock-layer ECO after the two ECO rounds, which on the fourth layout
left 35 (listed in the pending rows). The global route's 8 setup misses go
to the ECO stage; their paths were not read in this run.

Detailed route, ECO rounds and clock-layer ECO
----------------------------------------------

A new checkout's newer date of ``standin_lef.tcl`` made ``make top-route``
redo the top's synthesis first (the stand-in LEF was remade by date, and
synthesis by the LEF's date). The run was stopped, commit 2e9a3ed made the
stand-in LEF follow its content, and synthesis was run once more alone.
Its netlist matched the one that the fifth layout's floorplan holds: every
instance of the new ``1_synth.odb`` but one tie cell (which the floorplan
splits) has the same name and cell in ``2_floorplan.odb``, the only other
change being the 7,509 scan swaps. The synthesis files were then dated
back to before the floorplan, so that make took the later stages as they
were. Then, on the flow of commit 2e9a3ed:

``make top-route TOP_CPUS=0-11`` from 07:42, 12 threads: router markers
after passes 0 to 11 were 33,641; 7,583; 6,057; 1,912; 851; 626; 457; 312;
268; 232; 225 and 195. It ended at 10:55 (3 h 13 min).

``make top-final TOP_CPUS=0-13`` right after (both ECO rounds, the
clock-layer ECO and the final stage), figures of the stages' logs (late
at slow, early at fast, the flow's extraction of the routed database):

- ECO round 1 (until 11:20): before it, setup -85.0 ps (TNS -418.4 ps) and
  hold +3.9 ps; 338 buffers on long routed wires; repair to setup -32.9 ps
  and hold +10.0 ps on estimates for changed nets (17 hold buffers); 6,451
  router markers after the first step, 0 after step 5.
- ECO round 2 (until 11:42): the first round's result extracted reads
  setup -24.6 ps (TNS -69.5 ps) and hold +7.3 ps; 20 buffers on long routed
  wires; after repair the estimates show no setup miss, hold +10.0 ps (35
  hold buffers); 1,438 markers after the first step, 0 after step 2. The
  reroute's own slack was not read by extraction in this run.
- Clock-layer ECO (until 13:05): before it, 135 trunk shapes and 119 leaf
  shapes over the clock-layer rule. The leaf pass routed 20 nets with 7
  markers and was not kept, so the 119 leaf shapes stay (the fourth layout
  had 0 leaf shapes after its ECO). Trunk rounds 0 to 5 left 54 trunk
  shapes (rounds 0 and 1 not kept, with 49 and 5 markers).
- Final stage: database, SPEF and GDS with the partition's GDS merged, at
  13:07.

Probe sign-off and the clock-layer stages
-----------------------------------------

The leaf pass's 7 markers (two shorts on M3 and M4, an end-of-line and
three end-of-line keep-outs on M4) all named one of its 20 nets,
``clknet_1_0__leaf__28909_``, but a pass that leaves markers keeps none of
its nets, so all 119 leaf shapes stayed. ``signoff run --only
slack,clocks,electrical`` on that final database (CPU 14, 36 minutes for
the clocks check) read:

- slack: pass, setup +0.8 ps at SS, hold +6.8 ps at FF;
- electrical: ``_53616_/A1`` at 353.9 ps at SS (limit 320), at the far end
  of a 155 um route from the ECO's long-wire buffer ``eco_wire23912``;
- clocks: 2 of 7,509 register clock pins over 60 ps at TT, worst
  ``g_link[4].reset_copy_n`` at 70.6 ps, 55 um from its BUFx16f leaf
  driver.

Commit c8ba4b2 ends the clock-layer ECO in ``5_8_clock.odb`` and adds two
stages after it:

- a second clock-layer stage: leaf rounds without the nets of earlier
  markers, then trunk rounds 6 to 8. Leaf round 1 routed the other 19 nets
  with 0 markers in 912 s (119 leaf shapes down to 7, all on the net left
  out); trunk rounds 6 and 7 took one net each (54 down to 52 trunk
  shapes), and round 8 found nothing to route.
- a closing ECO (``close_eco.tcl``) on its own extraction: one buffer for
  the far loads of each signal net with a pin over 300 ps at slow, and
  one buffer of the tree's delay cell for the register clock pins over
  65 ps at slow on each leaf net, then setup and hold repair without
  margin on estimates, an incremental route of the changed nets, and a
  leaf pass and a trunk round of the clock-layer ECO.

The ECO reads no TT corner. ``g_link[4].reset_copy_n`` reads 76.2 ps at
slow in the ECO against 70.6 ps at TT in sign-off, so 60 ps at TT is about
65 ps at slow under a leaf buffer. A first trial at 60 ps (stopped during
its route) picked 28 leaf nets, most of them under the release counts'
clock gates, whose pins sign-off reads under 60 ps at TT. Its buffers moved
the clock of about 250 registers later and took hold at fast to -9.6 ps
before repair.

At 65 ps (``make top-eco TOP_CPUS=0-13``, 16:31 to 16:54):

=================================== =========================================
step                                result
=================================== =========================================
signal pins over 300 ps             2 nets, 2 buffers on their routes
clock pins over 65 ps               8 pins on 2 leaf nets: ``reset_copy_n``
                                    and ``cfg_near`` of ``g_link[4]`` (76.2,
                                    66.5 ps), six ``u_release.pending[1]``
                                    registers under ``_54042_`` (65.2 to
                                    65.9 ps); 2 buffers
hold at fast after the buffers      -9.6 ps at ``u_release.pending[1][76]``
                                    SI (the shift path); 1 hold buffer,
                                    +4.1 ps on estimates
route                               37 nets, 71 markers after the first
                                    step, 0 after repair step 5
clock-layer leaf pass               1 net (the split leaf net, 10 shapes
                                    over the rule), 0 markers, 0 shapes left
=================================== =========================================

The final stage wrote the database, SPEF and the merged GDS at 16:58. The
clock-layer rule stands at 52 trunk and 7 leaf shapes.

``signoff run --record`` on that database (CPUs 0 to 11) passed
electrical and clocks, but its slack check read setup -5.6 ps at SS on one
endpoint, the enable of the clock gate ``_54170__clone1``, launched by
``g_link[0].u_crossbar.update_link[2]`` through six long-wire buffers
across the die. The flow's extraction reads that enable at +0.8 ps, and
the second ECO round's setup repair had left it at +1.4 ps on its
estimates as the worst endpoint it could not mend. ``make flat-timing``
read the same -5.6 ps (hold +1.2 ps at FF). The sign-off run was stopped
during its DRC check.

The closing ECO then took a third step (``TOP_CLOSE_GATE_MARGIN``, 10 ps):
each clock gate whose enable is within the margin at slow gets one delay
buffer (18 ps at slow) on its clock input, where the paths launched by its
registers keep the margin, the enable keeps its hold and its registers
stay below the top's latest register arrival (553.6 ps). Both
``_54170__clone1`` (enable +0.8 ps) and ``_54170_`` (+9.8 ps) took one,
with launch paths at about +824 ps after it. A first version of the step
also asked the hold of the paths into the gate's registers to keep the
margin, and left both gates at -6.0 and -4.7 ps; the hold repair after
the step mends those paths on their own data inputs, so the step now asks
only the enable's hold. That first version ran when ``make clock-tree``,
started before the edit, found the closing ECO's inputs changed and
rebuilt the stage under the running own checks; the own checks and that
rebuild were stopped.

=================================== =========================================
closing ECO, second version         result
=================================== =========================================
signal and clock buffers            as above (2 and 2)
clock gates delayed                 ``_54170__clone1``, ``_54170_``
hold at fast after the buffers      -9.6 ps, 1 hold buffer, +2.6 ps on
                                    estimates
route                               59 nets, 0 markers
=================================== =========================================


The clock-layer ECO's leaf pass took the split leaf net back to M2 to M4
(10 shapes, 0 markers), and its trunk round took one of the two nets of
the new delay buffers (2 shapes, 0 markers), leaving 53 trunk and 7 leaf
shapes. The final stage wrote the database and GDS at 18:12.

Sign-off
--------

``signoff run signoff/eqm_top.toml --record -j 10`` on CPUs 0 to 11, with
the partition's directory of run 2026-12-28-link-clock-eco beside it,
18:13 to 19:06:

``SIGNOFF PASS eqm_top: 29 passed; not applicable: frozen, antenna,
rebuilt, faults, record``

============== =============================== ==========================
check          this run                        fourth layout
============== =============================== ==========================
setup, SS      +7.2 ps                         +2.0 ps
hold, FF       +1.1 ps (``u_release.pending    +4.7 ps
               [1][76]`` SI)
slew, SS       293.3 ps worst                  no pin over
clock pin slew 59.9 ps at TT (``g_link[7].     53.9 ps
               g_mid.u_enq_mid.rst_n``)
port skew      30.8 ps                         35.6 ps
routing        clean, 929,162 um               clean, 944,980 um
lvs            clean                           clean
drc            0 markers                       0 markers
ir             VDD 1.58% (11.0 mV)             1.58%
power          486.8 mW                        487.9 mW
============== =============================== ==========================

``--record`` wrote the top's figures to ``runs/signoff.csv``.

Own checks
----------

On the same database (CPUs 12 to 14, beside sign-off):

- ``make flat-timing``: pass, setup +4.2 ps at SS (inside ``u_link5``),
  hold +1.1 ps at FF; every loaded net has parasitics.
- ``make clock-tree``: pass, skew through the hierarchy 98.6 ps at SS
  (limit 100), insertion 536.6 ps (limit 600).
- ``make manufacturability``: fails on the clock-layer rule at the top, 60
  shapes (53 trunk on 28 nets, 7 leaf on one net); 0 in the partition;
  padding and the reserved M7 tracks 0 at both levels.
- ``make scan-shift``: pass, 36 chains at the top (32 through the
  partitions), 4 in the partition.
- ``make cells-and-area``: pass, SLVT 7.86% of the block's cells.
- ``make four-state`` (RTL of f28a962, before the layout work): pass.

``make top-views TOP_CPUS=12-14`` wrote the GDS, LEF, netlist, SPEF, the
Liberty views of SS, TT and FF (each corner in a session of its own) and
the SDC of both modes. ``make top-image-route`` wrote the picture in
``runs/eqm_top_route.png``.

Open after this run
-------------------

- The clock-layer rule at the top, 60 shapes.
- Hold +1.1 ps and clock pin slew 59.9 ps at TT leave little room. The
  closing ECO's clock limit at slow comes from one pin read both ways.
- The own checks' make rebuilt a stage when its script changed under it;
  no flow input should change while any make of that level runs.
