Top placement and clock tree with split clock gates
===================================================

This run follows run 2026-12-25-top-route from synthesis through the clock
tree and its setup repair, in a work folder of its own (``make top-cts``,
OpenROAD 26Q2, 8 threads on CPUs 8-14), with the partition views of run
2026-12-25-link-clock-rules. It was not routed. Its flow files are those of
the commit that brings this record.

Cause
-----

Run 2026-12-25-top-route moved each clock gate to the middle of its
registers. Its setup after the tree then missed by 428 ps at
``_62754_/ENA``, whose enable comes from ``gnt7_ready`` at the south-east
corner through logic in the middle of the spine, 250 um away, while the gate
stood beside its registers at the south edge. Placement had seen that enable
path with +300 ps of slack, because with ideal clocks a gate's clock pin
arrives with the registers. On the built tree it arrives a gate and a
subtree earlier: a gate of 71 registers had three buffer levels below it,
and its clock pin led the registers by 150 to 250 ps.

Fix
---

- After the second global placement (``place_seeds.tcl``), each clock gate
  is split into clones of at most 16 registers, cut along the longer side
  of the registers' box, each clone at the middle of its registers. 123 of
  the 167 gates became 333 gates. Each clone drives its registers through
  one buffer level at most.
- Until the tree is built, ``flow.sdc`` gives the clock pins of the gates a
  latency of -80 ps, so that placement and its repair see the enables
  against an early clock. ``post_cts.tcl`` removes that latency before the
  trunk is matched.
- ``cts_setup.tcl`` no longer moves the gates, since placement put the
  clones.
- ``post_global_route.tcl`` routes the trunk nets again alone on M5-M6
  before the leaves, as the partition does since run
  2026-12-25-link-clock-rules. It was not run here.

::

    Clock tree: 123 clock gates split into 210 more clones of at most 16 registers
    [INFO RSZ-0094] Found 1727 endpoints with setup violations.
    tns max -50.43
    wns max -12.71
    trunk: regions padded towards 632.8 ps
    trunk legalized: top registers 586.8 to 652.0 ps (mean 623.6, 6779 sinks); partition pins 368.9 to 379.0 ps;
      partition registers 581.7 to 677.7 ps; spread 96.0 ps, largest 677.7 ps (late, slow)
    top clock tree before repair: setup at slow WNS -144.7 ps, TNS -128640.8 ps
    top clock tree before repair: hold at fast WNS -83.9 ps, TNS -69681.5 ps

Results
-------

================================= ==================== ====================
figure                            2026-12-25-top-route this run
================================= ==================== ====================
setup after placement repair      -35.0 ps             -12.7 ps
setup after the tree (no repair)  -428.3 ps            -144.7 ps
setup TNS after the tree          -94,197 ps           -128,641 ps
hold after the tree               -83.6 ps             -83.9 ps
port to clock gate, worst         -429.4 ps            -68.0 ps
spread over both levels           87.8 ps              96.0 ps
largest arrival (late, SS)        658.3 ps             677.7 ps
================================= ==================== ====================

The partition's slow view of run 2026-12-25-link-clock-rules has clock tree
paths of 202.7 to 284.5 ps, against 210.0 to 284.1 ps before, so the
partition's own registers span 86 ps of the 100 ps budget once derated.
The spread and the largest arrival in the right-hand column include that.
Padding still follows the strip regions, which are fed through the spine
and back up a channel (north) or down one (south), and start 85 ps after
the spine regions.

A first try placed each band's buffer at the middle of its region roots, to
cut the long run up the channel in two. The branch net then carried the
runs up the channels itself, and the west partitions' pins came 93 ps after
the east ones. It was taken back.

Setup repair
------------

Setup repair was bounded to 300 passes (``TOP_CTS_SETUP_ITERATIONS``). It
took the endpoint total from -128,641 ps to -56,897 ps, and the worst endpoint
stayed at ``_62755__clone1/ENA`` (-122.6 ps)::

          0* |  0 |   0 |   0 | 0 |  0 | +0.0% | -144.689 | -68963.7 | -128640.8 | 1723 | _62755__clone1/ENA
        314* |  1 | 166 |  73 | 3 | 33 | +0.0% | -122.582 | -65560.8 |  -56897.4 | 1723 | _62755__clone1/ENA

The bound counts differently from the pass column, and the run was stopped
at pass 314, before hold repair. For most of its 70 minutes it shared
CPUs 8-14 with a clock-tree process of an earlier attempt that had been left
running, so the time says little about the repair's own speed.

Not done
--------

- Hold repair, global and detailed routing were not run in this folder.
- The insertion limit (600 ps) is not met, and the spread is 4 ps under
  its limit on placement parasitics.
