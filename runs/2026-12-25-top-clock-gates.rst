Top: clock gates at the leaves, repair after the tree and at global route
=========================================================================

After the release drain was split into two cycles (run
2026-12-25-release-pipeline), the worst class after the top's tree was
register to clock gate enable, at -197.5 ps. The path report
(``make top-paths``) showed the gates clocked about 167 ps before the
registers that launch their enables. A query of the tree found every one of
the 501 gates driving its 16 or so registers through three buffers of its
own, which the tree builder adds below each gate and then balances the gate
against. Hold repair stopped at its bound of 3,414 BUFx2 at -57.6 ps, with
the AHB inputs each needing about 60 ps at FF against 10 ps a buffer.

Changes
-------

- ``flow/eqm_top/gate_flatten.tcl``, run in ``post_cts.tcl`` after the
  trunk: each ``clk_core`` gate whose registers lie within 60 um (half
  perimeter) drives them directly, as ICGx2 for up to 8 registers and ICGx4
  above, and delay buffers ahead of its clock pin give the registers back
  the arrival that the builder gave them.
- Hold repair after the tree may use the kit's HB delay cells, which the
  platform's list of cells not to use bars with every ``*xp*`` cell; bound
  raised from 6% to 8% of the cells.
- Setup repair after the tree on every failing endpoint (600 passes), and
  the flow's repair at global route switched on.
- The stage summary no longer fails when a corner has no violating path.

Run
---

From the placement of run 2026-12-25-release-pipeline (flow otherwise
unchanged), ``make top-grt`` on 8 threads, CPUs 0-7. The clock tree stage
took 9 min (538 s in ``post_cts.tcl``), global route 13 min.

=============================================== ===================== =====================
figure                                          before (2c1e909)      this run
=============================================== ===================== =====================
gate clock pin to its registers, late at SS     about 167 ps          23.5 to 51.0 ps
tree buffers under gates / delay buffers        1,503 / 0             27 / 1,097
top registers, late at SS, legalized            spread 113.4 ps,      514.3 to 633.5 ps
                                                largest 624.7 ps      (spread 119.2 ps)
setup after the tree, before repair             -197.5 ps, -8.13 ns   -173.1 ps, -6.43 ns
setup after the tree, after repair              not repaired          -141.4 ps, -1.64 ns
failing endpoints after the tree                163                   33
hold at FF after the tree                       -57.6 ps              +7.0 ps (margin 10)
hold buffers                                    3,414 (bound hit)     3,652
repair at global route                          off                   -253.6 to -86.8 ps,
                                                                      73 to 34 endpoints
global route overflow, use                      0, 14.4%              0, 14.45%
=============================================== ===================== =====================

Slack after the tree is the flow's own summary (slow corner for setup, fast
for hold, placement parasitics, clock wires estimated on M5). The global
route figures are the repair's own lines, on global route parasitics. The
33 failing endpoints after the tree are those of ``make top-paths`` on
``4_cts.odb``:

.. code-block:: text

   start to end                  count    worst    cell    wire  launch  capture    skew
   register to partition            12   -141.4   169.3   487.4   527.4    272.8   254.5
   port to partition                 2   -123.2   178.3   391.0   546.2    272.6   273.6
   port to clock gate                2    -75.4   403.1    32.5   546.2    449.1    97.1
   partition to port                 8    -53.6   273.5   620.3   313.1    546.2  -233.1
   register to clock gate            8    -14.3   702.7   232.9   547.9    441.9   106.0
   register to register              1    -10.4   725.0   312.2   562.4    482.7    79.7

The register to clock gate class fell from 66 endpoints at -197.5 ps to 8 at
-14.3 ps. What is left is mostly wire: ``cfg_*`` words broadcast from the
register block to the partitions (one net of 494 ps to ``u_link3``), and the
scan ports on the west edge, whose chains reach partitions up to 600 um
away. The same report on ``5_1_grt.odb`` (placement parasitics, which read
long wires slower than global route's) listed 52 endpoints, worst -140.9 ps
on the same ``cfg_addr[0]`` net.

Not done here: the routed database, sign-off, and the clock-layer rule on
the new trunk nets (the delay buffers ahead of the gates add 1,097 trunk
nets, routed on M5 and M6 by ``post_global_route.tcl``).
