Arranmore-EQM specification
===========================

Arranmore-EQM is the stack-link egress queue manager of a stackable switch.
For each of its eight stack links it holds up to 1,024 descriptors in 128
queues, one for each peer module and class, and sends a descriptor out only
while its queue holds credit that the peer module has granted. Peers return
credit in 32-bit words carried on stack headers. In the other direction the
block turns the buffers that the buffer manager frees into grant words of the
same format, which go back to the module that filled those buffers. You set
the block up through a 32-bit AHB-Lite slave.

The block is built on ASAP7 for 900 MHz as eight copies of one hardened
partition, ``eqm_link``, under the top level ``eqm_top``. Each partition
serves one link and sustains one enqueue and one dequeue every two cycles,
which is 450 M descriptors/s per link. The ports, word formats, register map
and the outcome of requests that meet on one resource are given in the
Arranmore-EQM interface guide.

=================== ===========================================================
item                value
=================== ===========================================================
levels              ``eqm_top`` (one), ``eqm_link`` (``u_link0`` to ``u_link7``)
clocks              ``clk_core`` 1.111 ns (900 MHz), ``hclk`` 2.5 ns (400 MHz), asynchronous
resets              ``rst_core_n`` for ``clk_core`` logic, ``hresetn`` for ``hclk`` logic, active low
modes               ``func``, and ``shift`` (scan shift, both clocks at 5.0 ns)
sizing parameter    ``MODULES``, peer modules per link, 12 to 16, set to 12 (``eqm_pkg``)
queue number        ``{module[3:0], class[2:0]}``, class 7 highest
=================== ===========================================================

``MODULES`` sets which queue numbers exist (those below ``8*MODULES``). The
RAMs and the throughput are the same across its range. The per-queue flops
(``head_cost``, ``sat_balance``, ``credit_ok``, ``nonempty``), the module
table and the release pending counts exist only for queues and modules that
exist. ``MODULES`` is set to 12, the value in the accepted range whose
partition comes nearest the estimate of about 22,000 cells (see Cell counts
below).

Partition units
---------------

A partition holds the units below. The RAMs are ASAP7 fakeram and
fakeregfile macros behind wrappers, and every other store is in flops.

=============================== ===============================================================
unit                            function
=============================== ===============================================================
enqueue and free-list manager   Takes ``enq`` transfers into a skid buffer, keeps a 1,024-bit
                                free bitmap with a find-first-free encoder that picks the next
                                index one frame ahead, and runs the enqueue pipeline. An enqueue
                                to a queue that does not exist is counted and dropped.
descriptor store                4 x ``fakeram_256x64`` (1RW), bank ``index[9:8]``, 1,024
                                descriptors of 64 bits.
link RAM                        4 x ``fakeram7_256x32`` (1RW), banked like the descriptor
                                store, ``{next[9:0], next_cost[7:0], parity}`` per descriptor.
queue-state table               1 x ``fakeregfile_128x64`` (1R1W), ``{head[9:0], tail[9:0],
                                count[10:0], head_cost[7:0]}`` per queue.
credit engine                   2 x ``fakeregfile_64x64`` (1R1W), bank ``queue[6]``,
                                ``{balance[15:0], limit[15:0]}`` per queue. It runs the credit
                                update (c0, c1), the one-cycle credit check of the dequeue, the
                                forwarding between them, and the ``sat_balance``, ``head_cost``
                                and ``credit_ok`` flops of every queue that exists.
scheduler                       Forms the 128-bit eligible vector (``nonempty & credit_ok``),
                                picks strict priority across classes and round robin across
                                modules within a class, and makes at most one grant per frame
                                while the output FIFO has room.
output FIFO                     Holds dequeued descriptors with their queue number in four
                                entry registers, which drive the ``deq`` port.
counters                        ``ENQ_COUNT``, ``DEQ_COUNT``, ``ENQ_DISCARD``,
                                ``CREDIT_OVERFLOW`` and ``LINK_PARITY``, 32-bit flops that wrap.
register access path            Serves one ``cfg`` access at a time. Counters are read directly.
                                ``BALANCE`` and ``LIMIT`` accesses enter the credit pipeline as
                                updates of their own kind.
RAM clear                       After reset, writes zero to every queue-state and credit entry
                                through the write ports, then raises ``init_done``.
=============================== ===============================================================

A credit update sets the balance to ``min(balance + amount, limit)``. A
``LIMIT`` write leaves the balance as it is, so the next update of a queue
whose balance is above a lowered limit sets it to the limit. A dequeue
subtracts the head cost from the balance. The link word is ``{13'b0,
next[9:0], next_cost[7:0], parity}`` with even parity over the whole word.

After the RAM clear every balance, limit and queue state is zero, and so are
``head_cost``, ``sat_balance`` and ``nonempty``. ``credit_ok`` resets to 1,
which agrees with a cost of 0 and a balance of 0.

The counters of a link are 32-bit and wrap.

===================== ==================================================================
counter               counts
===================== ==================================================================
``ENQ_COUNT``         descriptors taken into a queue that exists, at e0
``DEQ_COUNT``         transfers on ``deq``
``ENQ_DISCARD``       enqueues to a queue that does not exist
``CREDIT_OVERFLOW``   credit updates where ``balance + amount`` exceeds the limit
``LINK_PARITY``       link words with bad parity that a dequeue follows, that is when
                      the queue still holds a descriptor after it
===================== ==================================================================

Partition pipelines
-------------------

A partition runs a two-cycle frame of phases A and B. The phase register
toggles every cycle from the end of reset, starting in A. Every RAM port
serves at most one access in each cycle, by the slot table below.

RAM slots
~~~~~~~~~

====================================== ================ ================
RAM port                               phase A          phase B
====================================== ================ ================
queue-state table, read                dequeue t0       enqueue e0
queue-state table, write               dequeue t2       enqueue e2
credit RAM, read                       dequeue t0       credit c0
credit RAM, write                      credit c1        dequeue t1
descriptor store and link RAM (1RW)    enqueue e1 write dequeue t1 read
====================================== ================ ================

A RAM read takes its address in one cycle and gives its data in the next. A
read and a write of one address in the same cycle return the old data. The
RAM clear after reset uses the write ports alone, one entry each cycle.

Per-queue flops
~~~~~~~~~~~~~~~

======================= ======= ======================================================
name                    bits    meaning
======================= ======= ======================================================
``head_cost[q]``        8       cost of the head descriptor; copy of the table field
``sat_balance[q]``      8       ``min(balance, 255)``, written with every balance write
``nonempty[q]``         1       count is not zero
``credit_ok[q]``        1       registered ``sat_balance >= head_cost`` of the next state
======================= ======= ======================================================

``credit_ok`` is computed every cycle for every queue from the values
that ``sat_balance`` and ``head_cost`` take at the next edge. It therefore
always agrees with the current state, and its two writers in one phase
(R3) reduce to one comparison. The writers of ``sat_balance`` are dequeue t1
(phase B) and credit c1 (phase A). The writers of ``head_cost`` are dequeue
t2 (phase A) and enqueue e2 to an empty queue (phase B). ``nonempty`` is
set by e2 (B) and cleared by t2 (A) when the merged count reaches zero.
Eligible is ``nonempty & credit_ok``.

Dequeue pipeline
~~~~~~~~~~~~~~~~

========= ===== ===========================================================================
cycle     phase action
========= ===== ===========================================================================
s         B     Scheduler computes W1 from the whole eligible vector and W2 with the queue
                of the grant now in t1 masked. Both are registered.
t0        A     Read queue-state and credit RAMs at W2. Decide ``keep``: W1 is the queue
                in flight, that grant committed, and its merged count after the dequeue is
                not zero and its new balance covers the next cost from the link word now
                returning. The grant is ``keep ? queue in flight : W2`` (none if W2 has no
                winner and ``keep`` is false). Read ``head_cost`` of W2.
t1        B     State is the forwarded state of the queue in flight when ``keep``, else
                the RAM data. Forward the credit c1 write of the previous cycle and the
                enqueue e2 write of this cycle. Credit check (balance >= head cost) and
                count check; a failed check cancels the grant. Subtract the cost, write the
                balance and ``sat_balance``. Read the descriptor store and link RAM at the
                head.
t2        A     Descriptor and link word return. Merge any enqueue e2 of t1's cycle. Write
                the queue state (head = next, count - 1), ``head_cost`` = next cost, clear
                ``nonempty`` at count 0. Free the old head in the bitmap. Push the
                descriptor into the output FIFO.
t3              Output FIFO register, the partition's ``deq`` port.
========= ===== ===========================================================================

The choice between W1 and W2 is made in t0, when the next cost of the queue
in flight is known, so a queue that keeps its credit is served in every
frame. The state of the kept queue comes from the t2 registers and needs no
RAM read. Round-robin pointers move with the grant decided in t0.

The output FIFO holds 4 descriptors. The scheduler grants only when the
FIFO entries in use plus the grants in t0 to t2 leave a free entry, so no
committed descriptor is dropped when ``deq_ready`` falls.

Enqueue pipeline
~~~~~~~~~~~~~~~~

========= ===== ===========================================================================
cycle     phase action
========= ===== ===========================================================================
e0        B     Skid buffer head is taken. Read the queue state. Free index f is ready
                from the find-first-free encoder, chosen one frame ahead.
e1        A     Forward the e2 write of the previous enqueue (same cycle as e0) and the
                t2 write of this cycle. Write the descriptor at f and, when the merged
                count is not zero, the link word ``{f, cost}`` at the old tail.
e2        B     Merge the dequeue t2 write of e1's cycle. Write tail = f and count + 1,
                and head = f with ``head_cost`` = cost when the merged count was zero. Set
                ``nonempty``.
========= ===== ===========================================================================

An enqueue to a queue that does not exist is taken from the skid buffer,
counted and dropped before e0. ``enq_ready`` is low during the RAM clear
and when no index is free.

Hazards and forwarding
~~~~~~~~~~~~~~~~~~~~~~

Enqueue frames start in B and dequeue frames in A, so an enqueue and a
dequeue of one queue meet in only two alignments. With t0 in cycle n, e0 is
in n - 1 or n + 1.

* e0 in n - 1: e1 in n writes the link word at the old tail before t1 reads
  it in n + 1, and t1 merges the e2 write of n + 1. At a count of 1 the
  dequeue leaves count 1 and head = f.
* e0 in n + 1: t1 in n + 1 reads the link word before e1 writes it in
  n + 2. t2 leaves count 0, and e2 in n + 3 merges the t2 write, sees an
  empty queue and sets head = f and ``head_cost`` = cost.
* Credit c1 (A) and dequeue t1 (B) of one queue in adjacent cycles: each
  forwards the other's write of the previous cycle.
* ``sat_balance`` and ``head_cost`` written in one cycle for one queue:
  ``credit_ok`` is computed from both new values.

Pipeline details
----------------

The tables above leave these points to the design. The RTL settles them as
follows.

* The free bitmap changes only at the end of phase A, where e1 allocates and
  t2 frees. The find-first-free encoder (32 groups of 32) therefore works in
  phase B and its result is registered at the end of e0 for the write at e1.
  e0 checks only a free count, which e0 decrements and t2 increments, so it
  never waits for the encoder.
* The keep decision in t0 compares the balance written by t1 of the queue in
  flight with the next cost in the returning link word. It leaves out a c1
  update in the t0 cycle, so a credit update can defer the queue by one
  frame, and a ``BALANCE`` write that lowers the balance makes t1 cancel the
  kept grant, which costs one frame.
* e1 applies the e2 write of the previous cycle and then the t2 write of its
  own cycle, which is the newer of the two. Only count and tail need
  forwarding, because each writer masks the fields it does not change.
* A grant that t1 cancels writes its balance back unchanged and changes no
  other state.
* Queue-state writes use the register file's write mask. t2 writes head,
  count and ``head_cost`` (count alone when the queue empties), and e2 writes
  tail and count (with head and ``head_cost`` when the queue was empty).
* Each class has a round-robin pointer that holds the module to start from,
  the granted module plus one, wrapping at ``MODULES``. It is reset to 0 and
  moves at t0 with the grant, kept or not.
* An update for a queue that does not exist is taken and dropped. The top
  never sends one, because its extractors discard such words.

Top units
---------

The top holds everything between the block ports and the partitions. Every
ready output of the block comes straight from a register, and every port of a
partition meets a top register.

=================================== ==========================================================
unit                                function
=================================== ==========================================================
enqueue transport slices            Per link, a slice in the west column, one mid-spine for
                                    links 2, 3, 6 and 7, and one in the spine under the
                                    partition, so that no segment is longer than about 300 um.
dequeue edge slices                 Per link, a slice in the edge strip between the
                                    partition's ``deq`` port and the block port.
credit edge skid buffers            Per link, a slice in the edge strip that takes ``crd<i>``.
                                    Its ready is held low until ``CTRL.CORE_ENABLE`` is set.
extractors                          Per link, in the spine under the link. Checks the parity,
                                    the reserved bits, ``dest`` against ``OWN_MODULE`` and
                                    ``source`` against ``MODULES``, counts and drops a bad
                                    word at once, and holds a good one as ``{link, queue,
                                    amount}`` until a crossbar output takes it.
8x8 crossbar                        Each extractor's update is offered along the spine. Under
                                    each partition a round-robin arbiter over the eight
                                    extractors loads a two-entry skid buffer that drives the
                                    partition's ``upd`` port. Its ready is registered, so
                                    ``upd_ready`` ends in flops beside the partition pins.
release pending counts and drains   128 pending counts of 16 bits, one per module and class,
                                    and one drain per link that turns the counts of its
                                    modules into grant words. Each drain holds its word
                                    in a register that loads a skid buffer beside the
                                    counts, which feeds the grant edge slice across the
                                    spine.
register block                      AHB-Lite slave on ``hclk`` and a core-side register unit
                                    on ``clk_core``, joined by a request and acknowledge
                                    handshake.
config bus                          Carries one register access at a time from the core-side
                                    register unit to a partition's ``cfg`` port, and its
                                    answer back. ``cfg_valid`` and the answer
                                    (``cfg_done``, ``cfg_rdata``) are registered beside each
                                    partition.
reset synchronizers                 Two-flop synchronizers of ``rst_core_n`` and ``hresetn``.
                                    The core reset then passes one register per copy.
=================================== ==========================================================

The enqueue and dequeue slices (``eqm_slice``) hold one word behind a
registered ready, so they pass one word every two cycles, which is the rate
of a link. The credit and grant edge slices and the release input are
two-entry skid buffers (``eqm_skid``), which pass one word every cycle and
park one while their output is held. Every slice delays a word by one cycle,
and its ready is low in reset and while its enable is low.

Enqueue path
~~~~~~~~~~~~

A descriptor taken on ``enq<i>`` passes two or three top slices and then the
partition's own skid buffer, whose head is taken in phase B as e0. The west
slice's ready is also held low until the partition's ``init_done`` has reached
it through two registers, so that ``enq<i>_ready`` rises only after the RAM
clear. The partition's ``enq_ready`` is registered. It is low during the RAM
clear, while its two-entry skid buffer is full, and while the free
descriptors do not exceed the entries already waiting in it.

Credit-return path
~~~~~~~~~~~~~~~~~~

A credit-return word on ``crd<i>`` credits queue ``{source, class}`` of link
``link``, which can be any link. Cycle 0 is the clock edge at which the word
transfers at the block port. The table follows one word without contention.

====== ============================ ==========================================================
cycle  place                        action
====== ============================ ==========================================================
0      block port                   ``crd<i>`` transfer into the edge skid buffer
1      edge strip at link i         skid buffer output register, word to the spine on M7
2      spine under link i           extractor register, checked and decoded to link j
3      spine under link j           crossbar output register, ``upd`` valid at partition j
4      partition j, c0 (phase B)    input register, loaded in phase A, reads the credit RAM
5      partition j, c1 (phase A)    add, saturate at the limit, write the balance and
                                    ``sat_balance``, register ``credit_ok``
6      partition j (phase B)        the queue is eligible in the scheduler's s cycle
====== ============================ ==========================================================

Partition j raises ``upd_ready`` only in phase A, so that its input register
always meets the c0 read slot. A word that reaches the crossbar output
register in phase B waits there one cycle. Port to eligible is therefore 6
cycles, or 7 when the word waits for the phase, against a limit of 8.

Partition j takes at most one update per frame, and a register access takes
the slot ahead of crossbar updates. An extractor holds its word until the
arbiter of its target partition takes it, and the edge skid buffer behind it
then fills and lowers ``crd<i>_ready``. With all eight ports sending to one
partition, each port gets one update every 16 cycles.

Latencies
~~~~~~~~~

The grant is the one decided in t0. The dequeue pipeline then takes t1 and t2,
the output FIFO drives the partition's ``deq`` port in t3, and the edge slice
drives the block port in t4. These figures hold without contention and with
``deq<i>_ready`` high. They are counted from the pipeline and are checked by
the latency runs of both testbenches. At the top level, the grant and the
eligible bit lie inside the partitions, where the sign-off bench may not
reach, so ``make latency-cases`` binds two assertions to the top bench, one
at each limit. They run in every run of the bench, and each is shown to stop
the latency run on a copy of the RTL whose path is one cycle over its limit.

=========================================================== ========= ======
path                                                        cycles    limit
=========================================================== ========= ======
scheduler grant (t0) to descriptor at ``deq<i>``            4         6
credit word at ``crd<i>`` to queue eligible                 6 or 7    8
``crd<i>`` to descriptor at ``deq<j>``, queue waiting       11 or 12  15
``enq<i>`` to descriptor at ``deq<i>``, empty queue         12 to 14  18
=========================================================== ========= ======

The enqueue figure is 12 or 13 cycles for links 0, 1, 4 and 5 and one more for
links with a mid-spine slice, and the upper figure of each pair applies when
the word waits for its phase.

Release and grant path
~~~~~~~~~~~~~~~~~~~~~~

``rel`` enters a skid buffer in the west column whose output is taken in every
cycle, so ``rel_ready`` is high whenever the core logic is out of reset and
``CTRL.CORE_ENABLE`` is set. An event whose module is at or above ``MODULES``,
or whose table entry is not valid, is counted in ``REL_DISCARD``. Otherwise
its count is added to the pending count of ``{module, class}``, which
saturates at 65,535 and counts the event in ``REL_OVERFLOW``. Cycle 0 is the
edge at which the event transfers at the block port.

====== ===========================================================================
cycle  action
====== ===========================================================================
0      ``rel`` transfer into the west skid buffer
1      The event is checked against the module table, and a discard is counted.
       The target count is registered beside the counts as a one-hot select.
2      Every module adds the event count to its selected count, less the amount
       of a drain of the same count in this cycle, saturates the sum and writes
       it.
3      A saturating event is counted in ``REL_OVERFLOW``.
====== ===========================================================================

Each module has its own event adder and its own drain subtractor, so that a
sum drives only the eight counts of its module. An event and a drain of two
classes of one module write both counts in one cycle, and an event for the
count in d1 passes its remainder through the adder. The adder adds the low 12
bits and moves the high 4 bits by the carry or borrow out of them.

The counts drain into grant words in two cycles, d0 and d1, so that no path
both chooses a count and writes it. Every cycle is both the d0 of one word
and the d1 of the word before.

====== ===========================================================================
cycle  action
====== ===========================================================================
d0     Every module chooses among its nonzero classes in round-robin order. Every
       link chooses in round-robin order among the modules that are mapped to it,
       have a nonzero count and are not in d1. If the link's word register is
       empty, or the skid buffer beside the counts takes its word in this cycle,
       the register loads the new word and both pointers move.
d1     The amount is subtracted from the chosen count. The word register offers
       the word to the skid buffer and holds it until the skid buffer takes it.
====== ===========================================================================

================ ==========================================================
word field       value
================ ==========================================================
``dest``         the module chosen
``source``       ``OWN_MODULE``
``link``         ``MODULE_TABLE[dest].PEER_LINK``
``class``        the class chosen in that module
``amount``       ``min(count, 4095)`` in d0
``reserved``     zero
``parity``       even parity over the word
================ ==========================================================

A module is left out of d0 while it is in d1, because its count is written at
the end of d1. One module is therefore granted at most every second cycle,
and a link with two or more modules to drain grants in every cycle. Events
only raise a count, so the count in d1 still covers the amount taken in d0,
and an event for the same count in d1 is added to what remains. The mapping
of modules to links and each module's peer link are a copy of the valid,
link and peer link fields of ``MODULE_TABLE``, registered together beside
the counts one cycle after a write, so that every word takes all its fields
from one entry.

The skid buffer passes the word to the edge slice across the spine one cycle
after it takes it. Because the amount leaves the count in d1, up to five
words per link are subtracted and still inside the block (the word register
and both skid buffers). A stalled ``gnt<i>_ready`` holds back only the modules
mapped to link i, whose counts keep growing, and every other link goes on
granting. Clearing ``CTRL.CORE_ENABLE`` stops only new events, and the
counts go on draining.

A Murphi model runs the event add and the drain cycle by cycle at 2 links, 2
modules, 2 classes and counts of 0 to 3, with a module moved between links
in flight, and checks that every released unit is granted exactly once or
lost to saturation, that no module is chosen again before its subtraction,
and that a nonzero count waits at most 5 cycles in which its link is not
stalled. It counts a unit as granted when the skid buffer beside the counts
takes its word, lets the words chosen for a moved module up to one cycle
after the ``MODULE_TABLE`` write leave on the old link, lets only one link
stall, and leaves out ``PEER_LINK``, invalid table entries and discarded
events (Arranmore-EQM models guide, Release pipeline model).

Register access path
~~~~~~~~~~~~~~~~~~~~

The AHB slave answers ``ID``, ``STATUS`` and ``CONFIG`` itself with one wait
state. For every other register it takes the write data at the first data
edge and toggles a request at the fourth data edge at the earliest, while its
synchronized ``hclk`` reset is still high. It holds the address, write data
and direction until the acknowledge toggles back. A master in reset no longer
drives its write data, and an ``hresetn`` that falls in the first data cycle
reaches the slave by the fourth edge, even with one edge lost to
metastability, so such data never passes to the core side. The request and
a hold flag cross to ``clk_core``, and the acknowledge, its echo of the hold,
``core_up`` and ``core_ready`` cross to ``hclk``, each through a two-flop
synchronizer (``eqm_sync``). The held fields and the result are sampled only
after the toggle that announces them has passed its synchronizer, and the
constraints bound every path between the clocks to one ``clk_core`` period.

The core-side unit captures the access, waits until every partition has
finished its RAM clear, and then serves it. ``CTRL``, ``OWN_MODULE``,
``MODULE_TABLE``, ``CRD_DISCARD``, ``REL_DISCARD`` and ``REL_OVERFLOW`` are
held in the top. Link counters, ``BALANCE`` and ``LIMIT`` go over the config
bus to the partition. Writes to counters, and ``BALANCE`` and ``LIMIT`` of
queues that do not exist, are answered in the top. In the partition a counter
read answers in the next cycle. A ``BALANCE`` or ``LIMIT`` access holds
``upd_ready`` low, takes the next credit slot in phase A, passes c0 and c1
like an update, and is answered 4 or 5 cycles after ``cfg_valid``. A write
sets the value and recomputes ``credit_ok``, and a read returns the value in
c1, after every earlier update and dequeue of the queue. The core-side unit
never sends an access to a partition before its RAM clear has ended.

One access to a ``BALANCE`` takes about 15 ``hclk`` cycles: three data
edges before the request leaves, so that an ``hresetn`` in the first data
cycle reaches the slave before any write data passes, a synchronizer
crossing each way, about 14 ``clk_core`` cycles on the core side (one of
them in the answer register beside the partition), and the response. Under traffic the access waits at most one frame for
its credit slot, so the limit of 60 ``hclk`` cycles per access has a wide
margin. This is a plan figure, measured by the ``registers`` run of the top
testbench.

The first core access after an ``hclk`` reset waits until the handshake is
released. Each step of the release is a crossing, and the receiving side acts
on a change at most three of its own periods after it: two synchronizer flops
and the register that reacts, with one edge lost to metastability only when
the change falls just before that edge. With H for the ``hclk`` period
(2.5 ns) and C for the ``clk_core`` period (1.11 ns), the longest case is an
``hresetn`` of the minimum 4 cycles that falls so that the slave still issues
its request at the edge where its synchronized reset goes low, and the request
toggle then reads 1. From that edge:

- the core side takes the request (3 C), serves it (a ``BALANCE`` or
  ``LIMIT`` access is acknowledged 10 or 11 C after it is taken, and one
  frame later under traffic: 13 C), and echoes the hold in the next cycle
  (1 C);
- the slave clears the toggle (3 H), the core side answers that change with
  an error (3 C), the slave releases the hold (3 H), the core side clears its
  echo (3 C), and the slave issues the new request (3 H);
- the new access itself then takes 3 C, 13 C and 3 H to its response.

That is 12 H + 39 C, or 73.3 ns. ``hresetn`` fell no more than 2 H before that
edge and stays low for 4 H, and the first transfer comes at the fourth edge
after it rises, so its address phase comes at least 5 H after that edge. Its
response therefore comes at most 7 H + 39 C = 60.8 ns after its address
phase: 24 wait states, and 25 ``hclk`` cycles counting the data phase (22
wait states without traffic). With the toggle at 0 after the reset, the
clear and its answer fall away, and with no request at the reset, so does
its service. A longer reset lets the
release go on while the slave is in reset, and only the hold release waits
for the slave's reset to end, so the access waits less. Every case stays
within the limit of 60 ``hclk`` cycles.

Resets
------

Each reset passes a two-flop synchronizer on its own clock. The core reset
then passes one more register for each copy, one for the top's ``clk_core``
logic and one placed near each partition (the partition's ``rst_n``), so the
internal core reset follows the port at the third ``clk_core`` edge after it
changes, or the fourth when the change falls within the first flop's setup
window. The AHB slave uses its synchronizer's output directly, so the internal
``hclk`` reset follows the port at the second or third ``hclk`` edge. Every
flop that holds control state has a synchronous reset, and payload registers
that are qualified by a reset valid bit have none. Synthesis folds a flop's
reset into the enable of its clock gate, so every reset flop is clocked during
reset.

===================== =========================================== ==========================
reset                 clears                                      keeps running
===================== =========================================== ==========================
``rst_core_n``        every ``clk_core`` flop of the top and the  the ``hclk`` logic, which
                      partitions, the queue-state and credit RAMs answers ``ID``, ``STATUS``
                      (by the RAM clear after it), ``CTRL``,      and ``CONFIG``
                      ``OWN_MODULE``, ``MODULE_TABLE``, pending
                      counts, counters and the words in every
                      slice
``hresetn``           the AHB slave, after which the handshake is every ``clk_core`` unit,
                      held until the core side has echoed the     including a register access
                      hold                                        already in flight
===================== =========================================== ==========================

Minimum lengths
~~~~~~~~~~~~~~~

Hold ``rst_core_n`` low for at least 4 ``clk_core`` cycles and ``hresetn`` low
for at least 4 ``hclk`` cycles, with the clock running. A low level that spans
two rising edges is captured for certain by the first synchronizer flop,
because at most one of those edges can be lost to metastability. A port pulse
of 4 cycles therefore gives an internal reset of at least 3 cycles, and the
synchronizer's second flop and the core reset's copies only delay it. One
cycle resets every flop. Three cycles of ``clk_core`` (3.3 ns) are longer than
one ``hclk`` period plus the setup of its synchronizer, so the ``hclk`` side
also sees ``core_up`` fall and from then on answers core accesses with ERROR
at once. On the ``hclk`` side, one cycle resets the slave and sets the hold
flag, which stays set after the reset until the handshake is clear, so no
handshake needs a longer ``hresetn``. The two resets may overlap in any way.

Core reset
~~~~~~~~~~

The ports keep working until the internal reset starts, at the third or fourth
``clk_core`` edge after ``rst_core_n`` falls, and what they took is lost in
the reset with everything else the block holds. From then on every ready
output of the link, credit and release ports is low, and ``deq<i>_valid`` and
``gnt<i>_valid`` are low. After the internal reset ends, each partition clears
its queue-state table and credit RAMs, one entry of each write port per cycle,
which takes 128 cycles. ``init_done`` then rises, and ``enq<i>_ready`` rises
three cycles later. Counted from the port, ``enq<i>_ready`` rises 134 or 135
cycles after ``rst_core_n`` rises, within the 140 cycles that the interface
guide allows. ``crd<i>_ready`` and ``rel_ready`` stay low until software sets
``CTRL.CORE_ENABLE``. A core reset destroys credit: the balances, the pending
counts owed to the peers and any word in an output slice. Software must
restore that credit before it sets ``CTRL.CORE_ENABLE`` again.

``hclk`` reset
~~~~~~~~~~~~~~

While the AHB slave is in reset, ``ahb_hreadyout`` is high and ``ahb_hresp``
is OKAY, so a transfer on the bus completes without effect and a read returns
zero. Because of the synchronizer, the slave takes an address phase only from
the third ``hclk`` edge after ``hresetn`` rises, or the fourth when the rise
falls within the first flop's setup window. No transfer may be started to the
block before the fourth edge. Core traffic goes on. A core access in flight is
completed by the core side and its result is dropped. A core write cut in its
first data cycle never leaves the slave and keeps the old value. After the reset the
slave holds the handshake, the core side answers any request still pending
with an error that the slave ignores, and the handshake is released. The first
core access after an ``hclk`` reset waits for that release; the register
access path derives how long it takes.

AHB access around a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

======================================== ====================================== ======================
moment                                   core register                          ``ID``, ``STATUS``,
                                                                                ``CONFIG``
======================================== ====================================== ======================
``rst_core_n`` low, seen by the ``hclk`` ERROR, two-cycle response              OKAY, one wait state,
side (from about 3 ``hclk`` cycles after                                        ``CORE_READY`` is 0
the internal reset starts)
``rst_core_n`` low, not yet seen         ERROR after the handshake, because the as above
                                         core side in reset answers every
                                         request with an error (a request that
                                         reaches the core side only after the
                                         reset waits for the clear and
                                         completes)
first cycle after ``rst_core_n`` rises   ERROR until the ``hclk`` side sees     as above
                                         ``core_up``, then as during the clear
RAM clear                                waits for the clear, then completes    as above
first cycle after the clear              completes normally                     ``CORE_READY`` rises
                                                                                within 3 ``hclk``
                                                                                cycles
``hresetn`` low, and address phases at   completes with OKAY and no effect      as core register
the first two (or three) ``hclk`` edges
after it rises
first cycles after the ``hclk`` reset    waits for the handshake to be          OKAY, one wait state
                                         released, then completes
======================================== ====================================== ======================

Clocking
--------

``clk_core`` clocks the partitions and every top register on the data paths.
``hclk`` clocks the AHB slave and the ``hclk`` side of its synchronizers,
nothing else. The two clocks are asynchronous, and every signal between them
passes a two-flop synchronizer or is held stable by the handshake while it is
sampled.

============ ========= ================ ================================================
clock        period    uncertainty      tree
============ ========= ================ ================================================
``clk_core`` 1.111 ns  setup 33 ps,     trunk from the north edge to the spine, balanced
                       hold 8 ps        tree along the spine, one tree in each partition
``hclk``     2.5 ns    75 ps            local tree in the west column
============ ========= ================ ================================================

In ``shift`` mode both clocks run at 5.0 ns from their own ports and
``scan_en`` is high. Functional timing holds ``scan_en`` low. Each scan chain
stays within one clock, so no shift path crosses between the clocks.

Clock gates are inserted in synthesis. Every group of at least four flops
that share an enable is clocked through one ICGx1 cell, whose test enable is
tied to ``scan_en`` so that every gated flop shifts. Where a flop's reset
overrides its enable, synthesis first folds the reset into the enable (enable
or reset) and into the data, so that the gate opens during reset and every
flop sees the reset. The first synthesis of the partition has 285 gates over
2,992 of its 4,292 flops.

Clock tree plan
~~~~~~~~~~~~~~~

The ``clk_core`` pin sits on the north edge above the channel between links 1
and 2 (x = 335.8 um on the floorplan below, which was made with a stand-in
partition). The trunk runs down that channel to the middle of the
spine (154 um), then along the spine as a balanced tree that branches at
x = 185.4 and 486.2 um and ends under the middle of each partition (x = 110.2,
260.6, 411.0 and 561.4 um), 226 um from the spine's middle in every case. It
then turns 29 um up or down to the clock pin in the middle of the partition's
spine edge. Each of the eight paths is 409 um of trunk.
The top's own registers in the spine, the edge strips and the west column
hang from taps of the same trunk, delayed so that their mean arrival matches
that of the partition registers.

============================== ========== ==========================================
item                           budget     basis
============================== ========== ==========================================
top trunk, port to partition   300 ps     409 um on M5 and M6, a buffer every 60 to
clock pin                                 80 um
partition tree, pin to leaf    250 ps     185 um from the pin to the farthest
                                          corner, leaf nets on M2 to M4
insertion delay, total         550 ps     limit 600 ps
skew of the trunk              30 ps      eight matched branches
skew in a partition            60 ps
skew through the hierarchy     90 ps      limit 100 ps
============================== ========== ==========================================

These are plan figures until clock-tree synthesis of each level reports them.

As built, the tree builder makes one tree for each of 13 regions of the
top's registers (four in the spine, four in each edge strip and the west
column), each under a root buffer at its centre, after every clock gate is
moved to the middle of its registers. The builder's own tree above the
region roots is then replaced by the trunk, which drives the region roots
and the partition pins from buffers at its two branch points. The early
regions are padded at their roots, and the partition branches until the
middle of the partitions' registers meets that of the top's registers. The
partition's own insertion delay comes from the clock tree paths of its slow
timing view. On the first routed top (run 2026-12-25-top-route) the spread
over both levels was 88 ps and the largest arrival 658 ps at SS (late, on
placement parasitics).

The north edge strip now takes the clock along the edge from a buffer of its
own beside the port, instead of from the spine and back up a channel, which
had put it 85 ps after the spine regions. The run down each channel to the
south strip is repeated halfway, and the regions are padded towards the
middle of the partitions' registers rather than towards the latest region.
The partitions' own tree, 213 to 298 ps after their pins once derated, then
sets the largest arrival: 607 ps, with a spread of 96.5 ps (run
2026-12-25-top-release-box, same estimate). Meeting 600 ps needs the
partition pins before 302 ps.

The builder hangs each of the top's clock gates on a tree of three buffers
of its own and clocks the gate that much earlier than its registers, which
cost every path into a gate's enable about 167 ps. After the trunk is built,
each ``clk_core`` gate whose registers lie within 60 um therefore drives them
directly (ICGx2 up to eight registers, ICGx4 above), and delay buffers ahead
of the gate give its registers back the arrival that the builder gave them.
A gate then leads its registers by 24 to 51 ps (run
2026-12-25-top-clock-gates). With the scan ports of each partition at its
link edge, the top's registers span 504.8 to 599.2 ps, and the spread over
both levels is 102.2 ps with the largest arrival at 607.0 ps (run
2026-12-26-top-pins-cfg, same estimate). The largest regions, the counts in
the spine's middle and the west column, spread 83 and 89 ps inside their
own trees.

Routed, that tree gave 129.3 ps of skew through the hierarchy (run
2026-12-26-top-routed). Read net by net against its estimate, two causes
stood out. The trunk's long nets, 140 to 284 um, missed their routed wire
delay by -38 to +10 ps, so the regions and the partition pins, balanced on
the estimate, came apart (the pins 25 ps west to east); nets under 80 um
were within 7 ps. And the large regions kept their 80 to 90 ps inside, as
estimated. The tree is now built with three more steps:

- each side's pin buffer feeds one buffer per partition column in the
  spine, which drives that column's two pins, 28 um away;
- every trunk sink more than 80 um from its buffer gets a repeater on the
  L-shaped path outside the partitions;
- each leaf driver (a clock gate or a tree buffer) whose registers arrive
  more than 40 ps before the top's latest register (its 99.5th percentile)
  gets delay buffers ahead of its clock input.

On the placement of commit de20848 the top's registers then span 526.1 to
593.1 ps (late, slow, placement parasitics).

What the estimate still misses is taken up on the routed wires. The top's
ECO stage plans delay on the extracted parasitics before it adds any cell:
the partition pin buffers are brought to the latest pin and, as a group,
until the partitions' last register meets the top's latest, and each top
leaf more than 85 ps (late, slow) before the block's latest register is
raised. It then gives a failing endpoint that has a clock input (a clock
gate's enable, or a register) delay ahead of that input, as far as the
setup slack of the paths that its registers launch and the hold slack of
the paths that they capture allow, less 20 ps each (useful skew).

The ECO then mends the data paths that still fail. Along each failing path
it looks for logic that strays far from the way between its logic
neighbours (at least 60 um, and at least twice their distance), moves up
to three such cells beside the later neighbour and takes out the path's
buffers between them. A cell whose other loads cannot wait for the longer
way (1 ps for every um, and 20 ps more) is copied there instead. Next, each
routed net whose slew is over 290 ps, and each net over 150 um on a failing
path, gets a buffer halfway along its own route, because the resizer sees
only the straight line between the pins. Only then do the repairs run, on
the routed parasitics for every net that the ECO leaves and on placement
estimates for the nets that it changes.

Those estimates are straight lines, and the routes of the new nets go round
the partitions, so the ECO runs a second round with the same steps on the
first round's routed result, extracted again. What the first reroute moved
(a few endpoints by tens of ps and a few dozen slew pins) is then timed on
its routed wires, and the second round changes far fewer nets.

After the clock-layer ECO, a closing ECO on the final routed database takes
the last misses that sign-off finds there, and only those nets are routed
again. A signal net with a pin over 300 ps at slow gets a buffer halfway
along its route. The register clock pins over 65 ps at slow on a leaf net
(about 60 ps at TT) get a delay cell of the tree of their own. A clock gate
whose enable is within 10 ps of failing at slow gets one delay cell (18 ps
at slow) ahead of its clock, as long as the paths that its registers
launch keep those 10 ps and the enable keeps its hold. The margin is
there because the flow's extraction and sign-off differ by several ps on
a path that crosses the die.
Each partition is hardened with its own tree, and the top sees it through the
partition's timing view, whose clock arcs include that tree. The trunk routes
on M5 and M6, because M7 leaves only minimum-width wires between its reserved
tracks.

Cell counts
-----------

The first synthesis of each level is compared with the estimates of the
requirements in the table below, counted on the flow's netlist with
``flow/common/cell_counts.py``.

============================ ================ ================= ================= ========================
level                        estimate         MODULES 16        MODULES 12        run
============================ ================ ================= ================= ========================
``eqm_link``                 about 22,000     25,071            22,364            2026-12-24-link-modules
``eqm_top``, own logic       about 15,000     40,816            34,525            2026-12-24-top-synth-m12
``eqm_top``, drain in d0/d1  about 35,000                       33,111            2026-12-25-release-pipeline
============================ ================ ================= ================= ========================

The partition meets its estimate at ``MODULES`` = 12. The top does not, at any
value of ``MODULES``, and its estimate is corrected to about 35,000 cells.
Three parts of the function account for the difference, none of which the
estimate counted: the pending release counts of 16 bits for every module and
class with their drains (about 1,900 flops at ``MODULES`` = 12 in the first
synthesis, 2,401 since the drain takes two cycles), which replace the
coalescing buffers so that a stalled grant port cannot stop the others; the
enqueue transport of two or three slices per link and the dequeue, credit and
grant edge slices (at least 2,932 data flops); and the register block with
its counters. The block as placed is then about 8 x 22,400 + 33,100, or
212,000 cells, against the requirements' figure of about 190,000.

RTL freeze
----------

The RTL of both levels is frozen at commit dd676d2. The last changes before
it came from reports of the first routed partition: the partition's
``cfg_wdata`` was narrowed to the 16 bits that ``BALANCE`` and ``LIMIT`` use,
the credit engine's writer muxes got their own copies of the frame phase, and
the top got registers beside the partition pins for ``upd_ready``,
``cfg_done`` and ``cfg_rdata``, and a slice at the release counts for every
grant drain. Any later change to the RTL names the report, review case or
failing test that calls for it.

The release drain was pipelined after the freeze, because the top's first
clock tree missed setup by about 150 ps on the pending counts and the class
pointers, whose paths ran through about 30 logic levels (run
2026-12-25-top-release-box, section Setup after the tree). The two-cycle
drain is described under Release and grant path.

Floorplan
---------

The eight partitions sit in two rows of four along a horizontal spine, links
0 to 3 in the north row from west to east and links 4 to 7 in the south row.
South-row partitions are mirrored about the x axis, so that every partition
has its link edge outward and its spine edge inward. The partition is sized
first, and the top floorplan script then computes every other size from the
partition's abstract and the kit's track pitches.

Partition
~~~~~~~~~

The partition's core is sized by its utilization of 53%, with standard cells
and macros counted together. The macros take 4 x 702.2 + 4 x 351.1 + 280.9 +
2 x 234.1 = 4,962 um2. The macro row needs 140.3 um of core width, which sets
the aspect ratio once the cell area is known. The plan estimated the cells at
3,500 um2 (about 22,000 cells), which gives a core of about 140 x 114 um. At
``MODULES`` = 12 the cells take about 3,070 um2 after the scan swap, so 53%
gives 15,142 um2 of core and an aspect ratio of 0.76 gives 141.3 x 107.2 um.

================================== =============== =============== ===============
partition figure                   plan            MODULES 16      MODULES 12
================================== =============== =============== ===============
cells                              about 22,000    25,071          22,364
cells without buffers                              23,118          20,750
flops                                              4,292           3,748
core                               140 x 114 um    140.4 x 113.7   141.3 x 107.2
outline, with a 1.08 um margin     142 x 116 um    142.6 x 115.9   143.4 x 109.4
utilization at the floorplan       53%             53.6% with taps 54% with taps
================================== =============== =============== ===============

The MODULES 16 column is run 2026-12-24-link-place and the MODULES 12 column
run 2026-12-24-link-place-m12.

The macro row runs along the link edge. A descriptor macro (16.72 x 42 um)
and its link macro (8.36 x 42 um) form a pair whose pin edges face a shared
pin channel, and neighbouring pairs abut back to back, so the row reads
descriptor, link, link, descriptor, descriptor, link, link, descriptor from
west to east. The macros take 4 x (16.72 + 8.36) = 100.3 um, and the four
channels share what the core width leaves, between 8 and 10 um each. At 8 um
the row is 132.3 um, and a stock halo on every side of every macro would not
fit, so the row is placed by script. The first floorplan has channels of
9.99 um and a row of 140.3 um in a core 140.4 um wide. The row's top edge is
on the core's link edge, on an M4 track so that the macro pins meet the
tracks.

The queue-state table and the two credit banks sit on the spine edge, the
table west of the centre with its pins towards the centre and the credit
banks east of it, facing each other across a pin channel where the credit
engine is. The scheduler fills the centre between them and the macro row,
and gets a placement region of its own, because the padding rule inflates
the 128-queue arbiter more than any other logic. At least 10 um must remain
between the spine-edge RAMs and the macro row. The pin channels carry soft
blockages, so that placement keeps logic out and repair can still put
buffers there.

Top
~~~

The figures below come from the top floorplan script run on the routed
partition's own abstract, 143.586 x 109.35 um (run 2026-12-25-top-ir-partition).

===================== ================= ================= ==================================
region                x (um)            y (um)            contents
===================== ================= ================= ==================================
west column           0 to 39.7         0 to 294.3        enqueue input slices, release
                                                          input skid, register block, reset
                                                          synchronizers, ``hclk`` tree
south edge strip      39.7 to 644.7     0 to 10.0         port slices of links 4 to 7
south row             39.7 to 644.7     10.0 to 119.4     ``u_link4`` to ``u_link7``, mirrored
spine                 0 to 654.4        119.4 to 174.8    enqueue slices, extractors,
                                                          crossbar, config bus, release
                                                          counts and module table (x = 227
                                                          to 427), ``clk_core`` trunk
north row             39.7 to 644.7     174.8 to 284.1    ``u_link0`` to ``u_link3``
north edge strip      39.7 to 644.7     284.1 to 294.3    port slices of links 0 to 3
===================== ================= ================= ==================================

The outline is 654.372 x 294.3 um (aspect 2.2:1). Partitions in a row start at
x = 39.744, 193.536, 347.328 and 501.12 um, on the site grid, so the channels
between them are 10.2 um wide, within the 12 um allowed for a plain channel,
and are kept free of top cells. The south row is mirrored about the x axis
(MX), so that its ``deq`` pins face the south edge.

Spine
~~~~~

The spine is sized by the horizontal wires that cross its west end, where the
enqueue buses, the grant drains and the config bus leave the west column.
The release counts, which drive the grant drains, have since moved to the
middle of the spine (see the design review, case L1), so the drains now leave
from there in both directions and the west end carries fewer wires than the
table counts. M4
(48 nm pitch) and M6 (64 nm pitch, less the 14.2% taken by its power straps,
two pairs of 0.288 um straps with 0.096 um spacing every two rail pitches)
give 17.12 usable tracks per um at half occupancy.

========================================== ======= ===============================================
wire group at the west end of the spine    wires   basis
========================================== ======= ===============================================
enqueue buses                              584     8 x (valid, 64 + 7 payload, ready)
grant drains                               192     8 x (valid, ``dest``, ``class``, ``link``,
                                                   ``amount``, ready)
config bus                                 67      8 valid, write, 9 address, 16 data out, and
                                                   one 33-bit answer merged along the spine
control                                    22      reset, 8 ``init_done``, ``CORE_ENABLE``,
                                                   ``OWN_MODULE``, 8 credit discard strobes
scan                                       65      32 chain inputs, 32 outputs, ``scan_en``
clock trunk                                4       tracks
total                                      934
========================================== ======= ===============================================

934 tracks need 54.6 um. The spine is rounded up to 55.4 um, the next size on
the partitions' 5.4 um power-rail lattice, so that the mirrored south row
puts its rails on the same lattice as the north row and one set of M8 straps
serves both. The cut between the first and second partition columns carries
about as many wires, because the crossbar's 184 broadcast wires and its
accept wires there take the place of two links' enqueue and drain wires. The
grant drains are sized here at 24 wires each, the fields that come from the
pending counts and the module table. The RTL builds the whole word beside the
counts, ``source`` and parity included, so each drain has 29 live wires, and
the cut between the first and second columns also carries the 16 event and
strobe wires and the 84 module table wires to the release counts. That cut
then holds 916 to 942 wires, against 949, which is the smallest margin of
the spine. A 55.4 um spine holds 949 wires at half occupancy, so neither the
eight config answers nor eight separate full grant words may run along it.

Edge strips and west column
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The edge strips are 10 um tall. Each holds, beside its partition, the
dequeue slice, the credit skid buffer and the grant slice of its link, and
the buffers of their wires, which cross the partition to the spine on
top-level M7. The west column is 40 um wide, sized by the enqueue input slices
of the eight links (2 x 8 x 73 bits, about 480 um2) at 30% density within the
spine's height, plus the 10 um channel.

Pins
~~~~

====== ======== =========================================================================
edge   layer    ports
====== ======== =========================================================================
north  M5       ``deq``, ``crd``, ``gnt`` of links 0 to 3, 141 pins each, and the
                ``scan_in`` and ``scan_out`` ports of each partition's four chains,
                centred above their partitions every eighth track, and ``clk_core``
                at x = 335.8 um
south  M5       the same for links 4 to 7, below their partitions
west   M4       ``enq`` of all links across the spine's height (y = 125.5 to 181.5 um),
                ``rel`` and ``rst_core_n`` above them, then ``ahb``, ``hclk`` and
                ``hresetn``, and ``scan_en`` with the top's own chains 0 to 3
                below the spine
====== ======== =========================================================================

A partition has its ``deq`` pins on its link edge and all other pins on its
spine edge, with ``clk_core`` in the middle of the spine edge. Its signal pins
are on M5, four tracks apart.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is driven or captured by a partition register, and meets
a top register in the spine under the partition or in the edge strip beside
it, at most about 100 um from the pin. The budget of a partition port is the
delay outside the partition, counted from the mean clock arrival like the
block budgets.

============== ======== ======================================================
budget         value    derivation
============== ======== ======================================================
input, max     170 ps   78 ps clock to output of the top register at SS,
                        60 ps for 100 um of M4 to M6 with one repeater, 30 ps
                        between the top's and the partition's mean arrival
input, min     10 ps    38 ps clock to output at FF, 2 ps of wire, less 30 ps
output, max    120 ps   60 ps of wire, 26 ps setup at SS, 30 ps of arrival
output, min    -30 ps   2 ps of wire, a hold requirement below zero at FF,
                        less 30 ps
============== ======== ======================================================

Every port of the partition (``enq``, ``deq``, ``upd``, ``cfg``, ``rst_n``,
``init_done`` and scan) has these budgets. Each input is driven by a BUFx4
repeater of the top, and each output drives 10 fF, about 50 um of wire and
the next repeater. The partition is left 908 ps for a
path from an input pin and 958 ps for a path to an output pin, so every port
can be registered next to its pin. Three top paths run beyond 100 um:
``upd_ready`` feeds the crossbar arbiter and, through it, the extractors'
ready, and ``cfg_done`` and ``cfg_rdata`` return to the register block in
the west column. The top closes them with the partition's timing view, and
the flat timing run checks them.

Power grid
----------

Partitions use M1 to M6. Their cell rails are on M1 and M2, their straps on M5
(0.12 um) and M6 (0.288 um), both in VDD and VSS pairs every 5.4 um, and the
M5 and M6 straps reach the partition edge and are its power pins. The macros
connect to the M5 straps over their supply pins on M4. The top uses M1 to M7
for signals and M8 and M9 for its grid: M8 straps 2.0 um wide on the
partitions' rail lattice, VDD and VSS 5.4 um apart and each every 10.8 um, and
M9 straps 1.6 um wide, a pair every 8.75 um, fed at bump sites on M9 at a
pitch of 35 um or less. In its own areas the top repeats the partition grid on
M1, M2, M5 and M6.

Every third M7 track is reserved for chip routing. The gap between two
reserved tracks leaves room only for a 0.032 um wire, so the top reaches the
partitions' M6 straps through minimum-width M7 stubs on free tracks where an
M8 strap crosses an M6 strap of the same net, each a single-cut V6 and V7
stack. At least 300 stacks are needed for each rail of each partition. At
8.2 ohm per cut a stack is about 16 ohm, and 300 of them about 0.055 ohm. A
partition is estimated at 28.4 mW (16.4 mW for its macros by the figures of
the requirements and 12.0 mW for logic), or 41 mA at 0.7 V, so 300 stacks
drop about 2.2 mV. The floorplan script places between 910 and 1,012 stacks
for each rail of each partition on the current abstract.

The limit of 3% static IR drop per rail is shared between the levels because
their drops add: 0.5% inside the partition and 2.5% in the top. The partition
spreads its current over 140 x 114 um from straps right above its cells,
while the top carries the current of all eight partitions from the bumps
through M9, M8 and the stacks. The macro row alone draws about 2.2 W/mm2
(12.8 mW over 140 x 42 um). The top grid is therefore checked by an IR
analysis at the floorplan with the macro figures (2.0 mW per
``fakeram_256x64``, 1.2 mW per other macro) and an estimate for the logic,
and then by the sign-off IR check of each level with the activity of the
workload run.

=========================================== =================================
floorplan IR estimate of the top            value
=========================================== =================================
power per partition                         28.4 mW (16.4 macros, 12.0 logic)
power of the top's own logic                20.0 mW
total, current per rail at 0.70 V           247 mW, 353 mA
bumps                                       162 VDD and 144 VSS at 35 um
worst static drop on VDD                    13.0 mV, 1.86% (limit 2.5%)
worst static drop on VSS                    14.5 mV, 2.08% (limit 2.5%)
=========================================== =================================

These figures come from the stand-in abstract of the partition and logic
power estimates, so they are estimates until the sign-off IR check runs on
the routed levels.

Scan
----

Every flop is scanned and every clock gate is opened by ``scan_en``. The RAMs
are not in the chains.

============== ======================================== ===========================
level          chains                                   ports
============== ======================================== ===========================
``eqm_link``   4 on ``clk_core``                        ``scan_in[3:0]``,
                                                        ``scan_out[3:0]``
``eqm_top``    3 on ``clk_core`` (chains 0 to 2), 1 on  ``scan_in[3:0]``,
               ``hclk`` (chain 3)                       ``scan_out[3:0]`` of the block
block          36: chain ``4 + 4*i + k`` is chain k of  ``scan_in[35:0]``,
               ``u_link<i>``                            ``scan_out[35:0]``
============== ======================================== ===========================

Every flop is replaced by its scan twin before the partition's core is
sized, so the utilization counts the scan area. After global placement the
flops are split into four vertical strips of equal count, west to east, and
each strip is walked up and down in six columns, so that both ends of each
chain lie near the spine edge where the scan ports are. A chain passes each
flop's QN to the next scan input, so a bit is inverted at every flop. A scan
port has a budget of 450 ps in ``func`` mode and 2.0 ns in ``shift`` mode.

Manufacturability rules
-----------------------

Three rules of the product apply to every level. Each is applied by a script
that reads the installed kit at build time, and a report script counts the
violations of each rule on the routed database, power and clock wires
included, and fails above zero.

======================================== =================================================
rule                                     how it is applied
======================================== =================================================
Clock nets from the root to the last     Clock nets that reach no register or RAM clock
buffer level before the leaf clusters    pin (the trunk) are globally routed again alone
route on M5 and above. Leaf nets route   on M5 and M6, and leaf nets on M2 to M4. The
on M2 to M4.                             report counts every trunk segment below M5 and
                                         every leaf segment or via above M4, apart from
                                         the pin access described below.
One site of padding on each side of      Placement padding of one site left and right on
every flop, clock gate and cell with     every master of the loaded libraries that has a
five or more signal pins.                clock pin or five or more signal pins in its LEF,
                                         set before detailed placement and clock-tree
                                         synthesis.
Every third M7 track across the block    A wire-wide routing obstruction on tracks 0, 3,
is reserved for chip routing.            6 and so on of the top's M7 track grid (pitch
                                         64 nm, first track at x = 0.016 um), so that
                                         signal, clock and power wires all keep off them.
                                         The partitions do not use M7.
======================================== =================================================

The clock buffers, inverters and clock gates have their pins on M1 and M2,
so a trunk net must come down through M2 to M4 at each of its pins. The
report allows this only inside a window around each pin that the net
connects: the box that holds the pin's shapes, grown by one row height (0.27
um) on every side. At a port it is the port's pin shape that is grown. You
may take a trunk net off M5 only in a via stack and landing shapes that lie
wholly inside such a window. Every trunk segment on M1 to M4 that does not
lie wholly inside one window counts once, however short it is. That includes
a stack that steps one track too far, a wire that runs along a cell, and a
net between two neighbouring cells that never climbs to M5. Vias below M5
are not counted on their own, since each one outside the windows stands on a
segment that counts.

Note that the window is taken around the pin and not around the cell. A via
stack over the pin is what the router must draw to reach an M1 or M2 pin,
while a wire beside the cell is ordinary routing and belongs on M5 or M6.

The detailed router has no layer range per net, so the global route's
layers alone do not hold the clock nets to the rule. In the partition, the
ECO stage routes the clock nets again on the routed database: leaf nets
with M5 and M6 blocked, then the trunk nets in four groups with M2 to M4
blocked everywhere but in their pins' windows, then repair rounds for the
nets left over the rule or in markers. At the top, the trunk nets are
routed the same way in four groups right after the global route, before
any signal net has a wire, and their wires are fixed, so that the detailed
route of everything else goes around them. The top's leaf nets have their
global route on M1 to M4, but the detailed router gave every clock net the
clock layer range of the global route, M5 and M6, and took the leaf nets up
there (3,129 shapes on the third routed top). The leaf nets are therefore
routed first too, in a pass of their own with M5 to M7 blocked over the
die, before the trunk passes; on the global route of that layout it ended
with no marker and no shape over the rule.

Leaf pins are on M1 (registers) and M4 (RAMs), so a leaf net has no window
above M4. Every leaf segment on M5 or M6 counts, and so does every leaf via
that reaches M5 or M6, each once by its cut. The router's small patches are
not counted on any clock net.

Verification plan
-----------------

A Python reference model (``model/eqm_ref.py``) gives the outcome of every
transfer at the ports, frame by frame and without cycle timing, and runs 15
directed cases of its own. Two Murphi models were checked before the RTL of
the queue-state and credit units, and a third when the release drain was
split into two cycles, with ``make model`` outside CI, at the smallest sizes
at which requests meet. The Arranmore-EQM models guide gives
their rules, what they leave out and every mutation run.

======================== ============================================ ============ =======
model                    size and checks                              states       time
======================== ============================================ ============ =======
``credit_protocol.m``    2 modules, 2 classes, 2 crossed links, 2     3,074,622    167 s
                         descriptors per module, one core reset.
                         Ownership of descriptors, credit neither
                         lost nor duplicated, balance within the
                         limit, every queue can drain.
``link_pipeline.m``      2 queues of different classes, 3             2,099,816    81 s
                         descriptors, balances 0 to 3 with
                         ``sat_balance`` saturating at 2, one cycle
                         per rule. Every stage's view against the
                         abstract queues, data and order,
                         ``credit_ok`` equal to ``sat_balance >=
                         head_cost``, service within 3 frames.
``release_pipeline.m``   2 links, 2 modules, 2 classes, counts 0 to   392,640      121 s
                         3 with an amount cap of 1, a module moved
                         between links in any cycle. Released units
                         equal granted, pending, held and saturated
                         ones, no amount 0, no module chosen twice
                         before its subtraction, service within 5
                         cycles of an unstalled link.
======================== ============================================ ============ =======

Both models pass. The pipeline model found no fault in the forwarding of
this specification, and each of its three mutations (no e2 merge into t1,
t2 winning the ``credit_ok`` write of case R3, the free index loaded before
e0 clears its bit) is caught. The credit model found that a core reset
destroys credit that nothing restores, which led to the software restore
stated under Core reset. Each counterexample is kept as a case in
``tests/cases/`` (``model_*.txt``).

Each level has a self-checking testbench, run by ``signoff`` for each
``+test`` below. Every run checks every dequeued descriptor, grant word and
register read against the expected outcome as it goes, and ends with a pass
or fail line.

================ ===================================================================
``eqm_link``     covers
================ ===================================================================
``workload``     sustained enqueue, dequeue and credit updates with ample credit,
                 printing ``FIGURE enqueue_rate_pct`` and ``FIGURE dequeue_rate_pct``
                 and giving the activity for power
``random``       random queues, costs, limits and credit
``backpressure`` ``deq_ready`` and the input valids in random patterns, with no
                 descriptor lost, duplicated or reordered
``hazards``      the cases of the design review: a blocked queue credited under
                 full rate, a count of 1 in both frame alignments, a dequeue meeting
                 a credit, class 7 at low balance against class 0, enqueues to
                 empty queues without credit, ``deq_ready`` falling with grants in
                 flight, an update and a dequeue of one queue in every frame, a
                 queue that takes every descriptor
``credit``       a stuck queue freed by a ``BALANCE`` write, limit saturation,
                 register accesses while the credit port is busy, register
                 accesses meeting updates of one queue, the update rate of a free
                 port
``reset``        resets of 4 to 17 cycles in mid-traffic, the RAM clear, state
                 after each reset
``errors``       queues that do not exist, bad link parity
``latency``      grant to ``deq`` and update to eligible on queues of every class
================ ===================================================================

================ ===================================================================
``eqm_top``      covers
================ ===================================================================
``workload``     sustained traffic on every interface of all eight links, printing
                 the rate figures
``random``       random traffic on every interface
``backpressure`` backpressure on every output and gaps on every input
``credit``       eight ports contending for one partition, credit for every link
                 on every port, updates meeting dequeues and register accesses,
                 clipping at the limit
``release``      17 events of 255 while a grant port is stalled, a saturated
                 pending count, random events against random grant backpressure
``registers``    every register, AHB errors, access time under traffic
``core_reset``   ``rst_core_n`` alone in mid-traffic, accesses in the first cycle
                 after it and during the RAM clear
``ahb_reset``    ``hresetn`` alone during core accesses, the access after it
``both_resets``  minimum-length resets, alone and together, in each cycle of a
                 core access
``errors``       bad credit words, queues that do not exist, table entries that are
                 not valid
``latency``      enqueue and credit return to dequeue on every link
================ ===================================================================

Each case of the design review names the run that covers it. Sign-off adds
coverage and mutants on both benches, equivalence of each netlist, the
clock-domain crossing check, timing in both modes at the slow and fast
corners, and the layout checks. The project's own scripts add a scan shift
simulation through every chain, a four-state simulation in which no control
output is unknown after reset, flat timing across the hierarchy, and the
manufacturability report.
