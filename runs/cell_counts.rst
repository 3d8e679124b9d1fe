.. ---------------------------------------------------------------
.. cell_counts.rst  Cell count of each level by kind and stage
.. ---------------------------------------------------------------

=====================================
Cell counts by kind and layout stage
=====================================

The counts below come from the layout databases of release 1.0 (the tile of
run 13, which run 14 signs off again, and the top of run 14) and of the
shipped capture-mode ECO on them (run 16). Each level's ``4_place``,
``5_cts``, ``6_route``, ``7_eco`` and ``8_final`` databases and the ECO's
final database (column ``ECO``) were read by ``flow/cell_count.tcl`` (``make
cell-counts``), which gives every instance exactly one kind. The final counts
without taps and fill agree with the final summaries (31,452 in the 1.0
tile and 32,679 in the shipped one, and 14,769 at the top, where the summary
counts the eight tiles as cells).

1. Kinds
========

A kind is taken from the cell's master first, then from its instance name,
and the first rule that matches wins. The rules are listed below with the
stage that adds each kind.

============ ============================================== ===================================
Kind         Rule                                           Added by
============ ============================================== ===================================
filler       master ``FILLER*``                             fill, after routing
decap        master ``DECAP*``                              fill, after routing
tap          master ``TAPCELL*`` (taps and row ends)        floorplan
block        master of class BLOCK (the eight tiles)        floorplan of the top
clock        name ``clkbuf_*``, ``clkload*``                clock tree
eco_hold     name ``eco_hold*``                             delay cells of the ECO
hold         name ``hold*``                                 ``repair_timing -hold`` after the
                                                            tree, after routing and in the ECO
repair       name ``rebuffer*``, ``split*``, ``fanout*``,   ``repair_design`` and
             ``load_slew*``, ``wire*``, ``max_cap*``,       ``repair_timing -setup``
             ``max_length*``, ``remap*``, and any cell of
             source type TIMING that no later rule takes
strip        name ``strip_buffer_*``                        cluster port strips, top floorplan
port         name ``input*``, ``output*``,                  port buffers, clock tree stage
             ``port_buffer_*``
scan         name ``scan_en_root*``, ``scan_clk_buffer*``   scan enable root, scan clock buffer
tie          master ``TIE*``                                placement
register     master ``SDF*``, ``DFF*``, ``DHL*``, ``DLL*``  synthesis and scan swap
clock_gate   master ``ICG*``                                synthesis
logic        every other cell                               synthesis
============ ============================================== ===================================

The ``remap*`` cells (7 in the tile) are logic that setup repair rebuilt,
so they count as repair. Placement already holds the repair buffers of
its own ``repair_design``.

2. Stop tile
============

The tile's counts at each stage are listed below.

============ ======== ======== ======== ======== ======== ========
Kind         4_place  5_cts    6_route  7_eco    8_final  ECO
============ ======== ======== ======== ======== ======== ========
register        8,754    8,754    8,754    8,754    8,754    8,754
clock_gate        136      136      136      136      136      136
logic          14,673   14,660   14,660   14,660   14,660   14,660
tie                 6        6        6        6        6        6
scan                1        2        2        2        2        2
port                0    1,092    1,092    1,092    1,092    1,092
repair          2,648    2,591    2,593    2,593    2,593    2,593
hold                0    1,901    1,901    3,301    3,301    4,481
eco_hold            0        0        0      382      382      429
clock               0      526      526      526      526      526
tap               892      892      892      892      892      892
decap               0        0   15,526   14,858   14,858   14,471
filler              0        0   14,454   14,725   14,725   15,090
without taps   26,218   29,668   29,670   31,452   31,452   32,679
with taps      27,110   30,560   30,562   32,344   32,344   33,571
============ ======== ======== ======== ======== ======== ========

From placement to the final layout the tile grows by 5,234 cells without
taps. Hold padding is the largest part (1,901 after the tree and 1,782 in the
ECO, of which 382 are its own delay cells), then the 1,092 port buffers
that the clock tree stage puts on every port, and the 526 cells of the
tree. The tree stage's repair removed 57 repair buffers and 13 logic cells.
The capture-mode ECO adds 1,180 hold cells of its repair and 47 delay cells
of its own (run 16), and changes no other cell.

3. Top
======

The top's own counts at each stage are listed below. The eight tiles are
not included in any row.

============ ======== ======== ======== ======== ======== ========
Kind         4_place  5_cts    6_route  7_eco    8_final  ECO
============ ======== ======== ======== ======== ======== ========
register        3,386    3,386    3,386    3,386    3,386    3,386
clock_gate         34       34       34       34       34       34
logic           4,858    4,857    4,857    4,857    4,857    4,857
tie                26       26       26       26       26       26
scan                1        1        1        1        1        1
strip           2,296    2,296    2,296    2,296    2,296    2,296
port                0      486      486      486      486      486
repair          1,736    1,866    1,866    1,866    1,866    1,866
hold                0      447    1,520    1,554    1,554    1,554
eco_hold            0        0        0        5        5        5
clock               0      250      250      250      250      250
tap             7,279    7,279    7,279    7,279    7,279    7,279
decap               0        0   98,267   98,252   98,252   98,253
filler              0        0   13,814   13,819   13,819   13,821
without taps   12,337   13,649   14,722   14,761   14,761   14,761
with taps      19,616   20,928   22,001   22,040   22,040   22,040
============ ======== ======== ======== ======== ======== ========

The top grows by 2,424 cells without taps, mostly hold padding (1,559),
the 486 port buffers and 250 tree cells of the clock tree stage, and 130
repair buffers of that stage. Run 13's top had 1,010 hold cells and 291
tree cells. Run 14 holds the tiles' clock pins earlier against the top's
own registers to cut the flat skew, which needs more hold padding on the
links (run record 14). Its tap count is high because the tiles cut its
rows into 3,282 pieces, each with a row-end cell at both ends (6,564 in
all), beside 715 taps. The ECO resized three of the scan clock leaves and
added no cell.

4. Design total
===============

The whole design is eight tiles and the top. Its totals are compared below
with the 222,000 cells that the requirements plan, which is 26,000 a tile
and 14,000 at the top. Decaps and fillers are left out of every figure.

=================== ============= =============== ========= ==========
Stage               Tile (x 8)    Top             Total     Against plan
=================== ============= =============== ========= ==========
placed, no taps     26,218        12,337          222,081   +0.04%
placed, with taps   27,110        19,616          236,496   +6.5%
final, no taps      31,452        14,761          266,377   +20.0%
final, with taps    32,344        22,040          280,792   +26.5%
ECO, no taps        32,679        14,761          276,193   +24.4%
ECO, with taps      33,571        22,040          290,608   +30.9%
=================== ============= =============== ========= ==========

The placed design meets the planned size when taps are left out, as the
sizing rule intended (the tile at 26,218 against 26,000 and the top at
12,337 against 14,000). The final tile is 21% over its plan because of
hold padding, port buffers and the clock tree, and the shipped tile 26%
over after the ECO's 1,227 hold cells. The top lands 5% over its plan, and
only that close because its logic came out below the estimate.

5. Not covered
==============

The counts were taken on the databases named above only, so a rebuild can
move them. The tile's placed figure differs from the 25,940 of run 01, which was
counted before later changes to the RTL and flow. The kinds rest on the
names that the flow's commands give their cells. A cell that a later flow
names differently falls into repair if it carries the TIMING source type,
and into logic otherwise.
