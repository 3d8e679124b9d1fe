.. ---------------------------------------------------------------
.. integration.rst  Chip integration notes for chobe-ring
.. ---------------------------------------------------------------

============================
chobe-ring integration notes
============================

chobe-ring is delivered as one hard macro, ``chobe_ring``, which holds eight
copies of the hardened stop tile ``ring_stop``, the link registers, the
slot-sync master, the host gateway, the ring clock root and the ring reset
synchronizer. It runs on one supply in ASAP7, with a 943 ps ring clock, an
asynchronous clock for each of the eight clusters and a scan shift clock.
Supply enters from bumps over the whole area. The behaviour at the ports and
registers is given in the chobe-ring interface datasheet, and the floorplan,
clocking and budgets in the chobe-ring design plan. Figures below that come
from the plan are estimates until the runs replace them.

1. Views
========

The views handed over for each level are listed below. The Makefile builds
every one of them from a clean checkout, and the README names the targets.

============ ======================= ============================ =============================================
View         Levels                  Corners and modes            Content
============ ======================= ============================ =============================================
GDS          ``ring_stop``,          none                         layout, with the eight tiles merged into the
             ``chobe_ring``                                       top and the eight sensor sites left empty
LEF          both                    none                         abstract with pins, obstructions and supply
                                                                  pins (on M6 for the tile, at the bump sites
                                                                  for the top); the tile's own shapes within
                                                                  1 um of its edges, each layer closed inside
Liberty      both                    SS (0.63 V, 100 C),          timing view, one corner a file, for the
                                     TT (0.7 V, 25 C),            ``func`` and ``shift`` modes
                                     FF (0.77 V, 0 C)
netlist      both                    none                         routed Verilog netlist with the scan chains
                                                                  stitched
SPEF         both                    one extraction               parasitics of the routed layout (the kit has
                                                                  one set of extraction rules)
SDC          both                    ``func``, ``shift``          constraints by mode
============ ======================= ============================ =============================================

The hand-off also holds the power reports at idle, quarter and full load, the
IR drop maps, the bump list, the scan chain lists, the pin order (section 2)
and the sensor placeholder view (section 3).

2. Pins
=======

2.1 Top
-------

The top's ports sit on the die edges listed below. Side edges carry pins on
M4 and the north and south edges on M5.

====== ========================================================================================
Edge   Ports
====== ========================================================================================
north  the ports of clusters 0 to 3 (``c<k>_*``), each group opposite the cluster pins of its
       tile, and ``stop_fault[k]`` of tiles 0 to 3 in the channel or column west of tile k
south  the ports of clusters 4 to 7, each group opposite its tile, tiles 7 to 4 from west to
       east, and ``stop_fault[k]`` of tiles 4 to 7 in the channel or column west of tile k
west   ``ring_clk``, ``ring_rst_n``, ``host_s_*`` and ``host_m_*``, centred on the centre
       channel
east   ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[131:0]`` and ``scan_out[131:0]``,
       centred on the centre channel
====== ========================================================================================

Each cluster's group keeps the order of its tile's south edge (section 2.2).
The north row is mirrored about the x axis, so there the order runs west to
east as in the tile. The south row is mirrored about the y axis, so there it
runs east to west. Exact positions are in the top's LEF.

2.2 Tile
--------

The tile's pin order in its own frame is listed below. Bits run from the
lowest index up. West and east pins run from south to north and stay below the
keep-out, and north and south pins run from west to east.

====== ====== ================================================================================
Edge   Layer  Order
====== ====== ================================================================================
west   M4     ``cw_in_*`` and ``ccw_out_*`` interleaved bit by bit, each bundle in the order
              ``valid``, ``flit``, ``credit``, ``be_credit``
east   M4     ``cw_out_*`` and ``ccw_in_*`` in the same order, so bit i of each input bundle
              lies on the track of bit i of the output bundle opposite
south  M5     ``clu_s_tvalid``, ``clu_s_tdata``, ``clu_s_tlast``, ``clu_s_tdest``,
              ``clu_s_tuser``, ``clu_s_tready``, ``clu_s_tspace``, ``clu_clk``,
              ``clu_rst_n``, ``clu_m_tvalid``, ``clu_m_tdata``, ``clu_m_tlast``,
              ``clu_m_tid``, ``clu_m_tdest``, ``clu_m_tuser``, ``clu_m_tready``
north  M5     ``scan_in``, ``scan_en``, ``test_mode``, ``scan_clk``, ``ring_clk``,
              ``ring_rst_n``, ``slot_sync``, ``stop_id``, ``stop_fault``, ``scan_out``
====== ====== ================================================================================

At four connections the edges carry 368, 368, 287 and 42 pins. The tile's
``stop_id`` is tied at the top, and its ``ring_rst_n`` is the registered reset
from the top's fan-out, not an asynchronous input.

3. Keep-outs and the sensor site
================================

Each tile reserves 10 x 10 um at its north-east corner for the
junction-temperature sensor and process monitor of its cluster. The site holds
no cells, no routing on M1 to M7 and no bump, and the top's M8 and M9 supply
mesh passes over it. In the top the site lies at the tile's south-east corner
in the north row and at its north-west corner in the south row, so all eight
border the centre channel, from which the sensors can be wired. Their
estimated positions are given in section 5.6 of the design plan, and the
top's layout gives the final ones.

The placeholder view of a site is a LEF macro ``sensor_site`` of 10 x 10 um
(class BLOCK) with obstructions on M1 to M7 and no pins, and an empty Verilog
module of the same name, with no GDS. It marks the area only. The sensor's
pins, supply connection and wiring belong to chip integration.

4. Clocks, resets and modes
===========================

The clocks and resets that chip integration must provide are listed below.

================= ================================================ ==========================================
Port              Provide                                          Note
================= ================================================ ==========================================
``ring_clk``      943 ps (1.06 GHz) or slower                      runs during reset
``c<k>_clk``      1.0 to 4.0 ns, asynchronous to every other       at 265 MHz or more if cluster k is to
                  clock                                            take its full-load share
``scan_clk``      10 ns (100 MHz) in shift mode                    unused in functional mode
``ring_rst_n``    asynchronous, active low, at least the minimum   clears the whole ring, with every table
                  length of section 7.4 of the interface           and register
                  datasheet
``c<k>_rst_n``    asynchronous, active low, at least the same      clears cluster k's side of stop k only,
                  minimum length                                   tables and registers stay
================= ================================================ ==========================================

Every clock must run while any reset is asserted, because every register
resets synchronously. A transfer may be presented in the first cycle after a
reset ends. The two modes are set by ``test_mode`` and ``scan_en``, both 0 in
``func`` and both 1 in ``shift``.

5. Supply and bumps
===================

The macro has one supply, VDD and VSS, at 0.7 V nominal. Timing closes at the
slow corner, 0.63 V. Bumps stand on a 48 um grid over the whole die with VDD
and VSS alternating in a checkerboard, and the site nearest each sensor site is
removed. For the estimated 480 x 192 um die this gives 40 sites less 8, or 16
VDD and 16 VSS bumps. The bump list written by the floorplan holds the layer
and position of each bump and is the authority. The top's mesh on M8 and M9
feeds the tiles' M6 supply pins through via stacks. The static IR drop target
is 3% per rail at 1.25 times full-load power, which is shared as 0.6% in the
tiles and 1.8% in the top at the workload's power (design plan, section 7.4).
The package must keep to the bump list, since the IR analysis feeds the mesh
at those sites only.

6. Scan hookup
==============

The design has 132 scan chains. Chain j of tile k is on ``scan_in[16k + j]``
and ``scan_out[16k + j]``, where chains 0 to 9 of a tile are in its ring domain
and chains 10 to 15 in its cluster domain. Bits 128 to 131 are the top's own
chains. Each chain holds fewer than 1,000 flops, so a load takes at most 1,000
shift cycles.

To shift, set ``test_mode`` and ``scan_en`` to 1, hold ``ring_rst_n`` and
every ``c<k>_rst_n`` high, and clock ``scan_clk`` at up to 100 MHz. In this
mode every register is clocked by ``scan_clk`` through the clock muxes, every
clock gate is open and every reset synchronizer passes its input through.
The kit's scan flop has only an inverted output, so a chain may invert its
data. The chain lists give each chain's flops in order, from which the pattern
generator takes the polarity.

7. Host configuration
=====================

7.1 Loading
-----------

After a ring reset every table entry and register of every stop is zero, and
only configuration traffic moves. The host loads each stop over ``host_s`` in
the order below, with the register map of section 8.2 of the interface
datasheet.

1. Write the tables, ``CW_TABLE[0]`` to ``CW_TABLE[3]`` and ``CCW_TABLE[0]``
   to ``CCW_TABLE[3]``, 16 entries a write.
2. Write each connection (``CONN[c]``) and best-effort destination
   (``BE[t]``) that the schedule uses, with its direction, destination and
   credit limit and the enable bit at 0.
3. Write each of them again with the same fields and the enable bit at 1.
   A write that changes only the enable is always accepted.
4. Read ``FAULT`` of each stop, expect zero, and clear any bit by writing 1.

Requests are served in order, one per 64 ring cycles, so a load of N requests
takes about 64 N ring cycles. Holding ``host_m_tready`` low stalls reads but
not writes. The compiled schedule must keep the credits granted into any stop
at 8 or less and keep the configuration slot free (sections 3.3 and 4.1 of the
interface datasheet). The logic does not enforce either rule.

7.2 Live change
---------------

A connection or best-effort destination is changed while traffic runs in the
order below.

1. Write it with the enable bit at 0. An open packet is closed at the old
   destination, and queued flits are discarded.
2. Read it back until its idle bit (bit 22) is 1, which means that every
   credit is home.
3. Write the new direction, destination or limit, with the enable bit at 0.
   This write is refused and flagged unless the register reads idle.
4. Write it again with the enable bit at 1.

Table ownership is removed in every stop before it is granted elsewhere,
because a table write takes effect at the next occurrence of its index. The
credits into any stop must stay at 8 or less at every step. A cluster should
present a transfer on a TDEST value only while that queue's bit of
``s_tspace`` is 1, or one full queue can stall all its connections.

8. Status
=========

These notes describe the design as planned. Every measured figure comes from
a run listed in runs/, and the README states which targets are met and
whether each level is signed off. Until it says so, the outline, the pin
positions, the bump list and the timing views are provisional. The constraints
cover the ``func`` and ``shift`` modes only, so a capture cycle (``test_mode``
at 1 with ``scan_en`` at 0) is not timed as a mode of its own.
