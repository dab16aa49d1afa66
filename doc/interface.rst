Arranmore-EQM interface
=======================

Arranmore-EQM is seen from outside through eight sets of link ports, a release
event stream, an AHB-Lite register slave, two clocks, two resets and the scan
ports. This guide gives what you can observe at each of them. The partition
``eqm_link`` has its own ports, given at the end for integration of the
partition alone.

Every stream interface is valid/ready. A transfer happens on a rising edge of
``clk_core`` where valid and ready are both high. Once valid is high, the
sender must hold valid and the payload until the transfer. Every ready output
of the block comes straight from a register.

Clocks and resets
-----------------

============== ===== ===================================================
port           dir   use
============== ===== ===================================================
``clk_core``   in    core clock, 1.111 ns (900 MHz)
``hclk``       in    AHB clock, 2.5 ns (400 MHz), asynchronous to ``clk_core``
``rst_core_n`` in    reset of the ``clk_core`` logic, active low
``hresetn``    in    reset of the ``hclk`` logic, active low
============== ===== ===================================================

Both resets are asynchronous at the port and are synchronized inside the
block. You must hold ``rst_core_n`` low for at least 4 cycles of ``clk_core``
and ``hresetn`` low for at least 4 cycles of ``hclk``. The two resets are
independent, and either can be asserted alone at any time. Both must be
asserted once at power-up. ``hclk`` may stop between AHB transfers.

Inside the block the core reset starts and ends 3 to 4 edges of
``clk_core`` after the port changes, and the ``hclk`` reset 2 to 3 edges of
``hclk`` after it. The AHB slave takes its first address phase at the third
or fourth rising edge of ``hclk`` after ``hresetn`` rises. An address phase
before that is ignored, as it is during the reset.

After ``rst_core_n`` rises, each partition clears its queue-state and credit
RAMs, which ends within 140 cycles of ``clk_core`` after ``rst_core_n`` rises. During the clear every
``enq<i>_ready`` is low. ``crd<i>_ready`` and ``rel_ready`` stay low until
software sets ``CTRL.CORE_ENABLE``, which a core reset clears.

Link ports
----------

Link ``i`` (0 to 7) has four interfaces. The link number follows the
interface prefix, so ``enq3_valid`` is the enqueue valid of link 3.

==================== ===== ====== =============================================
port                 dir   width  meaning
==================== ===== ====== =============================================
``enq<i>_valid``     in    1      enqueue request
``enq<i>_desc``      in    64     descriptor; bits 63:56 are its credit cost
``enq<i>_queue``     in    7      queue number ``{module[3:0], class[2:0]}``
``enq<i>_ready``     out   1      enqueue accepted when high with valid
``deq<i>_valid``     out   1      dequeued descriptor available
``deq<i>_desc``      out   64     descriptor as it was enqueued
``deq<i>_queue``     out   7      queue that the descriptor was enqueued to
``deq<i>_ready``     in    1      sink takes the descriptor
``crd<i>_valid``     in    1      credit-return word available
``crd<i>_word``      in    32     credit-return word
``crd<i>_ready``     out   1      word accepted when high with valid
``gnt<i>_valid``     out   1      grant word available
``gnt<i>_word``      out   32     grant word
``gnt<i>_ready``     in    1      sink takes the grant word
==================== ===== ====== =============================================

Enqueue
~~~~~~~

The descriptor is opaque except its cost, ``desc[63:56]``, in buffer units
(0 to 255). Each link holds up to 1,024 descriptors in ``8*MODULES`` queues
(96 with ``MODULES`` = 12). Queue numbers at or above ``8*MODULES`` do not
exist.
An enqueue to such a queue is accepted, discarded and counted in
``ENQ_DISCARD[i]``. It is counted when it reaches the partition, which on a
full link waits until a descriptor leaves.

``enq<i>_ready`` is low while the link's logic is in reset or clearing its
RAMs, and while the link has no free descriptor and its enqueue path is full.
With no descriptor free, the path still takes two words on links 0, 1, 4 and
5, and three on links 2, 3, 6 and 7. These words wait there and enter, in
order and without loss, as descriptors leave. ``enq<i>_ready`` can also be
low for a few cycles when the path is full on a link with free descriptors.
No admission limit applies per queue, so a queue without credit can hold every free
descriptor of its link and stop enqueue on that link until credit returns.

Dequeue
~~~~~~~

A queue is eligible when it holds a descriptor and its credit balance is at
least the cost of its head descriptor. A cost of 0 is always eligible. At
most one descriptor leaves each link every two cycles. Among eligible queues
the link serves the highest class first (class 7 is the highest). Within a
class it serves modules in round-robin order, starting after the module
granted last in that class, also when that grant was cancelled by a lowered
balance. A queue that stays eligible and is the only eligible queue of the
highest class is served in every frame until it empties or its credit runs
out.

Each dequeue subtracts the head descriptor's cost from the queue's balance.
Descriptors of one queue leave in the order they were enqueued. No
descriptor is lost or duplicated under any pattern of ``deq<i>_ready``.

Credit-return and grant words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both directions use one 32-bit word, so that a grant word that one module
sends arrives at its peer as a credit-return word.

======== ============== ==================================================
bits     field          meaning
======== ============== ==================================================
31:28    ``dest``       module that receives the credit
27:24    ``source``     module that granted the credit
23:21    ``link``       egress link of ``dest`` whose queue gets the credit
20:18    ``class``      class of the queue
17:6     ``amount``     buffer units granted, 0 to 4,095
5:1      ``reserved``   zero
0        ``parity``     makes the XOR of all 32 bits zero (even parity)
======== ============== ==================================================

A credit-return word accepted on ``crd<i>`` credits queue
``{source, class}`` of link ``link``, whatever ``i`` is. The word is
discarded and counted in ``CRD_DISCARD[i]`` when its parity is odd, a
reserved bit is set, ``dest`` differs from ``OWN_MODULE`` or ``source`` is
at or above ``MODULES``. A word with an amount of 0 is accepted and changes
only a balance above the limit, like any update.

A credit update sets the balance to ``min(balance + amount, limit)``. An
update where ``balance + amount`` exceeds ``limit`` is counted in
``CREDIT_OVERFLOW[link]``. Balance and limit are 16-bit values.

A grant word on ``gnt<i>`` returns freed buffers to module ``dest``, which
filled them. ``source`` is ``OWN_MODULE``, ``link`` is the peer's egress
link from ``MODULE_TABLE[dest].PEER_LINK``, and ``amount`` is 1 to 4,095.
Grant words go out on the link that ``MODULE_TABLE[dest].LINK`` names. The
order of grant words is free, but every released buffer is granted exactly
once, apart from events that are discarded, the part of an event that a
saturated count cannot take, and what a core reset clears: the pending counts
and up to five grant words per link that are formed but not yet taken.

Credit-return ports contend for the partitions. When several links carry
credit for one partition, each partition takes one update every two cycles,
and ``crd<i>_ready`` falls while a word waits.

Release events
--------------

=================== ===== ====== ===========================================
port                dir   width  meaning
=================== ===== ====== ===========================================
``rel_valid``       in    1      release event
``rel_module``      in    4      module that filled the freed buffers
``rel_class``       in    3      class of the freed buffers
``rel_count``       in    8      number of buffers freed, 0 to 255
``rel_ready``       out   1      event accepted when high with valid
=================== ===== ====== ===========================================

The block keeps a 16-bit pending count for each module and class (128
counts). An event adds its count to the pending count of
``{rel_module, rel_class}``. Link ``i`` drains, in round-robin order, the
nonzero counts of every module whose table entry is valid and names link
``i``, sending ``min(count, 4095)`` in one grant word and subtracting it. A
stalled ``gnt<i>_ready`` holds back only the modules mapped to link ``i``.

``rel_ready`` is high whenever the core logic is out of reset and
``CTRL.CORE_ENABLE`` is set, so every release event is taken at once. An
event whose module is at or above ``MODULES`` or whose table entry is not
valid is accepted, discarded and counted in ``REL_DISCARD``. An event that
would take a pending count above 65,535 saturates it there and is counted in
``REL_OVERFLOW``.

AHB-Lite slave
--------------

================== ===== ====== =============================================
port               dir   width  meaning
================== ===== ====== =============================================
``ahb_hsel``       in    1      slave select
``ahb_haddr``      in    32     byte address; bits 15:0 are decoded
``ahb_htrans``     in    2      IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``     in    1      write when high
``ahb_hsize``      in    3      must be 3'b010 (word)
``ahb_hburst``     in    3      ignored; a burst is a series of single transfers
``ahb_hprot``      in    4      ignored
``ahb_hwdata``     in    32     write data, in the data phase
``ahb_hready``     in    1      previous transfer ends
``ahb_hreadyout``  out   1      slave ready
``ahb_hrdata``     out   32     read data
``ahb_hresp``      out   1      ERROR when high, with the two-cycle response
================== ===== ====== =============================================

A transfer starts when ``hsel``, ``hready`` and ``htrans`` NONSEQ or SEQ are
sampled together. IDLE and BUSY transfers get a zero-wait OKAY. A transfer
with ``hsize`` other than word, or to an address that the map leaves out,
gets an ERROR. Writes to read-only registers are ignored with OKAY.

Registers in the ``hclk`` domain answer with one wait state. Registers in the
``clk_core`` domain are reached over a handshake between the clocks and add
wait states, at most 60 ``hclk`` cycles per access under any traffic,
counted from the end of the RAM clear for an access that waits for it. While
the core logic is in reset, an access to a core register gets an ERROR
without waiting. The reset takes up to 3 ``hclk`` cycles to reach the
``hclk`` side, so an access in that window ends with an ERROR, or with its
result if the core finished it, after the handshake. An access to a core register during the RAM clear waits for
the clear to end and then completes.

If ``hresetn`` is asserted while a core access is in flight, the core side
completes that access and its result is dropped. A core write that
``hresetn`` cuts keeps the old value or takes the written one. The slave
takes the write data at the first data edge and sends the access to the core
side no earlier than the fourth, so a write cut in its first data cycle keeps
the old value.

Register map
~~~~~~~~~~~~

All registers are 32 bits. Reset values are zero unless stated.

=================== ========================= ====== ======= =============================================
address             name                      access domain  content
=================== ========================= ====== ======= =============================================
0x0000              ``ID``                    RO     hclk    0x45514D01
0x0004              ``CTRL``                  RW     core    bit 0 ``CORE_ENABLE``
0x0008              ``STATUS``                RO     hclk    bit 0 ``CORE_READY``: out of reset and RAMs cleared
0x000C              ``OWN_MODULE``            RW     core    bits 3:0, this chip's module number
0x0010              ``CONFIG``                RO     hclk    bits 4:0, ``MODULES``
0x0040 + 4*m        ``MODULE_TABLE[m]``       RW     core    bit 31 ``VALID``, bits 6:4 ``PEER_LINK``, bits 2:0 ``LINK``; m = 0 to 15
0x0080 + 4*i        ``CRD_DISCARD[i]``        RO     core    credit words discarded on ``crd<i>``
0x00A0              ``REL_DISCARD``           RO     core    release events discarded
0x00A4              ``REL_OVERFLOW``          RO     core    release events that saturated a pending count
0x0100 + 0x20*i     ``ENQ_COUNT[i]``          RO     core    descriptors enqueued on link i
0x0104 + 0x20*i     ``DEQ_COUNT[i]``          RO     core    descriptors dequeued on link i
0x0108 + 0x20*i     ``ENQ_DISCARD[i]``        RO     core    enqueues to queues that do not exist
0x010C + 0x20*i     ``CREDIT_OVERFLOW[i]``    RO     core    credit updates clipped at the limit
0x0110 + 0x20*i     ``LINK_PARITY[i]``        RO     core    link words read back with bad parity
0x1000 + 0x400*i    ``BALANCE[i][q]``         RW     core    bits 15:0; address + 8*q
0x1004 + 0x400*i    ``LIMIT[i][q]``           RW     core    bits 15:0; address + 8*q
=================== ========================= ====== ======= =============================================

Bits outside the listed fields read as zero, and writes to them are ignored.
Entries of ``MODULE_TABLE`` at or above ``MODULES`` read as zero, and writes
to them are ignored. Counters are 32-bit, wrap at 2^32 and are cleared by a
core reset.
``BALANCE`` and ``LIMIT`` of a queue that does not exist read as zero, and
writes to them are ignored. A ``BALANCE`` write sets the balance to the
written value, whatever the limit. A ``LIMIT`` write leaves the balance as it
is. Both make the queue eligible at once if it holds a descriptor whose cost
the balance covers.

Meeting requests
----------------

================================================ =================================================
requests                                         outcome
================================================ =================================================
enqueue and dequeue of one queue, any cycles     FIFO order kept; a dequeue sees every earlier enqueue
credit update and dequeue of one queue           both apply; the dequeue checks the balance that includes every update accepted before it
two credit updates of one queue                  both apply, in the order the partition takes them
register write and credit update of one queue    both apply, in the order the partition takes them
register read and credit update of one queue     the read returns the balance before or after the update
eight credit ports to one partition              one update every two cycles, round robin over the ports
release event and drain of one pending count     both apply in the same cycle
``MODULE_TABLE`` write and grant words formed    up to five words per link that are formed before the write takes effect leave on the old link with the old ``PEER_LINK``; to move a module, clear ``VALID`` and let the old link's port take its words first
``OWN_MODULE`` write and credit words in flight  a word is checked against the value in effect when it reaches its extractor, so a word taken before the write can be checked against either value
AHB access during a core reset                   ERROR, no wait
AHB access during the RAM clear                  waits for the clear, then completes
AHB access during ``hresetn``                    not accepted; ``hreadyout`` is high and the access is lost
================================================ =================================================

Fixed latencies
~~~~~~~~~~~~~~~

Each figure holds without contention and counts clock edges. A path from a
port starts at the edge at which the word transfers there. A path to
``deq<i>`` ends at the first edge at which the descriptor can transfer there,
which with ``deq<i>_ready`` high is the edge at which it transfers.

=================================================================== ===============
path                                                                cycles, at most
=================================================================== ===============
``enq<i>`` transfer to the descriptor at ``deq<i>`` (empty queue)   18
``crd<i>`` transfer to the descriptor at ``deq<j>`` (waiting queue) 15
grant inside the partition to the descriptor at ``deq<i>``          6
credit word at ``crd<i>`` to queue eligible inside the partition    8
=================================================================== ===============

The last two are internal. The testbench checks the first two at the
ports, and assertions bound to it by ``make latency-cases`` check the last
two. The credit bound is the 8 cycles to eligible, one scheduler cycle and
the 6 cycles from grant to port.

Scan ports
----------

================== ===== ====== ==============================================
port               dir   width  use
================== ===== ====== ==============================================
``scan_en``        in    1      shift when high; hold low in functional mode
``scan_in``        in    36     chain inputs
``scan_out``       out   36     chain outputs
================== ===== ====== ==============================================

Chains 0 to 2 are on ``clk_core`` and chain 3 on ``hclk`` in the top's own
logic. Chain ``4 + 4*i + k`` is chain ``k`` of partition ``u_link<i>``. The
chains are stitched in layout, so ``scan_out`` is driven low in the RTL.

Partition ports
---------------

``eqm_link`` serves one link. Its ports carry no link number.

==================== ===== ====== ==============================================
port                 dir   width  meaning
==================== ===== ====== ==============================================
``clk_core``         in    1      core clock
``rst_n``            in    1      synchronous reset, active low, from the top's synchronizer
``enq_valid``        in    1      as ``enq<i>_valid``
``enq_desc``         in    64
``enq_queue``        in    7
``enq_ready``        out   1      registered
``deq_valid``        out   1
``deq_desc``         out   64
``deq_queue``        out   7
``deq_ready``        in    1
``upd_valid``        in    1      credit update from the crossbar
``upd_queue``        in    7      queue to credit
``upd_amount``       in    12     amount to add
``upd_ready``        out   1      registered; the update is taken when high with valid
``cfg_valid``        in    1      register access, one cycle; one at a time
``cfg_write``        in    1      write when high
``cfg_addr``         in    9      bit 8 selects the credit RAM: ``{1, queue[6:0], limit}``; else bits 2:0 select a counter
``cfg_wdata``        in    16     write data
``cfg_done``         out   1      access complete, one cycle
``cfg_rdata``        out   32     read data, valid with ``cfg_done``
``init_done``        out   1      RAM clear finished
``scan_en``          in    1
``scan_in``          in    4
``scan_out``         out   4
==================== ===== ====== ==============================================

Counter select on ``cfg_addr[2:0]``: 0 ``ENQ_COUNT``, 1 ``DEQ_COUNT``, 2
``ENQ_DISCARD``, 3 ``CREDIT_OVERFLOW``, 4 ``LINK_PARITY``; 5 to 7 read as zero. The top issues a new ``cfg_valid``
only after the previous access has returned ``cfg_done``. A register access
takes the next credit slot of the partition ahead of crossbar updates, and
``cfg_done`` follows ``cfg_valid`` within 8 cycles.
