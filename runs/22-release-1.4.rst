.. ---------------------------------------------------------------
.. 22-release-1.4.rst  Layouts rebuilt on the mended RTL
.. ---------------------------------------------------------------

===========================================
Run 22: both levels rebuilt on mended RTL
===========================================

Tests at the top's ports showed three faults in the RTL of release 1.3. A
transfer held in the cluster input buffer survived a live change and was
delivered headless, the top did not pass ``CONNECTIONS`` to its tiles, and
TDEST faults were lost when the ring clock was slower than the cluster
clock. Each is mended in the RTL and has a test in the bench that fails on
release 1.3 (test plan, sections 3.1 to 3.3). The tile's netlist changed,
so both levels were laid out again from the floorplan, with the flow of
release 1.3 and the changes below. Each attempt is a whole layout of both
levels (10 to 17 minutes), judged by the layout tool's figures and, where
named, by sign-off.

1. RTL mends
============

The mends are listed below.

- **Held transfers.** Each entry of the cluster input buffer is marked in
  every cycle in which its TDEST value reads blocked, and a marked head is
  discarded instead of written, also behind a full queue.
- **TDEST fault crossing.** The cluster side's toggle is now a request
  that is held until the ring side's acknowledge (the register that
  follows the synchronized toggle) returns across a synchronizer of its
  own. Faults that come while a request is open go with the next one.
- **Size of the tiles.** The first mend passed ``CONNECTIONS`` to the
  eight tile instances as an override. The sign-off command refuses that
  for a hardened block (``fail bench/parameters: 8 overrides of the
  design's parameters``), and its gate-level, power and mutant benches,
  which put the tile's netlist under the top's RTL, stopped with
  ``%Error-PINNOTFOUND ... Parameter not found: 'CONNECTIONS'``. Both
  levels now take the size from the package ``ring_config``, which a build
  sets with ``RING_CONNECTIONS``. The netlists of the delivered size are
  unchanged by this, byte for byte.

The tile gained 18 cells in synthesis (23,771 against 23,753) and five
registers. The top's netlist is byte-identical to release 1.3's.

2. Tile: global route
=====================

The first tile stopped at global route, where the flow needs setup within
20 ps of meeting between registers.

=========================================== ========== ========== ==========
Attempt                                     Tree WNS   Route WNS  Routed
                                            (ps)       (ps)       WNS (ps)
=========================================== ========== ========== ==========
release 1.3's RTL (same flow)               -84.8      +23.4      +37.7
a: mended RTL                               -163.0     -177.8     stopped
b: ready formed for a pop and for none      -57.7      -53.9      stopped
c: next count formed the same way           +24.7      +19.4      +34.4
=========================================== ========== ========== ==========

In attempt a the worst path ran from an injection queue's synchronized
read pointer through the queue's full flag, the buffer's pop and a two-bit
adder (``count + accept - pop``) to ``s_tready``, 1,263 ps against 1,085 ps
required. The port registers sit on the early port branch, so this path
loses about 270 ps of clock. The adder now forms both outcomes and the late
pop selects between them, for ``s_tready`` (attempt b) and for the count
(attempt c). In attempt b a hold cell (``hold6419``, 130 ps) had gone onto
the adder's carry, which the port's hold padding shared with the pop path.

3. Cluster inputs: hold against setup
=====================================

Sign-off of attempt c's tile gave setup +35.8 ps at SS and hold +12.1 ps at
FF in ``func``, under the goal of 15 ps, on four cluster payload inputs
(``clu_s_tdata[47]`` to ``g_entry[0].g_slice[1].part[15]``). The top on
that tile gave setup +19.0 ps, under its goal of 20 ps, on
``c*_s_tdata[76]``, where the tile's own timer read 14.8 ps. The two misses
lie on paths of one kind: an input, its chain of delay cells and one entry
register. Every delay cell there costs about 31 ps of setup at SS for
12 ps of hold at FF, and the tile's ECO set each path's last cell by
checks that moved by 2 to 6 ps when the new cells were routed.

=================================================== =========== =========== ===========
Attempt                                             Tile setup  Tile hold   Top setup
                                                    SS (ps)     FF (ps)     SS (ps)
=================================================== =========== =========== ===========
c: release 1.3's ECO                                +14.8       +12.8       +19.0
d: floor 19 ps, a buffer where the delay cell       open nets   open nets   --
   fails, top-up passes until none adds a cell
e: every pass routes                                +16.6       +11.8       +20.6
f: endpoints refused before routing skipped         +16.7       +10.1       --
g: only refusals on routed wires skipped            +16.5       +11.9       +21.8
h: top-up on routed wires at 18 ps                  +15.2       +12.5       +19.1
i: at 17 ps, then faster flavours to 17 ps on       +17.1       +12.4       +20.3
   cluster inputs
j: no trial where 28 ps of cost breaks the floor,   +18.3       +12.1       +22.0
   no endpoint skipped, faster flavours to 18 ps
k: top-up on routed wires at 13 ps                  +18.1       +14.2       --
l: 17 ps, and 0 ps on payload inputs' own paths     (see 4)     (see 4)     (see 4)
=================================================== =========== =========== ===========

The figures are the layout tool's at the end of the tile's ECO and the
top's routed stage. The sign-off timer reads the tile's hold about 0.7 ps
lower.

- **d.** A delay cell that is tried and taken out again leaves its net
  without wires. A top-up pass that added nothing did not route, and the
  final extraction stopped on 259 open nets.
- **e.** The route of the nets that refused trials had opened moved the
  hold of paths that share them by up to 6 ps, after the pass that judged
  them.
- **f, g.** Endpoints that no cell could serve are now passed over in the
  later passes on routed wires, so that no pass opens their nets again.
  In f the endpoints refused before routing were passed over too, though
  routing had given some of them room.
- **h.** The inputs left short kept 19.0 to 20.4 ps of setup with one more
  cell on the final tile, 1 to 2 ps more than when the top-up judged them.
- **i.** The top-up on routed wires keeps 17 ps, and each cluster input
  that ends under 17 ps of setup then has cells of its latest path swapped
  from the R to the L flavour, one at a time, where every early path
  through the cell keeps its hold margin. The flavours share a footprint,
  so no wire moves. On attempt h's tile four swaps took the inputs from
  15.2 ps to at least 17.1 ps, but the top read 17.1 ps as 20.3 ps only.
- **j.** Skipping refused endpoints had also skipped some that the final
  tile could serve (a cell there would leave 19.4 ps). A cell is now not
  tried where the setup through the pin less 28 ps is under the floor, so
  few trials are taken out again, and every pass judges every endpoint.
- **k.** The inputs left short would keep only 15 to 16 ps with a cell
  (``g_entry[0].g_slice[0].part[18]``: 44.6 ps of setup, 12.1 ps of hold,
  15.9 and 23.1 ps with a cell), more hold than they need. With the floor
  at 13 ps an input kept 14.2 ps of hold, whose cell would leave 11.8 ps.
- **l.** On the payload inputs' own paths, which reach an entry register
  alone, the cell only has to leave positive setup, and the faster
  flavours then give it back up to 18 ps while the hold keeps its margin.

4. Shipped layouts
==================

Attempt l is shipped. Its tile ended the ECO with 84 delay cells in the
first pass on routed wires and none in the second, and 47 cells of
cluster input paths swapped to the L flavour. The layout tool's figures
are listed below against run 18's tile and run 20's top, which release 1.3
shipped.

=================================== ================ ================
Figure                              Release 1.3      Run 22
=================================== ================ ================
tile setup at SS, layout tool       +20.4 ps         +18.1 ps
tile hold at FF, layout tool        +17.1 ps         +17.5 ps
tile cell area                      5,674 um2        5,632 um2
top setup at SS, layout tool        +22.3 ps         +22.4 ps
top hold at FF, layout tool         +18.7 ps         +16.0 ps
=================================== ================ ================

Sign-off of the tile in the working build (``--record``) gave ``SIGNOFF
PASS ring_stop`` with setup +21.1 ps at SS and hold +15.3 ps at FF in
``func``, +15.8 ps in ``shift`` and +13.5 ps in ``capture`` at FF, and
7.83 mW. Its lines for the worst functional hold at FF:

.. code-block:: text

   Startpoint: clu_s_tdata[3] (input port clocked by clu_clk)
   Endpoint: u_cluster_input.g_entry[1].g_slice[0].part[3]$_DFF_P_
        1    0.5798    0.0051    0.0117    0.0132 ^ input3482/Y (BUFx2_ASAP7_75t_R)
        1    0.5708    0.0135    0.0336    0.0468 ^ hold_port4646/Y (HB4xp67_ASAP7_75t_R)
        1    1.5963    0.0233    0.0450    0.2055 ^ hold5951/Y (HB4xp67_ASAP7_75t_R)
        2    3.6894    0.0424    0.0540    0.2595 ^ hold_port4642/Y (HB4xp67_ASAP7_75t_R)
                                           0.2606   data arrival time
                                           0.2454   data required time
                                           0.0153   slack (MET)

The sign-off figures of both levels and the project's checks are those of
the clean clone (run 23).

5. Cluster clock for the full-load share
========================================

The datasheet's figure for the cluster clock that the full-load share
needs was measured with the bench's ``workload`` run, built by the
simulator from the working tree's RTL and bench, with the ring clock at
943 ps, every cluster clock at one period (``+cluster_period_ns``) and
seeds 1 and 2, which gave the same counts. On the bench's own schedule
(design plan, section 7.1) every stop kept its share at every period from
2.8 to 3.77 ns. The datasheet's full-load schedule (its section 14.2) ran
in a copy of the bench outside the repository, with the schedule of that
section in ``tests/cases/full``, best-effort words zero and the checks that
every queue and the best-effort class take part taken out. Flits per 1000
ring cycles there:

========== ========================================================= ======
Period     Stops 0 to 7                                              Share
========== ========================================================= ======
2.8 ns     250.2, 250.0, 250.2, 250.0, 250.2, 250.2, 250.2, 234.6    kept
3.0 ns     250.2, 250.0, 250.2, 249.8, 250.0, 249.8, 250.0, 234.4    kept
3.1 ns     250.0 at six stops, 250.2, 234.4                          kept
3.15 ns    248.0, 247.6, 248.5, 248.3, 248.3, 248.5, 248.5, 233.9    short
3.2 ns     240.7, 236.8, 241.0 at five stops, 229.5                  short
3.39 ns    221.9, 220.5, 222.2, 221.9 at four stops, 220.2           short
3.77 ns    194.8, 192.1, 190.7, 190.9, 191.4, 193.6, 195.6, 194.8    short
========== ========================================================= ======
