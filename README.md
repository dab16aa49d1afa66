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

The picture is the routed top (run 2026-12-26-top-routed), M2 to M6: the
eight partitions in two rows with their link edges outward, the spine
between them with the release counts in its middle, the west column, and the
edge strips. The routed partition alone is in `runs/eqm_link_route.png`.

**Status: not signed off.** The partition `eqm_link` is signed off:
`signoff run` passes 28 checks with the rest not applicable (run
2026-12-26-link-clock-layers, flow at commit 1347769), now with the
clock-layer ECO in `make link-eco`, which brings the project's clock-layer
rule in it to 0 by its own count (1,041 before), and `make
manufacturability` reads 0 there. The top `eqm_top` has been routed,
streamed out with the partitions' GDS and run through `signoff run` twice.
The second layout (flow at commit 14186d6, RTL of commit 486c803 with the
two-cycle release drain: clock gates at the leaves, repair after the tree
and at global route, each partition's scan ports beside its link ports)
was routed in run 2026-12-26-top-routed: the router stopped at its pass
limit with 46 markers, and the ECO stage on the routed wires was stopped
before its reroute ended, so the figures are those of the routed top
before any repair on routed wires. Against the first routed top (run
2026-12-25-top-routed) setup went from -452.8 ps on 1,814 endpoints to
-106.3 ps on 133, hold at FF from -58.8 ps to -16.1 ps; the skew through
the hierarchy grew to 129.3 ps and the clock-layer count at the top to
4,247. The figures below come from the runs named beside them (records in
`runs/`).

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
| `clk_core` skew at the port registers (signoff clocks) | 55.6 ps | 57.2 ps at SS, 6 of 1,963 port registers over (41.2 ps on the first routed top) | 2026-12-26-top-routed |
| `clk_core` skew and insertion through the hierarchy (`make clock-tree`, routed top) | 100 ps, 600 ps | skew 129.3 ps SS, 100.9 TT, 100.1 FF; insertion 545.5 ps SS (first routed top: 108.7 ps skew) | 2026-12-26-top-routed |
| flat timing, both levels (`make flat-timing`, routed top, boundary nets joined) | slack 0 at SS and FF, both modes | setup -106.3 ps at SS (136 endpoints), hold -22.4 ps at FF (49) and -2.8 ps at SS; every loaded net has parasitics | 2026-12-26-top-routed |
| SLVT share | at most 35% of cells | 8.04% of the block's cells | `make cells-and-area` on 2026-12-26-top-routed |
| manufacturability, clock layers, partition | 0 | 0 (1,041 before the clock-layer ECO) | 2026-12-26-link-clock-layers, `make manufacturability` in 2026-12-26-top-routed |
| manufacturability, padding | 0 | 0 in the partition and in the routed top | 2026-12-26-top-routed |
| manufacturability, reserved M7 tracks | 0 | 0 in the partition (no M7) and in the routed top (366,922 M7, V6 and V7 shapes) | 2026-12-26-top-routed |
| manufacturability, clock layers, top | 0 | 4,247 on the routed top, 1,532 trunk and 588 leaf nets (1,850 on the first); 65 after the trunk passes of the clock pre-route trial, before any signal route | 2026-12-26-top-routed, 2026-12-26-top-clock-preroute |
| four-state reset (`make four-state`) | no unknown control output | 0 at both levels, with the RTL of commit d28399d (Icarus could not compile the release counts before it) | 2026-12-26-top-routed |
| scan shift through every chain (`make scan-shift`) | every chain | every chain of both levels shifts through | 2026-12-26-top-routed |
| channels between partitions | at most 12 um | 10.2 um (floorplan from the partition's abstract) | 2026-12-25-top-ir-partition |
| top setup after placement repair | slack 0 | -19.35 ps (TNS -237 ps) | 2026-12-25-top-release-box |
| top ports to their registers (`make port-distance`) | limits from the port budgets | every interface within; grant ready inputs 294 um of 450 | 2026-12-25-top-release-box |
| top setup and hold after the clock tree | slack 0 | setup -43.4 ps after repair (TNS -0.48 ns); hold -2.7 ps at FF at one scan input | 2026-12-26-top-pins-cfg |
| top global route | no overflow | 0 overflow, 14.20% of resources; guides M2 208 mm, M4 358 mm, M6 136 mm; 15 failing endpoints on placement parasitics, worst -66.8 ps | 2026-12-26-top-pins-cfg |
| top detailed route | clean | 46 markers after its 15 passes (41,365 after pass 0, 2,652 after pass 3, 46 from pass 13), 33 of them in the spine; the ECO's reroute did not finish | 2026-12-26-top-routed |
| top static IR drop at the floorplan, partition abstract and 58.9 mW per partition (estimate) | 2.0% per rail (top share of 3%) | VDD 1.27%, VSS 1.23% | 2026-12-25-top-ir-partition |
| top static IR drop at the bumps (signoff ir, partitions at their own run's power) | 2.0% per rail | VDD 1.58%, VSS 1.49% | 2026-12-26-top-routed |
| `signoff run` of `eqm_link` | SIGNOFF PASS | SIGNOFF PASS, 28 checks, recorded in `runs/signoff.csv` | 2026-12-26-link-clock-layers |
| top setup and hold, routed (signoff slack) | slack 0 | setup -106.3 ps at SS (133 of 16,481 endpoints), hold -16.1 ps at FF (39); before any repair on routed wires | 2026-12-26-top-routed |
| top clock pin slew at TT (signoff clocks) | 60 ps | 102.2 ps, 21 of 7,490 pins over | 2026-12-26-top-routed |
| `signoff run` of `eqm_top` | SIGNOFF PASS | SIGNOFF FAIL, 23 passed (placement, ir, levels, structure, equiv, crossings, gatesim, mutants, power, sdc and more); failed: drc and lvs at the unfinished route's shorts; open: routing, slack, clocks, electrical, record | 2026-12-26-top-routed |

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
clone with an empty `HOME` it took 13 minutes 40 seconds on 11 cores at
commit c0e9619, and passed.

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
  bench case that fails on the first version of the change. It changed
  again in form only at commit d28399d, called for by the four-state check,
  which Icarus could not compile. Any later RTL change names the report,
  review case or failing test that calls for it.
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

- The top's SIGNOFF PASS. The second routed top (run 2026-12-26-top-routed)
  left 46 router markers after the router's 15 passes, 7 of which the
  routing check counts (5 shorts, which LVS also reports). The ECO stage
  (`make top-eco`, the partition's `route_eco.tcl`) ran on the top for the
  first time: its repair took setup to -51.4 ps on 4 endpoints and hold to
  +5.0 ps, but legalizing its 391 new cells moved 466 cells by up to 37.7
  um, under other nets' wires, and its reroute had 20,437 markers after 25
  minutes of its first pass; it was stopped, and the final stage ran by hand
  on the routed database. The ECO has to keep existing cells in place (new
  cells only into free sites, or none where there is no room) before it can
  serve the top.
- Top timing on the routed wires: setup -106.3 ps at SS on 133 endpoints,
  mostly register to clock gate, the worst from the release counts in the
  spine to a clock gate of the south strip of link 0 whose clock arrives
  136.5 ps before the launch clock; hold -16.1 ps at FF on 39 endpoints
  (`cfg_rdata` from the partitions); slew over its limit on 461 pins at SS;
  clock pin slew 102.2 ps at TT on 21 pins against 60.
- `clk_core` skew through the hierarchy: 129.3 ps at SS against 100 (100.9
  TT, 100.1 FF); insertion 545.5 ps at SS passes. The flow's estimate at the
  tree read 102.2 ps; routed, the south regions' trunk is far faster than
  the estimate that padded it. The trunk's balance has to be set on routed
  (or at least globally routed) parasitics.
- The clock-layer rule at the top: 4,247 shapes on the second routed top.
  `make top-grt` now routes the trunk nets after the global route and
  before the signal nets (`flow/eqm_top/clock_preroute.tcl`); in a trial on
  the global route of this layout its four trunk passes left 65 shapes and
  its check found no marker among the clock wires and supplies (run
  2026-12-26-top-clock-preroute). The detailed route around these wires has
  not run.
- The top was placed and its tree built against the partition views of run
  2026-12-25-link-clock-rules and signed off against those of run
  2026-12-26-link-clock-layers (same abstract); the next top run starts
  from placement.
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
  one variable driven from both `always_ff` and `assign`. Icarus also
  rejected the release counts' RTL after the two-cycle drain; commit d28399d
  changed its form (no function change), and benches, mutants and coverage
  passed again in CI.
- The partition's IR drop is 0.996% of its 1.0% share, with the worst point
  at a clock buffer in the channel between the credit RAMs.
