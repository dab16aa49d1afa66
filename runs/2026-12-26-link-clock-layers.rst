Partition: clock-layer ECO in the flow, signed off again
=======================================================

Flow at commit 1347769 (``make link-eco`` now runs the clock-layer ECO of
``flow/common/clock_layer_eco.tcl`` after the timing repair), RTL of commit
dd676d2. The run started from the routed partition of run
2026-12-25-link-clock-rules (its ``5_route.odb`` and stamps, copied into a
work folder of its own) and ran::

    make link-gds LINK_WORK=<own folder> LINK_CPUS=8-11
    make link-views LINK_WORK=<own folder> LINK_CPUS=8-11

The work folder then took the place of ``build/eqm_link``, and
``signoff run signoff/eqm_link.toml -j 7 --record`` ran on it (CPUs 8 to 14).

The ECO stage
-------------

Timing repair (``route_eco.tcl``) and every clock pass ran at four threads.
The clock passes stopped their repair rounds at the fourth, which found
nothing to route.

=========================== ======= ======= ==============================
pass                        time    peak    result
=========================== ======= ======= ==============================
timing repair and reroute   11 min          1 hold buffer, 4 nets routed again
leaf                        375 s   7.4 GB  8 leaf nets off M5 and M6
trunk 0 to 3                2,425 s 7.4 GB  1,010 shapes to 42, 47 markers at the check
repair round 0              529 s   7.3 GB  16 nets: 8 shapes, 39 markers
repair round 1              486 s   7.5 GB  7 nets: 1 shape, 36 markers
repair round 2              374 s   7.3 GB  2 nets: 0 shapes, 35 markers
repair round 3              9 s     0.6 GB  nothing to route
clean                       312 s   7.4 GB  nets named in the check's markers
verify                      134 s   7.2 GB  0 shapes, 0 router markers
=========================== ======= ======= ==============================

The clock passes took from 04:46 to 06:12, the whole make 101 minutes.
The leaf pass's and each trunk pass's own lines are in the make's log;
the rule figure of each line is the script's own count (window around the
pin's shapes).

Sign-off
--------

``signoff run`` gave SIGNOFF PASS with 28 checks passed (frozen, antenna,
rebuilt, levels, faults and record not applicable; the record was written)
in 7 minutes 32 seconds.

=============================== ====================== ======================
figure                          run 2026-12-25-link-   this run
                                clock-rules
=============================== ====================== ======================
setup at SS, worst              +17.5 ps               +15.0 ps
hold at FF, worst               +5.0 ps                +4.8 ps
IR drop (signoff ir)            0.996%                 0.996% (6.98 mV)
``clk_core`` skew (signoff)     71.4 ps                73.1 ps
``clk_core`` arrival at SS      256.0 ps               256.6 ps
clock pin slew at TT            47.0 ps                46.9 ps
router markers, DRC, LVS        0, 0, clean            0, 0, clean
wire length                     227,227 um             227,333 um
clock-layer rule (own count)    1,041                  0
=============================== ====================== ======================

The skew that signoff reads grew by 1.7 ps: the trunk now runs on M5 and M6
with via stacks at each pin, longer than the M2 to M4 jogs it had. The
abstract (LEF) and the netlist of the hand-off views are the same as
before; the Liberty views differ in their timing.

Not run
-------

``make manufacturability`` was not run on this database alone; it reads
both levels, and runs with the routed top of this session. The flat timing
of both levels with these views has not run yet.
