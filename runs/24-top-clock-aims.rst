.. ---------------------------------------------------------------
.. 24-top-clock-aims.rst  View check, top clock aims and mutant 6
.. ---------------------------------------------------------------

===========================================================
Run 24: the view check, the top's clock aims and mutant 6
===========================================================

Release 1.4 (run 23) left four items open that need no change to the tile:
the view check failed on the tile's ``capture`` views at TT and FF, the
flat ring-domain skew at SS was over the project's 70 ps, the pin offset
margins were under 5 ps, and mutant 6 survived at the top. The tile's
layout is not changed in this run. The top was laid out again twice from
its floorplan (attempts a and b), on the working build at 8 threads.

1. View check
=============

The check gave the tile's ``capture`` views a setup arc of ``ring_rst_n``
from ``scan_clk`` 146.5 ps (TT) and 77.0 ps (FF) above its own timing of the
routed tile. The view was right. The router's timer, loaded as the view
writer loads it, gave the worst fall path from ``ring_rst_n`` to a register
of ``scan_clk_cluster`` (the clock on the ``scan_clk`` pin) 384.7 ps at
TT, through the four delay cells that the rebuilt tile has on that input,
to the enable of ``u_ejection_output_queue.u_read_pointer_gate``. OpenROAD,
on the same netlist and parasitics, gave the same path 385.9 ps when asked
for it alone.

The fault was in the check. ``ring_rst_n`` and ``clu_rst_n`` have arcs to
two clocks, and the check launched them on both and searched from the port
with four paths kept at each endpoint. Every kept path at the enable above
was a launch of the other clock (``scan_clk``, on ``ring_clk``), so the
worst path of ``scan_clk_cluster`` was missed and a later one, 238.2 ps,
was read. Keeping 16 paths did not serve either: the cluster reset reaches
some endpoints by more than 16 paths of the other clock. The check now takes
out the port's launches by its other clocks while it times the port for one
clock (``unset_input_delay``), and puts them back after.

.. code-block:: text

   FIGURE views_timing ring_stop capture TT worst hold fall at clu_rst_n from scan_clk at (10 ps, 5 ps): view -15.67 ps, timer -14.34 ps, difference -1.33 ps, tolerance 4.0 ps, 9034 points
   PASS check-views-timing ring_stop capture TT: 9034 points within 4.0 ps of the level's timing
   FIGURE views_timing ring_stop capture FF worst setup fall at ring_rst_n from scan_clk at (5 ps, 20 ps): view 270.28 ps, timer 271.18 ps, difference -0.90 ps, tolerance 4.0 ps, 9370 points
   PASS check-views-timing ring_stop capture FF: 9370 points within 4.0 ps of the level's timing

These two sessions were run on release 1.4's views in its clone. The bad
input of ``check-views-timing-fails`` now moves a second arc, the setup of
``clu_rst_n`` against ``ring_clk``, on a pin with two clocks, and the check
named both moved arcs (+20.06 and +20.16 ps). The values that the bad input
moves were also brought up to the rebuilt tile's view, which the target
had not been run on since release 1.3.

2. Extraction of the top's routed stage
=======================================

The top's routed stage sizes the ring clock leaves, the early clock gates
and the scan trims on its own extraction, and the project's checks time
the hand-off's (OpenROAD's, from the final DEF, as sign-off extracts). On
release 1.4's top, the pin offset check on the router's extraction agreed
with the stage within 1.5 ps, and on the hand-off's it did not. Tile by
tile, the window middles moved by these amounts from the router's extraction to
the hand-off's:

======== ======= ======= ======= ======= ======= ======= ======= =======
          stop 0  stop 1  stop 2  stop 3  stop 4  stop 5  stop 6  stop 7
======== ======= ======= ======= ======= ======= ======= ======= =======
SS (ps)  +2.3    +3.0    -5.6    -6.2    -6.3    -5.6    +2.9    +2.3
FF (ps)  +2.1    +2.3    -4.0    -4.3    -4.3    -4.0    +2.1    +2.1
======== ======= ======= ======= ======= ======= ======= ======= =======

The clock nets' total resistance agrees within 1% between the two
extractions, and their capacitance within a few femtofarads, but the
router's breaks a net into up to four times as many segments, and the delay
to each sink differs. Setting the cut layers'
resistances as the hand-off does changed none of the router's figures. The
routed stage now writes a DEF of its routes and reads OpenROAD's extraction
of it, before its clock steps and again for its figures
(``flow/chobe_ring/eco.tcl``).

3. Early clock gates
====================

The flat skew at SS runs from a top register to a tile register. On the
hand-off's extraction the tiles' own registers span 555.0 to 620.1 ps, and
three link control groups could not be brought to the tiles' earliest
register by any leaf size within the slew limit (``u_link_cw7`` 550.5 ps,
``u_link_ccw7`` 552.8 ps, ``u_link_cw6`` 554.1 ps). Such a group now gets a
buffer behind its gate, sized with its leaves
(``flow/chobe_ring/clock_balance.tcl``):

.. code-block:: text

   early gates: u_link_ccw7.u_control_gate.u_icg     leaves BUFx12f_ASAP7_75t_R -> BUFx6f_ASAP7_75t_R behind early_stage5154 BUFx3_ASAP7_75t_R, registers from 550.8 -> 559.8 ps
   early gates: u_link_cw6.u_control_gate.u_icg      leaves BUFx16f_ASAP7_75t_R -> BUFx12f_ASAP7_75t_R behind early_stage5155 BUFx3_ASAP7_75t_R, registers from 546.1 -> 557.2 ps
   early gates: u_link_cw7.u_control_gate.u_icg      leaves BUFx6f_ASAP7_75t_R -> BUFx12f_ASAP7_75t_R behind early_stage5157 BUFx4_ASAP7_75t_R, registers from 540.6 -> 555.0 ps

4. Scan window aims
===================

On the hand-off's extraction the stage's aims are the budget's middles in
the tile's frame (142.4 ps at SS, 82.2 ps at FF). Aimed there (attempt a),
the windows after the ECO's routes came out late at SS and early at FF, as
the eight tiles' extremes go. Attempt b moved the aims by those amounts
(139.4 and 83.8 ps). The tiles still differ in how their offset moves
between SS and FF: at FF the windows of stops 2 and 5 lie lowest, at SS
those of stops 0 and 7, and one trim moves a tile's offset at both corners
by buffer delay alone, so FF's early side keeps the least room.

Figures of the project's checks on each attempt (``make check-pin-offset``
and ``make check-skew`` on the working build):

=========================================== ================ ================ ================
Figure                                      run 23           attempt a        attempt b
=========================================== ================ ================ ================
pin offset margin SS, early / late (ps)     1.6 / 8.7        11.0 / 4.9       6.4 / 7.5
pin offset margin TT, early / late (ps)     4.1 / 5.8        7.6 / 3.8        6.8 / 7.0
pin offset margin FF, early / late (ps)     3.5 / 8.2        3.4 / 6.6        3.2 / 9.2
ring-domain skew SS, func (ps)              71.5             70.7             68.2
ring-domain skew SS, shift and capture (ps) 75.9             75.6             72.9
ring-domain skew FF, func / test (ps)       46.5 / 49.8      49.3 / 52.7      49.1 / 52.4
routed stage setup SS / hold FF (ps)        +22.4 / +16.0    +22.4 / +15.5    +22.4 / +15.5
=========================================== ================ ================ ================

Attempt b is shipped. Its skew in ``func`` passes the project's 70 ps. In
the test modes the tiles' own registers span 54.1 ps of network latency
behind the ring clock pins, and the check takes the late source latency
through the clock mux (290.8 ps) against the early one (272.0 ps), which
leaves 72.9 ps. The tile's own spread was not worked on, since the tile is
not laid out again. The pin offset's FF early side keeps 3.2 ps against the
5 ps asked.

5. Mutant 6
===========

``dropping[14]`` of stop 7's ejection buffer is the drop mark of source 2,
class 2 (connection 2 of stop 2). In the netlist that the mutants check
builds, the stuck 1 lies on the hold input of the mark's clear, so the mark
is set whenever stop 7's drop clock gate opens, for a drop of any other
source or class, and cleared only by a closing flit of connection 2 of
stop 2. The next packet of that connection into stop 7 is then discarded,
while its credits still come back. No run had that connection sending into
stop 7 while another source's mark stood. The phase of ``besteffort`` that
drops a flit beside other sources now sends from every connection and the
best-effort destination of stop 2 into stop 7 while the mark stands, and
each must deliver every flit (test plan, sections 3 and 8). On a copy of
the RTL with this mutant, outside the repository, the run fails:

.. code-block:: text

   ERROR 21231.2 ns: stop 7: 22 flits of connection 2 of stop 2 lost behind another source's drop
   BENCH FAIL with 2 errors

``signoff run signoff/chobe_ring.toml --only coverage,mutants`` then caught
30 of 30 and 19 of 20 (mutant 95 as before), with 100% of lines and 99.10%
of branches. The bench runs take 48 s together, over the 40 s of the
function checks' guidance, as they were before (47.2 s).

6. What was not run
===================

The tile was not laid out again, so its hold cell count (2,999) and its
internal clock spread stand as in run 23. The pin offset aims were not
tried a third time.
