Partition: clock nets routed again for the clock-layer rule
===========================================================

``flow/common/clock_layer_eco.tcl`` routes the partition's clock nets again
on its routed database, in OpenROAD sessions of its own chosen by
``LINK_CLOCK_ECO_PASS``: leaf, trunk with ``LINK_CLOCK_ECO_GROUP`` 0 to 3,
check, repair with a round number in ``LINK_CLOCK_ECO_GROUP``, clean and
verify. It is not yet part of ``make link-eco``: its verify pass still fails
on two router markers, and a failing stage would stop the partition's flow.
The make recipe described below ran from a copy of ``flow/flow.mk`` in a
work folder of its own and is not committed.

Each trunk pass holds every other net's wires fixed, removes its own trunk
nets' wires, blocks M2 to M4 everywhere but in the pin windows of the plan's
manufacturability section, and routes again. The detailed router of this
OpenROAD has no layer range per net, and trunk nets held to M5 and M6 alone
cannot reach their pins, since the M3 and M5 tracks never line up.

First version
-------------

Run by hand at 3 threads (67 minutes, 7.1 GB at its peak) on a copy of the
signed-off partition of run 2026-12-25-link-clock-rules, the first version
took the rule from 1,041 to 128 shapes with 0 router markers, setup 15.1 ps
at SS and hold 4.6 ps at FF (17.5 and 5.0 ps before). The shapes left had
four causes.

========================== ====== ===================================================
shapes left                count  cause
========================== ====== ===================================================
on nets of the clean pass  70     The clean pass routed every net named in the check's
                                  markers again without blockages, trunk nets too,
                                  and the router took those back down to M2 to M4.
runs in open space         32     Each hole had only a thin ring of blockage around it,
                                  so M2 to M4 stayed open between the rings and the
                                  router dropped trunk wires there for short jogs.
in a neighbour's window    16     Holes of two nets of one pass that lie within two
                                  windows of each other are cut back halfway. Where
                                  that left no room for the via stack, the router
                                  came down in the other net's hole.
across a fence             11     The same crowding, with the wire taken through the
                                  thin blockage between the two holes as a short.
========================== ====== ===================================================

Changes
-------

The clean pass now routes only the signal and leaf nets named in the check's
markers, with the trunk nets fixed, and puts blockages on M5 and M6 over
each marked leaf net's pins, grown by four rows. The trunk passes block M2 to
M4 over the whole die apart from the holes, laid in tiles of eight rows with
the holes cut out. One blockage over the die with the holes cut out had
taken the router past 8 GB before, while with the tiles no pass went above 7.7 GB.

After the four trunk passes, repair rounds take the trunk nets that still
break the rule or that meet only clock or supply nets in the check's
markers, since the clean pass cannot move those. A round takes only nets
whose pins lie two windows apart, so that each hole is a whole window, and
leaves the rest to the next round. Nets with shapes over the rule go first.
Each round now runs after a check of its own, and the tried recipe stops
the rounds at the first that finds nothing to route, after six at most.

The recipe that was tried keeps ``route_eco.tcl``'s output as ``5_4_eco.odb`` with a stamp of
its own, and the clock passes work on a copy written as ``6_1_fill.odb``. A
failed clock pass removes ``6_1_fill.odb``, so that make does not take a
half-done database as up to date, and a change to the clock script does not
run the timing repair again.

Runs
----

With that recipe, ``make link-eco LINK_WORK=build/clockeco2/eqm_link LINK_CPUS=8-11`` ran on a
copy of the signed-off work folder. Its first attempt ran ``route_eco.tcl``,
whose detailed router reached 10.3 GB at 4 threads (12.6 GB at 8 threads in
the signed-off run) and was stopped at the 10 GB limit of this machine's
shared use. For the second attempt the signed-off ``6_1_fill.odb``, which is
``route_eco.tcl``'s output, was copied in as ``5_4_eco.odb``, and make ran
the clock passes alone. That run had three repair rounds, each reading the
markers that the round before left, in the order of net names, and it ended
as follows::

    Clock layer ECO: 1 shapes break the clock layer rule, 5 router markers
    [ERROR FLW-0963] the clock layer ECO left 5 router markers

A round's own report holds only the markers of the tiles that it routed, so
markers that it left alone were lost to the next round, and in name order a
net met only in markers kept taking the round ahead of its breaking
neighbour. Rounds 3 to 5 were then run by hand from the database after round
2, with nets over the rule first, followed by check, clean and verify. They
reached 0 shapes with 2 markers, which the rounds did not take because they
read no new check and counted a supply net as another kind. With both fixed,
one more round by hand took two of the three nets involved, and check, clean
and verify then gave the figures below. The same two markers stay::

    violation type: Metal Spacing  srcs: net:VSS net:clknet_0__21128_
        bbox = (71.6250, 15.6760) - (71.6400, 15.6770) on Layer M3
    violation type: Short  srcs: net:_21118_ net:clknet_leaf_45_clk_core
        bbox = (71.9040, 16.8210) - (71.9280, 16.9310) on Layer M5

The short lies at the output of clock gate ``_39671_`` (net ``_21118_``),
whose pin has pins of ``clknet_2_0_0_clk_core`` and
``clknet_leaf_45_clk_core`` within half a micron, so the via stacks of the
three nets compete for the same few M5 tracks. Every round that routed
``_21118_`` again ended on a short with one of them, and ties among nets
without shapes over the rule go by name, so a next round would take
``_21118_`` again. The spacing is between an M3 wire of ``clknet_0__21128_``
and a ``VSS`` shape 1.2 um below that gate, and it came back after that net
was routed again alone.

============================================= =========== ============= ===========
figure                                        signed-off  first version this run
============================================= =========== ============= ===========
clock-layer rule (``make manufacturability``) 1,041       128           0
router markers, full check                    0           0             2
setup at SS, worst slack                      17.5 ps     15.1 ps       15.0 ps
hold at FF, worst slack                       5.0 ps      4.6 ps        4.8 ps
``clk_core`` insertion at SS, rise (ps)       206.0-314.5 206.4-316.6   206.4-317.1
============================================= =========== ============= ===========

Setup and hold were read on RCX parasitics of each database. Each pass
printed its own wall time and peak resident memory, at 4 threads on CPUs 8 to
11. The verify passes failed before printing theirs, so their figures are
from a process monitor sampling every 3 seconds.

================== ================ =========== ===========
pass               run              wall time   peak memory
================== ================ =========== ===========
``route_eco.tcl``  make, stopped    156 s       10.3 GB
leaf               make             364 s       7.5 GB
trunk 0            make             595 s       7.3 GB
trunk 1            make             655 s       7.4 GB
trunk 2            make             652 s       7.5 GB
trunk 3            make             535 s       7.4 GB
check              make             128 s       7.1 GB
repair 0           make             520 s       7.3 GB
repair 1           make             494 s       7.4 GB
repair 2           make             410 s       7.4 GB
check              make             129 s       7.1 GB
clean              make             356 s       7.3 GB
verify             make             125 s       7.2 GB
repair 3           by hand          358 s       7.5 GB
repair 4 and 5     by hand          9 s each    0.6 GB
check              by hand          119 s       7.3 GB
clean              by hand          303 s       7.5 GB
verify             by hand          120 s       7.3 GB
repair 6           by hand          440 s       7.7 GB
check              by hand          136 s       7.5 GB
clean              by hand          10 s        0.7 GB
verify             by hand          129 s       7.5 GB
================== ================ =========== ===========

The make run took 4,985 s (83 minutes) for the clock passes.

Last two markers
----------------

The short lies where the router has almost no room. The gate's output pin
(x 71.673 to 71.748 um) sits between the ``VSS`` and ``VDD`` stripes on M5
(x 71.520 to 71.640 and 71.712 to 71.832 um), so a via stack up to M5 fits
only on the track at x 71.436 to the west or 71.916 to the east.
``clknet_leaf_45_clk_core``, a trunk net here because it feeds only clock
gates, held a fixed M5 wire on the 71.916 track from y 15.65 to 17.98 um,
right across the gate, and its own via stack on the 71.436 track. Each round
that routed ``_21118_`` alone had no legal track for its stack and ended on
a short. The spacing is similar: pin A of ``clkbuf_1_1__f__21128_`` lies
under the ``VSS`` stripe, and the net's via at y 15.705 um came 15 nm from
the M3 of the supply's own via stack. The router reported no marker for it
in the repair rounds, and only the full check found it.

Two repair rules were tried first, each on a copy of the database that
verify last read, and both were dropped. Routing every candidate and the
trunk nets near the markers in one round, with their holes merged, left 0
markers but 7 shapes over the rule, because ``_21118_`` ran on M4 from its
buffer to its gate through the holes of the other nets. Routing all
candidates in one round with the holes cut back left 0 markers and 3
shapes, with nets again running through a neighbour's hole.

The repair rounds now take from each marker between two trunk nets only the
net whose nearest pin lies farther from the marker, here
``clknet_leaf_45_clk_core``, and keep the other. A marker against a supply
net gets a blockage on its layer over the marker grown by one pitch, for
the round that routes its net. Both rounds below were chosen by the script
from the check before them.

========== ============================= ==========================================
pass       nets routed                   result
========== ============================= ==========================================
repair 7   ``clknet_0__21128_``          supply spacing gone, a short on M4 with
                                         ``u_queue_state.u_table.write_data[37]``
check      every net                     0 shapes, 2 markers
repair 8   ``clknet_leaf_45_clk_core``   0 markers, south branch now on M5 at
                                         x 72.060 and 72.156 um
check      every net                     0 shapes, 1 marker
clean      ``write_data[37]``            0 markers
repair 9   none                          database written again
verify     every net                     0 shapes, 0 router markers
========== ============================= ==========================================

The first verify after clean was stopped by the monitor at the 10 GB limit.
Each router run writes the access points of every block pin again beside
the old ones, so their number
doubled with each pass: 1,468,416 on the 241 pins before repair 7 and
5,873,664 after repair 8, all copies of one point per pin. The database went
from 142 MB to 688 MB over the three routing passes. Each pass now drops the
repeated access points after loading, and repair 9, which had nothing to
route, wrote the database back at 172 MB. Repair 7 to clean ran before this
change, and repair 9 and verify with it.

============================================= =========== ===========
figure                                        before      after
============================================= =========== ===========
clock-layer rule (``make manufacturability``) 0           0
router markers, full check                    2           0
setup at SS, worst slack                      15.0 ps     15.0 ps
hold at FF, worst slack                       4.8 ps      4.8 ps
``clk_core`` insertion at SS, rise (ps)       206.4-317.1 206.4-317.1
============================================= =========== ===========

================== =========== ===========
pass               wall time   peak memory
================== =========== ===========
repair 7           444 s       7.8 GB
check              126 s       8.0 GB
repair 8           170 s       8.3 GB
check              133 s       8.8 GB
clean              149 s       9.2 GB
repair 9           85 s        6.5 GB
verify             136 s       8.4 GB
================== =========== ===========

The verify pass ended as follows::

    Clock layer ECO: 0 shapes break the clock layer rule, 0 router markers
    Clock layer ECO: verify pass took 134 s, peak memory 8.4 GB

The peaks in the table are from a process monitor sampling every 2 seconds,
in the same units as the script's own lines, at 4 threads on CPUs 8 to 11. The rule was read with ``make
manufacturability`` on the database that verify read, with the top copy of
the earlier runs, which is not placed, so the make still fails on the top's
two faults. Setup and hold were read on RCX parasitics as before, and
neither moved by 0.1 ps.

Verify's failure
----------------

The case ``tests/cases/clock_eco_blocked_wire`` builds a three-cell routed
database, runs the verify pass on it, which must pass, then puts a blockage
over one segment of its leaf clock net and runs the verify pass again, which
must stop with FLW-0963. It takes about 30 seconds::

    $ tests/cases/clock_eco_blocked_wire/run.sh build/clockeco2/case 8-11
    clock_eco_blocked_wire: verify pass on the routed database
    Clock layer ECO: 3 shapes break the clock layer rule, 0 router markers
    clock_eco_blocked_wire: verify pass with the blocked wire
    [ERROR FLW-0963] the clock layer ECO left 7 router markers

The make run above also failed on FLW-0963, on the real partition, and
removed its ``6_1_fill.odb``.

Not run
-------

``make link-eco`` has not run end to end with the final script and recipe.
The repair changes were run by hand, round by round, on a copy of the
database of the earlier hand-run rounds, and not from the four trunk
passes. ``route_eco.tcl`` did not run within 10 GB. The rule for nets that
pass by has no rotation, so a net whose new route fails again would be
taken again in the next round. The verify pass fails on router markers only
and does not check the rule itself. The database was not signed off, and
the top was not timed with it.
