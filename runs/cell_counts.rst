.. ---------------------------------------------------------------
.. cell_counts.rst  Cell count of each level by kind and stage
.. ---------------------------------------------------------------

=====================================
Cell counts by kind and layout stage
=====================================

The counts below come from the layout databases of run 22 (release 1.4),
which ``make`` builds from the frozen RTL and the clean clone of run 23
rebuilt byte for byte. Each level's ``4_place``, ``5_cts``,
``6_route``, ``7_eco`` and ``8_final`` databases were read by
``flow/cell_count.tcl`` (``make cell-counts``), which gives every instance
exactly one kind. Release 1.3's final counts (runs 18 and 20) stand beside
the final ones.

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
hold         master ``HB*``, or name ``hold*``,             the tile's cluster stream chains
             ``eco_hold*``                                  (tree stage) and the routed repair
block        master of class BLOCK (the eight tiles)        floorplan of the top
clock        name ``clkbuf_*``, ``clkload*``                clock tree, and the top's scan
                                                            clock trims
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

A delay cell is counted as hold whatever its name, so release 1.1's 26 port
buffers that its hold repair had resized to delay cells count as hold here
too, which makes its tile 4,936 and its top 1,605 by this rule.

2. Stop tile
============

The tile's counts at each stage are listed below.

============ ======== ======== ======== ======== ======== ==========
Kind         4_place  5_cts    6_route  7_eco    8_final  1.3 final
============ ======== ======== ======== ======== ======== ==========
register        8,759    8,759    8,759    8,759    8,759      8,754
clock_gate        136      136      136      136      136        136
logic          14,689   14,668   14,668   14,668   14,668     14,667
tie                 6        6        6        6        6          6
scan                1        2        2        2        2          2
port                0    1,093    1,093    1,093    1,093      1,092
repair          2,562    2,313    2,315    2,315    2,315      2,695
hold                0      970      970    2,999    2,999      3,448
clock               0      723      723      723      723        560
without taps   26,153   28,670   28,672   30,701   30,701     31,360
============ ======== ======== ======== ======== ======== ==========

The tile gains 4,548 cells from placement to the final layout. Hold padding
is 2,999 of them (970 at the tree stage and 2,029 in the routed repair and
its top-up), then the 1,093 port buffers and the 723 cells of the tree.
Run 17 gives the hold cells of release 1.1 by cause, and ``make
hold-cells-report`` those of these layouts.

3. Top
======

The top's own counts at each stage are listed below. The eight tiles are
not included in any row.

============ ======== ======== ======== ======== ======== ==========
Kind         4_place  5_cts    6_route  7_eco    8_final  1.3 final
============ ======== ======== ======== ======== ======== ==========
register        3,386    3,386    3,386    3,386    3,386      3,386
clock_gate         34       34       34       34       34         34
logic           4,859    4,857    4,857    4,857    4,857      4,860
tie                26       26       26       26       26         26
scan                1        1        1        1        1          1
strip           2,296    2,296    2,296    2,296    2,296      2,296
port                0      487      487      487      487        492
repair          1,737    1,819    1,602    1,620    1,620      1,605
hold                0        0        0      560      560        547
clock               0      283      283      283      283        307
without taps   12,339   13,189   12,972   13,550   13,550     13,554
============ ======== ======== ======== ======== ======== ==========

In run 18 the top's 639 hold cells were 511 on the host stream inputs,
whose locked 0 ps minimum needs about 55 ps each at FF, 106 on its own
register paths, 13 on its scan ports and 9 others; the rebuilt top of run
19 had 629, the top of run 20 547 and the top of run 22 560, not broken
down again. The
eight scan clock trims are inserted in the tree stage (run 20), and the
routed stage sizes them, the ring pin leaves, the top's late clock gates and
the leaves of its early ones.

4. Whole design
===============

The whole design is counted below, as eight tiles and the top's own cells,
with decaps and fillers left out.

=================== ============= =============== ========= ==========
Stage               Tile (x 8)    Top             Total     Release 1.3
=================== ============= =============== ========= ==========
placed, no taps     26,153        12,339          221,563   221,987
final, no taps      30,701        13,550          259,158   264,434
hold cells          2,999         560             24,552    28,131
=================== ============= =============== ========= ==========

5. Not covered
==============

The counts were taken on the databases named above only, so a rebuild can
move them. The kinds rest on the names that the flow's commands give their
cells. A cell that a later flow names differently falls into repair if it
carries the TIMING source type, and into logic otherwise.
