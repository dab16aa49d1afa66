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

The picture is the routed fifth layout of the top after its ECO stages
(run 2026-12-29-top-fifth-layout, flow at commit 324e5f6), M2 to M6: the
eight partitions in two rows with their link edges outward, the spine
between them with the release counts in its middle, the west column, and
the edge strips. The routed partition alone is in
`runs/eqm_link_route.png`.

**Status: both levels are SIGNOFF PASS on the current RTL; one target of
the requirements, the clock-layer rule at the top, still misses (60
shapes), so the block is not released.**

The partition `eqm_link` is SIGNOFF PASS with 28 checks on a database that
the committed flow built from an empty build folder (runs
2026-12-28-link-rebuild and 2026-12-28-link-clock-eco, flow at commit
d7283b8), and its clock-layer rule reads 0 after the clock-layer ECO in
`make link-eco`. The top `eqm_top`, with its eight partitions merged, is
SIGNOFF PASS with 29 checks on the fifth layout, on the RTL of commit
f28a962 (run 2026-12-29-top-fifth-layout, flow at commit 324e5f6): setup
+7.2 ps at SS, hold +1.1 ps at FF, electrical, clocks, routing, LVS and
DRC clean. Both levels' figures are recorded in `runs/signoff.csv`.

The top was closed by its ECO stages on the routed database. The first
ECO round balances the clock on the routed parasitics, takes logic off
detours, buffers long routed wires, sizes up slow drivers of partition
pins and repairs on placement estimates for the nets it changes; the
second round runs the same repairs on the first round's routed result,
extracted again, with the clock left alone, and moves port buffers that
the placer left far from their ports. The clock-layer ECO routes again,
under blockages, the clock nets that the reroutes took off their layers,
in a first stage and a second one that retries the leaf nets without
those of earlier router markers. The closing ECO buffers the few pins
still over a slew limit, delays the clock of clock gates whose enable is
within 10 ps of failing, repairs hold and routes only what it changed.
The top's hand-off views (`make top-views`: GDS, LEF, Liberty for each
corner, netlist, SPEF, SDC of each mode) are built from this layout.

The project's own checks on the final layouts pass except the
clock-layer rule at the top (see the open list below): flat timing over
both levels (setup +4.2 ps at SS, hold +1.1 ps at FF), `clk_core` skew
through the hierarchy 98.6 ps (limit 100), scan shift through every
chain, four-state reset, padding and reserved M7 tracks. `make signoff`
has not yet run from a clean checkout. The figures below come from the
runs named beside them (records in `runs/`).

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
| `clk_core` skew at the port registers (signoff clocks) | 55.6 ps | fifth layout, commit 324e5f6: 30.8 ps at SS (fourth layout: 35.6 ps) | 2026-12-29-top-fifth-layout |
| `clk_core` skew and insertion through the hierarchy (`make clock-tree`, routed top) | 100 ps, 600 ps | fifth layout after its ECO stages, commit 324e5f6: skew 98.6 ps at SS, insertion 536.6 ps at SS; TT and FF pass (fourth layout: 100.1 ps at SS, failing by 0.1 ps) | 2026-12-29-top-fifth-layout |
| flat timing, both levels (`make flat-timing` checks, from the `make clock-tree` sessions, routed top, boundary nets joined) | slack 0 at SS and FF, both modes | fifth layout after its ECO stages, commit 324e5f6: setup +4.2 ps at SS (inside `u_link5`), hold +1.1 ps at FF; every loaded net has parasitics (before the closing ECO's gate delays: setup -5.6 ps on the enable of `_54170__clone1`; fourth layout: -0.5 ps) | 2026-12-29-top-fifth-layout |
| SLVT share | at most 35% of cells | 7.86% of the block's cells (19,457 of 247,601) on the signed-off layouts (fourth layout: 7.75%) | `make cells-and-area` on 2026-12-29-top-fifth-layout |
| manufacturability, clock layers, partition | 0 | 0 (1,049 before the clock-layer ECO) | `make manufacturability` on 2026-12-29-top-fifth-layout |
| manufacturability, padding | 0 | 0 in the partition (7,960 padded cells) and in the routed top (14,624) | `make manufacturability` on 2026-12-29-top-fifth-layout |
| manufacturability, reserved M7 tracks | 0 | 0 in the partition (no M7) and in the routed top (366,655 M7, V6 and V7 shapes) | `make manufacturability` on 2026-12-29-top-fifth-layout |
| manufacturability, clock layers, top | 0 | 60 on the fifth layout after its ECO stages, commit 324e5f6: 53 trunk shapes on 28 nets, 7 leaf shapes on one net (173 after the first clock-layer stage: 54 trunk, 119 leaf; fourth layout: 35); the clock layer repair of commit 34fdcba reached 34 trunk shapes and 0 leaf shapes on a layout that failed sign-off, and is not in the flow | 2026-12-29-top-fifth-layout, 2026-12-29-top-clock-repair |
| four-state reset (`make four-state`) | no unknown control output | 0 at both levels, RTL of commit f28a962 | 2026-12-29-top-fifth-layout |
| scan shift through every chain (`make scan-shift`) | every chain | every chain of both levels shifts through on the signed-off layouts: 36 at the top (32 through the partitions), 4 in the partition | 2026-12-29-top-fifth-layout |
| channels between partitions | at most 12 um | 10.2 um (floorplan from the partition's abstract) | 2026-12-25-top-ir-partition |
| top setup after placement repair | slack 0 | -19.35 ps (TNS -237 ps) | 2026-12-25-top-release-box |
| top ports to their registers (`make port-distance`) | limits from the port budgets | every interface within; grant ready inputs 294 um of 450 | 2026-12-25-top-release-box |
| top setup and hold after the clock tree | slack 0 | setup -82.8 ps after repair (TNS -0.33 ns, 13 endpoints, 8 of them release counts to a clock-gate enable); hold +9.9 ps at FF | 2026-12-26-top-balanced-tree |
| top global route | no overflow | fifth layout: 0 overflow on every layer, 1,018,058 um of guides; after its repair (522 buffers), setup -151.3 ps to -46.0 ps on 8 endpoints, hold +10.0 ps; leaf nets routed first with 0 shapes over the clock-layer rule, then the trunk with 61 (fourth layout: 0 overflow, -77.3 ps on 13 endpoints, 43 trunk shapes) | 2026-12-29-top-fifth-layout |
| top detailed route | clean | fifth layout: 195 markers after its 12 passes (33,641 after pass 0, 1,912 after pass 3), 3 h 13 min at 12 threads, left to the ECO rounds (fourth layout: 149 markers after 16 passes, 4 h 21 min) | 2026-12-29-top-fifth-layout |
| top ECO stages (`make top-eco1`, `make top-eco2`, `make top-eco`) on the routed top | clean | fifth layout, commit 324e5f6: round 1 6,451 markers after its first step and 0 after step 5; round 2 1,438 and 0 after step 2; clock-layer stages 0 markers in every kept pass, 173 shapes over the rule down to 59; closing ECO 59 nets, 0 markers, then 60 shapes over the rule (fourth layout: 0 markers after each stage, 35 shapes) | 2026-12-29-top-fifth-layout |
| top static IR drop at the floorplan, partition abstract and 58.9 mW per partition (estimate) | 2.0% per rail (top share of 3%) | VDD 1.27%, VSS 1.23% | 2026-12-25-top-ir-partition |
| top static IR drop at the bumps (signoff ir, partitions at their own run's power) | 2.0% per rail | fifth layout, commit 324e5f6: VDD 1.58% (11.0 mV), VSS 1.49% (fourth layout: 1.58%) | 2026-12-29-top-fifth-layout |
| `signoff run` of `eqm_link` | SIGNOFF PASS | SIGNOFF PASS, 28 checks, recorded in `runs/signoff.csv` | 2026-12-28-link-clock-eco |
| top setup and hold, routed (signoff slack) | slack 0 | fifth layout, commit 324e5f6: setup +7.2 ps at SS, hold +1.1 ps at FF (a scan input under a clock buffer of the closing ECO), every corner and both modes passing (before the closing ECO's gate delays: setup -5.6 ps on one clock-gate enable; fourth layout: +2.0 ps, +4.7 ps) | 2026-12-29-top-fifth-layout |
| top clock pin slew at TT (signoff clocks) | 60 ps | fifth layout, commit 324e5f6: 59.9 ps, the clocks check clean (before the closing ECO: 70.6 ps on 2 of 7,509 pins; fourth layout: 53.9 ps) | 2026-12-29-top-fifth-layout |
| top slew at SS (signoff electrical) | 320 ps | fifth layout, commit 324e5f6: no pin over, worst 293.3 ps; capacitance passes (before the closing ECO: 353.9 ps on one pin) | 2026-12-29-top-fifth-layout |
| `signoff run` of `eqm_top` | SIGNOFF PASS | SIGNOFF PASS, 29 checks, recorded in `runs/signoff.csv`: fifth layout, commit 324e5f6 (fourth layout, on the RTL before f28a962: SIGNOFF PASS, 29 checks) | 2026-12-29-top-fifth-layout |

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
15 seconds on 7 cores, with the top's flow running beside it, at commit
e8efae9 in 13 minutes 38 seconds on 15 cores, at commit ac87eef in 14
minutes 1 second on 15 cores, and at commit 48b6378 in 14 minutes 47
seconds on 15 cores.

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
the routed top), `make top-eco` (the clock-layer ECO's two stages and
the closing ECO after them), `make top-gds` and `make top-views`,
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
- The top `eqm_top` on the RTL of commit f28a962: SIGNOFF PASS on its
  fifth layout, flow at commit 324e5f6, with flat timing, the clock tree
  through the hierarchy, scan shift, cells and area, four-state reset and
  its hand-off views (run 2026-12-29-top-fifth-layout).

Open:

- The clock-layer rule at the top: 60 shapes on the fifth layout (53
  trunk shapes on 28 nets and 7 leaf shapes on
  `clknet_1_0__leaf__28909_`). The clock-layer ECO's trunk rounds open a
  hole of the rule's full window at each pin, so the windows of two close
  pins of one net (a delay buffer's output and the next buffer's input)
  meet, and the router joins them below M5 in neither window; 14 nets
  and the leaf net kept older wires because their passes left markers.
  The clock layer repair stage of commit 34fdcba
  (`flow/eqm_top/clock_layer_repair.tcl`, `make top-repair` at that
  commit) routes these nets again with smaller holes cut apart between
  close pins, taking the signal wires off a failed net's pins on its
  next try. It reached 34 trunk shapes on 14 nets and 0 leaf shapes, but
  its layout failed sign-off on a short between two clock nets (a
  restored old wire across a new one, which the stage does not check),
  four corner-spacing errors and two pins at 328.6 ps against 320 (run
  2026-12-29-top-clock-repair). The flow was set back to the signed-off
  layout, and the script stays in the tree outside the build.
- The top's margins are thin: hold +1.1 ps at FF in sign-off and in the
  flat session (the closing ECO repairs hold without margin on estimates),
  and clock pin slew 59.9 ps at TT against 60 at
  `g_link[7].g_mid.u_enq_mid.rst_n`, which the closing ECO read at 63.4 ps
  at slow, under its limit of 65.
- The closing ECO's clock limit is set at slow (65 ps) from one pin read
  both at slow by the flow and at TT by sign-off, since the ECO reads no
  TT corner.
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
  there. The clock layer repair script, outside the build, repeats the
  pre-route's hole cutting and its wire decoder. The closing ECO
  (`flow/eqm_top/close_eco.tcl`) reads its
  procedures from `eco.tcl` the same way, but repeats about 30 lines of its
  top-level code (the legalization of new cells, the check for nets left
  without wires and the database's end), since any change to `eco.tcl`
  reruns both ECO rounds.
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
