Top level routed: regions, partition trunk and the first sign-off run
=====================================================================

This run takes ``eqm_top`` from the floorplan through placement, the clock
tree, global and detailed routing, fill and GDS (``make top-place`` and
``make top-gds``, OpenROAD 26Q2, 8 threads on CPUs 0-7), on the views of the
partition of run 2026-12-25-link-closure. The partition's views were then
replaced by those of run 2026-12-25-link-clock-rules, whose abstract is the
same byte for byte and whose Liberty differs slightly, so the GDS merge and
the sign-off run read the newer partition. The netlist is that of the RTL
freeze, and the flow files are those of commit e17fee6 (the comments of
the clock tree section of ``config.mk`` changed after the run). Setup is read at the slow corner and hold at the fast corner with
derates and uncertainty; the clock figures are late arrivals at the slow
corner on placement parasitics.

Placement
---------

Placement is unchanged from run 2026-12-25-top-timing. Repair on the worst
tenth of the failing endpoints left::

    [INFO RSZ-0094] Found 1694 endpoints with setup violations.
        final | ... |  -31.343 |   -42917.4 |      -89.2 |      7 | scan_out[34]
    wns max -35.03

Clock tree
----------

The tree of run 2026-12-25-top-timing had the top's registers at 414 to
839 ps. Two causes were found on its database. Built as one tree, the
builder's branch points fell between the bands where the top's registers
sit (the spine, the strips along the north and south edges and the west
column): a leaf at the south-east corner hung from a branch in the west of
the spine, 470 um away, and arrived at 773 ps against 461 ps for the
earliest register. With insertion delay on, the builder then padded every
branch to the slowest gated one with chains of up to 8 delay buffers, which
took the registers to 660 to 900 ps. One gate, ``_62754_``, stood 200 um west
of its 27 registers, and its branch set the pace of its whole band.

The tree is now built in three steps:

- ``cts_setup.tcl`` parks the partitions' clock pins off ``clk_core``,
  moves each clock gate to the middle of its registers, and splits the top's
  sinks into 13 regions (four in the spine, four in each edge strip, one in
  the west column), each under a root buffer at its centre. The builder then
  makes one tree for each region, with insertion delay.
- ``post_cts.tcl`` (``trunk.tcl``) removes the builder's tree between the
  port and the region roots (33 buffers) and builds an H from the port: a
  buffer at the port, one in the spine below it, one branch buffer each
  side, and beside each branch point one buffer for the four partition pins
  and one for each band of region roots.
- The early regions are padded with BUFx4f at their roots towards the
  latest region's middle, and the partition trunk is padded until the
  middle of the partitions' registers (pin arrival plus the min and max
  clock tree paths of the partition's slow view) meets the middle of the
  top's registers.

::

    trunk: region spine2, 315 registers, 462.9 to 509.0 ps
    trunk: region north3, 196 registers, 622.3 to 657.3 ps
    trunk: regions padded towards 639.8 ps
    trunk: 58 delay buffers at the region roots
    trunk: 3 delay buffers on each side of the partition trunk
    trunk legalized: top registers 591.0 to 651.1 ps (mean 619.6, 6779 sinks); partition pins 350.0 to 360.0 ps;
      partition registers 570.5 to 658.3 ps; spread 87.8 ps, largest 658.3 ps (late, slow)
    top clock tree before repair: setup at slow WNS -428.3 ps, TNS -94196.6 ps
    top clock tree before repair: hold at fast WNS -83.6 ps, TNS -77874.5 ps

The eight partition pins lie within 10 ps of each other. The spread over
all ``clk_core`` registers of both levels is 87.8 ps on this estimate, but
the largest late arrival, 658 ps, is over the 600 ps insertion limit. The
region ``north3`` sets it: its widest gate drives 71 registers through three
buffer levels, 70 ps behind the other strip regions, and every other region
was padded to it.

Repair after the tree did not converge and is off in this run
(``TOP_CTS_REPAIR`` 0). Both repairs below shared CPUs 0-7 with the
placement of run 2026-12-25-top-split-gates, so their times are long by an
unknown factor. Setup repair spent 450 passes in 20 minutes on
``_62754_/ENA`` (-352 ps), an enable that ``gnt7_ready`` drives through
logic in the middle of the spine, and moved the total by 1%. Hold repair
then inserted 3,400 buffers in 25 minutes with its worst endpoint fixed at
-56.8 ps. The failing setup endpoints after the tree, by class:

======================== ========= ==========
start to end             endpoints worst (ps)
======================== ========= ==========
register to register     1,634     -98.7
port to clock gate       7         -429.4
register to clock gate   20        -186.3
register to partition    13        -102.5
port to partition        6         -105.5
port to register         2         -78.0
partition to port        5         -46.6
======================== ========= ==========

Global route
------------

::

    Total         13121051       1732873           13.21%             0 /  0 /  0
    Clock layers: 701 trunk nets on M5-M6, 750 leaf nets
    Clock layers: trunk guides by layer: M1 2090 M2 2094 M3 2081 M4 2088 M5 3230 M6 1243
    Clock layers: 8353 trunk guides below M5, 0 leaf guides above M4

Global routing ended with no overflow. The partition pins that stopped the
previous attempt (DRT-0073) were reached. The region nets that feed clock
gates took the signal layers, as in the partition before run
2026-12-25-link-clock-rules.

Detailed route
--------------

The router runs with no pass limit. It reached the partition pins, and its
markers fell slowly after the second pass::

    [INFO DRT-0199]   Number of violations = 56404.    (pass 0, 39 min)
    [INFO DRT-0199]   Number of violations = 23715.    (pass 1)
    [INFO DRT-0199]   Number of violations = 21748.    (pass 2)
    [INFO DRT-0199]   Number of violations = 11515.    (pass 3)
    [INFO DRT-0199]   Number of violations = 9501.     (pass 4)
    [INFO DRT-0199]   Number of violations = 8873.     (pass 5)
    [INFO DRT-0199]   Number of violations = 8541.     (pass 6)

The marker report after pass 5 (``5_route_drc.rpt-5.rpt``) puts 8,779 of
the 8,873 markers in the spine between x = 100 and 200 um, mostly shorts and
end-of-line keep-outs on M2 to M4 (1,646 M2 shorts, 1,572 M2, 1,037 M4 and
831 M3 keep-outs). That is the box of the release counts, which holds their
6,800 cells and their fan-in between the near bands of links 0 and 4, and
through which every spine wire from the west edge's enqueue and release
ports passes. After pass 0 the router had put 330,202 um on M2 and
315,617 um on M4, and only 45,728 um on M5 and 110,530 um on M6. The box is
the cause to fix in the next floorplan: spread the release counts along the
spine or give them a box clear of the spine's through wires.

A second copy of the global route was started on CPUs 8-14 with the router
capped at its first passes (``DETAILED_ROUTE_END_ITERATION=1``, 7 threads),
so that a dirty routed top could be streamed out and run through
``signoff run``. Neither run had ended when the work stopped, after pass 7
of the first and in pass 0 of the second.

Not done
--------

- Detailed route to the end, fill, GDS with the partitions merged, the
  route picture, ``signoff run`` of the top, and the project's own checks
  on the routed top (flat timing, clock tree through the hierarchy, scan
  shift, cells and area, manufacturability).
- Repair after the tree (off in this pass).
- The 600 ps insertion limit (658 ps late at SS on placement parasitics).
