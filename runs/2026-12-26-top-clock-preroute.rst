Top: clock nets routed before the signal nets (trial)
=====================================================

``flow/eqm_top/clock_preroute.tcl`` routes the top's clock nets on the
globally routed database while no signal net has a wire, and writes their
wires as FIXED, so that the detailed route of the signal nets goes around
them. It is not yet part of the flow. This trial ran it pass by pass, by
hand, on a copy of ``5_1_grt.odb`` of run 2026-12-26-top-pins-cfg (layout of
commit 14186d6), with the partition views of run 2026-12-25-link-clock-rules.

Why
---

The detailed router has no layer range per net. On the routed top of run
2026-12-25-top-routed, ``make manufacturability`` counted 1,850 shapes over
the clock-layer rule: 1,741 trunk shapes below M5 outside the pin windows
(350 on M2, 547 on M3, 844 on M4) and 109 leaf shapes above M4 (45 wires on
M5 and M6, 64 vias). The partition's answer, an ECO that routes the clock
nets again on the routed database, costs about 80 minutes at four threads
on 25,000 nets; the top holds twice as many, and its route is started again
for every layout anyway.

How
---

The router routes only nets that have route guides and no wire, so each
pass takes the guides off every other net without a wire and puts them
back after. A trunk pass takes one of four groups of trunk nets (pins of
different nets closer than two via-stack margins go to different groups),
blocks M2 to M4 in tiles of eight rows near the group's guides with a hole
of one row height around each pin, and routes; a leaf pass blocks M5 to M7
over the die; a check pass routes nothing and reads the router's markers
among the wires that are there. Trunk and leaf nets are told apart as
``make manufacturability`` does (a walk from the clock ports; a net that
reaches a register is a leaf net; a partition's clock pin is a trunk pin):
1,532 trunk nets and 588 leaf nets. The global route's own split, by net
type, has 2,050 trunk nets: 518 of them are empty nets left by
``gate_flatten.tcl``, which took each emptied net only with its own buffer
(fixed in the same commit as this record; not yet run).

Runs
----

At three threads (CPUs 12 to 14) for trunk group 0 and seven (CPUs 8 to 14)
for the rest, beside the top's detailed route on CPUs 0 to 7:

============== ===== ====== ======= ======= ==========================================
pass           nets  time   peak    markers shapes over the rule after the pass
============== ===== ====== ======= ======= ==========================================
trunk 0        635   1451 s 12.1 GB 26      38 (trunk)
trunk 1        620   889 s  14.3 GB 17      57
trunk 2        213   798 s  14.1 GB 12      65
trunk 3        64    620 s  14.2 GB 0       65
check          0     292 s  13.6 GB 0       65 (second run; the first stopped on a Tcl error)
leaf, alone    588   753 s  12.0 GB 1,573   0 (first router step only)
============== ===== ====== ======= ======= ==========================================

The markers of a trunk pass are almost all its own nets against the
blockages (25 of 26, 15 of 17, 6 of 12), that is the places where a trunk
net had to leave M5 and M6 outside its windows, and they are the shapes
that the rule then counts: 65 after the four trunk passes, against 1,741
trunk shapes on the first routed top. The check over all trunk wires and
the supplies found 0 markers. A pass's time is mostly the router's sweep
over the whole die, which costs about the same for 64 nets as for 635.

The leaf pass, run alone from the global route, left 1,573 markers after the
router's first step (954 on M2 and 584 on M3, most of them spacing within
one net); in a full run its first repair step had brought them to 1,169
after eight minutes when it was stopped. Run after the trunk passes it left
1,735 after its first step; a routing range that ends at M4 is refused by
the router while any net has a wire above M4 (DRT-0415). Since 109 of the 1,850 shapes on the first routed top were
leaf shapes, the leaf nets stay with the signal nets.

Faults found on the way
-----------------------

- The first trial laid the blockage over the whole die (141,639 shapes) and
  ran the router's own second and third passes, each a sweep of the whole
  die (13 minutes at three threads): blockages now go only near the pass's
  guides, and the router runs in single steps with repair steps at the
  markers, as the partition's clock ECO does.
- ``clk_core`` carries a non-default rule; the wire copy that marks a net
  FIXED now keeps the rule with its path.
- The first run of the check pass ended with ``invoked "break" outside of a
  loop`` at the line that puts the guides back, after the router's step and
  with an empty marker report. It had started while a comment of the script
  was being rewritten, and the line it named is that of the rewritten file.
  Two more runs on the same database, one with the guide restore under a
  catch and one with the committed script, ended well with 0 markers; the
  error did not come back, and its cause is taken to be that edit, without
  proof.

In the flow
-----------

``make top-grt`` now runs the four trunk passes and the check after the
flow's global route, on a copy named ``5_1_clock.odb`` that goes back to
``5_1_grt.odb`` only when every pass has ended well, so the detailed route
starts from the fixed clock wires.

Not run
-------

The detailed route of the signal nets around these clock wires has not
run, so neither its markers nor the rule on a routed top are known. The
passes in the flow run at eight threads; this trial ran at three and seven.
