.. ---------------------------------------------------------------
.. 11-tile-signoff.rst  Fourth whole sign-off run of the stop tile
.. ---------------------------------------------------------------

=========================================
Run 11: fourth whole sign-off of the tile
=========================================

``signoff run signoff/ring_stop.toml -j 10`` ran on the tile of run 10, with
the grid trim of this run and the credit-fault change of the ejection
buffer. It passed 26 checks and failed only its record, whose figures were
still those of run 09. ``--only slack,routing,exceptions,constrained
--record`` then renewed them in runs/signoff.csv, and those four checks
passed again. Its verdict lines were these.

.. code-block:: text

   PASS  lock, placement, grid, size, structure, design, crossings (8 of 8),
         electrical (13 of 13), parasitics, equiv (5 of 5), corners,
         slack (39 of 39), lvs (7 of 7), rtl (5 of 5), routing (5 of 5),
         bench (17 of 17), drc (3 of 3), clocks (10 of 10), constrained,
         exceptions, sdc (24 of 24), coverage (3 of 3), gatesim (24 of 24),
         mutants (2 of 2), power (4 of 4), ir (2 of 2)
   FAIL  record  16 of 19: setup_slack_ns 0.016897, recorded as -0.055389;
                 wire_length_um and excepted_endpoints likewise

Grid
====

The IR miss of run 09 was not spread over the grid. All of it sat on the
rails of the north half, which had lost every M2 to M5 via stack west of
x = 55 um. The grid stage cuts the second set of M5 and M6 straps back to
the north-east quarter, and it deleted every via and pad inside the cut
parts' outline, for both nets, including the stacks that join the regular
M5 straps to the rails beneath. Those rails were fed through 50 um of M1 and
M2 from the east half. A cut strap now removes only the vias and pads of its
own net that land on it, and every rail keeps at least 20 stacks.

Results
=======

The figures of run 09 and of this run are listed below.

=============================== ============== ==============
Figure                          Run 09         Run 11
=============================== ============== ==============
setup at SS, func               -55.4 ps       +16.9 ps
hold at FF, func                +13.0 ps       +4.1 ps
setup at TT and FF              +138, +226 ps  +161, +209 ps
IR drop, VDD                    2.728%         0.270%
IR drop, VSS                    3.783%         0.207%
power on the workload at TT     6.846 mW       6.816 mW
clock pin slew                  n/a            33.7 ps
coverage, lines and branches    n/a            100%, 98.9%
mutants, all and control        26/30, 18/20   26/30, 18/20
cells                           30,954         31,130
wire length                     235,290 um     240,805 um
DRC markers judged              0              0
=============================== ============== ==============

The two uncovered branches are the scan side of the clock mux and the test
bypass of the reset synchronizer, which no bench run enters. The six
surviving mutants lie in the packet state (one), the full-buffer drop marks
(one, in logic new in this run), an injection queue's read-side reset (one)
and the ring lane's closing selection (three). The clock skew figure of
266 ps includes the port branch, whose registers are listed as clocked
apart, and the clocks check passes with them set aside.
