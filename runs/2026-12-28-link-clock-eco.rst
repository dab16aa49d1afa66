Partition: clock-layer ECO from the committed flow, signed off again
====================================================================

Run 2026-12-28-link-rebuild stopped in the partition's clock-layer ECO on
one short between the trunk nets ``_21172_`` and ``_21174_``. This run
took the same timing-repaired database (``5_4_eco.odb`` of that run, flow
commit 8021034, built from an empty folder) through the clock-layer ECO of
commit d7283b8, which holds two changes:

- 5c2ef0b: of two trunk nets in one marker, even repair rounds route again
  the net whose nearest pin lies farther from the marker and odd rounds the
  nearer one;
- d7283b8: the repair rounds stop when a round repeats the one two before
  it (same marker count at its check, same nets, same result).

Commands, alone on CPUs 7 to 14 but for the trial below::

    make link-eco LINK_CPUS=7-14
    make link-views LINK_CPUS=0-14
    taskset -c 8-14 signoff run signoff/eqm_link.toml --record -j 7 --out build/signoff/eqm_link-s27

Clock-layer ECO
---------------

=========================== ========== ========================================================================
pass                        wall time  result
=========================== ========== ========================================================================
leaf                        469 s      1,049 shapes over the rule, 6 leaf nets on M5-M6; routed with 0 markers
trunk 0 to 3                635, 672,  1,016 shapes over the clock-layer rule before, 49 after
                            594, 512 s
check and repair, round 0   121, 563 s 49 shapes, 73 markers; 17 nets routed again; 10 shapes left
round 1                     140, 543 s 8 nets, among them ``_21174_`` (the nearer net of the pair); 4 left
round 2                     120, 468 s 6 nets; 1 shape left
round 3                     127, 456 s 3 nets; 0 shapes left
round 4                     136, 185 s 2 nets (``clknet_0__21061_``, ``clknet_leaf_45_clk_core``), 0 markers
round 5                     128, 8 s   no trunk net in a marker: rounds end
check, clean                118, 431 s 78 markers; 35 nets named in them routed again with 0 markers
verify                      131 s      0 router markers, 0 shapes over the clock-layer rule
=========================== ========== ========================================================================

The ECO took 1 h 49 min (3 h 31 min in run 2026-12-28-link-rebuild, which
ran ten repair rounds and failed at verify). The repair steps stopped on
DRT-1231 seven times (three in trunk pass 0, one in each other trunk pass
and one in repair round 0), each on a ``u_credit.sat_balance`` pin (D, SE
or SI), and each time the next step went on. The stop on a repeated round was not
reached; on the logs of run 2026-12-28-link-rebuild its comparison finds
round 6 equal to round 4 and round 3 unlike round 1.

The two trunk nets' pins are the inputs of ``clkbuf_0__21172_`` and
``clkbuf_0__21174_``, one row apart and overlapping in x (read from
``5_4_eco.odb``). In round 1 the nearer net, ``_21174_``, was routed again
round the fixed wire of ``_21172_`` and the short did not come back.

Trial not taken: both nets of the pair together
-----------------------------------------------

Beside the run, on CPUs 0 to 6, a copy of the same ``5_4_eco.odb`` went
through a variant of the repair pass that routes both trunk nets of a
marker in the same round, exempt from the rule that the nets of a round lie
two pin windows apart. Leaf and trunk passes gave the same figures as
above. From round 1 on, the pair was routed together in every round and
left shapes of its own over the clock-layer rule each time (10, 6, 5, 8
and 7 shapes on the nets of the round in rounds 1 to 5): the two holes, cut
back between pins one row apart, leave too little room for two via stacks.
The variant was stopped in round 6 once the run above had passed verify,
and is not committed.

Sign-off
--------

``SIGNOFF PASS eqm_link: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. Figures written to ``runs/signoff.csv``
(earlier figures from run 2026-12-26-link-clock-layers in brackets):

=================== ======================= ======================
figure              this run                run 2026-12-26
=================== ======================= ======================
setup slack         +3.77 ps                +15.0 ps
hold slack          +3.37 ps                +4.8 ps
wire length         227,255 um              227,333 um
cell area           3,425.1 um2             3,426.1 um2
power               59.198 mW               59.204 mW
clock skew          73.7 ps                 73.1 ps
IR drop             0.996 % (6.97 mV)
=================== ======================= ======================

The partition's database and views now come from the committed flow (the
earlier signed-off database was built by older clock-tree inputs). The
views in ``build/eqm_link/views`` were written by ``make link-views`` from
this database; the top's flow reads them.

The routed partition (M2 to M6 of the GDS) is in
``runs/eqm_link_route.png``.
