run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
2026-12-24-link-synth,2026-12-24,e75eb3e,eqm_link,synthesis,,,,,,3190,25071,flat; 285 clock gates after folding resets into enables (8 before)
2026-12-24-link-place,2026-12-24,e75eb3e,eqm_link,detailed placement,0.031,0.000,-0.005,,,3493,24669,slow corner with derates and uncertainty; ideal clocks; hold before repair
2026-12-24-top-synth,2026-12-24,e75eb3e,eqm_top,synthesis,,,,,,6237,50101,flat; partitions as black boxes; 8687 flops; 109 clock gates; over the 45000 size bar without buffers
2026-12-24-link-modules,2026-12-24,0d8d583,eqm_link,synthesis,,,,,,,22364,MODULES 12 (14: 23795; 16: 25071); per-queue flops only for queues that exist
2026-12-24-link-place-m12,2026-12-24,0d8d583,eqm_link,detailed placement,0.036,0.000,-0.008,,,8121,22364,MODULES 12; slow corner with derates and uncertainty; ideal clocks; hold before repair; area includes macros
2026-12-24-top-synth-m12,2026-12-24,0d8d583,eqm_top,synthesis,,,,,,,34525,MODULES 12; one-word enqueue and dequeue slices; 31901 without buffers; 6035 flops
2026-12-24-link-cts,2026-12-24,0675ef0,eqm_link,clock tree,0.001,0.000,0.010,,,8538,25654,MODULES 12; RAM clocks on own leaf buffers; placement parasitics; 2436 hold buffers; skew about 200 ps
2026-12-24-link-grt,2026-12-24,0675ef0,eqm_link,global route,-0.000,-0.000,0.010,0,,8555,25851,after repair at global route (-0.0359 before); clock leaf nets rerouted on M2-M4
2026-12-24-link-route,2026-12-24,0675ef0,eqm_link,detailed route,-0.018,-0.167,0.003,,1654,8555,25851,router stopped after two passes; RCX per corner; skew 202 ps; 5.9% SLVT
2026-12-25-mutants,2026-12-25,00bbc6a,both,mutants,,,,,,,,top 27/30 and 19/20; link 28/30 and 19/20; coverage top 99.44/99.52% link 98.97/98.85%
2026-12-24-link-outline,2026-12-24,00bbc6a,eqm_link,detailed placement,0.036,0.000,,,,8162,22312,outline fixed 143.586 x 109.35 um; PLACE_DENSITY 0.42 (placer 0.447); M5 straps every 1.08 um over RAMs; ideal clocks
2026-12-24-link-clock,2026-12-24,00bbc6a,eqm_link,clock tree,0.000,0.000,0.010,,,8546,,leaf spread 75.5 ps at SS before repair (placement parasitics); 2432 hold buffers; builder's spacing rule off clock nets before global route
2026-12-25-link-route,2026-12-25,dd676d2,eqm_link,detailed route,-0.002,-0.002,0.004,0,0,8563,26074,13 router passes in 17 min; ECO repairs no setup; RCX per corner; signoff FAIL (pin-strap shorts; clock slew at TT; 1.8 ps setup); IR 0.88%
2026-12-25-top-ir-partition,2026-12-25,00bbc6a,eqm_top,floorplan,,,,,,,36598,partition abstract 143.586x109.350; IR estimate VDD 1.27% VSS 1.23% at 58.9 mW per partition; bumps 35 um
2026-12-25-top-place,2026-12-25,00bbc6a,eqm_top,detailed placement,-0.512,-395.246,,,,,,partition Liberty; no repair
2026-12-25-top-place,2026-12-25,00bbc6a,eqm_top,clock tree,-1.088,-602.793,-0.239,,,133136,,no repair; setup skew 696 ps; global route stopped at pin access (DRT-0073)
2026-12-25-link-closure,2026-12-25,79f017a,eqm_link,detailed route,0.019,0.000,0.003,0,0,8471,24777,pins unchanged; M5 straps off the die edge; scan by clock leaf (1147+117 hold buffers); signoff FAIL only on stale rows and clock slew 87.8 ps at TT; IR 0.52%; clock-layer rule 707
2026-12-25-top-timing,2026-12-25,d2a6ffd,eqm_top,detailed placement,-0.033,-0.171,,,,,,partition Liberty; repair on worst tenth in 466 s; -0.448 before repair; own_module placed by its loads; release group 260 of 6808 cells outside its box
2026-12-25-top-timing,2026-12-25,d2a6ffd,eqm_top,clock tree,-0.254,-120.927,-0.181,,,133011,,no repair; partition trunk from the port; tree without insertion delay; partition pins 235-366 ps; top registers 414-839 ps; stock tree on the same placement -0.464
2026-12-25-link-clock-rules,2026-12-25,5608fc8,eqm_link,detailed route,0.018,0.000,0.005,0,0,8472,24775,leaves behind macros get own buffers at the tree (19 added; 5 resized); trunk nets rerouted alone on M5-M6; clock pin slew 47.0 ps at TT; clock-layer rule 596; IR 0.996%; signoff PASS with --record
2026-12-25-top-route,2026-12-25,e17fee6,eqm_top,detailed placement,-0.035,-0.180,,,,,,partition views of run 2026-12-25-link-closure; repair on the worst tenth
2026-12-25-top-route,2026-12-25,e17fee6,eqm_top,clock tree,-0.428,-94.197,-0.084,,,133048,,13 regions under one trunk with the partition pins; spread 87.8 ps; largest 658.3 ps late at SS; no repair
2026-12-25-top-route,2026-12-25,e17fee6,eqm_top,global route,,,,0,,,,0 overflow; 8353 trunk guides below M5; detailed route 56404 23715 21748 11515 9501 8873 8541 markers after passes 0 to 6; 8779 of pass 5 in the release box
2026-12-25-top-split-gates,2026-12-25,7ff811c,eqm_top,detailed placement,-0.013,-0.050,,,,,,123 clock gates split into 333 of at most 16 registers; gate clocks -80 ps until the tree
2026-12-25-top-split-gates,2026-12-25,7ff811c,eqm_top,clock tree,-0.123,-56.897,-0.084,,,,,before repair -0.145 and -128.641; setup repair stopped at pass 314; spread 96.0 ps; largest 677.7 ps; not routed
2026-12-25-top-capped,2026-12-25,e17fee6,eqm_top,detailed route,-0.793,-282.700,-0.105,,23715,,,global route of 2026-12-25-top-route; router stopped after pass 1; signoff FAIL (18 passed); IR 1.575%/1.486% at the bumps; slack from signoff at SS
2026-12-25-top-release-box,2026-12-25,ac6fc20,eqm_top,detailed placement,-0.019,-0.237,,,,,,release counts and module table in a 200 um box mid-spine; gnt7_ready 294 um from its register
2026-12-25-top-release-box,2026-12-25,ac6fc20,eqm_top,clock tree,-0.156,-150.834,-0.055,,,,,north strip from the port; south band repeated; spread 96.5 ps; largest 607.0 ps; no setup repair; 3284 hold buffers (bound 6%)
2026-12-25-top-release-box,2026-12-25,f61f9bb,eqm_top,global route,,,,0,,,,M2 0.45 and M3 0.1 adjustment; 15.4% of resources; M2 guides 225 mm (was 357); release box M2 72.9% of tracks (old box 106.3%)
2026-12-25-top-release-box,2026-12-25,f61f9bb,eqm_top,detailed route,-0.408,-337.500,-0.055,,31169,,,markers 31169 after pass 0 and 8292 after pass 1; killed for memory in pass 2; figures from a copy stopped after pass 0 and run through signoff without drc; IR 1.577%/1.487%; all 36 scan chains shift
2026-12-25-top-routed,2026-12-25,2c1df2c,eqm_top,clock tree,-0.183,-192.953,-0.059,,,,,end caps on every row; spread 106.0 ps; largest 607.2 ps; no setup repair; 3830 hold buffers (bound 6%); hold repair stalled at the AHB inputs
2026-12-25-top-routed,2026-12-25,2c1df2c,eqm_top,global route,,,,0,,,,15.3% of resources; guides M2 225 mm M4 394 mm M6 146 mm
2026-12-25-top-routed,2026-12-25,2c1df2c,eqm_top,detailed route,-0.453,-398.400,-0.059,,2,,,49 passes in 2 h 9 min; 2 markers from pass 9 on (net19426 at u_link2's west edge); signoff FAIL 22 passed; IR 1.58%/1.49%; all 36 scan chains shift
2026-12-25-release-pipeline,2026-12-25,083e4ac,eqm_top,clock tree,-0.198,-8.133,-0.058,,,,,two-cycle release drain; 191 endpoints before placement repair (1755 before the change); 163 failing after the tree; spread 113.4 ps; largest 624.7 ps; 3414 hold buffers (bound 6%)
2026-12-25-release-pipeline,2026-12-25,3dc0bae,eqm_top,global route,,,,0,,,,14.4% of resources; 1042 mm of guides (1119 mm before the change); not routed in detail
2026-12-25-top-clock-gates,2026-12-25,6c2df77,eqm_top,clock tree,-0.141,-1.643,0.007,,,,,492 of 501 gates drive their registers directly (1097 delay buffers); 33 failing endpoints (163 before); 3652 hold buffers with the HB cells; spread 119.2 ps; largest 633.5 ps
2026-12-25-top-clock-gates,2026-12-25,6c2df77,eqm_top,global route,-0.087,,,0,,,,14.45% of resources; repair at global route from -253.6 to -86.8 ps (34 endpoints); slack is the repair's own figure
2026-12-26-top-pins-cfg,2026-12-26,14186d6,eqm_top,detailed placement,-0.006,-0.020,,,,,,partition scan ports at the link edges; configuration word registers mid-spine
2026-12-26-top-pins-cfg,2026-12-26,14186d6,eqm_top,clock tree,-0.043,-0.483,-0.003,,,,,spread 102.2 ps; largest 607.0 ps; hold stuck at one scan input
2026-12-26-top-pins-cfg,2026-12-26,14186d6,eqm_top,global route,-0.053,,,0,,,,14.20% of resources; repair's own slack; top-paths on 5_1_grt.odb 15 failing endpoints worst -66.8 ps
2026-12-26-top-pins-cfg,2026-12-26,14186d6,eqm_top,detailed route,,,,,46,,,killed for memory in pass 16 (stubborn tiles; 17 to 47 GB) after 3 h 45 min; 46 markers from pass 13; no routed database
2026-12-26-link-clock-layers,2026-12-26,1347769,eqm_link,clock-layer ECO and sign-off,0.015,0.000,0.005,,0,,,make link-eco end to end (101 min); clock-layer rule 0 (1041); signoff PASS 28 checks recorded; skew 73.1 ps
2026-12-26-top-routed,2026-12-26,14186d6,eqm_top,detailed route,,,,,46,,,15 passes in 3 h 26 min at 8 threads; 19.0 GB; 33 markers in the spine
2026-12-26-top-routed,2026-12-26,14186d6,eqm_top,ECO (stopped),-0.051,-0.164,0.005,,,,,repair's own figures; 466 cells moved up to 37.7 um; reroute at 20437 markers after 25 min; stopped
2026-12-26-top-routed,2026-12-26,14186d6,eqm_top,sign-off on the routed wires,-0.106,-3.61,-0.016,,7,,,no repair on routed wires; 133 setup and 39 hold endpoints; skew 129.3 ps; clock-layer rule 4247 at the top
2026-12-26-top-clock-preroute,2026-12-26,c2fead3,eqm_top,clock pre-route trial,,,,,0,,,four trunk passes on the global route of 14186d6; 65 shapes over the clock-layer rule; check pass ends on a Tcl error
2026-12-26-top-balanced-tree,2026-12-26,de20848,eqm_top,clock tree,-0.0828,-0.326,0.0099,,,133151,,top registers 526.1-593.1 ps late slow est; 11 repeaters; 57 leaf delay buffers
2026-12-26-top-balanced-tree,2026-12-26,de20848,eqm_top,global route and clock pre-route,-0.0841,-0.616,0.0100,0,0,,,14.27% of resources; 41 trunk shapes over the clock-layer rule after the trunk passes
2026-12-26-top-balanced-tree,2026-12-26,de20848,eqm_top,detailed route,,,,,50,,,16 passes in 3 h 08 min at 12 threads; 21.5 GB; 24 markers in the spine x 350-400
2026-12-26-top-balanced-tree,2026-12-26,de20848,eqm_top,sign-off on the routed wires (no ECO),-0.1235,-1.17,,,6,,,33 setup endpoints; hold passes; skew 134.6 ps SS and 95.3 TT (make clock-tree); clock pin slew 79.2 ps on 5 pins
2026-12-26-top-eco-spacing-rule,2026-12-26,8bb51b1,eqm_top,ECO probe on the third layout,,,,,6,,,router's first step with nothing changed: 6 markers with the clock spacing rule off; 6001 in 30% of the die with it on
2026-12-26-top-eco-spacing-rule,2026-12-26,8bb51b1,eqm_top,ECO trial on the third layout (6 threads),-0.0434,,0.0050,,4032,,,setup and hold after repair on extracted wires and estimates; markers after the first router step; stopped in the first repair step (DRT-1231) and for memory
2026-12-26-top-eco-spacing-rule,2026-12-26,6c2635e,eqm_top,global route and clock pre-route (fourth layout),-0.0773,-0.588,0.0100,0,0,,,1666 tree buffers held through the repair; leaf pass 0 markers and 0 rule breaks; 43 trunk shapes over the rule; trunk passes 2061/2162/1540/1162 s
2026-12-26-top-eco-spacing-rule,2026-12-26,cfbbb25,eqm_top,ECO on the third layout (12 threads),,,,,0,,,router markers after 6 repair steps (DRT-1231 stopped the first and the next went on); no net without wires; 26 min; 30.8 GB
2026-12-26-top-eco-spacing-rule,2026-12-26,cfbbb25,eqm_top,sign-off after the ECO (third layout),-0.0629,-0.366,-0.0021,,0,,,24 passed; routing and LVS clean; 10 setup endpoints; skew 110.8 ps SS (make clock-tree); clock pin slew 82.2 ps on 2 pins; 101 slew pins; clock-layer rule 1829
2026-12-27-top-fourth-layout,2026-12-27,570fe09,eqm_top,detailed route (fourth layout),-0.1183,-1.1508,-0.0038,,149,,,16 passes (33527 markers after pass 0); 4 h 21 min at 12 threads; 25.2 GB; timing from the ECO's log on the flow's extraction; clock spread 97.5 ps through the hierarchy (late slow)
2026-12-27-top-fourth-layout,2026-12-27,925a183,eqm_top,ECO (fourth layout),-0.0432,,0.0100,,1,,,setup and hold after repair on extracted wires and estimates; 187 buffers on long routed wires; 3563 nets routed again; 1 M2 short left after 12 repair steps; 45 min; 31.8 GB
2026-12-27-top-fourth-layout,2026-12-27,925a183,eqm_top,sign-off after the ECO (fourth layout),-0.1061,-0.3216,-0.0012,,4,,,slack clocks electrical open; routing 4 shorts and 3 corner-spacing; lvs 4 shorts; skew 100.1 ps SS (make clock-tree); clock pin slew 81.3 ps on 2 pins; 49 slew pins; clock-layer rule 135; flat setup -125.1 ps
2026-12-27-top-fourth-layout,2026-12-27,337cb86,eqm_top,ECO again and sign-off --only (fourth layout),-0.0682,-0.2537,-0.0013,,0,,,long-wire buffer after the driver's size; clock wires freed for the reroute; 0 router markers; routing and LVS clean; 49 slew pins; skew 100.2 ps SS; flat setup -88.9 ps; clock-layer rule 249
2026-12-27-top-eco-detours,2026-12-27,c039ac6,eqm_top,ECO (fourth layout),,,0.0100,,0,,,detours on 4 paths (6 cells moved; 2 copied; 22 buffers out); 334 long-wire buffers ahead of the repairs; placement estimates for changed nets; no setup miss left on estimates; 3784 nets routed again; 52 min; 31.5 GB
2026-12-27-top-eco-detours,2026-12-27,c039ac6,eqm_top,sign-off --only after the ECO (fourth layout),-0.0138,-0.1337,0.0045,,0,,,slack and electrical open; clocks routing lvs clean; 29 slew pins; skew 99.1 ps SS (make clock-tree passes); flat setup -31.9 ps; clock-layer rule 500
2026-12-27-top-eco-detours,2026-12-27,08afa8a,eqm_top,ECO with repair margins 20 ps and 20% (fourth layout),,,0.0100,,0,,,265 repair_design buffers; 5346 nets routed again; 62 min; 31.4 GB
2026-12-27-top-eco-detours,2026-12-27,08afa8a,eqm_top,sign-off after the ECO with margins (fourth layout),-0.1053,-0.5228,0.0050,,0,,,SIGNOFF FAIL 27 passed (DRC and IR 1.58% pass); open slack and electrical (20 slew pins); skew 98.4 ps SS; flat setup -105.3 ps; clock-layer rule 301; margins set back to 0 in 81d028d
2026-12-27-top-eco-rounds,2026-12-27,22dd91b,eqm_top,ECO round 1 (fourth layout),-0.0145,-0.1309,0.0044,,0,,,same code for round 1 in every later commit; repair steps from offset -10; 3784 nets routed again; 27 min; 31.1 GB; figures after its reroute and extraction
2026-12-27-top-eco-rounds,2026-12-27,17fcce2,eqm_top,ECO round 2 with 5 ps margins (fourth layout),,,,,0,,,clock steps and detours off; 37 cells changed; 263 nets routed again; 20 min
2026-12-27-top-eco-rounds,2026-12-27,17fcce2,eqm_top,sign-off --record stopped in its DRC (fourth layout),-0.0028,-0.0028,,,,,,slack (1 endpoint) and electrical (5 scan-port slew pins) open; every other finished check passed; run stopped with the own checks
2026-12-27-top-eco-rounds,2026-12-27,0fdb660,eqm_top,ECO round 2 with port buffers and 10 ps setup margin (fourth layout),,,0.0057,,0,,,8 port buffers moved; 51 cells changed; 343 nets routed again; 18 min
2026-12-27-top-eco-rounds,2026-12-27,0fdb660,eqm_top,sign-off --record (fourth layout),0.0017,0,0.0057,,0,,,SIGNOFF PASS 29 checks; IR 1.58%; clock pin slew 53.9 ps; port skew 35.7 ps; clock-tree 99.8 ps SS; flat setup -15.6 ps (reset into u_link7); clock-layer rule 177
2026-12-27-top-clock-layers,2026-12-27,228bcdc,eqm_top,ECO rounds 1 and 2 (fourth layout),,,0.0053,,0,,,partition pin driver place11715 to BUFx6f; round 1 3792 nets routed again in 20 min; round 2 339 nets in 24 min (three DRT-1231 stops); 30.8 GB
2026-12-27-top-clock-layers,2026-12-27,228bcdc,eqm_top,clock-layer ECO (fourth layout),,,,,0,,,leaf pass 12 nets; trunk rounds 45 (54 markers; not kept) 37 10 (10 markers; not kept) 11 1; rule 176 to 35 shapes; 70 min; 25.2 GB
2026-12-27-top-clock-layers,2026-12-27,228bcdc,eqm_top,sign-off --record (fourth layout),0.0020,0,0.0047,,0,,,SIGNOFF PASS 29 checks; IR 1.58%; clock pin slew 53.9 ps; port skew 35.6 ps; clock-tree 100.1 ps SS (fails by 0.1); flat setup -0.5 ps (port path crd7_valid); clock-layer rule 35
2026-12-27-top-clock-layers,2026-12-27,245729c,eqm_top,trial: ECO with the early-leaf rule at 90 ps and clock-layer ECO (fourth layout),-0.0215,,,,0,,,six clock-gate leaves raised; no DRT-1231 stop; clock-tree 95.0 ps SS passes; sign-off slack fails (gnt4_ready to _54633__clone1 ENA; 2 endpoints); flat -40.2 ps; clock-layer rule 42; taken back at 5a8732c
2026-12-28-ahb-write-cut,2026-12-28,f28a962,eqm_top,RTL and bench,,,,,,,,AHB slave holds a core write to the fourth data edge; ahb_reset fails on 40 first-cycle cuts before and passes after; core access 14 hclk cycles (11 before); enqueue latency read 14 after the bench fix (10 before)
2026-12-28-link-rebuild,2026-12-28,8021034,eqm_link,clock-layer ECO (clean build folder),,,,,1,,,synthesis to route 33 min; clock-layer rule 1010 to 0 shapes; verify left 1 short between trunk nets _21172_ and _21174_ on M5 (FLW-0963) after 3 h 31 min; eight DRT-1231 stops stepped over
2026-12-28-link-clock-eco,2026-12-28,d7283b8,eqm_link,clock-layer ECO and sign-off,0.004,0.000,0.003,,0,,,make link-eco from the 5_4_eco database of run 2026-12-28-link-rebuild in 1 h 49 min; odd repair round routed _21174_ again and the short went; verify 0 markers; clock-layer rule 0 (1049); signoff PASS 28 checks recorded; skew 73.7 ps
2026-12-29-top-fifth-layout,2026-12-29,d7283b8,eqm_top,global route and clock pre-route,-0.046,,0.010,0,,,,RTL of f28a962 on the partition views of 2026-12-28-link-clock-eco; floorplan to global route 3 h 23 min; 0 overflow; clock pre-route 0 markers with 61 trunk shapes over the rule; detailed route started and not finished in this session
2026-12-29-top-fifth-layout,2026-12-29,2e9a3ed,eqm_top,detailed route ECO rounds clock-layer ECO and final (fifth layout),-0.0246,,0.0073,,0,,,route 3 h 13 min ending with 195 markers; ECO round 1 0 markers; round 2 0 markers (slack -24.6 ps setup and +7.3 ps hold read on round 1's extraction); clock-layer rule 54 trunk and 119 leaf shapes left (leaf pass not kept with 7 markers)
2026-12-29-top-fifth-layout,2026-12-29,324e5f6,eqm_top,clock-layer stages closing ECO and sign-off (fifth layout),0.0072,0.000,0.0011,,0,7355.5,,second clock-layer stage 173 to 59 shapes; closing ECO 2 signal 2 clock 2 gate-delay and 1 hold buffers with 0 markers; signoff PASS 29 checks recorded; flat timing +4.2 ps and +1.1 ps; clock tree 98.6 ps; clock-layer rule 60
2026-12-29-top-clock-repair,2026-12-29,34fdcba,eqm_top,clock layer repair and sign-off (fifth layout),0.0067,,0.0012,,5,,,repair rounds 1 to 3 took the clock-layer rule from 60 to 34 shapes (0 leaf); signoff FAIL: one short between two clock nets and four corner-spacing errors (routing and LVS) and two pins at 328.6 ps (electrical); flow set back to the signed-off layout
