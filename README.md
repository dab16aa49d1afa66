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

![eqm_link routed](runs/eqm_link_route.png)

The picture is the routed partition (run 2026-12-25-link-clock-rules), M2 to M6:
the descriptor and link RAM row on the link edge at the top, the queue-state
and credit RAMs on the spine edge, and the M5 straps over the RAMs.

**Status: not signed off.** The RTL is frozen at commit dd676d2. The
partition `eqm_link` is signed off: `signoff run` passes all 28 of its
checks, and the run is recorded (run 2026-12-25-link-clock-rules, flow at
commit 5608fc8). The project's clock-layer rule is still broken in it. The
top is placed and its clock tree is built and balanced against the
partitions (spread 88 ps, but 658 ps of insertion against 600), and it
routes globally with no overflow. Its detailed route was still running when
this commit was made, so the top has not been streamed out or run through
`signoff run`, and the block as a whole is not signed off. The figures below
come from the runs named beside them (records in `runs/`). The top's routing
run used the flow of commit e17fee6. The flow at commit 7ff811c splits the
clock gates after placement, and has been run through the clock tree only
(run 2026-12-25-top-split-gates).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| enqueue and dequeue rate, worst link, partition bench | at least 100% of one every two cycles | 100%, 100% | `make bench-link` |
| enqueue and dequeue rate, worst link, top bench | at least 100% | 100%, 100% | `make bench-top` |
| scheduler grant to descriptor at `deq<i>` | 6 cycles | 4 (probe inside the top, not in the committed bench) | 2026-12-25-mutants |
| credit return at `crd<i>` to queue eligible | 8 cycles | 6 or 7 (probe inside the top, not in the committed bench) | 2026-12-25-mutants |
| `crd<i>` to descriptor at `deq<j>`, asserted by the top bench | 15 cycles | 12 | `make bench-top`, run test=latency |
| enqueue to descriptor, empty queue | 18 cycles | 10 | `make bench-top`, run test=latency |
| AHB access to a core register | 60 `hclk` cycles | 11 | `make bench-top`, run test=registers |
| `eqm_link` cells, first synthesis | about 22,000 | 22,307 at `MODULES` 12 | 2026-12-25-link-route |
| `eqm_top` own cells, synthesis | about 15,000 (plan corrected to 35,000) | 36,606 after the freeze changes | top synthesis at 00bbc6a |
| mutants, partition bench | 26 of 30, 14 of 20 in control logic | 28 of 30, 19 of 20 | 2026-12-25-mutants |
| mutants, top bench | 26 of 30, 14 of 20 in control logic | 27 of 30, 19 of 20 | 2026-12-25-mutants |
| coverage, lines and branches | 90% | partition 98.97%, 98.85%; top 99.44%, 99.52% | 2026-12-25-mutants |
| `eqm_link` outline | at most 15,720 um2 | 143.586 x 109.35 um, 15,701 um2 | 2026-12-25-link-route |
| `eqm_link` starting utilization | 53% | 53.17% | `make cells-and-area` on 2026-12-25-link-route |
| `eqm_link` setup at SS with 5% OCV, routed (signoff) | slack 0 | +17.5 ps | 2026-12-25-link-clock-rules |
| `eqm_link` hold at FF, routed (signoff) | slack 0 | +5.0 ps (1,241 hold cells) | 2026-12-25-link-clock-rules |
| `eqm_link` static IR drop (signoff ir) | 1.0% per rail (partition share of 3%) | VDD 0.974%, VSS 0.996% | 2026-12-25-link-clock-rules |
| `eqm_link` clock pin slew at TT (signoff clocks) | 60 ps | 47.0 ps, 0 of 3,750 pins over | 2026-12-25-link-clock-rules |
| `eqm_link` routing and LVS | clean | clean: 0 router markers, opens or shorts | 2026-12-25-link-clock-rules |
| `clk_core` skew, `eqm_link` alone (signoff) | 100 ps through the hierarchy | 64 ps (clock tree paths of its slow view 202.7 to 284.5 ps) | 2026-12-25-link-closure, 2026-12-25-link-clock-rules |
| `clk_core` insertion delay, `eqm_link` alone | 600 ps through the hierarchy | at most 332 ps at SS | 2026-12-25-link-route |
| `clk_core` skew and insertion through the hierarchy, flow estimate at the top's clock tree (late arrivals, SS, placement parasitics) | 100 ps, 600 ps | spread 87.8 ps, largest 658.3 ps | 2026-12-25-top-route |
| `clk_core` skew and insertion through the hierarchy (`make clock-tree`) | 100 ps, 600 ps | not run: the top's detailed route had not ended at this commit | |
| flat timing, both levels (`make flat-timing`) | slack 0 at SS and FF, both modes | not run: the top is not routed | |
| SLVT share | at most 35% of cells | 7.3% of the partition's cells | `make cells-and-area` on 2026-12-25-link-closure |
| manufacturability, clock layers | 0 | 596 in the partition: 576 trunk segments below M5 (via stacks at trunk pins, 364 under 0.5 um) and 20 leaf shapes above M4 | 2026-12-25-link-clock-rules |
| manufacturability, padding | 0 | 0 in the partition | 2026-12-25-link-closure |
| manufacturability, reserved M7 tracks | 0 | 0 in the partition (no M7); the top is not routed | 2026-12-25-link-closure |
| four-state reset (`make four-state`) | no unknown control output | 0 at both levels | `make four-state` at f6d70ea |
| scan shift through every chain (`make scan-shift`) | every chain | partition: all four chains (937 and 938 flops) shift through; top not routed | `make scan-shift` on 2026-12-25-link-closure |
| channels between partitions | at most 12 um | 10.2 um (floorplan from the partition's abstract) | 2026-12-25-top-ir-partition |
| top setup after placement repair | slack 0 | -32.65 ps (TNS -171 ps) | 2026-12-25-top-timing |
| top setup and hold after the clock tree, no repair | slack 0 | -428.3 ps (1,687 endpoints), hold -83.6 ps | 2026-12-25-top-route |
| top global route | no overflow | 0 overflow, 13.2% of resources | 2026-12-25-top-route |
| top static IR drop at the floorplan, partition abstract and 58.9 mW per partition (estimate) | 2.0% per rail (top share of 3%) | VDD 1.27%, VSS 1.23% | 2026-12-25-top-ir-partition |
| `signoff run` of `eqm_link` | SIGNOFF PASS | SIGNOFF PASS, 28 checks, recorded in `runs/signoff.csv` | 2026-12-25-link-clock-rules |
| `signoff run` of `eqm_top` | SIGNOFF PASS | not run: the top's detailed route had not ended at this commit | 2026-12-25-top-route |

## Test command

```
make ci
```

`make ci` is what `.ci/run` calls. It runs `signoff run --only
lock,design,bench`, `--only mutants` and `--only coverage` on both levels,
the RAM wrapper assertion case (`make ram-check-case`), the partition's flow
through global placement with its checks (unconstrained endpoints and
unmatched constraints in each mode, macro legality, supplies), the floorplan
and scan check against the planned floorplan and its bad cases, and `signoff
run --early` on the placed partition and on the top's netlist. From a clean
clone with an empty `HOME` it took 15 minutes 20 seconds on 15 cores at
commit fcf9ad9.

`make signoff` builds both levels to GDS and their hand-off views (`make
views`: GDS, LEF, Liberty for each corner, netlist, SPEF and SDC), runs
`signoff run` on each level and the project's own checks (`make flat-timing
clock-tree scan-shift cells-and-area manufacturability four-state`, see
`doc/signoff_scripts.rst`), and ends with one verdict line for each. It takes
hours and runs outside CI. It has not yet run end to end, because the top's
detailed route had not ended at this commit.

Other targets: `make model` (the two Murphi models, outside CI), the
partition stages `make link-synth` to `make link-route`, `make link-eco`,
`make link-views`, the top stages `make top-synth`, `make top-floorplan`,
`make top-place`, `make top-cts`, `make top-grt`, `make top-route` and
`make top-gds`,
`make scripts-tests` (the bad cases of the own checks), `make pin-orders`
(the pin orders in `doc/pins`).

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
  commit dd676d2. Any later RTL change names the report, review case or
  failing test that calls for it.
- Testbenches of both levels, written from the specification, with resets
  from a random start state at their minimum lengths; both pass the mutant
  bars and 90% coverage with no exclusion.
- The partition `eqm_link`: SIGNOFF PASS with the run recorded (run
  2026-12-25-link-clock-rules, commit 5608fc8), and its hand-off views
  (`make link-views`).
- The project's own checks (`scripts/`), each seen to fail on its bad case.
- Pin orders of both levels (`doc/pins`), written from the partition's
  signed-off database and the top's floorplan.

Open:

- The top's detailed route, GDS with the partitions merged, and its
  `signoff run`. The router had ended seven passes (56,404 markers after
  the first, 8,541 after the seventh) when this commit was made, and 8,779
  of the 8,873 markers of pass 5 lie in the spine between x = 100 and
  200 um, in the box of the release counts through which the spine's wires
  from the west edge pass. Flat
  timing, skew through the hierarchy, the top's scan shift and the
  manufacturability report of the top wait for it.
- Top timing after the clock tree: repair is off in this pass because it did
  not converge. Setup misses by up to 428 ps on clock gate enables that the
  `gnt<i>_ready` inputs drive through logic in the middle of the spine, and
  by up to 99 ps on 1,634 register paths; hold misses by up to 84 ps.
- Insertion delay through the hierarchy: 658 ps at SS (late) against 600 ps.
  One strip region with a 71-register clock gate sets the pace, and the
  partition's own tree spans 82 ps of the 100 ps skew budget.
- The clock-layer rule: 596 shapes in the partition, nearly all via stacks
  at trunk pins that step outside the one-row window, and 8,353 guides of
  top trunk nets below M5.
- `own_module` is one register that feeds the eight extractors across the
  die.
- The two fixed latencies are checked only combined by the committed bench,
  since a queue that turns eligible shows at the ports only by its dequeue.
- The four-state check compiles a copy of the RTL in which the constant
  bits of unused queues become initial values, because Icarus rejects bits of
  one variable driven from both `always_ff` and `assign`.
- The partition's IR drop is 0.996% of its 1.0% share, with the worst point
  at a clock buffer in the channel between the credit RAMs.
