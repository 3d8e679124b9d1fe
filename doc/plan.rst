.. ---------------------------------------------------------------
.. plan.rst  Structure, floorplan, clocking and budgets of chobe-ring
.. ---------------------------------------------------------------

======================
chobe-ring design plan
======================

chobe-ring is the ring interconnect of an eight-cluster vision processor,
built in ASAP7 for a 943 ps ring clock (1.06 GHz). One hardened stop tile,
``ring_stop``, is placed eight times in two rows of four inside the top level
``chobe_ring``. Two counter-rotating rings (``cw`` and ``ccw``) each move one
144-bit flit per cycle and hop, and each hop takes three cycles: the tile
input register, the tile output register and a link register in the top. The
top also holds the slot-sync master, the host gateway, the ring clock root and
the ring reset synchronizer. This plan sets the structure, floorplan, clocking,
resets and budgets. What is seen at the ports and registers is given in the
chobe-ring interface datasheet, and the two documents together form the
specification. Figures marked as estimates are replaced by measured ones from
the first synthesis and the first placed tile.

1. Levels and instances
=======================

The design has the two levels listed below. Their names are used by the
sign-off configurations and the locked limits, and must not change.

=========== ============== ====================== ==============
Level       Module         Instances              Planned cells
=========== ============== ====================== ==============
stop tile   ``ring_stop``  ``u_stop0`` to         26,000 each
                           ``u_stop7``
top         ``chobe_ring`` one                    14,000 own
=========== ============== ====================== ==============

The top's own instances are listed below with the place that the floorplan
gives them (section 5.4).

================================ ============================================== ===================
Instance                         Function                                       Placed in
================================ ============================================== ===================
``u_link_cw<k>``, k = 0 to 7     ``cw`` link register from stop k to stop k+1   row channel or end column after stop k
``u_link_ccw<k>``, k = 0 to 7    ``ccw`` link register from stop k to stop k-1  row channel or end column after stop k
``u_slot_sync_master``           slot index and ``slot_sync`` pulse             centre channel
``u_host_gateway``               configuration requests and answers, on         west end of the
                                 ``u_link_cw7``                                 centre channel
``u_ring_clock_mux``             ``test_mode ? scan_clk : ring_clk``            clock root, centre
``u_ring_reset_sync``            ring reset synchronizer                        centre channel
``u_reset_fanout``               registered ring reset tree of equal depth      centre channel
================================ ============================================== ===================

The top holds about 3,300 flops (16 link stages of 184 bits, the gateway and
the reset and sync trees) with little logic between them, so its own cell count
will probably come out well under 14,000. The planned figure is corrected from
the first synthesis.

2. Stop tile
============

2.1 Units
---------

The tile holds the units listed below, one module per file. Flop counts are
estimates at four connections. The last two columns split them by clock
domain, which the scan chains follow (section 9).

================================= ================================================== ======== ========
Unit                              Function                                           Ring     Cluster
================================= ================================================== ======== ========
ring lane (x2)                    input, staging and output registers, eject and     1,100
                                  inject select, credit bit clear and set
slot table (x2) and slot counter  64 x 7 entries per direction, slot index, sync       910
                                  check
injection queue (x C)             4-flit dual-clock queue, Gray pointers, written       50    2,080
                                  on the cluster clock
best-effort queue                 4-flit dual-clock queue with destination              20      530
ejection buffer                   8 flits, two write ports, one read port            1,110
ejection output queue             8-flit dual-clock queue, written on the ring       1,090       20
                                  clock
credit and connection registers   counters, limits, best-effort lane pending           250
                                  counts
packet state                      open and drop state at source, destination and        70       40
                                  cluster side
configuration decoder             requests from ``cw``, read answers                    60
cluster ports                     AXI4-Stream slave and master, TDEST decode                    280
fault flags                       schedule, credit, sync, TDEST and configuration       10
                                  faults
total                                                                                4,670    2,950
================================= ================================================== ======== ========

The ejection buffer is in the ring domain because both rings can deliver to it
in one cycle. The output queue behind it is a plain dual-clock queue with one
write per cycle, so its Gray pointers stay safe.

2.2 Sizing parameter
--------------------

``CONNECTIONS`` (C below) is the number of guaranteed connections per stop,
from 2 to 5. It is set once, from the first synthesis, to the value whose
placed tile comes nearest 26,000 cells. Both levels take it from the
package ``ring_config``, which a build sets with the define
``RING_CONNECTIONS``, because a hardened tile takes no parameter override
from the top. Per-stop bandwidth does not depend on it. Each connection
adds about 630 flops (a 4-flit queue, its credit bits in four lane
registers, its registers and pointer synchronizers) and 8 bits to each link
bundle.

The figures for each value are listed below. Synthesis counts come from the
first synthesis of each value at 943 ps, and placed counts from the first
placement (cells without tap cells, before the clock tree). Both runs are
recorded in runs/ under the sizing run. C = 5 places at 25,940 cells, 60 from
the planned 26,000, against 23,647 for C = 4, so the design uses C = 5.

============ ================= ============= ============== =============== ==============
C            Flops (estimate)  Bundle bits   Synth. cells   Synth. flops    Placed cells
============ ================= ============= ============== =============== ==============
2            6,420             168           17,753         6,798           not placed
3            7,020             176           19,598         7,431           not placed
4            7,620             184           21,455         8,064           23,647
5 (chosen)   8,220             192           23,558         8,697           25,940
============ ================= ============= ============== =============== ==============

3. Clocking
===========

3.1 Clocks and muxes
--------------------

The design has three clocks, whose periods and ranges are given in section 1
of the interface datasheet. Their paths are listed below.

================= ============================ ================================ ====================================
Clock             Enters at                    Mux                              Reaches
================= ============================ ================================ ====================================
ring clock        ``ring_clk``, die west edge  ``u_ring_clock_mux`` at the      link stages, centre logic and the
                                               top's clock root                 ``ring_clk`` pins of the eight tiles
cluster clock k   ``c<k>_clk``, die edge       the cluster clock mux inside     cluster sides of tile k's queues
                  beside tile k                tile k, beside its ``clu_clk``   and its cluster ports
                                               pin
scan clock        ``scan_clk``, die east edge  input 1 of each mux above        all registers in shift and capture
================= ============================ ================================ ====================================

Each mux selects the scan clock when ``test_mode`` is 1. In shift and
capture mode the tile's ``ring_clk`` pin therefore carries the scan clock,
and the tile's ``scan_clk`` pin feeds only its cluster clock muxes.

Inside the tile the cluster clock passes two muxes of the same form.
``u_cluster_clock_mux`` clocks the cluster sides of the queues and the reset
synchronizers. ``u_port_clock_mux`` clocks only the cluster port registers
(the input and output stream units). The cluster port budgets count from the
``clu_clk`` pin, because the top has no register on the cluster clock, so
every picosecond of insertion delay at a port register costs the output
budget directly and the inputs about twice over, through hold padding that
is three times slower at SS than at FF. The port branch is therefore built
apart from the rest of the cluster tree, is not balanced to the queues' gated
trees, and its registers sit in strips along the south edge beneath their
pins. The input entries and the output payload are gated in 32-bit slices,
so that each gate drives a short local tree. The two trees of a tile are
separate under the scan clock too, and no chain spans both (section 9), so the
skew between them does not meet a shift path. In capture (``test_mode`` = 1,
``scan_en`` = 0) the crossings between them become paths of one clock, whose
skew is the offset between the tile's two clock pins, which the top's tree
sets. The two domains are in step when ``ring_clk`` trails ``scan_clk`` at the
tile by the cluster tree's extra insertion, 135 ps at SS. The 5% derates on
the tree that the two paths do not share widen the offset to a window of
about 50 to 63 ps at SS, which the tile's test-mode constraints take as a
budget: its middle as the ring domain's source latency and its half as
uncertainty between the two clocks alone, so that paths inside one domain
carry none of it, and delay cells on the crossings cover the rest (runs 15,
16 and 18). The budget holds in the tile's own frame, in which a driving
cell at each clock pin makes ``ring_clk`` 9 to 12 ps later at SS than the
pin's arrival (run 19). Every leaf of the top's scan tree hangs on the
driver of the clock mux's scan leaf, so that the eight tiles part from the
ring path at one point and their windows are equally wide. The top's routed
stage sizes the leaves, a trim buffer ahead of each tile's ``scan_clk`` pin
and the mux's scan leaf so that each tile's window, taken with the timer's
early and late arrivals, sits at the middle of the budget at SS and at FF.
That leaves 4.0 to 7.4 ps of the budget on each side at SS, TT and FF
(run 20), short of the 5 ps asked at FF and TT (``signoff/pending``).

3.2 Clock gates
---------------

Each clock gate is the ``clock_gate`` wrapper around the kit cell
``ICGx1_ASAP7_75t_R``, and its test enable is ``scan_en``, so all registers
shift in shift mode. Gating has two levels.

1. Each unit has first-level gates at its clock tree, one for each group that
   can be idle as a whole. In the ring domain these are each ring lane, the
   read sides of the queues, the ejection buffer, the write side of the output
   queue, the tables, the table read index, the credit and connection
   registers, the packet state, the configuration decoder and the fault flags
   (11 gates). In the cluster domain they are the input port, the write sides
   of the queues, the read side of the output queue with the output port, and
   the cluster-side packet state (4 gates). A first-level gate is enabled by
   the OR of the enables below it.
2. Under them, each register that holds a flit (lane registers, staging,
   queue and buffer entries) is gated by its valid or write enable. Valid bits
   and credit fields are gated on a bit set in the incoming or the held value.
   Counters are gated by their own update enables, tables by configuration
   writes, and the table read index is held while no queue holds data.

A gate whose registers have a reset value is also enabled while that reset is
asserted, because the resets act synchronously and needs the clock. The link
stages in the top follow the same rules with one flit gate and one control gate
each.

3.3 Clock tree and skew
-----------------------

Ring-domain skew must be within 100 ps across all eight tiles and the top,
measured flat on the routed hierarchy. The budget gives 40 ps to the tile's own
tree and 60 ps to the top, which balances its link stages and centre logic
against the tiles' registers. The eight tiles are copies of one layout, and
mirroring does not change their insertion delay. The top therefore delivers the
clock to the eight ``ring_clk`` pins with equal delay, and reaches its own link
registers later by the tile's insertion delay, which the tile's timing view
gives. The ``ring_clk`` pins of all tiles face the centre channel, and the
trunk runs along that channel from the root at the die centre. Each cluster
clock has its own tree inside its tile and no skew target against the ring
clock. Its port branch reaches the input entries about 320 ps after the
``clu_clk`` pin at SS, against about 430 ps for the queues, and the port
registers are listed under the sign-off configuration's registers clocked
apart.

The scan clock's tree is built after the functional trees, which are held
unchanged while it is built. Left free, the tree builder resizes the cells
behind the ring clock mux for the scan tree as well, and in run 12 that left
the top's registers about 100 ps ahead of the tiles' registers. The tree
builder also hung the mux's scan leaf on the western tiles' driver, so the
eastern tiles shared less of their path with the ring path and their offset
windows came out 9 to 14 ps wider (run 19). The tree stage therefore moves
every scan leaf onto the mux leaf's driver, which goes to the centre of its
loads, places the mux leaf 30 um from the mux (a wire's delay moves little
between corners, where a buffer's falls to 0.57 of it at FF), and gives each
tile's ``scan_clk`` pin a trim buffer of its own, routed with the rest.

The ring clock mux is the root of the ring tree and is placed at the die
centre before the tree is built. The mux is one ``OA222`` cell whose
consensus term takes each clock on a second pin, and both pins of a clock
are driven from one leaf, in ``func`` and in test mode alike, since the timer
reads two leaves as an early and a late arrival. After routing, the top's
routed stage sizes the buffers that drive the eight ``ring_clk`` pins on the
extracted parasitics. The buffers that feed the pins' leaves are sized
first, to bring each one's latest pin as early as it goes, and each leaf is
then sized to bring the eight pins together at that arrival. Each pin is
judged by its arrival plus the latest path inside the tile at the pin's
slew, which the tile's timing view gives as a table, since the slews left
at the pins moved the tiles' registers apart by 5 ps (run 19). A leaf's size
moves its pin by 2 to 20 ps at SS, a finer step than a delay cell, which
moves it by 33 to 47 ps. Each link's control gate drives 48 registers
through one buffer, and the smallest gate is slow into it, so the routed
stage also sizes each of the top's clock gates whose registers come later
than the top's ungated registers, up to ICGx4, to bring them to that
arrival or before it (run 19). The leaves below a top gate whose registers
come before the tiles' earliest register take the slower size that brings
them to it, within the clock slew limit: in run 20 the credit registers of
four links had come 2 to 7 ps before every tile register. The ring pin
leaves and feeders take their sizes from a finer ladder (BUFx4 to BUFx12f in
eight steps), which brings the pins within 2.3 ps of each other.

The flat skew is taken as the latest arrival at any register of the late
analysis less the earliest arrival of the early analysis, with the OCV
derates off. The two analyses differ by about 37 ps at every register even
then (run 14). The early analysis takes the faster of the mux cell's two
arcs for one clock and its sharper edge, about 7 ps, and the difference
grows by 1 to 2 ps at each buffer stage after it, so a tile's own registers
span about 59 to 62 ps on this measure. The skew budget is met with the
tiles' latest registers within a few ps of each other and as early as the
top's registers allow: 62.5 ps at SS in ``func`` and 66.7 ps in the test
modes (run 20).

4. Resets
=========

4.1 Domains and synchronizers
-----------------------------

All registers reset synchronously, because the kit's scan flops have no
reset pin, and clocks must run during reset. Only the first two stages of each
reset synchronizer (the ``reset_sync`` wrapper) have an asynchronous clear.
Each synchronizer is followed by two ordinary registers on its clock, so its
output both asserts and releases on a clock edge. Without them, a reset that
falls just before an edge could reach some registers of a pipeline one cycle
before others. In ``test_mode`` each synchronizer passes its input straight
through. The reset paths are listed below.

=============================== ================================ ==================================================
Reset path                      Synchronized by                  Reaches
=============================== ================================ ==================================================
``ring_rst_n``                  ``u_ring_reset_sync`` in the     ``u_reset_fanout`` registers it at a root and
                                top, on the ring clock           again on one branch for each tile and one for the
                                                                 centre channel, and each tile, link stage and
                                                                 centre unit registers it once more, so every
                                                                 ring-domain register leaves reset in the same
                                                                 cycle
``ring_rst_n``, cluster side    a synchronizer in each tile, on  the cluster sides of the tile's dual-clock queues
                                its cluster clock
``c<k>_rst_n``                  a synchronizer in tile k, on     tile k's cluster domain and the cluster sides of
                                the cluster clock                its queues
``c<k>_rst_n``, ring side       a synchronizer in tile k, on     the ring sides of tile k's queues, the ejection
                                the ring clock                   discard and the source packet state of stop k
=============================== ================================ ==================================================

Note that a ring reset leaves the cluster-side stream state
(``input_open``, ``input_drop`` and ``output_open``) as it is, so that the
rest of a cut input packet is dropped and each open output packet is closed.

4.2 Minimum lengths
-------------------

Section 7.4 of the interface datasheet sets each reset's minimum length at 24
cycles of the slowest clock that it must clear. Each step below is counted in
cycles of its own clock, and the other clocks are at least as fast as the
slowest, so a sum of steps is a bound in cycles of the slowest clock. Each
synchronizer is counted with one extra cycle for the edge that follows an
asynchronous change.

The steps of ``ring_rst_n`` are listed below. Each chain ends in bold with its
total, counted from the assertion at the port, and a chain that starts after
another says so in its first step.

========= ======= ====================================================================
Clock     Cycles  Step
========= ======= ====================================================================
ring      3       synchronizer in the top, first edge and two ordinary registers
ring      2       fan-out root and branch registers
ring      1       local register in each tile, link stage and centre unit
ring      1       all ring-domain registers cleared, the 24-register pipeline of each
                  direction at once
total     **7**   **chain A**, the ring domain in reset
cluster   3       after chain A, ring reset into the cluster domain, first edge and two
                  registers
cluster   1       queue cluster sides cleared
ring      3       cleared write pointers back through the two-stage pointer
                  synchronizers
total     **14**  **chain B**, both sides of each queue agree
cluster   4       after chain A, the register view for the TDEST decode (two stages),
                  the decode register and the registered ``s_tspace``
total     **11**  **chain C**, the cluster side sees all connections disabled
========= ======= ====================================================================

The steps of ``c<k>_rst_n`` are listed below in the same way.

========= ======= ====================================================================
Clock     Cycles  Step
========= ======= ====================================================================
cluster   3       synchronizer into the cluster domain, first edge and two registers
cluster   1       cluster domain cleared
total     **4**   **chain A**, tile k's cluster domain in reset
ring      4       from the port beside chain A, synchronizer into the ring domain, then
                  the queue ring sides cleared and the read port set to discard
ring      10      ejection buffer drained to discard, 8 flits at one per cycle, then
                  the two-cycle move stage
total     **14**  **chain B**, no flit from before the reset is left for the cluster
both      3       after chain A or the first step of chain B, cleared pointers through
                  the pointer synchronizers, each way
total     **7**   **chain C**, both sides of each queue agree
========= ======= ====================================================================

The longest chain of each reset takes 14 cycles, so 24 cycles leave 10 in
hand. Two handshakes run on after a reset and need no length. The output
stream finishes the transfer it presents and its closing flits whenever the
cluster takes them, and a source's closing flit waits in ``close_pending`` for
an owned slot of its connection with a credit (interface datasheet, section
7.3) and goes ahead of any new flit of that connection.

5. Floorplan
============

5.1 Tile outline
----------------

The tile is a rectangle about 1.3 times as wide as tall, sized for 57%
utilization. Its cell area is estimated from the planned 26,000 cells with
about 7,620 flops. Flops are counted at the size of the kit's scan flop
``SDFHx1`` (1.350 x 0.270 um, 0.3645 um2), because they are swapped for it after
the floorplan. The other 18,380 cells are taken at 0.080 um2 each, a mix of
small gates, muxes and clock gates (``NAND2xp5`` is 0.058 um2, ``AO22x1``
0.131 um2 and ``ICGx1`` 0.262 um2). The derivation is listed below, and all of
its figures are estimates that the first synthesis replaces.

=================== ========================================================= ==================
Quantity            Arithmetic                                                Value
=================== ========================================================= ==================
flop area           7,620 x 0.3645 um2                                        2,777 um2
other cell area     18,380 x 0.080 um2                                        1,470 um2
cell area           sum                                                       4,248 um2
core area           4,248 / 0.57                                              7,452 um2
core height         sqrt(7,452 / 1.3) = 75.7 um, rounded to an even number    75.60 um
                    of 0.270 um rows (280)
core width          7,452 / 75.60 = 98.58 um, rounded to 0.054 um sites       98.60 um
                    (1,826)
outline             core plus a 1.08 um margin on each side                   100.76 x 77.76 um
=================== ========================================================= ==================

The outline is 1.30 times as wide as tall. The keep-out (section 5.3) takes
100 um2 of the core, so the utilization of the area where cells may stand is
57.8%. The floorplan computes the outline from the synthesized netlist in the
same way.

5.2 Tile pins
-------------

Ring ports sit west and east, the cluster port south, and sync, scan and test
north. Side pins are placed on M4 (horizontal, 48 nm pitch) and top and bottom
pins on M5 (vertical, 48 nm pitch). West and east pins stay below the keep-out
on both edges, so that bit i of an input bundle lies on the same track as bit i
of the output bundle on the far edge and the pass-through runs straight. The
pin counts at four connections are listed below against the edge length that
is free for pins, which starts 1 um inside the core and ends 1 um short of the
far side of the core or of the keep-out.

====== ============================================ ====== ============= =========== =============
Edge   Pins                                         Count  Free length   Tracks      Pitch used
====== ============================================ ====== ============= =========== =============
west   ``cw_in_*``, ``ccw_out_*``, bit by bit       368    64.7 um       1,347 (M4)  every 3rd,
       interleaved                                                                   53.0 um used
east   ``cw_out_*``, ``ccw_in_*``, in the same      368    64.7 um       1,347 (M4)  every 3rd,
       order                                                                         53.0 um used
south  ``clu_*``                                    287    96.6 um       2,012 (M5)  every 7th
north  ``ring_clk``, ``ring_rst_n``,                42     87.7 um       1,826 (M5)  every 43rd
       ``slot_sync``, ``stop_id``, ``stop_fault``,
       scan and test
====== ============================================ ====== ============= =========== =============

Each link bundle is 152 + 8C bits, 184 at four connections, so each side edge
carries 2 x 184 = 368 pins. At C = 5 it carries 384, which still fits at every
third track (55.3 um). The south edge holds 140 inputs (the input stream,
``clu_clk``, ``clu_rst_n`` and ``clu_m_tready``) and 147 outputs (``s_tready``,
``s_tspace[C:0]`` and the output stream).

5.3 Keep-out and pass-through
-----------------------------

The north-east corner of the tile is a 10 x 10 um keep-out for the
junction-temperature sensor and process monitor. It carries a placement
blockage and routing blockages on M1 to M6, and the top blocks M7 above it.
The ``cw`` input register is placed at the west edge and its output register
at the east edge, and the ``ccw`` lane is the mirror image. The placement of
the other units is measured on the routed tile of run 13 and listed below
(the unit picture in runs/pictures). The staging registers lie beside the
injection queues that they select from, not at the output edge, because the
staging register is one cycle ahead of the output register and its inputs
come from the queues.

========================== ===================================== ======================
Unit                       Placement                             Centroid (um)
========================== ===================================== ======================
``cw`` input register      west edge, x 1.2 to 8.0                (4.8, 40.3)
``cw`` output register     east edge, x 100.9 to 107.1            (103.5, 43.3)
``ccw`` input register     east edge, x 100.7 to 106.3            (104.1, 39.4)
``ccw`` output register    west edge, x 1.9 to 7.4                (4.9, 40.9)
``cw`` staging register    west half, x 12.5 to 76.8              (34.9, 46.0)
``ccw`` staging register   west half, x 9.7 to 64.4               (30.2, 43.6)
injection queues (x5)      west half at full height               x 27.8 to 28.4, y 46
best-effort queue          west half at full height               (29.7, 47.9)
slot tables                middle, x 46.9 to 81.3                 (63.7, 43.2)
ejection buffer            east half, x 49.7 to 101.6             (79.5, 38.2)
ejection output queue      south-east, beside the output pins     (83.3, 19.9)
credit registers           north edge, y 55.1 to 82.3             (72.9, 72.3)
packet state               north edge, beside the keep-out        (87.5, 72.8)
cluster port strips        south edge, along the cluster pins     y 2.4 to 14.8
========================== ===================================== ======================

The cell area is spread evenly. The north-east quarter, which holds the
keep-out, has 1,309 um2 of cells against 1,447 to 1,460 um2 in each of the
other quarters, which is a density of 0.60 against 0.67 with the keep-out
counted. The ejection buffer and the east lane registers are the densest
datapath beside the keep-out, and section 7.4 treats that corner's supply.

The pass-through from input register to output register crosses the full
width (about 100 um) in one cycle. Its 2 x 184 wires run on M4 in the band
below the keep-out, where the lane registers lie (y 8.1 to 71.0 um, the
keep-out starting at 73.4 um). That the wires run straight was not measured. The delay of
that path at the slow corner is estimated below, with the kit's extraction
values for M4 (about 20 ohm and 0.19 fF per um) and the kit's slow Liberty.

======================================= ================================== =========
Part                                    Basis                              Estimate
======================================= ================================== =========
input register clock to output          ``DFFHQNx1``, light load           95 ps
buffer after the register               ``BUFx4``, 21 fF, 40 ps slew       80 ps
wire, 100 um on M4                      R = 2.0 kohm, C = 19 fF, 0.5 RC    20 ps
two- or three-input select at the end   pass, staged flit, answer          50 ps
setup of the output register                                               20 ps
total                                                                      265 ps
======================================= ================================== =========

Against about 870 ps available (section 6.1) the path has about 600 ps in hand.
The risk of this path is its routing, so the wires must not detour around the
keep-out or through a congested band, and the select in front of the output
register takes no further logic.

5.4 Top arrangement
-------------------

Tiles ``u_stop0`` to ``u_stop3`` form the north row from west to east,
mirrored about the x axis (MX). Tiles ``u_stop7`` to ``u_stop4`` form the
south row from west to east, mirrored about the y axis (MY). The ``cw`` ring
therefore runs east along the north row and west along the south row. Each
cluster port faces the die edge, and the north pins and keep-out of each tile
face a centre channel between the rows. In the north row each keep-out lies at the
tile's south-east corner, and in the south row at its north-west corner. The
regions of the top are listed below with their sizes in the routed layout.

===================== ============ ===============================================================
Region                Size         Contents
===================== ============ ===============================================================
row channel (x6)      10.0 um wide ``u_link_cw<k>`` and ``u_link_ccw<k+1>`` between tiles k and
                                   k+1 of a row, 192 of each stage's 193 registers inside
west end column       25.1 um wide ``u_link_cw7`` and ``u_link_ccw0``, closing the ring from
                                   ``u_stop7`` to ``u_stop0``
east end column       25.1 um wide ``u_link_cw3`` and ``u_link_ccw4``, closing the ring from
                                   ``u_stop3`` to ``u_stop4``
centre channel        36.1 um high ``u_slot_sync_master``, ``u_ring_reset_sync``,
                                   ``u_reset_fanout``, the clock root at the die centre, and
                                   ``u_host_gateway`` at its west end beside ``u_link_cw7``
edge margin (x2)      2.7 um       cluster port strips between the die edge and each row
===================== ============ ===============================================================

The end-column link stages are placed partly in the centre channel, which
they border. Of 193 registers each, ``u_link_ccw0`` has 49 in the west column,
and ``u_link_cw3`` 85 and ``u_link_ccw4`` 77 in the east column (run 13).

Each row channel holds two link stages (368 flops, about 200 um2 with their
gates and buffers) in about 930 um2, so it is mostly wiring. In an end column
the two tiles' pins face the same way, so bit i of one tile meets bit i of the
other without crossing. Those wires are 72 to 178 um long, and the link
register is placed at mid height. Cluster k's ports lie on the die edge
opposite tile k's cluster pins, and each of those ports has its own buffer
in a strip of four rows between the die edge and the tile row, right across
from its pin. Bit k of ``stop_fault`` leaves at the die edge in the channel
or column west of tile k, about 100 um of wire from the tile's pin across the
tile. The host ports, ``ring_clk`` and ``ring_rst_n`` are on the west edge
at the centre channel, and the scan ports and the test controls are on the
east edge at the centre channel.

5.5 Die size
------------

The die size follows from the tile outline of section 5.1 and the regions of
section 5.4. The plan's first estimate, from a 100.76 x 77.76 um tile, was
480 x 192 um. The floorplan computes the die from the synthesized netlist's
tile outline, which gives the figures below.

============ ============================================================ ==========
Dimension    Arithmetic                                                   Value
============ ============================================================ ==========
width        4 tiles x 108.594 + 3 row channels x 10.056 + 2 end          514.728 um
             columns x 25.104
height       2 rows x 83.700 + centre channel 36.144 + 2 edge margins     208.980 um
             x 2.736 (strip rows and core margin)
============ ============================================================ ==========

The host port (266 pins) needs 25.5 um of the west edge at every second M4
track, and the east group (277 pins) needs 26.6 um of the east edge. Both
groups are centred on the centre channel, and the end columns carry the wires
of the few pins that lie beyond its height. Each cluster's 287 die pins lie
opposite its tile's pins, which spread over the tile's south edge.

5.6 Bumps
---------

Supply enters from bumps on a 48 um grid over the whole die, with VDD and VSS
alternating in a checkerboard. The sites lie at x = 24 + 48i and y = 24 + 48j
um. On the 514.7 x 209.0 um die that gives 10 x 4 = 40 sites, and the site
whose 48 um cell holds a keep-out is removed. The keep-out of ``u_stop3`` lies
beyond the last column of sites (x 479.6 to 489.6 um), so seven sites are
removed and 33 remain, 17 on VDD and 16 on VSS (``bumps.tsv`` of the grid
stage). The table below was made for the first estimated outline and is kept
for its method.

=========== ======================= ============== ======
Tile        Keep-out centre (um)    Removed site   Rail
=========== ======================= ============== ======
u_stop0     (116.2, 114.2)          (120, 120)     VDD
u_stop1     (229.0, 114.2)          (216, 120)     VDD
u_stop2     (341.8, 114.2)          (360, 120)     VSS
u_stop3     (454.5, 114.2)          (456, 120)     VSS
u_stop7     (25.5, 77.8)            (24, 72)       VSS
u_stop6     (138.2, 77.8)           (120, 72)      VSS
u_stop5     (251.0, 77.8)           (264, 72)      VDD
u_stop4     (363.8, 77.8)           (360, 72)      VDD
=========== ======================= ============== ======

A site is VDD where i + j is even. On the estimated outline this left 32 bumps, 16 on each rail.
Each remaining site is at least 24.8 um from the nearest keep-out, more than
half the pitch, so no remaining bump lies above a keep-out. The floorplan writes the bump list from the placed tiles, and the
count is derived again from it whenever the outline changes.

6. Timing budgets
=================

6.1 Ring clock paths
--------------------

The ring clock has a 943 ps period, with 30 ps setup and 8 ps hold
uncertainty. Timing closes at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
on cells and nets, early and late, and hold at the fast corner. After the
uncertainty a register-to-register path has 913 ps, and about 870 ps of data
path once the late derate is applied. Less clock-to-output and setup, that
leaves about 750 ps of logic, or 16 to 18 levels of simple gates at the slow
corner. SLVT cells are used only where needed, at most 25% of all cells.
Crossings between asynchronous clocks are bounded by a maximum delay of one
ring period, ignoring clock latency, with no hold check.

The TDEST fault crosses from the cluster domain as a request toggle. The
cluster side flips it only while no request is open, that is while it equals
the synchronized acknowledge, and a fault that comes while a request is open
sets one waiting flag and goes as one request once the acknowledge returns.
The ring side synchronizes the toggle in two stages, and the register that
follows sets the fault flag on a change and is itself the acknowledge, which
the cluster side synchronizes in two stages. No fault is lost at any clock
ratio, and the bound above sets only the latency (interface datasheet,
section 9).

6.2 Link path
-------------

A hop from tile k to tile k+1 is two register-to-register paths: from the tile
output register through the tile pin to the top link register, and from the
link register through the next tile's pin to its input register. Each path is
split between the tile and the top as listed below, with port budgets counted
from the mean clock arrival at the tile's ring registers. Of the 913 ps that
remain after the setup uncertainty, the top takes 500 ps and the tile 413 ps.

============= ============================ =================================== ================================
Path          Tile's share                 Top's share                         Tile constraint (max, min)
============= ============================ =================================== ================================
tile to link  413 ps, output register      500 ps, wire, link register setup   output delay 500 ps, -35 ps
              to pin                       and skew
link to tile  413 ps, pin to input         500 ps, link register clock to      input delay 500 ps, -15 ps
              register setup               output, wire and skew
============= ============================ =================================== ================================

The tile needs about 170 ps on its output side (clock to output, a buffer and
a short wire) and about 40 ps on its input side, because both registers sit at
the edge. The top takes the larger share because its longest wires, in the end
columns, reach 89 um on each side of the link register, and because the skew
between a tile's registers and the link registers falls in its share.

The minimums are those of the top's layout at FF, measured flat in the tile's
own frame: from the mean clock arrival at the tile's ring registers (early for
an input, late for an output), less the spread between the early and late
clock arrival at the tile's ``ring_clk`` pin, since the tile's timing starts
its clock there. On the layout of release 1.1 the earliest link input arrived
1.6 ps before that mean, and the top's link registers wanted each link output
22.6 ps after it. The top's layout moves by several ps with each new tile,
and the least figures of three rebuilt tops (run 18) were 10.0 ps before the
mean for a link input, 4.6 ps before it for a ring control input
(``slot_sync``, ``ring_rst_n``), 26.1 ps after it for a link output and 16 ps
before it for ``stop_fault``. The budgets of -15, -10, -35 and 0 ps keep about
5 ps of that in hand. Shift and capture take the same
figures, against the ring domain's mean, because the top's link registers
shift on the same tree as the tile's ring registers. ``make
check-link-minimum`` holds the shipped top to these budgets.

6.3 Ports
---------

The port budgets are listed below. The top's figures are the specification's
limits, and the tile's figures leave the top its share.

================================ =================== ======================= =====================================
Ports                            Clock               Outside the top         At the tile
================================ =================== ======================= =====================================
``c<k>_s_t*``, ``c<k>_m_t*``     cluster clock k     450 ps input and        470 ps, so 20 ps remain for the top's
                                                     output delay, minimum 0 strip, minimum 0 at the ``clu_clk``
                                                                             pin
``host_s_t*``, ``host_m_t*``     ring clock          380 ps input and        (top only, 533 ps inside)
                                                     output delay
link bundles                     ring clock          (inside the top)        section 6.2
scan ports                       scan clock          40% of the period in    40% of the period
                                                     shift
================================ =================== ======================= =====================================

The constraints drive each port of both levels with a ``BUFx4_ASAP7_75t_R`` and
load it with 5 fF.

7. Power and IR drop
====================

7.1 Loads
---------

Power is measured at three loads with the testbench's activity, all three on
one schedule (the cases ``full``, ``quarter`` and ``idle`` hold the same
tables). Not every slot of the ring
can carry traffic, because each stop ejects at most 8 flits per credit loop,
so full load is the fullest legal schedule. On each ring, stop k owns the 8
indices congruent to 4k modulo 8 and every flit travels seven hops (``cw``
from stop k to k-1, ``ccw`` from k to k+1). The eight indices of each stop and
direction are shared as listed below, where n numbers them in order from 0 to
7. The configuration slot stays reserved, so stop 0 has three ``cw`` indices
for connection 0.

========= ============= ======= ======= ===============================
Direction Traffic       Indices Credits Flits per 64 cycles
========= ============= ======= ======= ===============================
``cw``    connection 0  n even  2       4
``cw``    connection 1  3, 7    1       2
``cw``    best-effort   1, 5    1       2, in the unowned indices
``ccw``   connection 2  n even  2       4
``ccw``   connection 3  1, 5    1       2
``ccw``   connection 4  3, 7    1       2
========= ============= ======= ======= ===============================

Each stop receives 8 credits' worth of traffic, 14 guaranteed and 2
best-effort flits per 64 cycles (13 and 2 at stop 7, whose ``cw`` source
yields a slot to the configuration slot). A best-effort flit takes an owned
index that is left unassigned, because that slot arrives empty and every
other slot in the steady state is full. The reference model gives 21.05 of 24
``cw`` registers and 21.00 of 24 ``ccw`` registers occupied, the same as a
schedule of guaranteed traffic alone, and the longest best-effort credit loop
is 32 cycles, which just serves indices 32 cycles apart.

The three loads are defined on this schedule as follows.

============ ===================================================================
Load         Traffic
============ ===================================================================
full         every injection queue and every best-effort queue kept full, with
             all 128 payload bits random
quarter      one flit in four of full load: each connection sends in one of
             four occurrences of its owned indices, and each best-effort source
             sends one flit per 128 ring cycles
idle         the full-load tables and registers loaded, no traffic
============ ===================================================================

The targets, at every level, are idle power at most 15% and quarter-load power
at most 40% of full-load power.

7.2 Idle count
--------------

At idle the gating rules of section 3.2 leave only the registers and gates
listed below clocked in each tile. The count is an estimate at four
connections, with both clocks running.

======== ====== ====== ======================================================================
Domain   Flops  Gates  Registers and gates clocked at idle
======== ====== ====== ======================================================================
ring     6             slot index, which counts every cycle
ring     2             ``ring_rst_n`` and ``slot_sync`` input registers
ring     4             cluster reset synchronizer into the ring domain
ring     38            pointer synchronizers into the ring domain (5 x 3 bits and 1 x 4 bits,
                       two stages)
ring     3             TDEST fault request synchronizer and acknowledge register
ring            11     first-level gates of section 3.2
cluster  8             cluster reset and ring reset synchronizers
cluster  38            pointer synchronizers into the cluster domain
cluster  24            register view for the TDEST decode (C + 8 bits, two stages)
cluster  2             TDEST fault acknowledge synchronizer
cluster  2             blocked marks of the input port's two buffer entries
cluster  6             ``s_tready`` and ``s_tspace`` registers, held at 1
cluster         4      first-level gates of section 3.2
total    133    15
======== ====== ====== ======================================================================

A clock gate's clock pin has about four times the capacitance of a flop's
(2.19 fF for ``ICGx1`` against 0.47 fF for ``DFFHQNx1`` in the kit's typical
Liberty), so the idle clock load is 133 + 4 x 15 = 193 flop-equivalents.

7.3 Power estimate
------------------

The estimate below compares idle and full load in flop-equivalents per ring
cycle, where one unit is the clock energy of one flop with its share of the
tree. A bit that toggles costs about one unit with its local wiring, and a
toggle on a 100 um pass-through wire about four. All figures are estimates,
and the power script on the placed tile replaces it with measured power at the
typical corner.

====== ===========================================================================
Units  Part at full load
====== ===========================================================================
193    clocked at idle (section 7.2)
504    lane flit registers, input and output, 4 x 144 bits at 7/8 occupancy
144    lane valid and credit fields, 4 x 40 bits, open in about 90% of cycles
72     staging registers and the gates under the lane gates
210    flit stores (input buffer, injection queue, ejection buffer and stage,
       output queue, output register), 6 x 140 bits at 16 flits per 64 cycles
40     pointers, table reads and counters
375    data toggles in the registers above, half of 750 bits
540    pass-through wires, 2 x 144 at 7/8 occupancy, half of them toggling
60     other long wires (ejection path, queue heads to staging)
2,138  full load
====== ===========================================================================

Idle is then 193 / 2,138 = 9% of full load, and quarter load is
193 + (2,138 - 193) / 4 = 679 units, or 32%. Leakage at the typical corner is
about 1% of idle power and is left out. The result is most sensitive to the
energy of the pass-through wires. Counted at nothing, they would leave idle at
12% and quarter load at 34%. It also rests on the first-level gates. If each
counter, table block and queue pointer had its own gate straight from the tree,
about 50 more gates would toggle at idle and the estimate would rise to about
17%, over the budget. In the top,
the link stages are gated the same way, and its own idle share is about 3%
(estimate), which makes about 7% for the ring as a whole.

7.4 IR drop
-----------

The drop target is 3% per rail at 1.25 times full-load power. Static drop
scales with current, and the sign-off command measures drop at the workload's
own power, so the limit there is 3% / 1.25 = 2.4% in total. The drops of the
two levels add, because the current of each cell flows from a bump through the
top mesh to the tile's M6 supply pins and then through the tile grid. The
2.4% is shared as listed below.

========= ======== ======================================== =========================================
Level     Share    Path                                     Grid
========= ======== ======================================== =========================================
tile      0.6%     from the tile's M6 supply pins to the    M1 rails, M5 and M6 straps, denser in the
                   cells                                    north-east quarter
top       1.8%     from the bumps to the tiles' M6 pins     M8 and M9 mesh, via stacks to each
                                                            tile's M6 straps
========= ======== ======================================== =========================================

The top takes three quarters of the budget because its current travels far
and the tile's does not. In the checkerboard, each rail's nearest bumps are 68
um apart on the diagonal, and at each removed site the current of that corner
comes from three or four bumps 68 um away, over the thin M9. In the tile, a
cell is at most half a strap pitch (2.7 um) from an M6 strap. The
densest datapath of each tile lies under the corner that lost its bump, so the
tile grid is denser there and the top mesh carries that corner from the
neighbouring bumps. The analysis takes each bump as a source on the M9 straps
beneath it.

Every rail of the tile keeps its M2 to M5 via stacks to the regular M5
straps, also where the second set of straps over the north-east quarter ends,
and its supply pins run the full length of the M6 straps, where the top's M7
straps land on them. The sign-off run of the tile measured 0.19% on VDD and
0.22% on VSS against its 0.6% share (runs/12 and runs/13), and the top's
run, fed only at its bumps, 1.45% on VDD and 1.31% on VSS against its 1.8%
share (runs/13).

8. Credit loop and output queue
===============================

The credit loop budget is the table in section 5.3 (Credit loop) of the
interface datasheet. It gives 29 to 33 cycles with the cluster ready, against
the bound of 34 on which the compiled schedules rest. Eight credits per loop
give 16 flits per 64 cycles only if each credit is back within 32 cycles, and
the read-port wait of up to 4 cycles arises only in bursts.

The output queue depth follows from its full flag. The write side sees each
read about 5 ring cycles late (the read pointer register on the cluster clock,
two synchronizer stages, the full-flag register, and one more for the clock
ratio). While the cluster is ready at 1.0 GHz it takes nearly one flit per
ring cycle, so the queue itself holds at most 2 flits, and the write side also
counts up to 5 that have already left. A depth of 2 + 5 + 1 = 8 keeps the flag
low through a run of moves as long as the 8 credits into a stop allow, so the
read port does not wait on the queue. With 4 entries the flag rises after four
moves and holds the read port for 5 to 6 cycles, which makes the loop 35 or 36
cycles.

Note that full load needs each stop's cluster clock at 265 MHz or more, since
16 flits per 64 cycles at 1.06 GHz is 265 million transfers a second each way.
Below that the cluster is itself the backpressure, which the bound of 34 cycles
excludes.

The input side limits the rate of each queue. A cluster that follows
``s_tspace`` waits for room for two transfers, and the write side sees a
read only after the read pointer's round trip through the crossing, so a
four-flit queue holds few transfers in flight. The testbench's workload run
was repeated with the ring clock at 943 ps and every cluster clock at one
period, on its own schedule and, without its check that every queue takes
part, on the datasheet's full-load schedule (section 14.2). There one queue
per ring carries one flit every 8 cycles, and every stop kept its share at
2.8, 3.0 and 3.1 ns and fell short at 3.15, 3.2, 3.39 and 3.77 ns, so that
schedule needs a cluster clock of 323 MHz (3.1 ns) or more. The testbench's
full-load schedule (section 7.1) spreads each stop's share over six queues,
none above 4 flits per 64 cycles, and kept it at every period from 2.8 ns to
3.77 ns (265 MHz), as run 22 records.

9. Scan
=======

Scan is full muxed-D scan with the kit's scan flops, swapped in after the
floorplan and stitched by location after a first global placement. Chains are
listed below with their estimated lengths.

======== ======== ============ ============= ================ ====================
Level    Chains   Domain       Flops         Per chain        Scan bits at the top
======== ======== ============ ============= ================ ====================
tile     10       ring         about 4,670   about 470        16k to 16k+9
tile     6        cluster      about 2,950   about 490        16k+10 to 16k+15
top      4        ring         about 3,300   about 830        128 to 131
======== ======== ============ ============= ================ ====================

All chains stay under 1,000 flops. The top's chains are the nearest to it,
and a fifth chain would be needed if the top's flops grew past 4,000. No chain
mixes clock domains, so no shift path crosses between two trees, and of
the tile's 8,599 stitches only about a hundred need a delay cell, so the
chains keep the order of placement (run 17). In shift every scan flop loads
its scan input, but the kit's flop keeps one hold check on D with no
condition on SE, so the shift constraints leave out hold from registers into
the D pins of scan flops, which ``make check-scan-flop`` proves from the
kit's Liberty. No chain
ends on a synchronizer's first stage, because that flop drives the scan output
port directly and may be metastable after a capture. The kit's scan flop
``SDFHx1`` has only an inverted output, so a chain can invert its data, and the
chain list written by the placement gives each chain's flops in order. The first
two stages of each reset synchronizer have an asynchronous clear, have no scan
twin and stay off the chains. In shift mode (``test_mode`` = 1, ``scan_en`` = 1)
all clock gates are open through their test enables and all reset
synchronizers pass their inputs through, so the tester holds ``ring_rst_n`` and each
``c<k>_rst_n`` high while shifting.
