.. ---------------------------------------------------------------
.. 17-hold-breakdown.rst  Hold cells of release 1.1 by cause
.. ---------------------------------------------------------------

=========================================
Run 17: hold cells of release 1.1 by cause
=========================================

Release 1.1 (commit 44091db) carries 4,910 hold cells in each tile and
1,559 at the top, about 40,800 over the design. This run read the shipped
databases of both levels, before any change, and gave every hold cell the
stage that added it, the modes whose checks needed it and the path class
of the endpoints that it serves.

1. Method
=========

``flow/reports/hold_cells.tcl`` ran in the layout tool on the final
databases of the 1.1 build (the ECO layouts of ``build/eco``), with the
1.1 constraints of all three modes, at SS and FF, on the tool's own
extraction. A hold cell is any delay cell and any buffer that a hold
repair named (26 port buffers of the tile and 46 of the top that the hold
repair had resized to delay cells are counted apart). The steps are
listed below.

1. A cell's endpoints are the register pins, tile pins and ports that it
   reaches through other hold cells. A cell ahead of logic serves every
   endpoint whose early path passes it.
2. The stage is the first database that holds the cell's name: the clock
   tree stage (``5_cts``), the routed repair of release 1.0 (``6_route``
   and ``7_eco``) or the capture ECO of release 1.1.
3. All hold cells were removed and the endpoints timed again on the
   placement estimate. The slack without cells is the extracted slack
   less the change that the removal makes on that estimate.
4. A mode needs an endpoint's cells where that slack is negative at SS or
   FF in the mode, and "margin" marks an endpoint that needs them only
   for the repair's margin.
5. The class follows the startpoint of the endpoint's worst early path
   without cells. A cell that serves several endpoints counts once, under
   the class of most of them.

2. Stop tile
============

The tile's 4,910 cells serve 5,080 endpoints, of which 1,144 need them in
some mode and 408 in one mode only. The classes are listed below, with the
worst slack at FF without the cells in each mode (ps).

==================== ===== ========= ======== ======== ======== =========================================
Class                Cells Endpoints func FF  shift FF capt. FF Stages (cells)
==================== ===== ========= ======== ======== ======== =========================================
crossing             1,468 463       60.6     -60.9    -39.5    tree 25, route 903, capture ECO 540
link input           1,412 386       -37.4    -24.4    -70.4    tree 335, route 729, capture ECO 348
cluster stream input 1,299 385       -236.3   -152.9   -112.8   tree 993, route 106, capture ECO 200
tile output          533   271       33.1     17.2     145.6    tree 528, capture ECO 5
scan stitch          143   103       -83.3    -123.3   -70.3    tree 17, route 32, capture ECO 94
register to register 42    3,451     -7.7     18.5     18.5     tree 1, route 6, capture ECO 35
ring control input   8     4         -16.1    -1.4     -49.1    tree 1, route 2, capture ECO 5
clu_rst_n            5     17        57.7     -39.6    -33.8    tree 1, route 4
==================== ===== ========= ======== ======== ======== =========================================

The modes that need each class are listed below, by endpoint.

==================== ====================================================================
Class                Endpoints by the modes whose checks fail without the cells
==================== ====================================================================
crossing             capture 185, shift 165, margin 113
link input           func, shift and capture 304, func and capture 77, capture 3, margin 2
cluster stream input func, shift and capture 272, func and shift 68, func 40, margin 5
tile output          margin 271
scan stitch          margin 84, shift and capture 10, capture 5, all three 3, func 1
register to register margin 3,448, func 3
==================== ====================================================================

The tile's 8,582 chain stitches include 959 between registers on
different clock tree leaves and none between clock domains. Only 19 of the
103 stitches that carry cells need them.

3. Top
======

The top's 1,559 cells serve 574 endpoints, of which 139 need them, none
in one mode only. The classes are listed below.

========================== ===== ========= ======== ======== ======== ===============================
Class                      Cells Endpoints func FF  shift FF capt. FF Stages (cells)
========================== ===== ========= ======== ======== ======== ===============================
tile outputs to link regs  859   301       13.8     13.8     13.8     tree 52, route 773, ECO 34
host stream input          431   137       -57.5    -62.2    -62.2    tree 376, route 53, ECO 2
register to register       256   129       -7.9     -7.9     -7.9     tree 12, route 244
scan ports                 9     4         n/a      -58.0    -58.0    tree 3, route 3, ECO 3
ring control input         4     3         45.4     -60.1    -60.1    tree 4
========================== ===== ========= ======== ======== ======== ===============================

Every endpoint of the first and third classes meets hold without its
cells, and 128 of the 129 register-to-register endpoints as well. The top
has no cluster-domain register, so its cluster strips carry no hold cell.
Its 3,365 stitches include 226 across clock tree leaves and none across
domains.

4. Causes
=========

Each candidate cause was confirmed or ruled out from the tables, as
follows.

- **Repair on estimated parasitics.** Confirmed. The tile's clock tree
  stage padded 528 tile outputs and the top's tree and global-route
  stages 825 link register inputs, none of which need a cell on the
  routed layout (worst without cells +17.2 ps and +13.8 ps at FF). Hold
  is now repaired once, on the extracted routes.
- **Shift checks on D.** Confirmed. 165 crossing endpoints, with 1,139
  cells, are D pins of scan flops (synchronizer first stages and queue
  data) that need cells in shift alone, where the flop loads SI. The
  kit's flop keeps one hold check on D with no condition on SE.
- **The capture window.** Confirmed. The capture constraints carried the
  pin offset window as early and late source latency, which the timer
  gives no common-path credit, so its 48 ps at SS counted against every
  path inside the ring domain. It made capture the worst mode of the link
  inputs (-99.4 ps at SS) and of most crossings.
- **Link minimums of 0.** Ruled out as waste. Measured flat on the 1.1
  top at FF, in the tile's own frame (from the mean clock arrival at its
  ring registers, less the early-late spread at its ring_clk pin), the
  earliest link input arrives 1.6 ps before that mean, and the top's link
  registers want each link output 22.6 ps after it. Both are tighter than
  0, so the functional padding of the link inputs is needed, and the
  outputs need a budget of their own.
- **Tile outputs into the top's link registers.** The top's 859 cells
  there were all estimate padding (above). The skew that run 14 bought by
  moving the tiles' clock pins earlier needs no padding on the routed top.
- **Chain order.** Ruled out as a main cause. No stitch crosses a domain,
  and of 959 stitches across tree leaves only 19 need a cell, so the
  chains are not reordered.
- **Cluster stream inputs.** Their budget counts from the clu_clk pin with
  a minimum of 0, which the top's locked port limit sets, so each needs
  about 215 ps at FF whatever the layout. The cause stays, but one chain
  after each port buffer can serve every register behind the port.
- **Host stream inputs at the top.** The locked 0 ps minimum on the host
  ports needs about 60 ps each. The cause stays.

5. What was not checked
=======================

The slack without cells rests on the placement estimate of the change,
added to the extracted slack, and was not timed on a routed layout
without cells. The breakdown used the layout tool's timer, not sign-off's.
