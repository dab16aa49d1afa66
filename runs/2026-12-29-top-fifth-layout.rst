Top: fifth layout, floorplan to final database (in progress)
==============================================================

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

Not yet run
-----------

``signoff run`` of the top, the project's own checks and ``make
top-views`` on this layout. The 173 shapes over the clock-layer rule (54
trunk, 119 leaf) are more than the fourth layout's 35; the cause of the
leaf pass's 7 markers was not read in this run.
