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

The picture is the routed top (run 2026-12-25-top-routed), M2 to M6: the
eight partitions in two rows with their link edges outward, the spine
between them with the release counts in its middle, the west column, and the
edge strips. The routed partition alone is in `runs/eqm_link_route.png`.

**Status: not signed off.** The partition `eqm_link` is signed off:
`signoff run` passes 28 checks with the rest not applicable (run
2026-12-26-link-clock-layers, flow at commit 1347769), now with the
clock-layer ECO in `make link-eco`, which brings the project's clock-layer
rule in it to 0 by its own count (1,041 before). The top `eqm_top` has been routed to the end for the first time,
streamed out with the partitions' GDS and run through `make signoff` (run
2026-12-25-top-routed, flow at commit 2c1df2c, RTL of commit dd676d2): the
router left 2 markers, and `signoff run` of the top gives SIGNOFF FAIL with
22 checks passed, DRC, LVS, taps and IR at the bumps among them, and
routing, slack (setup -452.8 ps at SS, hold -58.8 ps at FF), clocks,
electrical and the record open. A new layout of the top, with the
two-cycle release drain, clock gates at the leaves, repair after the tree
and at global route, and each partition's scan ports beside its link ports
(runs 2026-12-25-top-clock-gates and 2026-12-26-top-pins-cfg, flow at
commit 14186d6), reaches global route with 15 failing endpoints on
placement parasitics, worst -66.8 ps. Its detailed route came down to 46
markers by pass 13 and was then killed for memory in the router's first
stubborn-tiles pass (17 to 47 GB), leaving no routed database, so it has no
routed figure yet; the router now stops before those passes. The figures below come from the
runs named beside them (records in `runs/`); the top's routed figures come
from run 2026-12-25-top-routed unless a row says otherwise.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| enqueue and dequeue rate, worst link, partition bench | at least 100% of one every two cycles | 100%, 100% | `make bench-link` |
| enqueue and dequeue rate, worst link, top bench | at least 100% | 100%, 100% | `make bench-top` |
| scheduler grant to descriptor at `deq<i>` | 6 cycles | 4 (assertion bound to the top bench at 6) | `make latency-cases` |
| credit return at `crd<i>` to queue eligible | 8 cycles | 7 (assertion bound to the top bench at 8) | `make latency-cases` |
| `crd<i>` to descriptor at `deq<j>`, asserted by the top bench | 15 cycles | 12 | `make bench-top`, run test=latency |
| enqueue to descriptor, empty queue | 18 cycles | 10 | `make bench-top`, run test=latency |
| AHB access to a core register | 60 `hclk` cycles | 11 | `make bench-top`, run test=registers |
| `eqm_link` cells, first synthesis | about 22,000 | 22,307 at `MODULES` 12 | 2026-12-25-link-route |
| `eqm_top` own cells, synthesis | about 15,000 (plan corrected to 35,000) | 33,111 with the two-cycle release drain (36,606 before) | 2026-12-25-release-pipeline |
| mutants, partition bench | 26 of 30, 14 of 20 in control logic | 28 of 30, 19 of 20 | 2026-12-25-mutants |
| mutants, top bench | 26 of 30, 14 of 20 in control logic | 26 of 30, 20 of 20 | 2026-12-25-release-pipeline |
| coverage, lines and branches | 90% | partition 98.97%, 98.85% (2026-12-25-mutants); top 99.48%, 99.55% | 2026-12-25-release-pipeline |
| `eqm_link` outline | at most 15,720 um2 | 143.586 x 109.35 um, 15,701 um2 | 2026-12-25-link-route |
| `eqm_link` starting utilization | 53% | 53.17% | `make cells-and-area` on 2026-12-25-link-route |
| `eqm_link` setup at SS with 5% OCV, routed (signoff) | slack 0 | +15.0 ps | 2026-12-26-link-clock-layers |
| `eqm_link` hold at FF, routed (signoff) | slack 0 | +4.8 ps | 2026-12-26-link-clock-layers |
| `eqm_link` static IR drop (signoff ir) | 1.0% per rail (partition share of 3%) | VDD 0.974%, VSS 0.996% | 2026-12-26-link-clock-layers |
| `eqm_link` clock pin slew at TT (signoff clocks) | 60 ps | 46.9 ps, 0 of 3,750 pins over | 2026-12-26-link-clock-layers |
| `eqm_link` routing and LVS | clean | clean: 0 router markers, opens or shorts | 2026-12-26-link-clock-layers |
| `clk_core` skew, `eqm_link` alone (signoff) | 100 ps through the hierarchy | 73.1 ps (71.4 ps before the clock-layer ECO) | 2026-12-26-link-clock-layers |
| `clk_core` insertion delay, `eqm_link` alone | 600 ps through the hierarchy | at most 332 ps at SS | 2026-12-25-link-route |
| `clk_core` skew and insertion through the hierarchy, flow estimate at the top's clock tree (late arrivals, SS, placement parasitics) | 100 ps, 600 ps | spread 96.5 ps, largest 607.0 ps | 2026-12-25-top-release-box |
| `clk_core` skew at the port registers (signoff clocks) | 55.6 ps | 41.2 ps | 2026-12-25-top-routed |
| `clk_core` skew and insertion through the hierarchy (`make clock-tree`, routed top) | 100 ps, 600 ps | skew 108.7 ps SS, 91.4 TT, 90.5 FF; insertion 549.0 ps SS | 2026-12-25-top-routed |
| flat timing, both levels (`make flat-timing`, routed top, boundary nets joined) | slack 0 at SS and FF, both modes | func: setup -468.3 ps at SS, hold -37.3 ps at SS and -58.8 ps at FF; shift: setup +840.8 ps; every loaded net has parasitics | 2026-12-25-top-routed |
| SLVT share | at most 35% of cells | 7.3% of the partition's cells | `make cells-and-area` on 2026-12-25-link-closure |
| manufacturability, clock layers, partition | 0 | 0 by the clock-layer ECO's own count at its verify pass (1,041 before); `make manufacturability` not yet run on it | 2026-12-26-link-clock-layers |
| manufacturability, padding | 0 | 0 in the partition and in the routed top | 2026-12-25-top-routed |
| manufacturability, reserved M7 tracks | 0 | 0 in the partition (no M7) and in the routed top (367,079 M7, V6 and V7 shapes) | 2026-12-25-top-routed |
| manufacturability, clock layers, top | 0 | 1,850 on the routed top | 2026-12-25-top-routed |
| four-state reset (`make four-state`) | no unknown control output | 0 at both levels | 2026-12-25-top-routed |
| scan shift through every chain (`make scan-shift`) | every chain | all 4 chains of the partition and all 36 of the top shift through | 2026-12-25-top-routed |
| channels between partitions | at most 12 um | 10.2 um (floorplan from the partition's abstract) | 2026-12-25-top-ir-partition |
| top setup after placement repair | slack 0 | -19.35 ps (TNS -237 ps) | 2026-12-25-top-release-box |
| top ports to their registers (`make port-distance`) | limits from the port budgets | every interface within; grant ready inputs 294 um of 450 | 2026-12-25-top-release-box |
| top setup and hold after the clock tree | slack 0 | setup -43.4 ps after repair (TNS -0.48 ns); hold -2.7 ps at FF at one scan input | 2026-12-26-top-pins-cfg |
| top global route | no overflow | 0 overflow, 14.20% of resources; guides M2 208 mm, M4 358 mm, M6 136 mm; 15 failing endpoints on placement parasitics, worst -66.8 ps | 2026-12-26-top-pins-cfg |
| top detailed route | clean | 2 markers after 49 passes (29,589 after pass 0, 825 after pass 3, 2 from pass 9): one M6 wire at the west edge of `u_link2` | 2026-12-25-top-routed |
| top static IR drop at the floorplan, partition abstract and 58.9 mW per partition (estimate) | 2.0% per rail (top share of 3%) | VDD 1.27%, VSS 1.23% | 2026-12-25-top-ir-partition |
| top static IR drop at the bumps (signoff ir, partitions at 59.2 mW of their own run) | 2.0% per rail | VDD 1.58%, VSS 1.49% | 2026-12-25-top-routed |
| `signoff run` of `eqm_link` | SIGNOFF PASS | SIGNOFF PASS, 28 checks, recorded in `runs/signoff.csv` | 2026-12-26-link-clock-layers |
| top setup and hold, routed (signoff slack) | slack 0 | setup -452.8 ps at SS (1,814 of 15,131 endpoints), hold -58.8 ps at FF (678) | 2026-12-25-top-routed |
| top clock pin slew at TT (signoff clocks) | 60 ps | 116.0 ps, 16 of 6,877 pins over | 2026-12-25-top-routed |
| `signoff run` of `eqm_top` | SIGNOFF PASS | SIGNOFF FAIL, 22 passed (drc, lvs, placement, ir, structure, equiv, crossings, gatesim, power, sdc and more); open: routing, slack, clocks, electrical, record | 2026-12-25-top-routed |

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
clone with an empty `HOME` it took 13 minutes 23 seconds on 11 cores at
commit dd369f6, and passed.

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
`make top-eco` (repair and reroute on the routed top) and `make top-gds`,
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
  bench case that fails on the first version of the change. Any later RTL
  change names the report, review case or failing test that calls for it.
- Testbenches of both levels, written from the specification, with resets
  from a random start state at their minimum lengths; both pass the mutant
  bars and 90% coverage with no exclusion.
- The partition `eqm_link`: SIGNOFF PASS with the run recorded (run
  2026-12-26-link-clock-layers, commit 1347769), and its hand-off views
  (`make link-views`).
- The project's own checks (`scripts/`), each seen to fail on its bad case.
- Pin orders of both levels (`doc/pins`), written from the partition's
  signed-off database and the top's floorplan.

Open:

- The top's SIGNOFF PASS. Its first full route (run
  2026-12-25-top-routed) left 2 router markers, one M6 wire of `net19426`
  against the west edge of `u_link2`, which the router kept from its ninth
  pass to its last. The router now stops after 24 passes, and an ECO stage
  (`make top-eco`, the partition's `route_eco.tcl`) repairs setup and hold
  on the extracted wires and routes the changed and marked nets again.
- Top timing: setup misses by 452.8 ps at SS on the routed top of run
  2026-12-25-top-routed (1,814 endpoints), which has the RTL before the
  two-cycle release drain and had no repair after the clock tree or after
  routing. Since then, with the same flow, the drain alone left 163 failing
  endpoints after the tree (run 2026-12-25-release-pipeline). Clock gates
  that drive their registers directly behind delay buffers, and setup repair
  after the tree and at global route, left 33 (run
  2026-12-25-top-clock-gates). With each partition's scan ports beside its
  link ports and the configuration registers in the middle of the spine,
  15 endpoints fail at global route, worst -66.8 ps on placement parasitics
  (run 2026-12-26-top-pins-cfg). That layout's detailed route was killed for
  memory after 3 h 45 min, in its 16th pass with 46 markers, so every routed
  figure here is from the old run.
- Hold misses by 58.8 ps at FF on the old routed top, first at the AHB
  inputs, where hold repair with BUFx2 alone stalled. With the kit's delay
  cells allowed in the repair after the tree, hold at FF ends at -2.7 ps on
  one scan input after the tree (run 2026-12-26-top-pins-cfg).
- Electrical: 1,040 slew misses at SS, mostly on scan inputs at the end of
  long chain wires; clock pin slew up to 116 ps at TT on 16 pins against 60.
- `clk_core` skew through the hierarchy: 108.7 ps at SS against 100 (91.4
  TT, 90.5 FF); insertion 549.0 ps at SS passes, while the flow's estimate
  at the tree read 607.2 ps.
- The clock-layer rule at the top: 1,850 shapes on the routed top of run
  2026-12-25-top-routed. In the partition, `make link-eco` now routes the
  clock nets again on the routed database with M2 to M4 blocked outside the
  pin windows, and the rule reads 0 there by the ECO's own count (run
  2026-12-26-link-clock-layers); `make manufacturability` has not yet read
  that database. At the top, `flow/eqm_top/clock_preroute.tcl` is to route
  the clock nets before the signal nets; it is not yet part of the flow
  (see the runs of this session).
- `make signoff` has run to its verdict lines on a build that already held
  both layouts, not yet from a clean checkout.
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
  one variable driven from both `always_ff` and `assign`.
- The partition's IR drop is 0.996% of its 1.0% share, with the worst point
  at a clock buffer in the channel between the credit RAMs.
