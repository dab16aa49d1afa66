Top: the ECO in two rounds
==========================

This run made the top's ECO a stage in two rounds and ran it on the
fourth layout's routed database (``5_route.odb`` of run
2026-12-27-top-fourth-layout and its extraction), as the run before it
did (run 2026-12-27-top-eco-detours). Nothing before the ECO was run
again.

Why a second round
------------------

After the ECO of commit c039ac6 sign-off read setup -13.8 ps at SS on 18
endpoints and slew over on 29 pins, where the ECO's repairs had left
none. The repairs time each net that they make on a placement estimate,
a straight line, and its route then goes round the partitions. Margins
for that gap made it worse (run 2026-12-27-top-eco-detours). The second
round runs the same steps again on the first round's routed result,
extracted again (``flow/eqm_top/eco_extract.tcl``), so that what the
first reroute moved is judged on routed wires, and the round changes far
fewer nets. Each round is a stage of its own (``make top-eco1`` writes
``5_5_eco.odb``; ``make top-eco`` the second round's ``6_1_fill.odb``),
and the second round's settings sit in a section of the config of their
own (``TOP_ECO2_SETTINGS``), so that a change there runs only the second
round again.

The repair steps of the router now start at an offset of -10 gcells:
the steps at offsets 0 and -5 had stopped on DRT-1231 in every ECO on
this layout, at the same two flop pins, after 17 and 2 minutes of work.
The first round now takes 27 minutes with its extraction (52 before).

Trials of the second round
--------------------------

Each trial ran the second round on the same first round (commit 22dd91b's
first round and every later one are the same code for the first round;
its figures repeat exactly at 12 threads):

- first round: before the ECO setup -118.3 ps, hold -3.8 ps at FF; the
  clock, detour and long-wire steps as in the run before; 611 cells
  legalized, 3,784 nets routed again; 6,372 markers after the router's
  first step, then 136, 19, 2, 1, 1 and 0; 27 minutes, 31.1 GB at the
  peak. Its routed result, extracted again, reads setup -14.5 ps at SS
  (TNS -130.9 ps; the release class to ``drain_word``, the register
  block's ``link_rdata``, the crossbar's ``update_link[3]`` to the clock
  gate ``_54665_``), hold +4.4 ps at FF;
- second round as the first (commit 22dd91b): its clock-slew step resized
  64 routed leaf drivers, whose nets the resizer then timed on placement
  estimates (setup -32.1 ps at the start of the setup repair, where the
  routed wires read -12.3), and the setup repair's buffer removal stopped
  on GRT-0703, a pin off the first round's global route. The second round
  now leaves the clock as the first round left it (clock balance, clock
  slew and useful skew off), and its setup repair neither removes buffers
  nor clones gates (a cloned clock gate makes a new clock net);
- second trial (commit 5dc51fa): the detour step's estimate of a moved
  net stopped the session with a segmentation fault in the estimator
  (``computeAverageCutResistance``); a probe showed the same command
  stopping on any net with a port or partition pin. The second round now
  leaves out the detours;
- third trial (commit 17fcce2, setup and hold margins 5 ps): 23 long-wire
  buffers, ``repair_design`` on 4 nets, setup repair on 23 endpoints (20
  cells sized, 2 buffers, one pin swap) to +5.6 ps on estimates, one hold
  buffer; 37 cells changed, 263 nets routed again, 683 markers after the
  first step, 0 after four repair steps; 20 minutes with its extraction.

Sign-off of the third trial (``signoff run signoff/eqm_top.toml
--record``, CPUs 0 to 11), stopped during its DRC check: every other
check that had ended passed (routing, LVS, IR, clocks, gatesim, mutants,
rtl, equiv, crossings and the rest) but two:

- slack: setup -2.8 ps at SS on 1 of 16,481 endpoints (the register
  block's ``link_target[2]`` to ``link_rdata[3]``); hold passes;
- electrical: slew over 320 ps on 5 pins, worst 353.8 ps at
  ``output1874/Y``, each at a scan port's buffer: ``scan_in[19]``,
  ``scan_in[31]``, ``scan_in[35]``, ``scan_out[9]``, ``scan_out[29]``,
  whose buffers the placer put beside the chain's first or last register
  in the spine, 121 um from their ports at the die's edge.

The long-wire step leaves port nets alone, and the repairs cannot buffer
a net that a port drives or loads. A new step of the second round
(``TOP_ECO_PORT_SLEW``, 290 ps) moves each buffer of a port net whose pin
at the port's side is over that slew to the middle of the port net's
route, at the long-wire buffer's size (BUFx6f), so that the long wire is
split into two halves, each with a strong driver; the two nets keep their
routed parasitics until the reroute, since the estimator's command stops
on nets with port pins. On the third trial's result it moved 8 buffers
(3 scan inputs, 5 scan outputs). The second round's setup margin rose
to 10 ps for the drift of 8.4 ps on the ``link_rdata`` path.

The sign-off run of the third trial was stopped by mistake: the project's
own checks beside it (``make manufacturability``) found the ECO's inputs
changed by the commit of the port step, ran the ECO again and removed the
databases that they were to judge; that run and the sign-off run were
stopped, and their figures beyond those above are not used.

The ECO at commit 0fdb660
-------------------------

``make top-eco1`` and ``make top-eco`` (``TOP_CPUS=0-11``, routers at 12
threads), then ``make top-final``:

- first round: the same figures as above to the last marker (the code of
  the first round did not change); 24 minutes with its extraction;
- second round: the first round's routed result read setup -14.5 ps and
  hold +4.4 ps; 23 long-wire buffers; 8 port buffers moved to the middle
  of their port nets (``scan_in[19]``, ``scan_in[31]``, ``scan_in[35]``,
  ``scan_out[9]``, ``scan_out[10]``, ``scan_out[18]``, ``scan_out[25]``,
  ``scan_out[29]``; 295.2 to 353.8 ps), which took hold to -8.8 ps at FF
  on estimates; ``repair_design`` on 4 nets; setup repair at 10 ps of
  margin on 29 endpoints (25 cells sized, 4 buffers, one pin swap); hold
  repair one buffer, +5.7 ps; 51 cells changed, 343 nets routed again,
  875 markers after the router's first step; repair steps 0 (offset -10)
  and 1 (offset 0) stopped on DRT-1231 at flop pins of the release box
  (``u_release.pending[2][295]`` SE, ``u_release.pending[0][462]`` SI),
  then 1 and 0 markers; 18 minutes with its extraction, 32.1 GB at the
  peak;
- final database, SPEF and GDS in 2 minutes.

Sign-off
--------

``signoff run signoff/eqm_top.toml --record -j 10`` on CPUs 0 to 11, with
the partition's directory of run 2026-12-26-link-clock-layers beside it:

``SIGNOFF PASS eqm_top: 29 passed; not applicable: frozen, antenna,
rebuilt, faults, record``

============== ==========================================================
check          figure
============== ==========================================================
slack          setup +1.7 ps at SS (func), hold +5.7 ps at FF; setup
               +131.0 ps at TT, +179.4 ps at FF; shift mode +728.5 ps
electrical     no pin over 320 ps of slew, no capacitance over its limit
clocks         clock pin slew 53.9 ps at TT (limit 60); skew of the
               level's registers 76.3 ps; port-register skew 35.7 ps
routing        clean; wire 944,949 um (M2 226,192; M3 180,840; M4
               346,702; M5 42,078; M6 148,038; M7 1,099)
lvs            clean (traced to the cells' pins; the partitions traced to
               their pins)
drc            0 judged markers on 396 of the die's 1,980 windows
ir             1.58% at the bumps (11.0 mV) against 2.0%, the partitions
               at their own run's power
power          487.9 mW, 7.6 mW of it in the top's clock
levels, goals  pass
============== ==========================================================

``--record`` wrote the top's 18 figures to ``runs/signoff.csv``; the
record check has no earlier row of the top to compare them with.

Own checks (``make clock-tree manufacturability flat-timing``, CPUs 12 to
14, on the same database):

- ``make clock-tree``: passes. Skew through the hierarchy 99.8 ps at SS,
  74.7 at TT, 66.1 at FF; insertion 541.5 ps at SS.
- ``make manufacturability``: clock-layer rule 177 shapes at the top (112
  trunk, 65 leaf; 301 after the ECO of 08afa8a, 249 after the ECO of
  337cb86); padding and the reserved M7 tracks 0 at both levels.
- ``make flat-timing``: setup -15.6 ps at SS (func) on 19 endpoints; hold
  +4.4 ps at FF (inside ``u_link1``). The worst path runs from the top's
  reset register ``g_link[7].g_mid.u_enq_mid.rst_n`` into the reset tree
  of partition ``u_link7``: a BUFx2 at the top drives the partition's
  reset pin at 223.5 ps of slew, and the partition's own input buffer then
  takes 141.6 ps; the partition's timing view, which the top's ECO and
  sign-off read, does not charge that slew: its setup constraint on
  ``rst_n`` is one scalar per edge (343.8 ps rise, 356.8 ps fall at SS),
  with no index on the pin's transition. The check names only its
  worst path; the same flat session run again with a list of every
  failing endpoint put 18 of the 19 in ``u_link7`` (its enqueue and
  dequeue counters, -15.6 to -0.05 ps, and one clock gate, -2.4 ps) and
  the 19th at the enable of the top's clock gate ``_54689__clone1`` (-0.9
  ps).

Then ``make scan-shift cells-and-area four-state`` on the same databases
(CPUs 0 to 14, after the sign-off run): all three pass. Every chain shifts
through, 36 at the top (32 of them through the partitions) and 4 in the
partition; SLVT cells are 7.75% of the block's (19,228 of 248,054); no
control output is unknown after either reset, at either level.

Trunk shapes over the clock-layer rule, read on the layout of the ECO of
c039ac6 (117 then): 115 of them lie within 0.04 to 1.3 um of a pin of
their net, just beyond the window of one row height that the rule
allows, most at the delay buffers (BUFx4f) of the clock gates in the
spine, whose pins lie close together; two lie 19 and 25 um from any pin.

Open after this run
-------------------

- Flat timing: the reset paths into ``u_link7`` (-15.6 ps). A slew limit
  at the partitions' pins in the top's ECO, matching the slew at which
  the partition's view was written, would let its repairs size that
  driver.
- The clock-layer rule at the top: 177 shapes.
- Repair steps still stop on DRT-1231 at flop pins of the release box in
  the second round (``u_release.pending[2][295]`` SE at offset -10, the
  first round's ``u_release.pending[0][462]`` SI at offset 0), about 6
  minutes of lost work.
