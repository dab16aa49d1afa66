Arranmore-EQM integration notes
===============================

Arranmore-EQM is delivered as one hard block, ``eqm_top``, a rectangle of
654.372 x 294.3 um that contains eight hardened ``eqm_link`` partitions of
143.586 x 109.35 um. You connect it to the eight stack-link ports, the buffer manager's
release stream and an AHB-Lite fabric. The ports, word formats and registers
are given in the Arranmore-EQM interface guide, and the construction in the
Arranmore-EQM specification. These notes give what you need to place, connect,
constrain and start the block.

Clocks and resets
-----------------

============== =========== ======================================================
port           value       notes
============== =========== ======================================================
``clk_core``   1.111 ns    north edge, above the channel between links 1 and 2;
                           550 ps planned insertion to the registers, 600 ps
                           at most
``hclk``       2.5 ns      west edge; asynchronous to ``clk_core``
``rst_core_n`` 4 cycles    minimum low time in ``clk_core`` cycles, clock running
``hresetn``    4 cycles    minimum low time in ``hclk`` cycles, clock running
============== =========== ======================================================

Assert both resets at power-up. Both clocks must run while their reset is
asserted, because every flop in the block has a synchronous reset. After
power-up each reset can be asserted alone at any time, and the two are
independent. A core reset clears the queues, balances, limits, counters,
pending release counts, ``OWN_MODULE``, the module table and
``CTRL.CORE_ENABLE``. An ``hclk`` reset clears only the AHB side of the
register block and leaves traffic running.

Both resets may be asserted and released asynchronously. Inside the block each
one passes a two-flop synchronizer, and the core reset one more register, so
the core reset takes effect at the third or fourth ``clk_core`` edge after the
port changes and the ``hclk`` reset at the second or third ``hclk`` edge. The
minimum length gives an internal reset of at least 3 cycles, which resets
every flop and lets the ``hclk`` side see a core reset.

Transfers that the block accepts before its internal reset starts, up to the
fourth ``clk_core`` edge after ``rst_core_n`` falls, are lost in the reset.
After ``rst_core_n`` rises, every partition clears its RAMs for 128 cycles,
and ``enq<i>_ready`` rises 134 or 135 cycles after the port. While ``hresetn``
is low, and for address phases at the first two or three ``hclk`` edges after
it rises, the AHB slave shows ``ahb_hreadyout`` high and completes any
transfer with OKAY and no effect. Start no AHB transfer to the block before
the fourth ``hclk`` edge after ``hresetn`` rises. The first access to a core
register after an ``hclk`` reset takes up to 25 ``hclk`` cycles counting its
data phase (24 wait states), since it waits while the handshake is released.

Start-up sequence
-----------------

After ``rst_core_n`` is released, software must bring the block up in this
order:

1. Poll ``STATUS.CORE_READY`` until it reads 1. It rises when the core logic is
   out of reset and every partition has cleared its RAMs, about 140
   ``clk_core`` cycles plus three ``hclk`` cycles after ``rst_core_n`` rises.
   Until the ``hclk`` side has seen the core out of reset, a core register
   access ends in ERROR, and during the RAM clear it waits.
2. Write ``OWN_MODULE`` with this chip's module number.
3. Write ``MODULE_TABLE[m]`` for every peer module ``m``: ``LINK`` is the link
   that carries grant words to ``m``, ``PEER_LINK`` is the link of ``m`` that
   sends to this chip, and ``VALID`` is set.
4. Write ``LIMIT[i][q]`` of every queue in use, and ``BALANCE[i][q]`` with
   the initial credit that the peer allows.
5. Set ``CTRL.CORE_ENABLE``.

Until step 5, ``crd<i>_ready`` and ``rel_ready`` are low, so no credit word is
clipped at a limit of 0 and no release event follows an unwritten table.
Enqueues are accepted from step 1 and wait in their queues for credit.

A core reset loses credit. The balances of this chip, the pending release
counts that it owed its peers and any grant word still in its output slices
are gone after the reset. Before setting ``CTRL.CORE_ENABLE`` again, software
must write this chip's balances back, and each peer's software must add the
credit that this chip owed it to the peer's balances of its queues towards
this chip. Both need the credit allocation agreed between the modules, which
the block does not hold. While this chip is not enabled it takes no credit
word or release event. After a core reset it has no pending count, so it
sends no grant word either. None of these ``BALANCE`` writes can therefore
race a credit update of the same queue.

No admission limit per queue
----------------------------

A link holds 1,024 descriptors shared by its queues, and the block applies
no admission limit per queue. A queue whose peer grants no credit keeps
taking descriptors until the link has none free, and ``enq<i>_ready`` then
stays low for every queue of that link until credit returns for the blocked
queue. This is case R16 of the design review. The requirements define no
admission policy, so the buffer manager must apply its own: count the
descriptors it has enqueued and not yet seen leave for each queue, and hold
back a queue whose count passes its share of the 1,024, so that one peer
without credit cannot stop the other queues of its link. The dequeue side
and the release events are not affected, and ``enq<i>_ready`` rises again as
soon as a descriptor leaves.

Port budgets
------------

The budget of an interface is the delay outside the block, counted from the
mean clock arrival at the block's registers, and applies to every signal of
the interface in both directions. On the signed-off top that mean, from the
clock port, reads 476.2 ps at SS, 362.5 ps at TT and 298.0 ps at FF for
``clk_core``, and 131.8, 96.3 and 76.6 ps for ``hclk``, and the skew
among the registers at the ports is 35.6 ps (run
2026-12-27-top-clock-layers). These are the sign-off's figures for the top
with its partitions seen through their timing views. The project's flat
check, which counts the partitions' registers too, reads the ``clk_core``
mean at SS as 531.4 ps (run 2026-12-27-top-clock-layers).

=============== =========== ======== =============== ========================
interface       clock       budget   edge            register inside
=============== =========== ======== =============== ========================
``enq<i>_``     clk_core    450 ps   west            west-column slice
``deq<i>_``     clk_core    500 ps   north or south  edge-strip slice
``crd<i>_``     clk_core    560 ps   north or south  edge-strip skid buffer
``gnt<i>_``     clk_core    560 ps   north or south  edge-strip slice
``rel_``        clk_core    450 ps   west            west-column skid buffer
``ahb_``        hclk        1.1 ns   west            register block
``scan_``       both        450 ps   west            first and last flop of
                            (2.0 ns                  each chain
                            shift)
=============== =========== ======== =============== ========================

Every ready output comes straight from a register, and every link and
release input is captured by a slice at the block edge. The AHB inputs pass
the slave's address decode before its registers.

Scan
----

The block has 36 scan chains on its own ports: ``scan_en``, ``scan_in[35:0]``
and ``scan_out[35:0]``. Chains 0 to 2 are the top's ``clk_core`` chains,
chain 3 is the top's ``hclk`` chain, and chain ``4 + 4*i + k`` is chain ``k``
of partition ``u_link<i>``. Shift runs at 200 MHz on both clocks with
``scan_en`` high. Every clock gate is opened by ``scan_en``, and no chain
crosses between the clocks, so each chain can be shifted with only its own
clock running. Hold ``scan_en`` low in functional mode.

=============== ========== ============== ===============================================
chains          clock      level          notes
=============== ========== ============== ===============================================
0 to 2          clk_core   top            spine, edge strips and west column logic
3               hclk       top            AHB slave
4 to 35         clk_core   partitions     ``4 + 4*i + k`` is chain ``k`` of ``u_link<i>``
=============== ========== ============== ===============================================

Each chain passes a flop's QN to the next scan input, so a bit is inverted at
every flop it passes. For each partition the flow writes the order of every
chain, flop by flop, beside the netlist (``scan_chains.txt``), from which you
get each chain's length and inversion. The ports of a partition's chains lie
beside that link's ports on the north or south edge, and ``scan_en`` and the
ports of chains 0 to 3 on the west edge. The scan ports have a budget of
450 ps in functional mode and 2.0 ns in shift mode.

Routing and the M7 reservation
------------------------------

The block uses M1 to M7 for signals and M8 and M9 for power. Every third M7
track across the block is left free for chip routing: tracks 0, 3, 6 and so on
of the kit's M7 grid, which starts at x = 0.016 um with a 64 nm pitch, so the
reserved tracks lie at x = 0.016 + 0.192 k um. No block wire uses one, power
and clock wires included, so you may route over the block on those tracks.

Power
-----

========= ======= ==============================================================
pin       layer   notes
========= ======= ==============================================================
``VDD``   M9      straps 1.6 um wide, a VDD and VSS pair every 8.75 um, bump
                  sites at 35 um pitch or less
``VSS``   M9      as ``VDD``
========= ======= ==============================================================

The static IR-drop limit of 3% per rail is shared as 1.0% inside each
partition and 2.0% in the top grid, from the bumps down to the partitions'
M6 pins. The chip grid must deliver the supply to the block's M9 pins with
its own drop outside this 3%. The signed-off partition draws 59.2 mW at TT
in its own sign-off run, most of it in its RAMs, and drops 0.974% on VDD and
0.996% on VSS (run 2026-12-26-link-clock-layers). The floorplan IR analysis
of the top grid, with 58.9 mW in each partition and bumps at 35 um, gives
1.27% on VDD and 1.23% on VSS (run 2026-12-25-top-ir-partition). The
sign-off IR check of the signed-off top, fed at the bumps with every
partition at its own run's 59.2 mW (487.9 mW for the block), gives 1.58%
(11.0 mV) on the worse rail (run 2026-12-27-top-clock-layers).

Pin orders
----------

``doc/pins/eqm_link_pins.csv`` and ``doc/pins/eqm_top_pins.csv`` give every
signal pin of each level with its side, its order along that side (from west
to east, or from south to north), its layer and its centre. They are
written by ``scripts/pin_order.tcl`` from the partition's signed-off
database and from the top's floorplan, where the top's pins are fixed.
``make pin-orders`` writes them again from the databases that
``SCRIPTS_LINK_DB`` and ``SCRIPTS_TOP_DB`` name.

Hand-off views
--------------

``make views`` builds the views of both levels from their routed
databases, the partition's in ``build/eqm_link/views`` (``make
link-views``) and the top's in ``build/eqm_top/views`` (``make
top-views``). None of them is kept in the repository.

====================================== ==========================================================
file                                   contents
====================================== ==========================================================
``eqm_top.gds``                        layout of ``eqm_top`` with the eight partitions merged in
``eqm_top.lef``                        abstract: outline, signal pins on M4 (west edge) and M5
                                       (north and south edges), VDD and VSS pins on the M9
                                       straps, every used layer blocked; the M7 blockage leaves
                                       each reserved track open, with the M7 spacing on each side
``eqm_top_SS.lib``, ``_TT``, ``_FF``   timing model of the functional mode for each corner
``eqm_top.v``                          netlist with the partitions as instances of ``eqm_link``
``eqm_top.spef``                       extracted parasitics of the top level
``eqm_top_func.sdc``, ``_shift.sdc``   constraints of each mode with the port budgets above
``eqm_link.*``                         the partition's GDS, abstract, netlist, functional
                                       constraints, and a model and SPEF for each corner
====================================== ==========================================================

Each timing model is written in a session that loads only its own
corner's libraries and the partition's model of that corner, because a
session with several corners loaded gives the fast model the slow delays.
The models leave out the input driving cell, which would otherwise add its
delay (15.0 ps at SS) to every arc from an input, so you should time the
block with your own drivers. The partitions' models carry no index on an
input's transition, so the top keeps the slew at the partitions' pins low
where their slack is small (see the top's ECO). ASAP7 has one set of
extraction rules, so one SPEF serves every corner.

The partition's views are built first, because the top is placed and timed
with them. Timing figures from the typical-only views of the fakeram and
fakeregfile macros are estimates.
