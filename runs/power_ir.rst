.. ---------------------------------------------------------------
.. power_ir.rst  Power at three loads and static drop maps
.. ---------------------------------------------------------------

===================================================
Power at three loads and static drop of both levels
===================================================

The power figures come from the power check's bench runs (idle, quarter
and workload) on the final netlists of both levels, with the extracted
parasitics, at the typical corner (TT, 0.7 V, 25 C), on the routed
databases of run 13. The bench is that of commit a9361b1, whose full-load
schedule runs five connections and best-effort traffic at every stop.
The drop figures come from the router's grid analysis on the same
databases (``8_final.odb`` of each level), with each instance's power
from the full-load run. ``make power-reports`` writes
``build/reports/<level>/power_<load>.rpt`` and ``power_ratios.rpt``, and
``make ir-maps`` writes ``build/reports/ir_summary.rpt`` and the four maps
in ``runs/pictures``. Because ``power-reports`` fails on a failed bench run
or a ratio over its limit, both are made with ``make -k power-reports
ir-maps``.

1. Power at the three loads
===========================

1.1 Totals and ratios
---------------------

The table below lists the total power of the tile (``u_stop0``, the copy
that the specification measures), of the top's own cells and of the top
with its eight tiles.

=========================== ========== ========== ========== =========== ===========
Level                       Idle mW    Quarter mW Full mW    Idle/full   Quarter/full
=========================== ========== ========== ========== =========== ===========
ring_stop (u_stop0)         0.815      3.208      7.105      11.5%       45.1%
chobe_ring, own cells       0.756      3.967      9.475      8.0%        41.9%
chobe_ring with its tiles   7.289      29.554     65.853     11.1%       44.9%
limit                                                        15%         40%
=========================== ========== ========== ========== =========== ===========

Idle power is within its limit at every level. Quarter load is over 40% at
every level, but its bench run did not pass, so its figure does not yet
measure the quarter-load schedule:

.. code-block:: text

   bench run test=idle: BENCH PASS
   FAIL check-power: bench run test=quarter did not pass (ERROR 12809.2 ns:
        stop 0: 112 guaranteed flits in 32 periods, the schedule gives 128)
   bench run test=workload: BENCH PASS

The full-load run delivered 896 guaranteed flits in 64 periods at each
stop (832 at stop 7) and 155 to 159 best-effort flits. Compared with the power check of the
previous schedule (guaranteed traffic alone), full-load power rose from
6.944 to 7.105 mW in the tile and from 64.47 to 65.85 mW in all, and the
quarter run then gave 37.4% of full load. The quarter figure must be made
again once the bench's quarter run passes on the new schedule.

1.2 Groups
----------

A group is selected from the netlist, by cell and connection. The clock
tree holds every cell that drives a register's or a clock gate's clock pin,
directly or through other such cells (the tree's buffers, clock gates and
clock muxes). Registers are the flip-flops, port buffers are the cells that
the flow put on the ports (``input*``, ``output*``, ``port_buffer_*``), and
the rest is combinational logic. The groups give internal and switching
power, and the leakage of all cells stands on a row of its own. The tile's
groups at the three loads are listed below, in mW.

==================== ======= ======== ========
Group                Idle    Quarter  Full
==================== ======= ======== ========
clock tree           0.589   0.863    1.265
registers            0.195   1.122    2.745
combinational logic  0.022   1.148    2.895
port buffers         0.000   0.068    0.193
leakage              0.009   0.008    0.008
total                0.815   3.208    7.105
==================== ======= ======== ========

At idle 72% of the tile's power is in the clock tree. An excerpt of the
tile's full-load report follows:

.. code-block:: text

   Power of ring_stop (u_stop0) at full load, typical corner (TT, 0.7 V, 25 C)
   Bench run test=workload: BENCH PASS
   Total power  7.1050 mW
   clock tree                   669      1.2645   17.8%
   registers                   8754      2.7445   38.6%
   combinational logic        20937      2.8954   40.8%
   port buffers                1092      0.1930    2.7%
   leakage (all cells)        31452      0.0077    0.1%

The top's own cells are mostly link registers, and their report reads as
follows at full load and at idle:

.. code-block:: text

   Power of chobe_ring at full load        Power of chobe_ring at idle load
   Total power, top cells   9.4746 mW      Total power, top cells   0.7558 mW
   Total power, eight tiles 56.3781 mW     Total power, eight tiles 6.5328 mW
   clock tree       335   2.1853 23.1%     clock tree       335   0.6657 88.1%
   registers       3386   5.2834 55.8%     registers       3386   0.0717  9.5%
   combinational  10016   1.9850 21.0%     combinational  10016   0.0051  0.7%

The eight tiles lie between 6.966 mW (``u_stop1``) and 7.174 mW
(``u_stop3``) at full load.

1.3 Units of the tile
---------------------

A cell named in the RTL hierarchy counts in its unit, its clock gates
included. Synthesis leaves most logic gates and every repair buffer without
a hierarchical name, so each of them counts in the unit of the nearest named
cell that it feeds, or else of the nearest that feeds it. The clock tree
unit holds the tree's buffers and the clock muxes. The configuration decoder
holds no registers, and its gates carry no name, so its logic counts with the
table and credit registers that it writes. The units at the three loads are
listed below, in mW.

====================== ======= ======== ========
Unit                   Idle    Quarter  Full
====================== ======= ======== ========
lanes                  0.009   1.093    2.985
injection queues       0.085   0.275    0.562
best-effort queue      0.017   0.048    0.077
ejection buffer        0.003   0.251    0.815
output queue           0.022   0.080    0.200
slot tables            0.004   0.324    0.613
slot counter           0.029   0.044    0.044
credit registers       0.011   0.029    0.048
configuration decoder  0       0        0
packet state           0.001   0.017    0.048
cluster ports          0.045   0.209    0.501
fault flags            0.016   0.016    0.016
reset synchronizers    0.015   0.015    0.015
clock tree             0.559   0.807    1.182
====================== ======= ======== ========

The lanes take 42% of the tile at full load and 1% at idle. At idle the
injection queues and the cluster ports are the largest units after the
clock tree.

2. Static drop
==============

2.1 Method
----------

Each rail is analysed alone at 1.25 times the full-load power of every
instance, and once more at the workload's own power for comparison with
sign-off. The tile is fed along its own M6 supply pins (a source point
every micron, as wide as the pin), since the top lands its M7 straps on
them. Its instance powers are those of ``u_stop3``, the copy with the most
power at full load. The top is fed only at its 33 bump sites, two points
on the M9 straps under each pad as ``bumps.tsv`` lists them, and each tile
is a block whose power is the sum of that copy's cells. The platform gives
M8 and M9 no resistance (PSM-0021), so they take 8.4e-3 and 8.9e-3 per
micron, and the other layers and vias take the platform's own values.

2.2 Worst drop of each rail
---------------------------

The worst pin of each rail at 1.25 times full-load power is listed below.

=========== ===== ======== ========= ================ =====================
Level       Rail  mV       % of 0.7  Place (um)       Instance
=========== ===== ======== ========= ================ =====================
ring_stop   VDD   2.299    0.328%    (101.30, 31.05)  ``clkbuf_0__08835_``
ring_stop   VSS   2.249    0.321%    (101.30, 30.78)  ``clkbuf_0__08835_``
chobe_ring  VDD   9.661    1.380%    (139.00, 177.39) ``clkbuf_0__06467_``
chobe_ring  VSS   11.176   1.597%    (491.45, 128.52) ``clkbuf_0__06474_``
=========== ===== ======== ========= ================ =====================

The two levels' drops add, and their sums are within the target of 3% per
rail, as listed below.

===== ======== ======== ======== ======= =======
Rail  Tile     Top      Sum      Limit   Verdict
===== ======== ======== ======== ======= =======
VDD   0.328%   1.380%   1.708%   3%      PASS
VSS   0.321%   1.597%   1.918%   3%      PASS
===== ======== ======== ======== ======= =======

At the workload's own power the tile drops 0.263% (VDD) and 0.257% (VSS)
against its share of 0.6%, and the top 1.104% and 1.277% against its 1.8%.

.. image:: pictures/ring_stop_ir_VDD.png
.. image:: pictures/ring_stop_ir_VSS.png
.. image:: pictures/chobe_ring_ir_VDD.png
.. image:: pictures/chobe_ring_ir_VSS.png

2.3 What the maps show
----------------------

In the tile the worst pins are the root buffers of the clock tree along the
east edge near x = 101 um, where the ``cw`` output and staging registers
sit, and single clock buffers in the middle rows. The north-east quarter,
whose corner lost its bump at the top, is the quietest part of the tile.
Its worst pin drops 1.22 mV against 2.30 mV elsewhere, and its mean 0.115
mV against 0.273 mV (VDD, at 1.25 times full load). That quarter draws 18.6% of the tile's power on
25% of the area, so in this layout the densest datapath does not lie under
that corner, and its second set of straps leaves it with margin.

At the top, the VSS rail is worst at the east edge beside ``u_stop3``.
The VSS sites at (360, 120) and (408, 72) lost their bumps to keep-outs,
and the strip east of x = 480 um holds no bump column, so the nearest VSS
bump is 36 um away at (456, 120). The VDD rail is worst in the channel
between ``u_stop0`` and ``u_stop1``, beside the VDD site at (120, 120)
that lost its bump to the keep-out of ``u_stop0``. The nearest VDD bumps
there are about 30 um away, at (168, 168) and (72, 168). Among
the tiles' supply pins, ``u_stop3`` is worst on VSS (9.63 mV) and
``u_stop6`` on VDD (7.82 mV).

2.4 Comparison with sign-off
----------------------------

Sign-off's last drop run measured the previous schedule's workload. The
same analysis on the power check's activity of that schedule, and on the
new one, is compared below at 1.0 times power.

=========== ===== =========== ===================== ================
Level       Rail  Sign-off    Previous activity     New activity
=========== ===== =========== ===================== ================
ring_stop   VDD   0.19%       0.22% (u_stop0)       0.263% (u_stop3)
ring_stop   VSS   0.22%       0.25% (u_stop0)       0.257% (u_stop3)
chobe_ring  VDD   1.45%       1.09%                 1.104%
chobe_ring  VSS   1.31%       1.26%                 1.277%
=========== ===== =========== ===================== ================

The tile reads 0.03 points more than sign-off on the same activity, at the
same worst pin on VSS. Sign-off feeds the whole of each pin shape, while
these runs feed a point every micron, so the current runs a little along
M6 to the nearest point. The new figures take ``u_stop3``, the copy with
the most power, whose cells around that pin draw more than those of
``u_stop0``. On the previous activity ``u_stop3`` read 1.85 mV there and
``u_stop0`` 1.56 mV at its worst pin, so the copy gives most of the rise and
the new schedule almost none.

At the top the VSS rail agrees within 0.05 points, at the same pin
(``clkbuf_0__06474_``). Sign-off gives M8 and M9 0.401 ohm a square, while
the extraction rules' values here come to 0.336 and 0.356 ohm a square at
the 40 nm minimum width. A run with sign-off's value on M8 and M9 read
1.18% on VDD and 1.36% on VSS on the previous activity. The rest of the
VDD difference is in where the worst pin lies. Sign-off's worst VDD pin is
the supply pin of ``u_stop6`` (10.1 mV), while in these runs that pin reads
about 6.2 mV and the worst is a top cell, so the two solvers spread a
block's current over its pins differently.

3. Not covered
==============

The quarter-load figures rest on a bench run that failed, as stated in
section 1.1. The top's map draws each tile at the one voltage that the
solver gives for its supply pins, not the drop along them, and the tile's
map analyses one copy in its own frame, fed evenly along its pins rather
than at the top's via stacks. Only the typical corner was run, and current
density was not checked against any limit.
