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

Every view is built by ``make handoff`` from the committed sources and the
shipped layouts, which ``make`` builds in ``build`` (section 1.4). The
hand-off folder and the figures of this section are those of release 1.3
(commit e0589ea), built from a clean clone: 106 files, on the layouts of
runs 18 (tile) and 20 (top). Release 1.5's ``make handoff`` (commit 0724067, run 25) assembled
the same 106 files on release 1.4's tile and run 24's top, with every view
check passed (release notes, section 1). The target fails when a view is missing or
does not read back (section 1.2). The hand-off folder (``build/handoff``)
holds one folder per level, the sensor site view and a ``MANIFEST`` of
SHA-256 sums. The views of each level are listed below.

============ =========================== =================================================
View         Corners and modes           Content
============ =========================== =================================================
GDS          none                        layout, with the eight tiles merged into the top
LEF          none                        abstract with pins and obstructions (section 3
                                         for the sensor sites, section 5 for supply)
Liberty      ``func``, ``shift``,        timing model, one mode and corner a file,
             ``capture`` at SS, TT, FF   written from the mode's constraints without
                                         driving cells (section 1.1)
netlist      none                        routed Verilog netlist, scan chains stitched
SPEF         SS, TT, FF                  parasitics of the routed layout
SDC          ``func``, ``shift``,        constraints with every value written out
             ``capture`` at SS, TT, FF
============ =========================== =================================================

The files of the hand-off folder and the scripts that make them are listed
below, for each level (``LEVEL``).

================================== ============================================================
File                               Made by
================================== ============================================================
``LEVEL.gds``                      ``flow/stream.py`` (KLayout) from the final DEF, the top
                                   with the tile's GDS merged
``LEVEL.v``                        the level's final stage
``LEVEL.lef``                      ``flow/abstract.tcl`` in the tile's final stage, and
                                   ``flow/handoff/top_abstract.tcl`` with
                                   ``flow/handoff/supply_pins.py`` for the top
``LEVEL_SS.lib`` (TT, FF)          ``flow/ring_stop/views.tcl`` and
                                   ``flow/handoff/top_views.tcl``, one mode and corner a
                                   session, ``func``
``LEVEL_shift_SS.lib`` and the     the same scripts, ``shift`` and ``capture``
rest
``LEVEL_SS.spef`` (TT, FF)         ``flow/handoff/extract.tcl``
``LEVEL_func_SS.sdc`` and the rest ``flow/handoff/sdc.tcl``, one mode and corner a session
``LEVEL_pins.tsv``                 ``flow/pin_order.py`` from the final DEF
``sensor_site/``                   ``views/sensor_site.lef`` and ``.v``, and
                                   ``flow/handoff/sensor_sites.py`` for ``sensor_sites.txt``
``reports/``                       ``make power-reports ir-maps`` (``mk/reports.mk``), power at
                                   the three loads by group and unit, IR maps and summary
``MANIFEST``                       SHA-256 sum of every file
================================== ============================================================

The kit has one set of extraction rules, so the three SPEF files of a level
are one extraction under three names. It is made by OpenROAD from the final
DEF with the kit's via resistances, as sign-off extracts. The router's own
extraction gives about 7% more capacitance on the tile's nets (6 ps less
setup slack at SS), so it is not handed over.

The project's constraints take each port budget from the mean clock
arrival of the routed tree, through a helper of the sign-off command. The
hand-off SDC is the timer's own record of those constraints on the final
layout, one file for each mode and corner, so each budget names its
reference register (the register nearest the mean arrival at that corner)
and every value is a number. The tile's capture files hold the pin offset
of their own corner as source latency (section 4.3). Read with the final
netlist and the hand-off SPEF, the files reproduce the sign-off figures of
run 21 listed below (``make check-handoff-sdc``, one corner a session in
OpenROAD's timer, with clock gate libraries whose CLK to GCLK arc has no
enable condition, as sign-off reads them). The layout tool's timer differs
by up to 2 ps on the tile's gated clock paths at FF, and chose a reference
register 1.7 ps away for the top's shift budgets, so both the SDC and its
check are made in OpenROAD.

========== ======= ====== ============ ============
Level      Mode    Corner Setup (ps)   Hold (ps)
========== ======= ====== ============ ============
ring_stop  func    SS     21.416       43.085
ring_stop  func    FF     192.414      15.041
ring_stop  shift   SS     63.342       45.413
ring_stop  shift   FF     489.350      16.865
ring_stop  capture SS     63.342       40.102
ring_stop  capture FF     489.350      15.773
chobe_ring func    SS     22.329       49.082
chobe_ring func    FF     275.307      18.823
chobe_ring shift   SS     5261.086     47.697
chobe_ring shift   FF     5632.260     18.823
chobe_ring capture SS     5261.086     47.697
chobe_ring capture FF     5632.260     18.823
========== ======= ====== ============ ============

Every figure equals the sign-off run's within 0.001 ps. The power reports at
idle, quarter and full load, the IR drop maps and their logs are copied from
``build/reports`` into the hand-off folder, and no other file of that folder.
``make handoff`` fails without them unless ``REPORTS_REQUIRED=no`` is given.

1.1 Timing views by mode
------------------------

Each level has a timing view for each mode and corner. A view is written
with its corner's libraries alone, from a copy of the mode's constraints
without driving cells, since the model would otherwise count the driving
cell into every arc from a port. The tile's views are written from the
hand-off extraction, which is the one sign-off times the tile with, and the
top's view of a mode reads the tile's view of the same mode and corner. The
hand-off's views are written with a gate's inputs that carry one signal
timed one at a time, as OpenROAD's timer does (section 1.3). The tile's
``func`` views in its layout folder, which the top's layout and sign-off
read, are written without that setting and are up to 17 ps pessimistic on
the cluster stream hold arcs, so the hand-off's tile views stand in a
folder of their own (``handoff/views``). The views hold and leave out what
is listed below.

============================ ============================================================
Item                         In the views
============================ ============================================================
tile, ``shift`` and          arcs against ``ring_clk`` for the ring-domain registers and
``capture``                  against ``scan_clk`` for the cluster-domain registers, each
                             from its own clock pin. The offset between the two pins comes
                             from the arrivals at the top: the pin offset budget that the
                             tile's constraints carry (section 4.3) as source latency and
                             extra uncertainty is taken out when the view is written
top, ``shift`` and           every port on ``scan_clk``: setup and hold of ``scan_in`` and
``capture``                  the other inputs, clock to output of ``scan_out`` and the other
                             outputs
``scan_en``                  free in the top's ``shift`` view, so that its setup and hold at
                             the top's scan flops and clock gates are given (the view then
                             also holds the functional input paths). The tile's ``shift``
                             view holds it at 1, as the mode does, since freed there one
                             ``clu_rst_n`` setup arc at FF came out 133 ps from the layout's
                             timing for a reason not found, so ``scan_en``'s paths inside the
                             tiles are in no view. ``capture`` holds it at 0
left out                     paths between the tile's two clock pins inside the tile (the
                             ring to cluster crossings of ``capture``), which a Liberty
                             model has no arc for, and exceptions with ``-through`` or
                             ``-to``, which the writer leaves out
============================ ============================================================

The crossings inside a tile are timed by the tile's own sign-off against the
pin offset budget and by the flat timing check of the top in ``shift`` and
``capture``. The sign-off command's macro entry takes one Liberty view per
corner, so the top's sign-off reads the tiles' ``func`` views in every mode,
and the test-mode views of the tile serve a chip that times its scan modes
on them.

1.2 Read-back of the views
--------------------------

The LEF and Liberty views are written by the layout tool, so ``make
check-handoff-views`` reads them back in OpenROAD before anything is
copied into the hand-off folder. Each Liberty view is read after the kit's
libraries of its own corner, and each mode's views in a session of their
own, since the timer matches a second view of one cell at a corner against
the first, arc by arc. The comparisons made for each level are
listed below.

==================== ===================================================
Item                 Required
==================== ===================================================
LEF pins             one pin for every bit of every port of the final
                     netlist, with its direction and at least one shape,
                     and no other pin but VDD and VSS
Liberty pins         in each mode at each of SS, TT and FF, one pin or bus
                     for every port, with its direction and the same bits,
                     and no other pin but the supply pins VDD and VSS
Liberty corner       library ``LEVEL_CORNER`` (``LEVEL_MODE_CORNER`` in the
                     test modes) with the one cell ``LEVEL``,
                     and the units, ``nom_process``, ``nom_temperature``
                     and ``nom_voltage`` of the kit's library of that
                     corner
Reading              no error, and no warning that names the view's own
                     file
Sensor sites (top)   every site of ``sensor_sites.txt`` covered by the
                     LEF's obstructions on each of M1 to M7
==================== ===================================================

A missing file, an unparsed line of the netlist's port declarations or of
the site list, a crash and a time-out each fail the check.
``check-handoff-views-fails`` renames the tile's ``stop_fault`` pin in
copies of its LEF and SS Liberty, and passes only when the check names
that pin as missing from both.

1.3 Timing views against the layout
-----------------------------------

``make check-views-timing``, part of ``make handoff``, compares every arc of
every Liberty view with OpenROAD's timing of the layout that the view was
written from. Each level is timed from its final netlist, its hand-off SPEF
and its hand-off SDC of the view's mode and corner, with the clock gate
libraries that sign-off reads. The SDC's driving cells, input delays, loads
and port bounds are replaced by the index point of each table. Source
latency and every clock uncertainty are set to zero, the uncertainty
between two clocks included, because no arc of a view holds them. In the
tile's test-mode files these carry the pin offset budget (section 4.3). In
the top's ``shift`` session ``scan_en`` is set free, as in its view. The
figures compared are listed below.

======================= ====================================== =============================================
Arc                     Table of the view                      Figure of the level's timing
======================= ====================================== =============================================
setup at an input       ``setup_rising``, rise and fall        clock period less the slack of the worst path
                                                               from an edge at the port, with the derates
hold at an input        ``hold_rising``, rise and fall         slack of that path negated, with the derates
clock to output, late   ``rising_edge`` without ``sdf_cond``   latest arrival at the port from an edge at
                                                               the clock pin, without derates
clock to output, early  ``rising_edge`` with ``sdf_cond``      earliest arrival at the port, without derates
                        ``1'b1``
port to port            ``combinational``                      every path from an input to an output must
                                                               have one
======================= ====================================== =============================================

The writer counts the SDC's derates into the setup and hold arcs and none
into the clock-to-output arcs, which the parent derates as it does any
cell's delay. No arc holds clock uncertainty or source latency. The load
index of an output table counts the pin's own capacitance, so the level's
output port is loaded with the index less that capacitance. A view pin
missing from the netlist, a port without a pin, and a check or arrival that
the timer finds and the view lacks each fail the check, as does a missing
view, a crash or a time-out.

Each table is compared at the index point nearest to the pin's context,
the lower one on a tie. The tile's context is read from the top, timed on
the tile's view of the same mode and corner with the top's hand-off SPEF
and SDC: the slew at every tile input and clock pin and the total
capacitance on every tile output, for each of the eight instances, and
every distinct point that the instances give is compared. The top's context
is its own port environment, the slews of ``BUFx4_ASAP7_75t_R`` at its
inputs and 5 fF at its outputs. The level is timed at exactly that point,
so the table value and the timer's figure describe the same case and no
interpolation enters.

The tolerance is 4.0 ps on the tile's arcs and 6.0 ps on the top's. Both
sides read the same netlist, parasitics and constraints at the same point,
so what remains is the difference between the layout tool's timer and
OpenROAD's on the same paths and the rounding of the views to 0.01 ps. By
default the layout tool times the inputs of a gate that carry one signal
as switching together, where OpenROAD times them one at a time. In the
tile that moved the cluster clock mux, whose two inputs carry
``clu_clk``, and a gate on the ``clu_s_tvalid`` path. With the default,
views of release 1.2's layouts from the hand-off extraction came out up to
16.8 ps pessimistic on the tile's cluster stream hold arcs, and the top's
test-mode views up to 23.1 ps on ``ring_rst_n``. The hand-off's views are
therefore written with the inputs timed one at a time (``tools/timer.mk``),
and the tile's largest difference is then 2.4 ps, inside 4.0 ps with 1.6 ps
to spare. The top's arcs reach its registers through the ring clock mux,
whose output slew the writer's timer gives as 20.7 ps at SS where OpenROAD
gives 17.2 ps, and its setup arcs at ``host_s_tvalid`` come out up to
5.4 ps from the layout's timing at SS (1.3 ps at FF). What makes the
writer's timer differ at that cell is not known, so the top's arcs take
2 ps more. The worst arc of each view of release 1.3 (run 20's layouts) is
listed below. A positive difference is a view more pessimistic than the
layout, and the point gives the clock pin's slew and the data pin's slew.

========== ======= ====== ================================================= ============ =========
Level      Mode    Corner Worst arc                                         Difference   Tolerance
========== ======= ====== ================================================= ============ =========
ring_stop  func    SS     setup fall at ``clu_s_tdest[2]``, (20 ps, 10 ps)  -2.39 ps     4.0 ps
ring_stop  func    TT     setup fall at ``clu_s_tdest[2]``, (10 ps, 10 ps)  -1.10 ps     4.0 ps
ring_stop  func    FF     setup rise at ``clu_s_tvalid``, (10 ps, 5 ps)     -1.66 ps     4.0 ps
ring_stop  shift   SS     setup fall at ``clu_s_tdest[2]``, (10 ps, 10 ps)  -2.21 ps     4.0 ps
ring_stop  shift   TT     setup fall at ``clu_s_tdest[2]``, (5 ps, 10 ps)   -0.98 ps     4.0 ps
ring_stop  shift   FF     setup rise at ``clu_s_tvalid``, (5 ps, 5 ps)      -1.55 ps     4.0 ps
ring_stop  capture SS     setup fall at ``clu_s_tdest[2]``, (10 ps, 10 ps)  -2.21 ps     4.0 ps
ring_stop  capture TT     setup fall at ``ring_rst_n``, (10 ps, 20 ps)      -1.14 ps     4.0 ps
ring_stop  capture FF     setup rise at ``clu_s_tvalid``, (5 ps, 5 ps)      -1.55 ps     4.0 ps
chobe_ring func    SS     setup rise at ``host_s_tvalid``, (20 ps, 10 ps)   +5.35 ps     6.0 ps
chobe_ring func    TT     setup fall at ``host_s_tvalid``, (10 ps, 10 ps)   +2.14 ps     6.0 ps
chobe_ring func    FF     setup fall at ``host_s_tvalid``, (10 ps, 5 ps)    +1.31 ps     6.0 ps
chobe_ring shift   SS     setup rise at ``host_s_tvalid``, (20 ps, 10 ps)   +5.38 ps     6.0 ps
chobe_ring shift   TT     setup fall at ``host_s_tvalid``, (10 ps, 10 ps)   +2.23 ps     6.0 ps
chobe_ring shift   FF     setup fall at ``host_s_tvalid``, (10 ps, 5 ps)    +1.20 ps     6.0 ps
chobe_ring capture SS     setup rise at ``host_s_tvalid``, (20 ps, 10 ps)   +5.38 ps     6.0 ps
chobe_ring capture TT     setup fall at ``host_s_tvalid``, (10 ps, 10 ps)   +2.23 ps     6.0 ps
chobe_ring capture FF     setup fall at ``host_s_tvalid``, (10 ps, 5 ps)    +1.20 ps     6.0 ps
========== ======= ====== ================================================= ============ =========

The top's sign-off on the tiles' views is also compared with flat timing
of the top and tile netlists, each tile with its own parasitics, in
``func``. For each tile the worst paths into it through its ``cw_in_*``
and ``ccw_in_*`` pins and out of it through its ``cw_out_*`` and
``ccw_out_*`` pins to the top's link registers are found by path search in
both sessions, for setup and hold. A path of either kind holds one arc of
the tile's view, and the flat session times the top's part of it in the
layout tool's timer, which differs from OpenROAD's by up to 2 ps on gated
clock paths (section 1), so the tolerance is 6.0 ps. Over the eight tiles
and the four kinds of path, the widest difference of slack on the views
against flat is 4.36 ps at SS (u_stop6, setup out of the tile), 2.74 ps at
TT and 1.92 ps at FF (u_stop1, hold into the tile). The check reads no slack
property at a view's output pin, which in OpenROAD gave 15.2 ps more setup
slack than the worst path through the pin.

``check-views-timing-fails`` moves one value of the tile's SS ``func``
view, the setup rise of ``cw_in_flit[12]`` against ``ring_clk`` at
(20 ps, 40 ps), by 20 ps in a copy outside the repository, and passes only
when the check names that arc. The check took 11 minutes with four sessions
side by side.

1.4 Shipped layouts
-------------------

The shipped layouts are built by ``make`` from the frozen RTL with every
mode in the flow: the tile of run 18 and the top of run 20. Hold is
repaired once, on each level's extracted routes, in ``func``, ``shift`` and
``capture`` at SS and FF together. The top's routed stage sizes the scan
clock leaf buffers that drive the tiles' ``scan_clk`` pins, a trim buffer
ahead of each and the clock mux's scan leaf, to the capture offset below
(section 4.3), the buffers that drive the tiles' ``ring_clk`` pins to bring
the tiles' latest registers together, its own late clock gates, and the
leaves of its early ones (runs 19 and 20). Release 1.1, the
capture-mode ECO on the release 1.0 databases, is rebuilt from its own
commit (44091db) with ``make eco``.

2. Pins
=======

The pin order of each level is written from its final DEF into
``LEVEL_pins.tsv``, with the pin, its direction, layer and position. The
edges follow in the order north, east, south and west. West and east pins
run from south to north and north and south pins from west to east, each
numbered from 1 along its edge. The file is the authority for positions.

2.1 Top
-------

The top's ports sit on the die edges listed below. Side edges carry pins on
M4 and the north and south edges on M5.

====== ========================================================================================
Edge   Ports
====== ========================================================================================
north  the ports of clusters 0 to 3 (``c<k>_*``), each group opposite the cluster pins of its
       tile, and ``stop_fault[k]`` of tiles 0 to 3
south  the ports of clusters 4 to 7, tiles 7 to 4 from west to east, and ``stop_fault[k]`` of
       tiles 4 to 7
west   ``ring_clk``, ``ring_rst_n``, ``host_s_*`` and ``host_m_*``, centred on the centre
       channel
east   ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``, centred on the
       centre channel
====== ========================================================================================

Each cluster's group keeps the order of its tile's south edge. The north row
is mirrored about the x axis, so there the order runs west to east as in the
tile. The south row is mirrored about the y axis, so there it runs east to
west. The final top has 1,156 pins on each of the north and south edges, 268
on the west edge and 267 on the east edge.

2.2 Tile
--------

The tile's order in its own frame is listed below. Bits run from the lowest
index up. West and east pins stay below the keep-out.

====== ====== ================================================================================
Edge   Layer  Order
====== ====== ================================================================================
west   M4     ``cw_in_*`` and ``ccw_out_*`` interleaved bit by bit, each bundle in the order
              ``valid``, ``flit``, ``credit``, ``be_credit``
east   M4     ``cw_out_*`` and ``ccw_in_*`` in the same order, so bit i of each input bundle
              lies on the track of bit i of the output bundle opposite
south  M5     ``clu_s_*``, ``clu_clk``, ``clu_rst_n``, then ``clu_m_*``
north  M5     ``scan_in``, ``scan_en``, ``test_mode``, ``scan_clk``, ``ring_clk``,
              ``ring_rst_n``, ``slot_sync``, ``stop_id``, ``stop_fault``, ``scan_out``
====== ====== ================================================================================

The final tile has 384 pins on each of the west and east edges, 288 on the
south edge and 42 on the north edge. Its ``stop_id`` is tied at the top, and
its ``ring_rst_n`` is the registered reset from the top's fan-out.

3. Keep-outs and the sensor site
================================

Each tile reserves its north-east corner for the junction-temperature
sensor and process monitor of its cluster. In the tile's frame the site runs
from (98.550, 73.476) to (108.594, 83.700) um, rounded out to the routing
grid from 10 x 10 um. It holds no cells and no routing on M1 to M6, and the
top blocks M7 over it. The positions below are computed from the final DEFs
by ``flow/handoff/sensor_sites.py``, which also writes them into
``sensor_site/sensor_sites.txt`` of the hand-off and fails if a bump lies over
a site or M7 is left open.

======= ===== ===================== ===================== ========== =============
Tile    Flip  Lower left (um)       Upper right (um)      Bump above Channel edge
======= ===== ===================== ===================== ========== =============
u_stop0 MX    (123.702, 122.580)    (133.746, 132.804)    none       south
u_stop1 MX    (242.310, 122.580)    (252.354, 132.804)    none       south
u_stop2 MX    (360.966, 122.580)    (371.010, 132.804)    none       south
u_stop3 MX    (479.574, 122.580)    (489.618, 132.804)    none       south
u_stop4 MY    (381.030, 76.212)     (391.074, 86.436)     none       north
u_stop5 MY    (262.422, 76.212)     (272.466, 86.436)     none       north
u_stop6 MY    (143.766, 76.212)     (153.810, 86.436)     none       north
u_stop7 MY    (25.110, 76.212)      (35.154, 86.436)      none       north
======= ===== ===================== ===================== ========== =============

The north row's sites lie at the tile's south-east corner and the south
row's at its north-west corner, so every site borders the centre channel.
Chip integration may route to a site only through that edge (south for
tiles 0 to 3, north for tiles 4 to 7), on M7 or below, because M8 and M9
carry the supply mesh over the whole die. The bump grid loses the site over
each keep-out, so no bump lies above any sensor.

The top's M8 and M9 mesh passes over every site with one VDD and one VSS
strap on each layer. The sensor's supply can therefore be taken from those
straps by via stacks through M7 to the site, which the block does not build.
The block does not provide:

- pins to the sensor, or any wire into the site
- supply pins or via stacks inside the site
- a GDS of the sensor

The black-box view is a LEF macro ``sensor_site`` of 10.044 x 10.224 um (class
BLOCK) with obstructions on M1 to M7 and no pins, and an empty Verilog
module of the same name. It marks the area only.

4. Clocks, resets and modes
===========================

The clocks and resets that chip integration must provide are listed below.

================= ================================================ ==========================================
Port              Provide                                          Note
================= ================================================ ==========================================
``ring_clk``      943 ps (1.06 GHz) or slower                      runs during reset
``c<k>_clk``      1.0 to 4.0 ns, asynchronous to every other       at 265 MHz or more for cluster k's
                  clock                                            full-load share, and at 323 MHz or more
                                                                   where one queue carries a flit every 8
                                                                   ring cycles (interface datasheet,
                                                                   section 1)
``scan_clk``      10 ns (100 MHz) in shift and capture             unused in functional mode
``ring_rst_n``    asynchronous, active low, at least 24 cycles of  clears the ring: every table entry,
                  the slowest running clock (96 ns with a          register, credit counter, lane, link
                  cluster at 4.0 ns)                               stage and the host gateway
``c<k>_rst_n``    asynchronous, active low, at least 24 cycles of  clears cluster k's side of stop k: its
                  the slower of ``c<k>_clk`` and ``ring_clk``      queues, ports and packet state; tables
                                                                   and registers stay
================= ================================================ ==========================================

Every clock must run while any reset is asserted, because every register
resets synchronously. While the logic behind a port is in reset, that port
accepts nothing (``tready`` and ``tvalid`` low). A transfer may be presented
in the first cycle after a reset ends. The three modes are set by
``test_mode`` and ``scan_en``: both 0 in ``func``, both 1 in ``shift``, and
``test_mode`` at 1 with ``scan_en`` at 0 in ``capture``. In both test modes
every clock mux passes ``scan_clk``, and the tester drives the resets in
step with it, since the reset synchronizers then pass them straight
through.

4.1 Boundary budgets
--------------------

The budgets that the constraints give each port group are listed below, as
the external part of the cycle. Each is timed from the mean arrival of its
clock at the registers behind the port, which the hand-off SDC writes out as
a reference register.

================================ ======= ============ ==================================================
Ports                            Mode    Clock        External part of the cycle
================================ ======= ============ ==================================================
``c<k>_s_t*``, ``c<k>_m_t*``     func    ``c<k>_clk`` 0 to 450 ps in and out
``host_s_t*``, ``host_m_t*``     func    ``ring_clk`` 0 to 380 ps in and out
``stop_fault``                   func    ``ring_clk`` 0 to 380 ps out
``ring_rst_n``                   func    none         asynchronous, into the top's reset synchronizer
``c<k>_rst_n``                   func    none         asynchronous, into the tile's synchronizers
every port                       shift   ``scan_clk`` 0 to 40% of the 10 ns period in and out
every port                       capture ``scan_clk`` 0 to 40% of the 10 ns period in and out, resets
                                                      included
================================ ======= ============ ==================================================

Every port is driven by a ``BUFx4`` and loaded with 5 fF in every mode.
Setup uncertainty is 30 ps and hold uncertainty 8 ps. The scan ports carry
nothing in ``func`` and are bounded there only by a path limit of one ring
period.

The cluster stream minimum of 0 is a requirement on each cluster: its
stream outputs into ``c<k>_s_t*`` and ``c<k>_m_tready`` must change no
earlier than the edge of ``c<k>_clk`` at the top's port, and it must take
the top's stream outputs with a hold time of 0 against that edge. The tile
pads its stream inputs to meet a change at that edge, about 200 ps at FF.

4.2 Tile link ports
-------------------

Inside the top each tile's link and ring control ports face the top's own
link and fan-out registers. The tile's constraints give them the budgets
listed below, counted from the mean clock arrival at the tile's ring
registers. The maximums are those of ``func``, and the minimums hold in
every mode. A top that places the tile anew must keep within them, which
``make check-link-minimum`` measures flat at FF on the shipped top (plan
section 6.2, run 18), each figure in the tile's own frame as a minimum
delay.

============================== ====== ====== ==============================
Ports                          Max    Min    Shipped top, least at FF
============================== ====== ====== ==============================
``cw_in_*``, ``ccw_in_*``      500 ps -15 ps 4.6 ps
``cw_out_*``, ``ccw_out_*``    500 ps -35 ps -32.4 ps
``slot_sync``, ``ring_rst_n``  400 ps -10 ps 15.2 ps
``stop_fault``                 600 ps 0 ps   18.9 ps
============================== ====== ====== ==============================

4.3 Tile clock pins in test mode
--------------------------------

In ``shift`` and ``capture`` the tile's ring-domain registers take
``scan_clk`` at its ``ring_clk`` pin, through the top's ring clock mux and
ring tree, and its cluster-domain registers take it at its ``scan_clk`` pin,
through the top's scan tree. The tile's test-mode constraints name the first
``scan_clk`` and the second ``scan_clk_cluster``, and take a budget for the
offset between the pins: the measured offset over the eight tiles, with 5%
early and late on each branch past the common part of the top's tree,
widened past what three rebuilt tops gave. The ring domain's clock carries
the middle of the budget as source latency, and the half budget is
uncertainty between the two clocks alone, so that paths inside one domain do
not carry it. Ports are timed against the mean arrival of their domain's
registers, except the cluster outputs and ``scan_out``, which count from the
cluster domain's clock pin.

The budget holds in the tile's own frame. The tile's constraints drive its
clock ports through a BUFx4 driving cell, so its own timing takes each
clock at the tile's first buffer later than from an ideal source at the
pin, by the delays listed below (run 19). A top must therefore keep the
pins' offset inside the budget moved by the difference. ``make
check-pin-offset`` (OpenROAD on the final netlist and the hand-off
parasitics) measures the offset of each tile with the timer's early and
late arrivals, the capture constraints' derates and the common path's
pessimism given back: the early offset is the early ``ring_clk`` arrival
against the late ``scan_clk`` arrival, as a hold check from the ring domain
into the cluster domain sees it, and the late offset the reverse. The
budget, the driving cell's delays and the shipped top's offset over the
eight tiles (run 20) are listed below.

====== ============== ================== ================= ==================
Corner Budget         Driving cell,      Budget in the     Shipped top
                      ``ring_clk`` /     tile's frame
                      ``scan_clk``
====== ============== ================== ================= ==================
SS     96 to 168 ps   11.0 to 13.4 /     104.8 to 179.7 ps 112.2 to 174.7 ps
                      1.7 to 2.2 ps
TT     68 to 122 ps   6.9 to 8.4 /       73.5 to 129.3 ps  80.4 to 124.6 ps
                      1.1 to 1.4 ps
FF     54 to 101 ps   5.0 to 6.1 /       58.0 to 106.3 ps  62.0 to 97.4 ps
                      0.8 to 1.0 ps
====== ============== ================== ================= ==================

A top that places the tile anew must keep the ``ring_clk`` pin within this
window after the ``scan_clk`` pin in test mode, or time the tile flat. Inside
the tile the cluster domain trails the ``scan_clk`` pin by 376 ps on average
at SS and the ring domain trails ``ring_clk`` by 241 ps, so the two domains
are in step at an offset of 135 ps (run 15). In the shipped top every tile's
scan leaf hangs on the driver of the clock mux's scan leaf, and the routed
stage sizes the leaves, a trim buffer ahead of each tile's ``scan_clk`` pin
and the mux's scan leaf to bring each tile's window to the middle of the
budget at SS and FF. The shipped top keeps 7.4 and 5.0 ps of the budget at
SS (early and late side), 6.9 and 4.7 ps at TT, and 4.0 and 8.9 ps at FF
(run 20), where 5 ps on each side was asked.

5. Supply and bumps
===================

The macro has one supply, VDD and VSS, at 0.7 V nominal. Timing closes at the
slow corner, 0.63 V. Bumps stand on a 48 um grid over the whole die with VDD
and VSS alternating in a checkerboard, and the site whose 48 um cell holds a
sensor site is removed. On the 514.728 x 208.980 um die this gives 40 sites
less 7, since the site of ``u_stop3`` lies beyond the last column, or 17 VDD
and 16 VSS bumps. Each bump is a 16 um pad on the M9 straps. The bump list
written by the grid stage (``bumps.tsv``) holds the rail and position of the
two feed points under each pad and is the authority, and the top's LEF shows
each pad as a supply pin on M9. The top's mesh on M8 and M9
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
chains. The chains hold 73,368 flops, the longest 846, so a load takes 846
shift cycles (run 13).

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
   destination, and queued flits and transfers waiting in the cluster port
   are discarded.
2. Read it back until its idle bit (bit 22) is 1, which means that every
   credit is home. For a best-effort destination the cluster holds its
   best-effort traffic until the register reads idle.
3. Write the new direction, destination or limit, with the enable bit at 0.
   This write is refused and flagged unless the register reads idle.
4. Write it again with the enable bit at 1.

Table ownership is removed in every stop before it is granted elsewhere,
because a table write takes effect no earlier than the next occurrence of
its index. A disabled connection keeps its owned slots until it reads idle,
since its closing flit needs one. The credits into any stop must stay at 8
or less at every step. A cluster should present a transfer on a TDEST value
only while that queue's bit of ``s_tspace`` is 1, or one full queue can
stall all its connections.

8. Known limits
===============

The limits below are known and are not treated as faults of the block.

=============================== ===================================================================
Item                            Limit
=============================== ===================================================================
schedule rules                  The logic does not enforce the compiled schedule's rules (at most 8
                                credits into a stop, the configuration slot kept free, no owned slot
                                that arrives occupied). A schedule that breaks them is flagged as a
                                schedule or credit fault and may drop flits (interface datasheet,
                                sections 4 and 9).
test-mode views                 The tile's ``shift`` and ``capture`` views hold no arc between its
                                two clock pins, so the crossings inside a tile are timed by the
                                tile's own run (with the pin offset of section 4.3) and by flat
                                timing. The top's sign-off reads the tiles' ``func`` views in every
                                mode (section 1.1).
surviving mutant                One of the 20 control mutants survives the testbench at the top. It
                                needs a best-effort flit from a stop to itself, which the design
                                never produces, and every run now checks that no such flit reaches
                                a cluster (test plan, section 8).
test-mode offset margin         The shipped top keeps the tiles' clock pin offset inside the budget
                                with 4.0 ps to spare at FF (early side) and 4.7 ps at TT (late
                                side), in the tile's frame, where 5 ps was asked (section 4.3,
                                run 20). A top change that moves the scan or ring tree must be
                                checked with ``make check-pin-offset`` and flat timing.
one extraction                  The kit has one set of extraction rules, so the SPEF of the three
                                corners is one extraction.
scan enable in the views        The tile's ``shift`` view holds ``scan_en`` at 1, so its paths
                                inside the tiles are in no view and in no timing check (section
                                1.1). The top's ``shift`` view gives them at the top's own flops
                                and clock gates.
view tolerance at the top       The top's views come out up to 5.4 ps from the layout's timing at
                                SS at ``host_s_tvalid``, through a slew difference at the ring
                                clock mux whose cause in the writer's timer is not known, and
                                are checked against 6 ps (section 1.3).
sensor site                     The block provides no pins, wires, supply pins or via stacks to the
                                sensor, and no sensor layout (section 3).
=============================== ===================================================================

Every measured figure comes from a run listed in runs/, and the README
states which targets are met and whether each level is signed off.
