.. ---------------------------------------------------------------
.. power_ir.rst  Power at three loads and static drop maps
.. ---------------------------------------------------------------

===================================================
Power at three loads and static drop of both levels
===================================================

The power figures come from the power check's bench runs (idle, quarter
and workload) on the final netlists of both levels, with the extracted
parasitics, at the typical corner (TT, 0.7 V, 25 C). The netlists and
databases are the shipped layouts of run 16, the capture-mode ECO on
release 1.0 (commit 44091db), in which the tile gained 1,227 hold delay
cells and the top resized three scan clock leaf buffers. The full-load
schedule runs five connections and best-effort traffic at every stop.
The drop figures come from the router's grid analysis on the same
databases (``build/eco/<level>/8_final.odb``), with each instance's power
from the full-load run. ``make power-reports`` writes
``build/reports/<level>/power_<load>.rpt`` and ``power_ratios.rpt``, and
``make ir-maps`` writes ``build/reports/ir_summary.rpt`` and the four maps
in ``runs/pictures``. ``power-reports`` fails on a failed bench run or a
ratio over its limit, and ``make handoff`` makes both first.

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
ring_stop (u_stop0)         0.815      2.908      8.024      10.2%       36.2%
chobe_ring, own cells       0.747      3.478      10.248     7.3%        33.9%
chobe_ring with its tiles   7.283      26.555     73.866     9.9%        35.9%
limit                                                        15%         40%
=========================== ========== ========== ========== =========== ===========

Every ratio is within its limit, and the three bench runs passed. Against
the release 1.0 layouts of run 14 (7.942 mW in the tile and 73.196 mW in
all), the ECO's cells add 0.082 mW (1.0%) to the tile at full load, 0.080 mW
of it in the combinational logic group where the delay cells count, and
0.670 mW (0.9%) to the top with its tiles.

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
clock tree           0.590   0.796    1.266
registers            0.195   0.978    3.019
combinational logic  0.022   1.065    3.503
port buffers         0.000   0.061    0.229
leakage              0.009   0.008    0.007
total                0.815   2.908    8.024
==================== ======= ======== ========

At idle 72% of the tile's power is in the clock tree. An excerpt of the
tile's full-load report follows:

.. code-block:: text

   Power of ring_stop (u_stop0) at full load, typical corner (TT, 0.7 V, 25 C)
   Bench run test=workload: BENCH PASS
   Total power  8.0240 mW
   clock tree                   669      1.2659   15.8%
   registers                   8754      3.0190   37.6%
   combinational logic        22164      3.5029   43.7%
   port buffers                1092      0.2287    2.9%
   leakage (all cells)        32679      0.0074    0.1%

The top's own cells are mostly link registers, and their report reads as
follows at full load and at idle:

.. code-block:: text

   Power of chobe_ring at full load        Power of chobe_ring at idle load
   Total power, top cells  10.2483 mW      Total power, top cells   0.7474 mW
   Total power, eight tiles 63.6181 mW     Total power, eight tiles 6.5357 mW
   clock tree       291   2.1338 20.8%     clock tree       291   0.6577 88.0%
   registers       3386   5.6084 54.7%     registers       3386   0.0722  9.7%
   combinational  10598   2.4852 24.2%     combinational  10598   0.0051  0.7%

The eight tiles lie between 7.867 mW (``u_stop1``) and 8.100 mW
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
lanes                  0.009   1.021    3.438
injection queues       0.085   0.257    0.647
best-effort queue      0.017   0.038    0.085
ejection buffer        0.003   0.249    0.942
output queue           0.022   0.069    0.220
slot tables            0.004   0.226    0.727
slot counter           0.029   0.038    0.044
credit registers       0.011   0.034    0.099
configuration decoder  0       0        0
packet state           0.001   0.013    0.048
cluster ports          0.045   0.185    0.560
fault flags            0.016   0.016    0.016
reset synchronizers    0.015   0.015    0.015
clock tree             0.560   0.747    1.183
====================== ======= ======== ========

The lanes take 43% of the tile at full load and 1% at idle. At idle the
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
ring_stop   VDD   2.291    0.327%    (101.30, 31.05)  ``clkbuf_0__08835_``
ring_stop   VSS   2.271    0.324%    (101.30, 30.78)  ``clkbuf_0__08835_``
chobe_ring  VDD   10.190   1.456%    (138.73, 188.19) ``clkbuf_leaf_0__06467_``
chobe_ring  VSS   10.982   1.569%    (376.22, 177.12) ``clkbuf_0__06463_``
=========== ===== ======== ========= ================ =====================

The two levels' drops add, and their sums are within the target of 3% per
rail, as listed below.

===== ======== ======== ======== ======= =======
Rail  Tile     Top      Sum      Limit   Verdict
===== ======== ======== ======== ======= =======
VDD   0.327%   1.456%   1.783%   3%      PASS
VSS   0.324%   1.569%   1.893%   3%      PASS
===== ======== ======== ======== ======= =======

At the workload's own power the tile drops 0.262% (VDD) and 0.260% (VSS)
against its share of 0.6%, and the top 1.165% and 1.255% against its 1.8%.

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
Its worst pin drops 1.22 mV against 2.29 mV elsewhere, and its mean is
0.123 mV (VDD, at 1.25 times full load). That quarter draws 17.9% of the
tile's power on 25% of the area, so in this layout the densest datapath
does not lie under that corner, and its second set of straps leaves it with
margin.

At the top, the VSS rail is worst in the north row between ``u_stop2`` and
``u_stop3`` (a clock buffer of the top at (376.22, 177.12) um), and among the
tiles' supply pins ``u_stop3`` is worst on VSS (10.88 mV at 1.25 times full
load). The VSS sites at (360, 120) and (408, 72) lost their bumps to
keep-outs, and the strip east of x = 480 um holds no bump column. The VDD
rail is worst in the channel between ``u_stop0`` and ``u_stop1``, beside the
VDD site at (120, 120) that lost its bump to the keep-out of ``u_stop0``,
and among the tiles' pins ``u_stop6`` is worst on VDD (8.75 mV).

2.4 Comparison with sign-off
----------------------------

Sign-off's drop runs of run 16 on the same layouts and schedule are
compared below, at 1.0 times power.

=========== ===== =========== ==================
Level       Rail  Sign-off    This analysis
=========== ===== =========== ==================
ring_stop   VDD   0.188%      0.262% (u_stop3)
ring_stop   VSS   0.212%      0.260% (u_stop3)
chobe_ring  VDD   1.66%       1.165%
chobe_ring  VSS   1.33%       1.255%
=========== ===== =========== ==================

The tile reads 0.05 to 0.07 points more than sign-off, at the same worst
pin on VDD. Sign-off's worst VSS pin (``clkbuf_leaf_0__08761_`` at
(101.36, 36.18) um) lies about 5 um north of the one here. Sign-off feeds
the whole of each pin shape, while this analysis feeds a point every
micron, so the current runs a little along M6 to the nearest point. This
analysis also takes ``u_stop3`` (8.100 mW), the copy with the most power,
where sign-off takes ``u_stop0`` at its own figure of 7.875 mW.

At the top, sign-off reads 0.50 points more on VDD and 0.07 points more on
VSS. Sign-off gives M8 and M9 0.401 ohm a square, while the extraction
rules' values here come to 0.336 and 0.356 ohm a square at the 40 nm
minimum width. A run with sign-off's value read 1.18% on VDD and 1.36% on
VSS on run 13's activity. The rest of the VDD difference is in where the
worst pin lies. As in run 13, sign-off's worst VDD pin is the supply pin
of ``u_stop6`` at (190.21, 50.24) um, which drops 11.63 mV in sign-off and
7.00 mV here, because each solver spreads a block's current over its pins
in its own way. On VSS the two agree at the worst pin here (8.75 mV in sign-off
against 8.79 mV), and sign-off's worst is ``clkbuf_0__06474_`` at
(493.24, 128.52) um in the strip without bumps (9.29 mV against 8.49 mV
here). Sign-off's figure stays the one that is signed off, and its 1.66% on
VDD is the closest figure to its limit of 1.8%.

3. Not covered
==============

The top's map draws each tile at the one voltage that the
solver gives for its supply pins, not the drop along them, and the tile's
map analyses one copy in its own frame, fed evenly along its pins rather
than at the top's via stacks. Only the typical corner was run, and current
density was not checked against any limit.
