AHB slave: a write cut by the hclk reset
=========================================

A core register write whose first data cycle held the fall of ``hresetn``
stored a value that no master wrote. The slave sees its own reset through
``u_reset_sync`` two or three ``hclk`` edges after the port, and in state
``CORE_ISSUE`` it loaded ``request_wdata`` from ``ahb_hwdata`` and toggled the
request at the first data edge. A master in reset drives ``htrans`` IDLE and
no longer drives its write data, so the core side took whatever was on the
bus at that edge.

Change
------

The slave samples ``ahb_hwdata`` at the first data edge into
``phase_wdata`` and toggles the request no earlier than the fourth data edge,
only while ``reset_n`` is high. A fall of ``hresetn`` anywhere in the first
data cycle reaches ``reset_n`` before the fourth edge, also when the first
synchronizer flop loses one edge to metastability. The held request fields
are loaded only at the toggle, so a request still in flight from before an
``hclk`` reset keeps its data. Every core access takes 3 ``hclk`` cycles
more.

Bench case
----------

``test=ahb_reset`` of the top bench gained 40 cuts, eight each of
``BALANCE``, ``LIMIT``, ``CTRL``, ``OWN_MODULE`` and ``MODULE_TABLE``:
``hresetn`` falls at a random point of the first data cycle, the master
drops ``hsel`` and ``htrans`` and drives a third value on ``hwdata``, and the
register read after the reset must hold the old or the written value.

======================== ================================== =============
RTL                      ``test=ahb_reset``                 other 11 runs
======================== ================================== =============
commit 1d8570c           FAIL, all 40 cuts, 24 of 24 seeds  pass
commit f28a962           PASS, 36 of 36 seeds               pass
======================== ================================== =============

A line of the run before the change::

  ERROR 3873.474 ns cycle 3486: BALANCE of link 4 queue 65 (module 8 class 1)
  reads 0000784b after hresetn cut a write of d6705861 in its first data
  cycle, 0.180 ns after the address phase; expected the old value 0000f01f or
  the written 00005861, hwdata in reset was d7db784b

The older loop of the same run, which cuts a ``BALANCE`` write 1 to 8
cycles into its data phase, puts the fall in data cycle 4 or later on this
bench's scheduling, so the write had already left and its expectation of
the written value stands.

Figures
-------

================================================== ====== =====
figure (``make bench-top``)                        before after
================================================== ====== =====
longest core access, ``registers`` run (limit 60)  11     14
first access after an ``hclk`` reset               13     16
================================================== ====== =====

``make bench-top``, ``make mutants-top`` (26 of 30, 20 of 20 in control
logic), ``make coverage-top`` and ``make four-state`` pass.

Latency trials of the bench
---------------------------

A probe of the port transfers (a module bound to the bench for one run, not
kept) read 12 to 14 cycles from an ``enq<i>`` transfer to the ``deq<i>``
transfer of an empty queue, against the bench's figure of 10. The bench's
trials overlapped: each trial moved on before its enqueue had transferred,
so the probe was restarted by a later enqueue. The bench now waits for the
transfer and reads 14, as the specification's table gives (12 or 13 on links
0, 1, 4 and 5, one more on the others). The credit path read 11 or 12 in
both.

Not checked
-----------

A cut in the second data cycle can go either way in silicon, because of the
synchronizer. In simulation the synchronizer never loses an edge, so the
``reset_n`` term of the request's condition is never what stops a request
there, and the bench would not see it removed. The top's layout has not been
run on this RTL.
