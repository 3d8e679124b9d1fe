.. ---------------------------------------------------------------
.. 01-sizing.rst  Tile sizing run that set CONNECTIONS
.. ---------------------------------------------------------------

=====================================
Run 01: tile sizing and CONNECTIONS
=====================================

The first synthesis of the tile was run at 943 ps at the slow corner for
every legal value of ``CONNECTIONS``, and the two values nearest the planned
size were taken through floorplan, scan swap and placement. The sizing rule
of the design plan picks the value whose placed tile comes nearest 26,000
cells.

The results are listed below. Placed cells exclude tap cells and are counted
before the clock tree. Slack is the placement's own estimate with ideal
clocks.

============ ============ ============ ============ ============ ==========
CONNECTIONS  Synth cells  Synth flops  Placed cells Utilization  Placed WNS
============ ============ ============ ============ ============ ==========
2            17,753       6,798        not placed
3            19,598       7,431        not placed
4            21,455       8,064        23,647       59.5%        0 ps
5            23,558       8,697        25,940       59.5%        0 ps
============ ============ ============ ============ ============ ==========

Placement added about 10% to the synthesized count at both values, mostly
buffers from design repair and the scan swap's larger flops. C = 5 lands 60
cells from the planned size and C = 4 lands 2,353 below it, so the design
uses C = 5. The link bundle grows to 192 bits and the tile keeps its 59.5%
placed utilization, since the floorplan is sized from the netlist.

Synthesis slack was +2 to +4 ps at every value, by synthesis's own layout
estimate. The latest path at C = 4 runs from an injection queue's read
pointer into the ``cw`` staging register, which the next placement runs
watch.

Not run: placement at C = 2 and 3, which cannot come near 26,000 cells.
