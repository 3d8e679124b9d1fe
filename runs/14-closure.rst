.. ---------------------------------------------------------------
.. 14-closure.rst  Full load, ring skew, outlines and release bars
.. ---------------------------------------------------------------

==================================================
Run 14: full load, ring skew and the release bars
==================================================

This run measured the design again at the specification's own definitions.
The full-load workload now keeps every queue active, the top's ring tree was
rebuilt from the die centre, and both levels were signed off with the
outline goals and the release bars. The RTL and the tile's layout are those
of run 13.

Full load
=========

The full-load schedule of run 13 gave every destination's eight credits to
two guaranteed connections of each stop, so three of the five injection
queues and every best-effort queue stayed idle in the power window. The
schedule now runs two connections and best-effort traffic on ``cw`` and
three connections on ``ccw`` at every stop (plan, section 7.1). Best-effort
flits take the two owned indices per direction that are left unassigned,
because those slots arrive empty.

Three arrangements were compared on the reference model before the bench
was changed. With the best-effort indices at n = 3 and 7, the best-effort
flit that a stop takes off refilled the slot that its neighbour needed one
hop later, and stop 7's best-effort traffic was starved to 1 flit per 64
cycles (``cw`` occupancy 20.72 of 24). Sharing a connection's indices with
best-effort traffic let best-effort credit loops of 33 to 34 cycles miss
their slots (``cw`` 18.86). With the best-effort indices at n = 1 and 5 the
model gives the figures below, the same from 200 random start orders of the
streams.

.. code-block:: text

   guaranteed flits per 64 cycles   14 at stops 0 to 6, 13 at stop 7
   best-effort flits per 64 cycles  2 at every stop
   occupied ring registers          cw 21.05, ccw 21.00 of 24 (run 13: 21.05, 21.00)
   guaranteed credit loop           29 to 30 cycles
   best-effort credit loop          29 to 32 cycles

The testbench now counts both classes, holds every one of the 48 streams to
deliver in the first and last period of the window, and draws all 128
payload bits at random. ``stop_flits_per_kcycle`` stays 234.4 (now over
both classes) and ``credit_loop_max_cycles`` stays 33. The twelve runs take
23.7 s of CPU run one at a time (21.6 s before); the longer table load of
the new schedule (160 host requests) is most of the rise.

Ring skew
=========

Run 13 left 9 ps of the 100 ps skew limit. The flat check takes the latest
arrival of the late analysis less the earliest arrival of the early analysis
over all 42,954 ring registers, with the derates off. The two analyses
differ by about 37 ps at every register, so a tile's own registers already
span about 62 ps on this measure. The rest came from the top's tree:

- The clock mux, the ring tree's root, had been placed beside the
  ``ring_clk`` pin at the west end of the centre channel, 190 um from the
  die centre, and the tiles' ``ring_clk`` pins arrived 359.8 to 387.2 ps
  at SS, latest at the eastern tiles 3 and 4.
- The mux is one ``OA222`` whose consensus term takes each clock on two
  pins. The tree builder gave each pin its own leaf, and the early analysis
  takes the faster arc, which adds some 7 ps at the root.

The attempts are listed below, each judged by the flat check on the routed
top.

============================================================= ========= ========= ============
Attempt                                                       SS skew   FF skew   Kept
============================================================= ========= ========= ============
run 13 as routed                                              90.8 ps   59.2 ps
delay buffers ahead of early tiles (run 13, trial b)          104.7 ps  n/a       no
one leaf per mux clock, leaves sized for least pin spread     86.1 ps   55.4 ps   partly
clock mux at the die centre, feeders sized for the earliest   63.6 ps   50.8 ps   yes
latest pin, leaves sized for least spread at that arrival
============================================================= ========= ========= ============

In the second attempt the pins came within 6.7 ps of each other, but the
leaves had been sized toward the pins' mean, which moved the tiles later
against the top's own registers, and the check went from the earliest top
register (a ``u_link_cw6`` flop, 554.1 ps early) to the latest tile register
(640.2 ps late). The third attempt moves the root to the die centre, so
that both rows are reached through trunks of equal length, and sizes the
buffers in front of the tile pins to bring the latest pin as early as it
goes. The ECO's sizing step reported:

.. code-block:: text

   balance: pins 462.6 465.3 455.3 461.1 454.4 462.5 465.9 461.7 ps before,
            449.9 446.6 448.1 448.0 449.5 447.4 447.2 448.6 ps after
   balance: spread 11.6 ps before, 3.3 ps after

The figures are late arrivals over both modes at SS with the derates on,
as the ECO reads them. Flat setup is +28.1 ps at SS and flat hold +6.1 ps at
FF. Holding the tiles' pins earlier against the top's registers cost hold
buffers on the links: the top has 1,559 hold cells against 1,010 in run 13.

The tile's hold at FF (+3.9 ps) was read in the same way. Its 47 worst hold
endpoints are cluster stream inputs, where the clock reaches the port
registers about 234 ps after the ``clu_clk`` pin at FF and the hold repair
pads each input until it has its 5 ps margin. The worst, ``clu_s_tdata[18]``,
has +4.0 ps of hold and +103.2 ps of setup at SS. Every input with less
than 15 ps of hold has at least 40.1 ps of setup, so a 15 ps margin would
leave them at least 30.7 ps, above the tile's worst setup path (+26.4 ps on
``scan_in[10]``). The hold can therefore be raised without costing setup,
by the repair margin and a rebuild of the tile from its tree stage. That
rebuild was not made, since the tile passes and flat hold in the tiles is
+6.1 ps.

Outline goals
=============

The locked limits now hold a goal on ``die_area_um2`` at each level. Both
layouts meet them without change: the tile is 108.594 x 83.700 um (9,089.3
um2, against 8,780 to 9,420) and the top 514.728 x 208.980 um (107,568 um2,
against at most 111,000). The goals check passes at both levels.

Sign-off
========

A run with ``--release`` cannot also record, so the changed figures were
first recorded by runs of the bench and power checks alone (the tile) and of
the checks that give the recorded figures (the top), and each level was then
signed off by one whole run with the release bars, ``-j 8``, on commit
dbf3711. Both passed with nothing in ``signoff/pending``.

.. code-block:: text

   SIGNOFF PASS ring_stop: 28 passed; not applicable: frozen, macros, antenna,
                rebuilt, levels, faults
   PASS  record       19 of 19 items passed
   PASS  goals        2 of 2 items passed
   PASS  power        4 of 4 items passed, 1074 s   (7.796 mW, test=workload)
   PASS  ir           drop/VDD 0.18714 %, drop/VSS 0.21857 % (at most 0.6)
   PASS  mutants      30 of 30 caught; control 20 of 20 caught
           note: the runs took 46 s in all; over 40 s makes gatesim and
                 mutants slow

   SIGNOFF PASS chobe_ring: 30 passed; not applicable: frozen, antenna,
                rebuilt, faults
   PASS  drc          3 of 3 items passed, 1787 s
   PASS  ir           drop/VDD 1.6459 % (at most 1.8), 11.5 mV at u_stop6
                      drop/VSS 1.3183 % (at most 1.8), 9.23 mV at clkbuf_0__06474_
   PASS  mutants      all 30 of 30 caught; control 18 of 20 caught
   PASS  coverage     lines 596 of 596, branches 213 of 215

The figures before and after are listed below.

======================================== ==================== ====================
Figure                                   Run 13               Run 14
======================================== ==================== ====================
tile setup at SS, hold at FF (sign-off)  +26.4 ps, +3.9 ps    +26.4 ps, +3.9 ps
top setup at SS, hold at FF (sign-off)   +33.2 ps, +12.5 ps   +33.2 ps, +12.5 ps
flat setup at SS, hold at FF (own)       +31.0 ps, +6.1 ps    +28.1 ps, +6.1 ps
flat ring skew at SS, FF (own)           90.8 ps, 59.2 ps     63.6 ps, 50.8 ps
tile power on the workload (sign-off)    6.82 mW              7.80 mW
top power on the workload (sign-off)     63.7 mW              72.4 mW
tile IR, VDD and VSS (sign-off)          0.19%, 0.22%         0.19%, 0.22%
top IR, VDD and VSS (sign-off)           1.45%, 1.31%         1.65%, 1.32%
idle / full, tile and all (own)          11.7%, 11.3%         10.3%, 9.9%
quarter / full, tile and all (own)       37.4%, 37.3%         36.3%, 36.0%
full-load power, all levels (own)        64.5 mW              73.2 mW
top cells without taps, routed           14,223               14,761
======================================== ==================== ====================

The top's drop on VDD rose with the new full-load power and leaves 0.15
points of its 1.8% share. The power reports at the three loads and the IR
maps are recorded in ``runs/power_ir.rst``, and the cells of each level by
kind and stage in ``runs/cell_counts.rst``.

Placement pictures
==================

The unit pictures of both levels (``runs/pictures/*_units.png``, ``make
pictures``) were compared with the plan's floorplan section, and the plan
was corrected where it was wrong. The lane registers lie at the edges as
planned, but the staging registers lie beside the injection queues in the
west half, the queues fill the west half at full height, and the credit
registers and packet state lie along the north edge. The north-east quarter
is the least dense, so the densest datapath does not lie under the corner
that lost its bump. At the top, the clock root was at the west end of the
centre channel against the plan's die centre, which run 14 corrected in the
layout, and the regions' sizes are now the measured ones.

Not covered
===========

The hand-off views of the top (LEF and Liberty) were written but not read
back by another tool. The tile was not rebuilt for a larger hold margin.
The bench's time was not measured on a quiet machine within sign-off.
