.. ---------------------------------------------------------------
.. power_ir.rst  Power at three loads and static drop maps
.. ---------------------------------------------------------------

===================================================
Power at three loads and static drop of both levels
===================================================

The power figures come from the power check's bench runs (idle, quarter
and workload) on the final netlists of both levels, with the extracted
parasitics, at the typical corner (TT, 0.7 V, 25 C). The netlists and
databases are the shipped layouts of release 1.4 (run 22), which ``make``
builds from the frozen RTL with every mode in the flow. The full-load schedule runs five connections and best-effort
traffic at every stop. The drop figures come from the router's grid
analysis on the same databases (``build/<level>/8_final.odb``), with each
instance's power from the full-load run. ``make power-reports`` writes
``build/reports/<level>/power_<load>.rpt`` and ``power_ratios.rpt``, and
``make ir-maps`` writes ``build/reports/ir_summary.rpt`` and the four maps
in ``runs/pictures``. ``power-reports`` fails on a failed bench run or a
ratio over its limit, and ``make handoff`` makes both first. The totals and
ratios below were read from the power check of ``make checks`` in the clean
clone of release 1.4 (run 23), and the drops and maps of section 2 from
the reports of its ``make -k handoff``, whose power reports and drop maps
passed although the target stopped at the view check. The groups of
sections 1.2 and 1.3 are those of release 1.2's reports (run 19) and were
not read again.
Release 1.1's figures (run 16) stand beside them where they are compared.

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
ring_stop (u_stop0)         1.009      3.032      7.969      12.7%       38.0%
chobe_ring, own cells       0.727      3.445      10.113     7.2%        34.1%
chobe_ring with its tiles   8.810      27.513     73.268     12.0%       37.6%
limit                                                        15%         40%
=========================== ========== ========== ========== =========== ===========

Every ratio is within its limit, and the three bench runs passed. Against
release 1.3 (0.937, 2.982 and 7.957 mW in the tile, 8.277, 27.205 and
73.384 mW in all) the tile takes 0.072 mW more at idle and the whole
design 0.116 mW less at full load. The groups were not read again, so the
idle rise is not broken down; the tile's new registers include two blocked
marks and an acknowledge synchronizer that are clocked every cycle. Against
release 1.2 (7.966 mW in the tile and 73.398 mW in all at full load) the
whole design of release 1.3 took 0.014 mW less at full load and 0.035 mW
less at idle.
Against release 1.1 (8.024 mW in the tile and 73.866 mW in all at full
load) the tile took 0.058 mW less at full load and 0.121 mW more at idle in
release 1.2, where its clock tree group (704 cells against 669) took
0.114 mW more.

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
clock tree           0.704   0.911    1.380
registers            0.197   0.983    3.024
combinational logic  0.024   0.956    3.075
port buffers         0.000   0.124    0.478
leakage              0.012   0.010    0.010
total                0.936   2.984    7.966
==================== ======= ======== ========

At idle 75% of the tile's power is in the clock tree. An excerpt of the
tile's full-load report follows:

.. code-block:: text

   Power of ring_stop (u_stop0) at full load, typical corner (TT, 0.7 V, 25 C)
   Bench run test=workload: BENCH PASS
   Total power  7.9662 mW
   clock tree                   704      1.3800   17.3%
   registers                   8754      3.0239   38.0%
   combinational logic        20810      3.0747   38.6%
   port buffers                1092      0.4777    6.0%
   leakage (all cells)        31360      0.0099    0.1%

The top's own cells are mostly link registers, and their report reads as
follows at full load and at idle:

.. code-block:: text

   Power of chobe_ring at full load        Power of chobe_ring at idle load
   Total power, top cells  10.3399 mW      Total power, top cells   0.8072 mW
   Total power, eight tiles 63.0586 mW     Total power, eight tiles 7.5048 mW
   clock tree       326   2.2352 21.6%     clock tree       326   0.7093 87.9%
   registers       3386   5.5816 54.0%     registers       3386   0.0718  8.9%
   combinational   9608   2.4939 24.1%     combinational   9608   0.0053  0.7%

The eight tiles lie between 7.798 mW (``u_stop1``) and 8.019 mW
(``u_stop4``) at full load.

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
lanes                  0.0108  0.9764   3.2620
injection queues       0.0873  0.2663   0.6718
best-effort queue      0.0168  0.0391   0.0900
ejection buffer        0.0026  0.2472   0.9340
output queue           0.0222  0.0703   0.2219
slot tables            0.0042  0.2293   0.7340
slot counter           0.0287  0.0375   0.0435
credit registers       0.0113  0.0341   0.0979
configuration decoder  0       0        0
packet state           0.0010  0.0135   0.0480
cluster ports          0.0464  0.1784   0.5345
fault flags            0.0161  0.0162   0.0163
reset synchronizers    0.0151  0.0151   0.0151
clock tree             0.6740  0.8609   1.2972
====================== ======= ======== ========

The lanes take 41% of the tile at full load and 1% at idle. At idle the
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
them. Its instance powers are those of the copy with the most power at full
load, by the full-load run. The top is fed only at its 33 bump sites, two points
on the M9 straps under each pad as ``bumps.tsv`` lists them, and each tile
is a block whose power is the sum of that copy's cells. The platform gives
M8 and M9 no resistance (PSM-0021), so they take 8.4e-3 and 8.9e-3 per
micron, and the other layers and vias take the platform's own values.

2.2 Worst drop of each rail
---------------------------

The worst pin of each rail at 1.25 times full-load power is listed below.

=========== ===== ======== ========= ================ ===================================
Level       Rail  mV       % of 0.7  Place (um)       Instance
=========== ===== ======== ========= ================ ===================================
ring_stop   VDD   2.118    0.303%    (7.45, 32.67)    ``clkbuf_leaf_0__08784_``
ring_stop   VSS   2.732    0.390%    (101.63, 29.70)  ``clkbuf_0__08840_``
chobe_ring  VDD   9.513    1.359%    (138.51, 176.85) ``clkbuf_0__06467_``
chobe_ring  VSS   10.826   1.547%    (376.27, 177.12) ``clkbuf_0__06463_``
=========== ===== ======== ========= ================ ===================================

The two levels' drops add, and their sums are within the target of 3% per
rail, as listed below.

===== ======== ======== ======== ======= =======
Rail  Tile     Top      Sum      Limit   Verdict
===== ======== ======== ======== ======= =======
VDD   0.303%   1.359%   1.662%   3%      PASS
VSS   0.390%   1.547%   1.937%   3%      PASS
===== ======== ======== ======== ======= =======

At the workload's own power the tile drops 0.242% (VDD) and 0.312% (VSS)
against its share of 0.6%, and the top 1.087% and 1.237% against its 1.8%.
Release 1.3's sums were 1.612% and 1.835%. The sections below describe the
maps of release 1.3 and were not written again for the rebuilt tile, whose
worst VDD pin now lies at the west edge.

.. image:: pictures/ring_stop_ir_VDD.png
.. image:: pictures/ring_stop_ir_VSS.png
.. image:: pictures/chobe_ring_ir_VDD.png
.. image:: pictures/chobe_ring_ir_VSS.png

2.3 What the maps show
----------------------

In the tile the worst pins of both rails are buffers of one gated clock
tree at the east edge near x = 101 um, where the ``cw`` output and staging
registers sit.
At the top the worst VDD pin is a clock buffer of the top's own tree in the
north channel near ``u_stop1``, and the worst VSS pin is the supply pin of
``u_stop3`` in the north row's east end, where the VSS sites at (360, 120)
and (408, 72) lost their bumps to keep-outs and the strip east of
x = 480 um holds no bump column. The maps were not read further in this
run.

2.4 Comparison with sign-off
----------------------------

Sign-off's drop runs of run 19 (the tile's release run and the top's
recorded run) on release 1.2's layouts and schedule are compared below, at
1.0 times power, with this analysis of release 1.2.

=========== ===== ==================================== ==================
Level       Rail  Sign-off                             This analysis
=========== ===== ==================================== ==================
ring_stop   VDD   0.189%, ``clkbuf_leaf_4__08835_``    0.237% (u_stop4)
ring_stop   VSS   0.199%, ``clkbuf_0_port_clock``      0.229% (u_stop4)
chobe_ring  VDD   1.647%, ``u_stop6`` supply pin       1.124%
chobe_ring  VSS   1.381%, ``_13506_``                  1.228%
=========== ===== ==================================== ==================

As in release 1.1, the tile reads 0.03 to 0.05 points more here than in
sign-off, which feeds the whole of each pin shape where this analysis feeds
a point every micron and takes the copy with the most power. At the top,
sign-off reads 0.52 points more on VDD and 0.15 points more on VSS: sign-off
gives M8 and M9 0.401 ohm a square where the extraction rules' values here
come to 0.336 and 0.356 ohm a square at the 40 nm minimum width, and
sign-off's worst VDD pin is again the supply pin of ``u_stop6`` at
(190.21, 50.24) um, as in runs 13 and 16, because each solver spreads a
block's current over its pins in its own way. Both analyses stay within
each level's share.
Sign-off's figure stays the one that is signed off, and its 1.65% on VDD
at the top is the closest figure to its limit of 1.8%.

3. Not covered
==============

The top's map draws each tile at the one voltage that the
solver gives for its supply pins, not the drop along them, and the tile's
map analyses one copy in its own frame, fed evenly along its pins rather
than at the top's via stacks. Only the typical corner was run, and current
density was not checked against any limit.
