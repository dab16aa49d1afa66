Top: the second layout routed, streamed out and run through sign-off
=====================================================================

Layout of commit 14186d6 (run 2026-12-26-top-pins-cfg: clock gates at the
leaves, repair after the tree and at global route, each partition's scan
ports beside its link ports), RTL of commit 486c803 (the two-cycle
release drain), router pass limit 15 (commit e01bef2). The build held this
layout through ``5_1_grt.odb``, and ``make top-gds TOP_CPUS=0-7`` ran from
the detailed route on.

The partition in the top is that of run 2026-12-26-link-clock-layers: its
abstract (LEF) is the same as in every earlier stage of this layout, and
its Liberty views took the place of the earlier ones while the top was in
detailed route, so the top's placement and tree were built against the
partition's earlier timing views and its sign-off against the new ones.

Detailed route
--------------

8 threads, CPUs 0 to 7, 04:34 to 08:01 (router 12,455 s, peak 19.0 GB).
Markers after each pass: 41,365, 11,684, 9,928, 2,652, 1,014, 531, 295,
188, 146, 112, 93, 69, 58, 46, 46, 46, the same as the run that was killed
for memory in pass 16. The 46 left: 41 metal spacing and 5 shorts, 42 on
M2, 3 on M3, 1 on M4; 33 of them lie between x = 200 and 400 um and
y = 100 and 200 um, in the spine.

Wire length by layer (um): M2 202,170, M3 173,650, M4 360,974, M5 56,465,
M6 141,363, M7 1,119; 935,745 in all.

ECO stage (stopped)
-------------------

``route_eco.tcl`` ran on the routed database for the first time on the top.
Before it: setup -106.3 ps at SS (TNS -3.66 ns), hold -16.1 ps at FF
(TNS -0.30 ns), on the extracted wires. It inserted 205 buffers for 231 slew
misses, took setup to -51.4 ps on 4 endpoints (all on the clock gate
``_54321_``'s enable) and hold to +5.0 ps with 186 hold buffers. Legalizing
the new and resized cells moved 466 cells by up to 37.7 um, and 944 nets
went back to the router. Its first pass had 20,437 markers at 80% after
25 minutes (20.5 GB): the moved cells landed under the wires of nets that
the ECO did not take up. It was stopped at 08:35, since its passes would
not have ended within this session, and the final stage then ran by hand
on ``5_route.odb`` in a work folder of its own (``6_1_fill.odb`` a copy of
``5_route.odb``, which is what the flow's fill step does on this platform;
then the flow's ``do-6_final.sdc do-6_report do-gds`` with the partitions'
GDS merged). So the figures below are those of the routed top before any
repair on routed wires.

``runs/eqm_top_route.png`` is the picture of this GDS (M2 to M6).

Sign-off
--------

``signoff run signoff/eqm_top.toml -D top_work=<that folder> -j 8`` on CPUs
0 to 7:

============ ======================================================================
check        result
============ ======================================================================
slack        OPEN: setup -106.3 ps at SS, ``drain_word[25]`` to the clock gate
             ``_54288__clone1`` (133 of 16,481 endpoints, 3.61 ns in all); hold
             -16.1 ps at FF, ``u_link2/cfg_rdata[22]`` to ``cfg_rdata_near[86]``
             (39 endpoints), -3.9 ps at TT (5), -0.4 ps at SS (1)
electrical   OPEN: slew over 320 ps on 461 pins at SS (125 at FF), worst
             ``wire17883/A`` 555.5 ps
clocks       OPEN: port-register skew 57.2 ps at SS against 55.6 (6 of 1,963);
             clock pin slew 102.2 ps at TT on 21 of 7,490 pins against 60
routing      OPEN: 2 M3 spacing and 5 shorts (4 on M2, 1 on M4) by the check's
             own reading; it does not count the router's 39 other M2 spacing
             markers
lvs          FAIL: the same 4 shorts between nets (_05296_, _28958_ and net9922;
             VDD and _28874_; _01008_ and _28857_; _16089_ and _28881_)
drc          FAIL: 2 of 'M4 may not bend', both at the M4 short of VDD and
             ``_28874_`` (341.5 um, 135.8 um); the deck ran on 396 of the die's
             1,980 windows
ir           PASS: VDD 1.58%, VSS 1.49% at the bumps, partitions at their own power
levels       PASS: the partition's GDS is that of its recorded sign-off run
record       OPEN: no row for the top in ``runs/signoff.csv``
============ ======================================================================

Verdict: SIGNOFF FAIL, 23 passed (lock, design, size, structure, equiv,
placement, grid, macros, bench, parasitics, crossings, corners, coverage,
power, gatesim, constrained, exceptions, sdc, rtl, mutants, ir, levels,
goals); failed drc and lvs; open routing, slack, clocks, electrical and
record; frozen, antenna, rebuilt and faults not applicable. It took 46
minutes at 8 jobs, DRC the longest at 2,752 s.

Against the first routed top (run 2026-12-25-top-routed): setup -452.8 ps
on 1,814 endpoints to -106.3 ps on 133, hold at FF -58.8 ps on 678
endpoints to -16.1 ps on 39, slew misses at SS 1,040 to 461, clock pin
slew 116.0 ps on 16 pins to 102.2 ps on 21.

The worst setup path starts at a release-count register in the spine
region ``spine1`` (late clock 542.6 ps at its pin) and ends at the enable of
a clock gate under the tree of region ``south0`` (early clock 406.1 ps at
the gate, 15.2 ps of pessimism given back): 1,020 ps of data with three
wires of 135, 225 and 212 ps on the way across the die, and the capture
clock 136.5 ps before the launch clock. At the tree, the flow's estimate
put ``south0``'s registers at 553.2 to 583.1 ps late; routed, the gate's
late arrival is near 450 ps. Why the routed trunk to the south regions is
that much faster than the estimate that padded it was not read.

Own checks
----------

``make flat-timing clock-tree manufacturability scan-shift cells-and-area
four-state`` with ``SCRIPTS_LINK_DB`` the partition's final database and
``SCRIPTS_TOP_DB`` the top's, CPUs 8 to 14:

================= ================================================================
check             result
================= ================================================================
flat-timing       FAIL: setup -106.3 ps at SS (136 endpoints); hold -22.4 ps at FF
                  (49 endpoints, ``u_link2`` to the top) and -2.8 ps at SS
                  (``u_link6`` to the top); every loaded net has parasitics
clock-tree        FAIL: skew 129.3 ps at SS (100.9 TT, 100.1 FF) against 100,
                  ``g_link[0].u_crossbar.update_amount[6]`` to
                  ``u_link5/u_credit.sat_balance[358]``; insertion 545.5 ps at SS
manufacturability FAIL: clock-layer rule 0 in the partition, 4,247 shapes at the
                  top (1,532 trunk and 588 leaf nets); padding and the reserved M7
                  tracks 0 at both levels
scan-shift        PASS: every chain of both levels shifts through
cells-and-area    PASS: SLVT 8.04% of the block's cells, channel 10.206 um
four-state        FAIL, then PASS: Icarus stopped on the release counts' RTL
                  (a variable index into a two-dimensional packed array on the
                  left of a nonblocking assignment, from the two-cycle drain);
                  after commit d28399d, 0 control outputs unknown at both levels
================= ================================================================

The clock-layer count at the top grew from 1,850 to 4,247: this layout has
1,532 trunk nets by the check's walk (1,113 before), most of them the short
nets between the clock gates' delay buffers, and the router takes any of
them below M5 where that is shorter. The trial of run
2026-12-26-top-clock-preroute routes the trunk nets before the signal nets
and leaves 65 such shapes.

The skew through the hierarchy grew from 108.7 ps to 129.3 ps at SS. The
flow's own estimate at the tree read 102.2 ps (late arrivals, placement
parasitics); the earliest sink is a top register of link 0's crossbar and
the latest the partition's credit engine in ``u_link5``. The check's latency
by level (midway between early and late, func, SS)::

    top      7392 sinks, latency 416.3 to 530.5 ps
    u_link0  3764 sinks, latency 461.5 to 534.5 ps
    u_link1  3764 sinks, latency 472.3 to 545.3 ps
    u_link2  3764 sinks, latency 446.1 to 519.1 ps
    u_link3  3764 sinks, latency 438.3 to 511.3 ps
    u_link4  3764 sinks, latency 461.3 to 534.3 ps
    u_link5  3764 sinks, latency 472.5 to 545.5 ps
    u_link6  3764 sinks, latency 446.1 to 519.1 ps
    u_link7  3764 sinks, latency 438.3 to 511.4 ps
    worst slew 199.1 ps at clk_trunk_west_west/A

Each partition spans 73 ps of its own; their clock pins differ by 34 ps
(the plan's trunk skew is 30 ps); the top's own registers span 114 ps, more
than the whole limit, so the top's region trees are the first thing to
balance.

Not run
-------

The ECO stage to its end; ``make signoff`` from a clean checkout.
