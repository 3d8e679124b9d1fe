.. ---------------------------------------------------------------
.. 13-ring-skew.rst  Ring skew, flat timing and the top's router check
.. ---------------------------------------------------------------

==================================================
Run 13: ring skew, flat timing and router check
==================================================

This run closed the three items that run 12 left open at the top: the
flat ring-domain skew, flat timing on the host and scan ports, and the
sign-off router check, which had not finished within its time. The tile's
layout is unchanged. Only its LEF abstract was written anew.

Ring skew
=========

Run 12 measured 182.6 ps of flat skew at SS. The top's registers reached
at about 430 ps and the tiles' registers at 510 to 552 ps. The arrivals
were read at each step of the tree stage, in the functional mode at SS,
as the mean arrival of the top's registers less that of the tiles'
registers (pin arrival plus the mean clock-tree path of the tile's SS
view):

.. code-block:: text

   after the ring tree       tiles 666.1 ps   top 673.7 ps   top 7.6 ps late
   after the scan tree       tiles 825.5 ps   top 771.7 ps   top 53.8 ps early
   after repair and legalizing                               top 53.6 ps early

The scan clock's tree is built in shift mode on the ``scan_clk`` net, and
the tree builder also sized every cell behind the ring clock mux for that
tree. It swapped 217 of the ring tree's 223 buffers to SLVT, unevenly, so
that the tiles' branches became faster than the top's own. Routing then
kept that offset. The functional clock cells are now held with
``set_dont_touch`` while the scan tree is built, and released after it.
The ring tree stays in RVT, with the top's registers within 22 ps of each
other after the tree stage.

Two other trials were not kept. A skew limit on the tree builder
(``-max_skew 60``) reported 29 ps of skew in its own terms and left the flat
skew at 184.6 ps. A buffer of its own ahead of the top's registers, to be
delayed after the tree, did not hold: the tree builder moved 1,168 of the
3,386 registers to other branches, and two delay buffers then split the
top's registers into groups 75 ps apart.

Flat timing
===========

With the tree balanced, the host ports pass flat. The next miss was a
scan input in the functional mode, which the top bounds to one ring period
with its clock latency ignored:

.. code-block:: text

   Startpoint: scan_in[106] (input port)
   Endpoint: u_stop6/u_cluster_input.g_entry[0].g_slice[1].part[24]$_DFF_P_
      48.8   50.3 v port_buffer_4679/Y (BUFx2_ASAP7_75t_R)
      70.5  120.9 ^ rebuffer3599/Y (INVx1_ASAP7_75t_R)
      ...
      56.5  455.8 v rebuffer2535/Y (INVx2_ASAP7_75t_R)
     104.3  560.1 v u_stop6/hold6442/Y (HB3xp67_ASAP7_75t_R)
      ...
     925.6   data arrival time
     910.1   data required time
     -15.5   slack (VIOLATED)

The port is on the east edge and the tile's pin 290 um away. At the top
the same path had 334 ps to spare, because the tile's view folds the
capturing flop's clock insertion (about 355 ps) into the setup arc of its
``scan_in`` pin, and a bound that ignores clock latency gives that back to
the top's wires. The placement's repair had therefore strung six small
inverters along the net. The flow's repair now works to one ring period
less the longest clock-tree path of the tile's SS view (520 ps,
``flow/chobe_ring/scan_bound.tcl``), in the tree and route stages only.
Sign-off and the flat check keep the SDC's bound.

Router check
============

The sign-off router check ran past 60 minutes on its first strip in run
12. Timed by hand on the same database, a 10 um strip outside the tiles
took 22 s, a 10 um strip across tile 7 ran for 25 minutes without
finishing, and a 30 um strip found 20 markers. The tile's abstract held
every routed shape as an obstruction (663,609 rectangles). It now keeps
the tile's own shapes only within 1 um of the tile's edge and closes each
layer further in (``write_abstract_lef -edge_detail``). The first such
abstract still merged nearby shapes, and the merged shapes left slivers of
other nets' metal at the inner ends of seven pins of each tile:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 248 s
         fail rules/Lef58EolKeepOut/M4: 112 in routing/violations.txt:
         _03589_ and inst:u_stop1 at 144.000 199.548 um, ...

With shapes kept unmerged (5,445 rectangles) and cut back along each pin
as before, the whole check passes in about 3 minutes. The tile's DEF,
netlist, SPEF, database and timing views are unchanged, byte for byte, and
its GDS differs only in the dates of its header (``strmcmp`` finds no
difference), so the tile's sign-off of run 12 stands.

Sign-off
========

The tile was signed off again on its unchanged layout, so that the top's
run reads a tile run of the same files, and the top after it. Both runs
are whole, with ``-j 8``.

.. code-block:: text

   ring_stop   SIGNOFF PASS ring_stop: 26 passed (setup +26.4 ps at SS, hold
               +3.9 ps at FF, IR 0.22%, 6.82 mW, mutants 30/30 and 20/20)
   chobe_ring  SIGNOFF PASS chobe_ring: 29 passed; not applicable: frozen,
               antenna, rebuilt, faults, record
   PASS  routing      6 of 6 items passed, 316 s
   PASS  power        11 of 11 items passed, 575 s
           note: each ring_stop counts with the 6.815 mW of its own run
   PASS  ir           2 of 2 items passed, 794 s
           drop/VDD 1.4479 % (at most 1.8), 10.1 mV at u_stop6
           drop/VSS 1.3117 % (at most 1.8), 9.18 mV at clkbuf_0__06474_
   PASS  drc          3 of 3 items passed, 1816 s
   PASS  mutants      2 of 2 items passed, 1947 s
           all 27 of 30 caught, control 17 of 20 caught

The top's whole run took 33 minutes, against 61 in run 12, and its
bench ran 42 s in all under the run's own load (the plan allows 40 s for
the twelve runs; the sign-off command notes it and passes). ``make
checks`` passed every check on the same layouts, power included: 64.5 mW
at full load over all levels, 11.3% at idle and 37.3% at quarter load.

A clean clone of commit e73de93, with an empty HOME, then ran ``make
signoff``. It rebuilt both levels from synthesis, and their final DEF,
netlist, SPEF and the tile's LEF came out identical, byte for byte, to
those above. Both sign-off runs ended in ``SIGNOFF PASS`` again (26 and 29
checks; the lock check had no locked limits to compare there and was not
applicable), and ``make checks`` gave the same figures. The whole target
took 78 minutes.

Testbench
=========

Six mutants survived at the top in the runs above (4, 6 and 17 of the full
draw, 94, 95 and 103 of the control draw). The bench gained checks for
them in existing runs, with no run added and the FIGURE lines unchanged:
a lone credit loop held to the datasheet's 29 cycles, a drop at a full
buffer beside a second source whose later flits must all arrive, every
cluster reset's release held to the synchronizer's edges, and best-effort
closing flits held to consecutive slots. ``besteffort`` grew from 23,547 to
28,283 ring cycles, and the other runs kept their cycle counts. Both levels
were then signed off again in whole runs on the same layouts:

.. code-block:: text

   ring_stop   SIGNOFF PASS ring_stop: 26 passed (mutants 30 of 30 and 20 of
               20, coverage 100% of lines and 98.99% of branches)
   chobe_ring  SIGNOFF PASS chobe_ring: 29 passed (mutants 30 of 30 and 18 of
               20, coverage 100% and 99.07%, 28 minutes)

The tile's run noted 42 s for the twelve runs under the load of a parallel
``make checks``. The top's run, alone, made no such note. Mutants 94 and 95
survive, and the test plan gives the reason for each. ``make checks`` on the
new bench gave the same figures.

Results
=======

The figures before and after are listed below.

=============================== ================ ================
Figure                          Run 12           Run 13
=============================== ================ ================
flat ring skew at SS            182.6 ps         90.8 ps
flat ring skew at FF            98.9 ps          59.2 ps
flat setup at SS                -74.7 ps         +31.0 ps
flat hold at FF                 -8.3 ps          +6.1 ps
top setup at SS (sign-off)      +24.7 ps         +33.2 ps
top hold at FF (sign-off)       +12.5 ps         +12.5 ps
top IR drop, VDD and VSS        1.51%, 1.24%     1.45%, 1.31%
top power (sign-off workload)   64.6 mW          63.7 mW
top sign-off verdict            FAIL (routing)   PASS
top mutants (all, control)      27/30, 17/20     30/30, 18/20
top setup at SS (flow, final)   +20.9 ps         +33.2 ps
top hold at FF (flow, final)    +12.5 ps         +12.5 ps
top cells                       14,110           14,231
hold buffers (tree, route, ECO) 404, 481, 1      501, 277, 231
tile ring_clk pins at SS        296 to 314 ps    378 to 407 ps
router check at the top         time-out         pass, 3 minutes
tile abstract rectangles        663,609          5,445
=============================== ================ ================

The ring tree's insertion at the tiles' pins rose by about 90 ps, since
the tree is no longer in SLVT (late arrivals with the OCV derate, read on
the routed top with its views).

Open
====

The skew at SS is 9 ps inside its limit. Its latest register is in tile 3
(645.1 ps late) and its earliest in tile 6 (554.3 ps early). The tiles'
pins spread over 33 ps. A trial in the ECO delayed each tile's pin, and
each of the six subtrees that hold the top's registers alone, towards the
latest tile, one buffer at a time. One buffer there costs 33 to 47 ps at
SS, more than the whole spread, so the first buffer moved tile 6 from
33.8 ps early to 13.6 ps late, and the flat skew rose to 104.7 ps. It was
not kept. A finer balance would resize the tree's own cells instead.
