.. ---------------------------------------------------------------
.. 02-bench.rst  First testbench run and the two RTL faults it found
.. ---------------------------------------------------------------

==============================================
Run 02: first testbench run on the RTL
==============================================

The eleven testbench runs were built with Verilator as the sign-off
command builds them and run on the RTL at ``CONNECTIONS`` = 5. Nine passed
at once. Two failed on the packet rule of the interface datasheet
(section 7), and ``+test=resets`` failed the same way with seeds 2, 3, 5
and 6.

The failing lines were these.

.. code-block:: text

   ring_reset:    cluster 6: packet from stop 5 TDEST 1 left open, then merged
   cluster_reset: ERROR 7525.4 ns: cluster 6: closing flit from stop 5 TDEST 1
                  with no packet open

Causes and fixes
================

In ``ring_reset``, the transfer that an output stream held through the ring
reset opened a packet, and the closing sequence ended in the cycle in which
that transfer was taken, because it read the open-packet state from before
the take. The packet stayed open and the next packet merged with it. The
sequence now lasts while the taken transfer opens a packet.

In ``cluster_reset``, a flit already in the inject staging register when
``close_pending`` was set still went out. When it carried TLAST the packet
was complete, and the closing flit that followed found no packet open. A
staged data flit whose connection or best-effort destination must close is
now dropped with the rest of its queue, as the datasheet's outcome table
says (closing flit first, queue discarded).

Results
=======

The results before and after the fix are listed below.

============================== ============ ============
Run                            Before       After
============================== ============ ============
9 other runs                   pass         pass
``+test=ring_reset``           fail         pass
``+test=cluster_reset``        fail         pass
``+test=resets``, seeds 1 to 6 2 of 6 pass  6 of 6 pass
============================== ============ ============

After the fix, ``signoff run --only lock,design,bench`` on the top passed
23 of 23 bench items in 67 s, with ``bench_stop_flits_per_kcycle`` = 234.4
(16 flits per 64 cycles at stops 0 to 6 and 15 at stop 7, as the schedule
gives) and ``bench_credit_loop_max_cycles`` = 33.
