eqm_link clock rules: leaves behind macros, trunk nets on M5 and M6
===================================================================

This run takes the partition of run 2026-12-25-link-closure through the
clock tree, routing and the hand-off views again (``make link-views
LINK_WORK=build/eqm_link_next LINK_CPUS=8-14``, OpenROAD 26Q2), to close
the two clock items that it left open: the clock pin slew at TT and the
clock-layer rule of the manufacturability report. The work folder started
as a copy of that run's folder, and the flow restarted at global placement.
The RTL, netlist, outline, pins and macro rows are unchanged.

Clock pin slew
--------------

The 21 slow pins all hang on ``clknet_1_1__leaf__21189_``. Its BUFx8 sits
at (108.3, 16.5) um in the 10 um channel between the two credit RAMs, and
eight of its ten flops lie east of ``u_credit.g_bank[1]`` (x = 110.1 to
118.5 um, y = 1.1 to 29.1 um). The RAMs block M1 to M4, so the leaf, which
is routed on M2 to M4, went west, north past the top of the RAM, east and
back south. Its routed wire was 120 um, 67 um of it on M2, and the path to
the far flops was about 73 um against 30 um straight. Read on that run's
own parasitics in an OpenROAD session, the slew at those flops was 95.1 ps
at SS and 87.8 ps at TT.

``clock_leaf_slew.tcl`` missed it for two reasons. Its Steiner estimate
runs straight across the RAM. And its ``set_wire_rc -clock -layer M3``
reaches no leaf net at all, because the timer gives the clock wire values
only to nets that reach no register clock pin, so the leaves were estimated
with the platform's signal values. On the clock tree database of the
closure run the far pins read::

    set_wire_rc -clock -layer M3   slew 48.9 ps, 54.8 ps
    set_wire_rc -clock -layer M1   slew 48.9 ps, 54.8 ps
    set_wire_rc -signal -layer M2  slew 54.3 ps, 65.4 ps

The script now sets the signal values to M2 across and M3 up and down for
the check, and restores the platform's values afterwards. Before the slew
rounds it finds the pins that lie behind a macro, that is where both
L-shaped wires from the leaf buffer need more than 10 um to go round the
macros in their way. Such pins get a sibling buffer among them on the same
parent net, and a leaf whose pins are all behind a macro gets its buffer
moved among them. The rounds then split or resize the slow leaves as
before, with two changes. A box on a RAM is the pin's own, not the RAM's
centre, and the leaf of one RAM's clock pins is resized, never split (see
Earlier attempts)::

    Clock leaf slew: 8 of 10 pins of clknet_1_1__leaf__21189_ lie behind a macro and move to clknet_leaf_3
    Clock leaf slew: every pin of clknet_2_0_0__21201_ lies behind a macro, and clkbuf_2_0_0__21201_ moves among them
    Clock leaf slew: 4 of 680 leaf nets over 55 ps at slow (M2 and M3 estimate), worst 69.0 ps
    Clock leaf slew: 1 of 681 leaf nets over 55 ps at slow (M2 and M3 estimate), worst 57.4 ps
    Clock leaf slew: still over: clknet_2_1_0__21201_
    Clock leaf slew: 19 leaf buffers added, 5 resized

Global routing now also estimates the slew at every register and RAM clock
pin on the leaf guides, at SS::

    Clock layers: leaf clock pin slew at slow on the guides 54.5 ps at u_credit.input_value[15]$_SDFFE_PN0N_/CLK, 0 pins over 55 ps

The same passes and estimate, run in an OpenROAD session of their own on
the closure run's global route database, gave 124.5 ps at the
``dequeue_balance`` flops, whose routed slew was 95.1 ps. The estimate
reads high, but it sees the detours.

Clock layers
------------

The report's clock-layer count on the closure database was 707 shapes: 682
segments of trunk nets on M2 to M4 (768.6 um in all, 90 of them 2 um or
longer) and 25 shapes of leaf nets on M5, M6, V4 and V5. Only 126 of the
682 were on the 80 trunk nets that feed clock gates. The other 556 were on
trunk nets that feed buffers alone, which did get the clock range in the
first global routing pass, but whose guides still held M4 beside some pins
(1,912 trunk guides on M4 against 1,785 on M1).

``post_global_route.tcl`` now routes every trunk net again, alone, with
both layer ranges at M5-M6, so that M2 to M4 have no capacity and keep only
the via stacks at the pins. The leaf pass follows as before. The router
keeps the nets of one pass on its list for the next, so the trunk nets are
marked special while the leaves are routed, which makes the router pass
them over, and the mark is taken off afterwards. ``clock_guides.tcl`` then
stops the flow on any trunk guide below M5 or leaf guide above M4 that
holds none of the net's pins::

    Clock layers: trunk guides before, by layer: M1 1801 M2 1806 M3 1798 M4 1916 M5 2840 M6 1033
    Clock guides: 0 trunk guides below M5 and 0 leaf guides above M4 away from a pin, 0 clock nets without guides

``make link-check-clock-guides`` runs the check on the global route, where
it passes, and on the case ``clock_guides_off_pin``, which adds one M4
guide to ``clk_core`` and one M5 guide to a leaf and must fail::

    [ERROR FLW-0941] 1 trunk guides below M5 and 1 leaf guides above M4 lie away from the nets' pins

The rule is still broken after detailed routing (see Results). The long
trunk runs below M5 are gone, and what remains is the via stacks at the M1
pins of the buffers and clock gates. A stack must cross M2 to M4 at every
trunk pin, and the rule passes it within one row height (0.27 um) of the
cell, so a stack straight above its pin is not counted. Most counted pieces
are shorter than 0.5 um and end 0.3 to 0.5 um from the cell, where the
router put the stack elsewhere in the pin's routing cell (0.57 um). 175 of
them are at cells under or within 0.3 um of an M5 strap, where the stack
cannot reach M5 straight above the pin and must step past the strap.
Whether each of those could stay inside the window was not measured, so no
part of the count is shown to be unavoidable by construction.

Earlier attempts
----------------

The first routed database of this run had clean routing, LVS and timing
(setup +14.6 ps, hold +0.9 ps at sign-off), 0 of 3,750 clock pins over 60
ps at TT, and 620 clock-layer shapes. Sign-off
(``build/signoff/eqm_link-next2``) failed IR::

    fail drop/VDD: 1.0159 % (at most 1), 7.11 mV at clkbuf_leaf_20 (108.648, 26.73)

The slew rounds had split the leaf of ``u_credit.g_bank[1]``, whose rclk and
wclk hang on ``clkbuf_ram_1``, and put the sibling beside it in the channel
between the credit RAMs, where the closure run already had its worst drop
(0.51% at ``clkbuf_ram_1``). A leaf of one RAM's pins is now resized
instead, and the run was repeated from the clock tree. That database passed
IR and the clock checks, but sign-off (``build/signoff/eqm_link-next3``)
failed one capacitance limit::

    fail capacitance/func/FF: 1 pins over; worst _22032_/Y 24.14 fF (at most 23.04)

``_22032_`` is an AOI21x1 with ten loads. Its routed load was under the
limit in the global route's estimate, and the ECO stage repaired only hold.
``route_eco.tcl`` now runs ``repair_design`` on the extracted wires before
the timing repair, and the run was repeated from the ECO stage::

    [INFO RSZ-0036] Found 1 capacitance violations.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.

Results
-------

The router ended clean after 7 passes in 17 minutes 22 seconds (9,093
markers after the first, 1,048 after the second). The ECO stage added one
buffer for capacitance and one for hold, and routed their four nets again,
clean after two passes::

    link routed, before the ECO: setup at slow WNS 17.5 ps, TNS 0.0 ps
    link routed, before the ECO: hold at fast WNS 1.5 ps, TNS 0.0 ps
    link final: setup at slow WNS 17.5 ps, TNS 0.0 ps
    link final: hold at fast WNS 5.0 ps, TNS 0.0 ps

The new abstract (``views/eqm_link.lef``) is byte for byte the same as the
closure run's, so the pins, their layers and positions, the supply pins and
the outline are unchanged. The Liberty views differ.

The clock pin slews below were read on each run's own parasitics in an
OpenROAD session, over the 3,750 register clock pins. The clock-layer
figures come from ``make manufacturability`` on copies of each run's
``6_final.odb`` (``SCRIPTS_LINK_DB``, with the top's floorplan database as
``SCRIPTS_TOP_DB``, ``SCRIPTS_WORK=build/scripts/clock-rules-before`` and
``clock-rules-final``).

==================================== ==================== ==================
figure                               run 2026-12-25-      this run
                                     link-closure
==================================== ==================== ==================
setup WNS at SS (flow, final)        +19.3 ps             +17.5 ps
hold WNS at FF (flow, final)         +2.7 ps              +5.0 ps
setup, hold (sign-off)               +19.3 ps, +2.9 ps    +17.5 ps, +5.0 ps
clock pin slew at TT, worst          87.8 ps, 21 over 60  47.0 ps, 0 over 60
clock pin slew at SS, worst          95.1 ps              49.8 ps
clock pin slew at TT (sign-off)      87.8 ps, 21 pins     47.0 ps, 0 pins
leaf buffers added, resized (tree)   4, 3                 19, 5
leaf nets                            666                  681
leaf arrival spread at SS (tree)     80.6 ps              81.3 ps
hold buffers (tree, global route)    1,147, 117           1,110, 130
hold instances in the netlist        1,265                1,241
detailed routing                     7 passes, 16 min     7 passes, 17 min
design area                          8,471 um2            8,472 um2
SLVT share of logic cells            7.4%                 7.3%
IR drop, worst rail (sign-off)       0.52%                1.00% (0.996%)
clock layer violations (report)      707                  596
trunk segments below M5              682, 768.6 um        576, 313.7 um
trunk segments 2 um or longer        90                   8
leaf shapes above M4                 25                   20
==================================== ==================== ==================

Of the 576 trunk segments, 102 are on nets that feed clock gates (126
before), 364 are shorter than 0.5 um, and 426 end within 0.5 um of a cell
that the net connects. 175 lie at cells under or within 0.3 um of an M5
strap. The leaf shapes are 8 segments on M5 and M6 and 12 vias to them,
where the router left the M2 to M4 guides.

Sign-off
--------

``taskset -c 8-14 signoff run /tmp/eqm_link_next2.toml -j 7 --out
build/signoff/eqm_link-next4``, with a copy of ``signoff/eqm_link.toml``
that names the partition ``eqm_link`` and whose files point at
``build/eqm_link_next``, ran in 9 minutes. Its include,
``signoff/eqm_link.limits.toml``, resolves from the project's root, where
the command ran::

    SIGNOFF FAIL eqm_link (not signed off): 27 passed; failed: clocks; open: record

The clocks check fails only because its pending row no longer matches
anything. Its slew items pass::

    slew/func/TT pass 46.974 ps (at most 60), u_dequeue.kept_head[7]$_DFFE_PN_/CLK; 0 of 3750 pins over

IR passes, but with almost no margin left. Both rails peak at
``clkbuf_ram_1``, in the channel between the credit RAMs, which the slew
rounds resized from BUFx8 to BUFx12 (as they did ``clkbuf_ram_0`` and
``clkbuf_ram_6``)::

    drop/VDD pass 0.97357 % (at most 1), 6.81 mV at clkbuf_ram_1 (108.54, 26.73)
    drop/VSS pass 0.99629 % (at most 1), 6.97 mV at clkbuf_ram_1 (108.54, 27)

Not done
--------

- The clock-layer rule is not met. The remaining pieces are pin access at
  trunk pins, and no router setting that holds a via stack within one row
  height of its cell was found or tried.
- IR drop rose from 0.52% to 1.00% of the 1.0% share. Resizing the leaves
  of single RAMs raised the drop in the channel between the credit RAMs.
  Leaving those leaves as built, since sign-off's clock pin slew counts only
  the registers, or strengthening the grid in that channel, was not tried.
- One leaf, ``clknet_2_1_0__21201_``, stays at 57.4 ps at SS in the tree's
  own estimate, over its 55 ps. A split leaf is only resized afterwards.
- The 10 um detour limit was set once and not varied. The slew estimate on
  the guides counts the leaves alone, since the trunk nets of the earlier
  pass have no routes in the router at that point.
- ``scan-shift``, ``flat-timing`` and ``clock-tree`` were not run, because
  they need the top's routed database.
- The first sign-off runs used a copy of ``signoff/eqm_link.toml`` whose
  files pointed at ``build/eqm_link_next``, without ``--record``.

Adopted run
-----------

The work folder then became ``build/eqm_link``, the two rows of
``signoff/pending`` for the partition were removed, and the committed
configuration was run with ``--record`` (``taskset -c 8-14 signoff run
signoff/eqm_link.toml --record --out build/signoff/eqm_link -j 7``)::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS eqm_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    figures: ... setup_slack_ns=0.01754 hold_slack_ns=0.004978 power_mw=59.202
    cell_area_um2=3426.1 wire_length_um=2.2723e+05 timed_endpoints=17148
