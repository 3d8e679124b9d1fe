.. ---------------------------------------------------------------
.. 26-best-effort-view-test.rst  The best-effort view test, signed off
.. ---------------------------------------------------------------

=====================================================
Run 26: the best-effort view test and its sign-off
=====================================================

A one-line fault in ``rtl/stop/credit_registers.sv`` passed every CI test
of release 1.5: the cluster side view of a best-effort destination formed
from the stored registers as enable OR a non-zero limit, where it is enable
AND a non-zero limit. The RTL is not changed in this run. The bench's
``faults`` run was extended to catch the fault, the fault was planted in
the top's sign-off configuration, and both levels were laid out and signed
off again with the release bars, on a new machine.

1. Why the fault passed
=======================

The view is formed from the values being written in the cycle of a write
to the destination's register, and from the stored registers at any other
write to the stop. Only a later write to another register of the same stop
shows the fault. The only blocked best-effort destination in the bench was
stop 4's, enabled with a zero limit, and its write was the last one at
stop 4 before its traffic, so the view was never formed again from the
stored registers.

2. The test
===========

The ``faults`` run (``tb/chobe_ring_tb.sv``) now blocks two more
destinations: stop 0's BE[1], enabled with a zero limit, and stop 3's
BE[7], disabled with a limit of 2. Both stops' CONN[0] registers are
written after them. Stop 0 sends to TDEST 9 every 40 cycles and stop 3 to
TDEST 15 every 16 cycles, holding one packet half sent. During that traffic
the run writes other best-effort registers of both stops and reads them
back, clears FAULT during the held packet (which must not set the TDEST
fault again), and then requires the next packet to set it and
``stop_fault[0]`` to be high. The run grew from 10,427 to 10,683 ring
cycles.

With the fault applied to a copy of the project, the run ended in
``BENCH FAIL after 20 errors``, among them:

.. code-block:: text

   cluster 0: TDEST 0 not accepted in 8 cycles although its s_tspace bit was set
   stop 0: transfers to BE[1], enabled with a zero limit, set no TDEST fault
   stop 3: rest of a packet to BE[7], disabled with limit 2, set the TDEST fault again

It also failed with two connections per stop and with seeds 2 to 4. The
patch is ``tests/cases/rtl_faults/best_effort_view.patch``, listed as a
planted fault of the top (``signoff/chobe_ring.common.toml``), and CI's
``ci-functions`` now runs the ``faults`` check. Before the bench change,
``signoff run --only faults`` failed on it: no item went from pass to fail.

3. CI
=====

A clean clone of commit 5df467b, run with ``env -i`` and an empty ``HOME``,
passed ``.ci/run``: 12 steps, ``ci-functions`` in 880 s, about 20 minutes
in all, beside the layout and sign-off run below. Its function checks
gave:

.. code-block:: text

   PASS  bench        24 of 24 items passed, 144 s
   PASS  coverage     3 of 3 items passed, 152 s
   PASS  mutants      2 of 2 items passed, 745 s
   PASS  faults       1 of 1 items passed, 133 s
   SIGNOFF PARTIAL chobe_ring (not signed off): 6 passed; not run: gatesim, ...
   PASS  bench        17 of 17 items passed, 148 s
   PASS  mutants      2 of 2 items passed, 409 s
   SIGNOFF PARTIAL ring_stop (not signed off): 5 passed; not applicable: faults; not run: gatesim, ...

Coverage is 100% of lines and 99.10% of branches at the top and 100% and
99.01% at the tile. The mutants were caught 30 of 30 and 19 of 20 at the
top (mutant 95 survives, as in run 25) and 30 of 30 and 20 of 20 at the
tile.

4. Sign-off
===========

In the working build, ``make signoff-chobe_ring`` (``make layout``, then
each level's sign-off with the release bars at 8 jobs) ran from 21:08 to
22:29 on the new machine. Every figure of ``runs/signoff.csv`` was met
within the record check's 2%, and both levels' setup slack, hold slack,
cell area and wire length equal the record's to its last digit.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1405 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ring_stop: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  bench        24 of 24 items passed, 389 s
   PASS  gatesim      24 of 24 items passed, 684 s
   PASS  faults       1 of 1 items passed, 125 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS chobe_ring: 31 passed; not applicable: frozen, antenna, rebuilt

The tile's setup slack is +21.1 ps at SS and its functional hold +15.3 ps
at FF; the top's are +22.4 and +15.5 ps. The sign-off noted at the tile
that the bench's runs took 42 s in all, over the 40 s that its function
checks ask for; at the top they took 36.6 s.

5. What was not run
===================

``make checks`` and ``make handoff`` were not run, and the layouts were
not compared byte for byte with release 1.5's, whose build was on the
replaced machine. The fault is planted at the top only; the tile's
sign-off runs the same ``faults`` run but lists no planted fault.
