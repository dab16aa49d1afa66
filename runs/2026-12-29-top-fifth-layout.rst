Top: fifth layout, floorplan to global route (in progress)
==========================================================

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

Not yet run
-----------

The detailed route (``make top-route TOP_CPUS=0-11``, about 3 h at 12
threads on the fourth layout's pass times up to pass 11) started at 03:08
and cannot end within this working day; nothing of it is recorded here.
Also not run: both ECO rounds, the clock-layer
ECO, the final stage, ``signoff run`` of the top, the project's own checks
and ``make top-views``. The top stays open until they have run.
