Top: partition scan ports at the link edges, configuration registers mid-spine
==============================================================================

After the clock gates were moved to the leaves (run 2026-12-25-top-clock-gates),
the worst paths after the tree were wire. The path report (``make top-paths``
on ``4_cts.odb``) put them in three classes:

.. code-block:: text

   start to end                  count    worst    cell    wire
   register to partition            12   -141.4   169.3   487.4   cfg_addr[0] to u_link3/cfg_addr[0]
   port to partition                 2   -123.2   178.3   391.0   scan_in[35] to u_link7/scan_in[3]
   partition to port                 8    -53.6   273.5   620.3   u_link3 to scan_out[17]

The configuration words (``cfg_addr``, ``cfg_wdata``, ``cfg_write``) go from
registers in the west column to all eight partitions, and one net reached
``u_link3`` with 494 ps of wire. Every scan port sat on the west edge, so the
chains of the east partitions crossed 600 um of spine in each direction
against the functional mode's 450 ps port budget.

Changes
-------

- ``flow/eqm_top/pins.tcl``: the ``scan_in`` and ``scan_out`` ports of the
  four chains of ``u_link<i>`` join that link's row of ports on the north or
  south edge (149 pins a row, 141 before). ``scan_en`` and chains 0 to 3 stay
  on the west edge. The plan's pin table, the integration notes and
  ``doc/pins/eqm_top_pins.csv`` (``make pin-orders`` on the new floorplan)
  follow.
- ``flow/eqm_top/place_groups.tcl``: the configuration word registers are
  placed with the release counts in the middle of the spine, at most 300 um
  from any partition.

Run
---

From synthesis of the same RTL (2c1e909), floorplan to global route with
``make top-grt`` on CPUs 12-14 (the flow's thread count stays 8), about
35 minutes in all.

=============================================== ===================== =====================
figure                                          before (6c2df77)      this run
=============================================== ===================== =====================
setup after placement repair                    -34.8 ps              -5.6 ps (TNS -19.7 ps)
top registers, late at SS, legalized            514.3 to 633.5 ps     504.8 to 599.2 ps
spread and largest arrival, both levels         119.2 ps, 633.5 ps    102.2 ps, 607.0 ps
setup after the tree, before repair             -173.1 ps, -6.43 ns   -132.7 ps, -5.87 ns
setup after the tree, after repair              -141.4 ps, -1.64 ns   -43.4 ps, -0.48 ns
hold at FF after the tree                       +7.0 ps               -2.7 ps, one scan input
repair at global route, its own figures         -86.8 ps, 34 failing  -52.8 ps, 26 failing
global route overflow, use                      0, 14.45%             0, 14.20%
failing endpoints on ``5_1_grt.odb``            52, worst -140.9 ps   15, worst -66.8 ps
``make port-distance`` on the placed top        not run               pass
=============================================== ===================== =====================

The last row but one is ``make top-paths`` on the global route's database
with placement parasitics. What is left there is register to clock gate
(8 endpoints, ``g_link[0].u_crossbar.update_link[9]`` to ``_54321_/ENA``,
-66.8 ps), port to clock gate (4, ``gnt7_ready``, -22.1 ps) and register to
register (3, -12.2 ps). The configuration and scan classes are gone.

Hold repair after the tree stopped at one scan input,
``g_link[3].u_crossbar.u_round_robin.after_last[5]`` (SI), whose slack did
not move for the last 225 buffers. The repair's buffer count restarts within
its table, so the total count of hold buffers is not given here.

The detailed route of run 2026-12-25-top-clock-gates was stopped in its
first pass (41,815 markers after pass 0, against 29,589 in run
2026-12-25-top-routed) to route this placement instead.

Detailed route
--------------

``make top-gds`` started the detailed route of this placement at 00:16 on
CPUs 0-7 (8 threads, 18.1 GB at its peak so far), with the router now
stopped after 24 passes and the ECO stage to follow. Markers after each
pass, against run 2026-12-25-top-routed:

============ ========================================================================
run          markers after passes 0, 1, 2, ...
============ ========================================================================
this run     41,365; 11,684; 9,928; 2,652; 1,014; 531; 295; 188; 146; 112; 93; 69;
             58; 46; 46; 46 (pass 15, at 03:50)
top-routed   29,589; 8,142; 6,853; 825; 168; 56; 22; 19; 19; 2; 2; 2 ...
============ ========================================================================

Passes 0 and 1 took 32 and 45 minutes, as in the earlier run (31 and 42),
but the count fell more slowly, and passes 2 to 5 took 29, 24, 15 and 10
minutes (21, 14, 6 and 2 before). After pass 15 the markers were 38 M2
spacings, 3 M3 spacings and 5 shorts (4 on M2, 1 on M4). The router then
started its first stubborn-tiles pass and was killed for memory at 03:58:

.. code-block:: text

   [INFO DRT-0195] Start 16th stubborn tiles iteration.
       Completing 10% with 46 violations.
       elapsed time = 00:06:33, memory = 17292.61 (MB).
       Completing 20% with 46 violations.
       elapsed time = 00:13:17, memory = 27891.53 (MB).
       Completing 30% with 46 violations.
       elapsed time = 00:18:29, memory = 38714.38 (MB).
   Command terminated by signal 9
   Elapsed time: 3:45:37 ... Peak memory: 48972544KB.

The kernel's out-of-memory report names the router, at 48.97 GB resident.
CI was running on CPUs 8-14 at the same time; its memory was not measured.
The run left no routed database, since the router writes it only at its
end. The router's pass limit is now 15 (``DETAILED_ROUTE_END_ITERATION`` in
the top's configuration), below its first stubborn-tiles pass, and the ECO
stage takes the markers that remain.
Where the extra markers of the early passes lie, against the earlier run,
was not read.
