# Arranmore-EQM

Arranmore-EQM is the stack-link egress queue manager of a stackable switch.
For each of eight stack links it holds up to 1,024 descriptors in one queue
per peer module and class, and sends a descriptor only while its queue holds
credit that the peer has granted. Credit returns in 32-bit words on stack
headers, and the block turns buffers that the buffer manager frees into grant
words of the same format. It is built on ASAP7 for 900 MHz as eight copies of
the hardened partition `eqm_link` (one per link, 11 SRAMs each) under the top
level `eqm_top`, which holds the credit extractors, the 8x8 credit crossbar,
the release counts and the AHB-Lite register block.

![eqm_top routed](runs/eqm_top_route.png)

The picture is the routed fourth layout of the top after the ECO and the
clock-layer ECO of commit 228bcdc (run 2026-12-27-top-clock-layers), M2 to
M6: the eight
partitions in two rows with their link edges outward, the spine between
them with the release counts in its middle, the west column, and the edge
strips. The routed partition alone is in `runs/eqm_link_route.png`.

**Status: the top's RTL has changed since its signed-off layout, which
therefore no longer matches the design; the block is not signed off.**
The AHB slave now holds a core write until its own `hclk` reset could have
been seen (commit f28a962), so that a write cut by `hresetn` keeps
the old value or takes the written one. The top needs a new layout of the
whole flow and a new `signoff run`; the partition's views that the top's
flow reads were written again in run 2026-12-28-link-clock-eco. The top's
fifth layout, on the new RTL, has run to its final database (run
2026-12-29-top-fifth-layout: routed, both ECO rounds with 0 markers);
its `signoff run` has not run. The top's layout figures below are those of the RTL before that
change.

The partition `eqm_link` is SIGNOFF PASS with 28 checks on a database that
the committed flow built from an empty build folder (runs
2026-12-28-link-rebuild and 2026-12-28-link-clock-eco, flow at commit
d7283b8), with its figures recorded in `runs/signoff.csv`, and its
clock-layer rule reads 0 after the clock-layer ECO in `make link-eco`. The
top
`eqm_top`, with its eight partitions merged, was SIGNOFF PASS with 29
checks on the RTL before commit f28a962, with its figures recorded in `runs/signoff.csv` (run
2026-12-27-top-clock-layers, flow at commit 228bcdc): setup +2.0 ps at SS,
hold +4.7 ps at FF, routing, LVS and DRC clean, IR 1.58% at the bumps,
clock pin slew 53.9 ps, port-register skew 35.6 ps. It was closed on the
fourth layout (run 2026-12-27-top-fourth-layout: clock leaf nets and
trunk routed before the signal nets, 4 h 21 min of detailed route) by
the top's ECO stage in two rounds and a clock-layer ECO after them. The
first round balances the clock on the routed parasitics, takes logic off
detours, buffers long routed wires, sizes up slow drivers of partition
pins and repairs on placement estimates for the nets it changes; the
second round runs the same repairs on the first round's routed result,
extracted again, with the clock left alone, and moves port buffers that
the placer left far from their ports. The clock-layer ECO routes again,
under blockages, the clock nets that the reroute took off their layers.
The top's hand-off views (`make top-views`: GDS, LEF, Liberty for each
corner, netlist, SPEF, SDC of each mode) are built from this layout.

Three of the project's own checks on the final layouts still miss, so
the block is not released (see the open list below): `clk_core` skew
through the hierarchy (100.1 ps at SS against 100), flat timing over
both levels (setup -0.5 ps on one port path) and the clock-layer rule at
the top (35 shapes). `make signoff` has not yet run from a clean
checkout. The figures below come from the runs named beside them
(records in `runs/`).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| enqueue and dequeue rate, worst link, partition bench | at least 100% of one every two cycles | 100%, 100% | `make bench-link` |
| enqueue and dequeue rate, worst link, top bench | at least 100% | 100%, 100% | `make bench-top` |
| scheduler grant to descriptor at `deq<i>` | 6 cycles | 4 (assertion bound to the top bench at 6) | `make latency-cases` |
| credit return at `crd<i>` to queue eligible | 8 cycles | 7 (assertion bound to the top bench at 8) | `make latency-cases` |
| `crd<i>` transfer to the first edge at which the descriptor can transfer at `deq<j>`, asserted by the top bench | 15 cycles | 12 | `make bench-top`, run test=latency |
| `enq<i>` transfer to the first edge at which the descriptor can transfer at `deq<i>`, empty queue | 18 cycles | 14 | `make bench-top`, run test=latency |
| AHB access to a core register | 60 `hclk` cycles | 14; up to 25 for the first access after an `hclk` reset (a bound derived in the plan's register access path, not measured) | `make bench-top`, runs test=registers and test=ahb_reset |
| `eqm_link` cells, first synthesis | about 22,000 | 22,307 at `MODULES` 12 | 2026-12-25-link-route |
| `eqm_top` own cells, synthesis | about 15,000 (plan corrected to 35,000) | 33,111 with the two-cycle release drain (36,606 before) | 2026-12-25-release-pipeline |
| mutants, partition bench | 26 of 30, 14 of 20 in control logic | 28 of 30, 19 of 20 | 2026-12-25-mutants |
| mutants, top bench | 26 of 30, 14 of 20 in control logic | 26 of 30, 20 of 20 | 2026-12-25-release-pipeline |
| coverage, lines and branches | 90% | partition 98.97%, 98.85% (2026-12-25-mutants); top 99.48%, 99.55% | 2026-12-25-release-pipeline |
| `eqm_link` outline | at most 15,720 um2 | 143.586 x 109.35 um, 15,701 um2 | 2026-12-25-link-route |
| `eqm_link` starting utilization | 53% | 53.17% | `make cells-and-area` on 2026-12-25-link-route |
| `eqm_link` setup at SS with 5% OCV, routed (signoff) | slack 0 | +3.8 ps | 2026-12-28-link-clock-eco |
| `eqm_link` hold at FF, routed (signoff) | slack 0 | +3.4 ps | 2026-12-28-link-clock-eco |
| `eqm_link` static IR drop (signoff ir) | 1.0% per rail (partition share of 3%) | VDD 0.97%, VSS 0.996% | 2026-12-28-link-clock-eco |
| `eqm_link` clock pin slew at TT (signoff clocks) | 60 ps | 47.4 ps | 2026-12-28-link-clock-eco |
| `eqm_link` routing and LVS | clean | clean: 0 router markers, opens or shorts | 2026-12-28-link-clock-eco |
| `clk_core` skew, `eqm_link` alone (signoff) | 100 ps through the hierarchy | 73.7 ps | 2026-12-28-link-clock-eco |
| `clk_core` insertion delay, `eqm_link` alone | 600 ps through the hierarchy | at most 332 ps at SS | 2026-12-25-link-route |
| `clk_core` skew and insertion through the hierarchy, flow estimate at the top's clock tree (late arrivals, SS, placement parasitics) | 100 ps, 600 ps | spread 95.7 ps, largest 605.3 ps; top registers alone 526.1 to 593.1 ps (504.8 to 599.2 on the second layout) | 2026-12-26-top-balanced-tree |
| `clk_core` skew at the port registers (signoff clocks) | 55.6 ps | fourth layout, commit 228bcdc: 35.6 ps at SS (third layout after its ECO: 44.1 ps) | 2026-12-27-top-clock-layers |
| `clk_core` skew and insertion through the hierarchy (`make clock-tree`, routed top) | 100 ps, 600 ps | fourth layout after the ECO and clock-layer ECO of commit 228bcdc: skew 100.1 ps SS (fails by 0.1 ps), insertion 541.8 ps SS; TT and FF pass (after the ECO of 0fdb660: 99.8 ps SS, 74.7 TT, 66.1 FF, 541.5 ps; third layout after its ECO: 110.8 ps) | 2026-12-27-top-clock-layers |
| flat timing, both levels (`make flat-timing` checks, from the `make clock-tree` sessions, routed top, boundary nets joined) | slack 0 at SS and FF, both modes | fourth layout after the ECO and clock-layer ECO of commit 228bcdc: setup -0.5 ps at SS on one port path (`crd7_valid` to a top clock gate), hold +4.4 ps at FF (after the ECO of 0fdb660: -15.6 ps on 19 endpoints, 18 of them the reset paths into `u_link7`); every loaded net has parasitics | 2026-12-27-top-clock-layers |
| SLVT share | at most 35% of cells | 7.75% of the block's cells (19,226 of 248,053) on the signed-off layouts (8.04% on the second routed top) | `make cells-and-area` on 2026-12-27-top-clock-layers |
| manufacturability, clock layers, partition | 0 | 0 (1,049 before the clock-layer ECO), read by the ECO's verify pass | 2026-12-28-link-clock-eco; `make manufacturability` last ran in 2026-12-26-top-routed |
| manufacturability, padding | 0 | 0 in the partition and in the routed top | 2026-12-26-top-balanced-tree |
| manufacturability, reserved M7 tracks | 0 | 0 in the partition (no M7) and in the routed top (367,251 M7, V6 and V7 shapes) | 2026-12-26-top-balanced-tree |
| manufacturability, clock layers, top | 0 | 35 on the fourth layout after the clock-layer ECO of commit 228bcdc, all trunk, on 12 nets (177 after the ECO alone: 112 trunk, 65 leaf; 1,829 on the third layout after its ECO) | 2026-12-27-top-clock-layers |
| four-state reset (`make four-state`) | no unknown control output | 0 at both levels, with the RTL of commit d28399d (Icarus could not compile the release counts before it) | 2026-12-27-top-clock-layers |
| scan shift through every chain (`make scan-shift`) | every chain | every chain of both levels shifts through on the signed-off layouts: 36 at the top (32 through the partitions), 4 in the partition | 2026-12-27-top-clock-layers |
| channels between partitions | at most 12 um | 10.2 um (floorplan from the partition's abstract) | 2026-12-25-top-ir-partition |
| top setup after placement repair | slack 0 | -19.35 ps (TNS -237 ps) | 2026-12-25-top-release-box |
| top ports to their registers (`make port-distance`) | limits from the port budgets | every interface within; grant ready inputs 294 um of 450 | 2026-12-25-top-release-box |
| top setup and hold after the clock tree | slack 0 | setup -82.8 ps after repair (TNS -0.33 ns, 13 endpoints, 8 of them release counts to a clock-gate enable); hold +9.9 ps at FF | 2026-12-26-top-balanced-tree |
| top global route | no overflow | fourth layout: 0 overflow, 14.27% of resources; after its repair, with the tree's buffers held, -77.3 ps on 13 endpoints, hold +10.0 ps; leaf nets routed first with 0 shapes over the clock-layer rule, then the trunk with 43 (third layout: -84.1 ps on 15 endpoints, 41 trunk shapes, leaf nets left to the detailed route) | 2026-12-26-top-eco-spacing-rule |
| top detailed route | clean | fourth layout: 149 markers after its 16 passes (33,527 after pass 0, 1,446 after pass 3), 4 h 21 min at 12 threads, 25.2 GB (third layout: 50 markers, 3 h 08 min) | 2026-12-27-top-fourth-layout |
| top ECO stage (`make top-eco2`, `make top-eco`) on the routed top | clean | fourth layout, commit 228bcdc: round 1 3,792 nets routed again in 20 minutes with its extraction, round 2 339 nets in 24 minutes, clock-layer ECO 61 clock nets in 70 minutes; 0 router markers after each, 30.8 GB at the peak at 12 threads (ECO of c039ac6 in one round: 0 markers, 52 minutes) | 2026-12-27-top-clock-layers |
| top static IR drop at the floorplan, partition abstract and 58.9 mW per partition (estimate) | 2.0% per rail (top share of 3%) | VDD 1.27%, VSS 1.23% | 2026-12-25-top-ir-partition |
| top static IR drop at the bumps (signoff ir, partitions at their own run's power) | 2.0% per rail | fourth layout, commit 228bcdc: 1.58% worst, 11.0 mV (the same after the ECOs of 0fdb660, 08afa8a and 925a183; 0.42%, 0.70% on the third layout before its ECO) | 2026-12-27-top-clock-layers |
| `signoff run` of `eqm_link` | SIGNOFF PASS | SIGNOFF PASS, 28 checks, recorded in `runs/signoff.csv` | 2026-12-28-link-clock-eco |
| top setup and hold, routed (signoff slack) | slack 0 | fourth layout, commit 228bcdc: setup +2.0 ps at SS, hold +4.7 ps at FF, every corner and both modes passing (after the ECO of 0fdb660: +1.7 ps, +5.7 ps; after the first round alone, ECO of c039ac6: -13.8 ps on 18 of 16,481 endpoints) | 2026-12-27-top-clock-layers |
| top clock pin slew at TT (signoff clocks) | 60 ps | fourth layout, commit 228bcdc: 53.9 ps, the clocks check clean; port-register skew 35.6 ps (after the ECO of 337cb86: 81.2 ps on 2 of 7,490 pins) | 2026-12-27-top-clock-layers |
| top slew at SS (signoff electrical) | 320 ps | fourth layout, commit 228bcdc: no pin over; capacitance passes (after the first round alone, ECO of c039ac6: 29 pins over, worst 557.2 ps) | 2026-12-27-top-clock-layers |
| `signoff run` of `eqm_top` | SIGNOFF PASS | SIGNOFF PASS, 29 checks, recorded in `runs/signoff.csv`: fourth layout, commit 228bcdc (after the ECO of 0fdb660 alone: SIGNOFF PASS, 29 checks; the ECO of 08afa8a: SIGNOFF FAIL, 27 passed, setup -105.3 ps, 20 slew pins) | 2026-12-27-top-clock-layers |

## Test command

```
make ci
```

`make ci` is what `.ci/run` calls. It runs `signoff run --only
lock,design,bench`, `--only mutants` and `--only coverage` on both levels,
the RAM wrapper assertion case (`make ram-check-case`), the fixed-latency
assertions and their two cases (`make latency-cases`), the release remap
case (`make release-cases`), the partition's flow
through global placement with its checks (unconstrained endpoints and
unmatched constraints in each mode, macro legality, supplies), the floorplan
and scan check against the planned floorplan and its bad cases, and `signoff
run --early` on the placed partition and on the top's netlist. From a clean
clone with an empty `HOME` it took 15 minutes 35 seconds on 15 cores at
commit 975e28e, and passed; at commit 1f96196 it passed in 17 minutes 2
seconds on 15 cores (28 minutes 13 seconds on 3 cores at commit 1b7690c,
with the top's ECO running beside it); at commit f624d90 it passed in 12
minutes 55 seconds on 15 cores, at commit 954e121 in 13 minutes 4
seconds on 15 cores, and at commit 22a5557 in 18 minutes 33 seconds on 7
cores, with the partition's ECO running beside it, at commit 479828a
in 17 minutes 46 seconds on 15 cores, at commit 1d05d01 in 16 minutes
15 seconds on 7 cores, with the top's flow running beside it, and at commit
e8efae9 in 13 minutes 38 seconds on 15 cores.

`make signoff` builds both levels to GDS and their hand-off views (`make
views`: GDS, LEF, Liberty for each corner, netlist, SPEF and SDC), runs
`signoff run` on each level and the project's own checks (`make flat-timing
clock-tree scan-shift cells-and-area manufacturability four-state`, see
`doc/signoff_scripts.rst`), and ends with one verdict line for each. It takes
hours and runs outside CI. It ran to its verdict lines in run
2026-12-25-top-routed, on a build that already held both layouts.

Other targets: `make model` (the three Murphi models, outside CI), the
partition stages `make link-synth` to `make link-route`, `make link-eco`,
`make link-views`, the top stages `make top-synth`, `make top-floorplan`,
`make top-place`, `make top-cts`, `make top-grt`, `make top-route`,
`make top-eco1`, `make top-eco2` (the two rounds of repair and reroute on
the routed top), `make top-eco` (the clock-layer ECO after them), `make
top-gds` and `make top-views`,
`make scripts-tests` (the bad cases of the own checks), `make pin-orders`
(the pin orders in `doc/pins`), `make port-distance` (each top port's
distance to its registers), `make top-paths` (the failing setup paths of a
top stage by class, split into cell, wire and clock parts) and `make
top-route-summary` (guide length by layer and router markers by region).

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts
with OpenROAD and Yosys (with `read_slang`), the ASAP7 platform of the flow,
Verilator, Python 3, and `rumur` for `make model`.

## What is closed and what is open

Closed:

- Specification (`doc/plan.rst`), interface guide (`doc/interface.rst`),
  review table (`doc/design_review.rst`) and integration notes.
- Murphi models of the credit protocol and of the partition pipeline, and
  the Python reference model with its self-test.
- RTL of both levels at full size, 88 SRAMs, `MODULES` = 12, frozen at
  commit dd676d2. It has changed once since, in the top's release counts,
  whose drain now takes two cycles (merged at commit 2c1e909, run
  2026-12-25-release-pipeline, called for by the top's setup misses), with
  the plan, interface guide, design review, a third Murphi model and a new
  bench case that fails on the first version of the change. It changed
  again in form only at commit d28399d, called for by the four-state check,
  which Icarus could not compile. At commit f28a962 the top's AHB slave
  began to hold a core write until its own `hclk` reset could have been
  seen (design review case H1, bench run `ahb_reset`, whose new case fails
  on the RTL before it; run 2026-12-28-ahb-write-cut). Any later RTL change
  names the report, review case or failing test that calls for it.
- Testbenches of both levels, written from the specification, with resets
  from a random start state at their minimum lengths; both pass the mutant
  bars and 90% coverage with no exclusion.
- The project's own checks (`scripts/`), each seen to fail on its bad case.
- Pin orders of both levels (`doc/pins`), written from the partition's
  signed-off database and the top's floorplan.
- The partition `eqm_link`, built by the committed flow from an empty build
  folder to SIGNOFF PASS (runs 2026-12-28-link-rebuild and
  2026-12-28-link-clock-eco).

Open:

- The top `eqm_top` on the RTL of commit f28a962: the fifth layout has run
  to its final database and GDS (run 2026-12-29-top-fifth-layout, flow of
  commit 2e9a3ed: both ECO rounds routed with 0 markers; the clock-layer
  ECO left 54 trunk and 119 leaf shapes over the clock-layer rule, against
  35 on the fourth layout). Still to run: `signoff run` of the top with
  `--record`, the project's own checks and `make top-views`. The top's rows in `runs/signoff.csv` and
  `signoff/pending` are of the fourth layout, on the RTL before f28a962.
- `flow/eqm_top/eco.tcl` repeats about 25 lines of the partition's
  `route_eco.tcl` (the record of the cells before the ECO and the nets in
  the router's markers), and since commit 925a183 the box subtraction of
  `clock_preroute.tcl`, the wire-shape walk of `clock_layer_eco.tcl` and
  `scripts/manufacturability.tcl`, and its own walk over M1 and M2 shapes
  once more; a shared file waits for the next change to the clock
  pre-route, which restarts the top at the global route. They stay apart while the signed-off partition's
  ECO script is unchanged, since any change to it reruns the partition's
  ECO and everything after it. The top's clock-layer ECO
  (`flow/eqm_top/clock_layer_eco.tcl`) reads its procedures from
  `clock_preroute.tcl` without running that script's passes, but repeats
  its walk that tells trunk nets from leaf nets, which is top-level code
  there.
- `make signoff` has run to its verdict lines on a build that already held
  both layouts, not yet to its end from a clean checkout. From an empty
  build folder the partition takes about 2 h 40 min to its clock-layer
  ECO's end (33 minutes to the detailed route, 16 minutes of timing
  repair, 1 h 49 min in the clock-layer ECO; runs 2026-12-28-link-rebuild
  and 2026-12-28-link-clock-eco), and the top about 10 hours more, so a
  clean `make signoff` spans more than one working day of this machine.
- Scan chains: the top's stitching leaves the RTL's tie on a dangling net
  named after `scan_out[0]` to `[3]`. The flow removes such ties before
  global routing (structure passes and every chain shifts through on the
  routed top); the stitching itself is not yet changed.
- `own_module` is one register that feeds the eight extractors across the
  die.
- The fixed-latency assertions reach inside the partitions, which the
  sign-off bench may not do, so they run in `make latency-cases` and in CI,
  not in `signoff run`.
- The four-state check compiles a copy of the RTL in which the constant
  bits of unused queues become initial values, because Icarus rejects bits of
  one variable driven from both `always_ff` and `assign`. Icarus also
  rejected the release counts' RTL after the two-cycle drain; commit d28399d
  changed its form (no function change), and benches, mutants and coverage
  passed again in CI.
- The partition's IR drop is 0.996% of its 1.0% share, with the worst point
  at a clock buffer in the channel between the credit RAMs.

- The AHB slave's request waits for `reset_n` only in the case where the
  reset synchronizer loses an edge to metastability, which simulation never
  shows, so the bench would not see that term removed.
- The partition's clock-layer ECO stops its repair rounds when a round
  repeats the one two before it (commit d7283b8). That stop was checked
  only on the logs of run 2026-12-28-link-rebuild, where it finds round 6
  equal to round 4; no run has reached it yet. The partition's setup slack
  is +3.8 ps after this ECO (+15.0 ps on the earlier database).
