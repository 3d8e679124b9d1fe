.. ---------------------------------------------------------------
.. 15-capture-measure.rst  Capture mode timed on the 1.0 layouts
.. ---------------------------------------------------------------

===============================================
Run 15: capture mode on the release 1.0 layouts
===============================================

Release 1.0 timed ``func`` and ``shift``. In a capture cycle (``test_mode``
at 1, ``scan_en`` at 0) every register of a tile runs on ``scan_clk``, the
ring-domain registers through the top's ring clock mux, ring tree and the
tile's ring tree, the cluster-domain registers through the top's scan tree,
the tile's cluster clock muxes and its cluster tree. The crossings between
the two domains, which ``func`` bounds by a maximum delay with no hold
check, become paths inside one clock. This run timed ``capture`` on the
unchanged 1.0 databases before any fix.

Constraints
===========

The capture constraints of both levels (``constraints/*_capture.sdc``) hold
``test_mode`` at 1 and ``scan_en`` at 0 and put every port on the scan
clock at 10 ns, the resets included, with no exception on the crossings.
The tile's ring domain runs on ``scan_clk`` from its ``ring_clk`` pin and its
cluster domain on ``scan_clk_cluster`` from its ``scan_clk`` pin, two clocks
of a fixed phase, and the first carries the offset between the pins as
source latency, early and late, taken from the top's final layout by
``flow/handoff/pin_offset.tcl`` (5% on each branch past the common path,
over the eight tiles). Inputs are timed against their domain's mean
arrival and outputs from their domain's pin. The figures below were taken
with the constraints as they stand at the end of run 16, whose offset
budget is the ECO top's. A first reading with one clock on both pins, the
offset as source latency on the ``ring_clk`` port (which sign-off refuses),
the 1.0 top's own budget (113.9 to 166.9 ps at SS) and every port against
the mean gave the same crossing misses within 2 ps, and in addition output
hold misses of up to 20 ps on the cluster stream outputs.

Results
=======

The sign-off command was run with ``--only timing`` on each level's 1.0
configuration, and the flat timing check on the 1.0 netlists and
parasitics. The results are listed below (ps).

=================================== ============ ============ ============ ============
Check                               setup SS     hold SS      setup FF     hold FF
=================================== ============ ============ ============ ============
tile, sign-off                      +110.1       -49.9        +508.3       -40.1
tile removal, sign-off              n/a          -19.7        n/a          -18.1
top, sign-off (tiles as views)      +5316.4      +54.8        +5642.8      +19.0
flat, capture                       +4994.5      -32.2        +5494.2      -24.3
flat, shift                         +4994.5      -32.2        +5494.2      -24.3
flat, func (for comparison)         +28.1        +28.1        +270.5       +6.1
=================================== ============ ============ ============ ============

The failing endpoints are listed by path class below. The flat check
classes them from one path an endpoint, and shift fails on the same
endpoints as capture, since the kit's scan flop times its D pin whatever
``scan_en`` holds.

====================================== =========== =========== =========== ===========
Class                                  tile SS     tile FF     flat SS     flat FF
====================================== =========== =========== =========== ===========
ring/cluster crossings                 20          52          144         171
paths inside one domain                0           0           0           0
resets (removal)                       2           2           0           0
ports                                  0           0           0           0
====================================== =========== =========== =========== ===========

Every crossing that fails runs from the cluster domain to the ring domain:
the Gray write pointers of the injection and best-effort queues into the
first stage of their synchronizers, register to register. The worst flat
paths are listed below (arrivals at the clock pins, early for the launch
and late for the capture).

.. code-block:: text

   SS  -32.2  launch 574.6  capture 705.8  u_stop1/g_injection[0].u_injection_queue.write_gray[0]
                                           -> u_write_pointer_sync.stage1[0]/D
   SS  -30.0  launch 573.3  capture 703.7  u_stop1/u_best_effort_queue.write_gray[2] -> ...stage1[2]/D
   FF  -24.3  launch 318.3  capture 388.8  u_stop1/u_best_effort_queue.write_gray[2] -> ...stage1[2]/D
   FF  -23.5  launch 327.0  capture 394.1  u_stop3/u_best_effort_queue.write_gray[2] -> ...stage1[2]/D

No crossing from the ring domain to the cluster domain comes within 150 ps
of a hold miss. The tile's removal miss is ``ring_rst_n`` into the ring
reset's cluster-domain synchronizer, whose clock arrives later than the
ring domain's mean arrival, from which the port's budget counts. Flat, the
same path starts at the top's reset fan-out register and passes with
0.4 ps at FF.

Clock pins
==========

The arrivals of ``scan_clk`` at the tiles' clock pins in capture, from
OpenROAD on the 1.0 top's final netlist and the hand-off parasitics,
nominal and rising, are listed below (ps).

======== ============ ============ ============ ============
Tile     ring_clk SS  scan_clk SS  ring_clk FF  scan_clk FF
======== ============ ============ ============ ============
u_stop0  431.4        285.1        245.0        161.9
u_stop1  428.6        278.1        238.8        154.9
u_stop2  430.9        287.7        238.9        160.7
u_stop3  431.4        287.0        245.6        160.3
u_stop4  432.8        287.0        247.1        160.3
u_stop5  430.3        287.7        238.2        160.7
u_stop6  429.1        278.1        239.4        154.9
u_stop7  430.2        285.1        243.7        161.9
======== ============ ============ ============ ============

The ring pins trail the scan pins by 142.6 to 151.1 ps at SS and 77.6 to
86.8 ps at FF. Inside the tile the cluster-domain registers trail the
``scan_clk`` pin by 376.2 ps on average at SS and the ring-domain
registers trail ``ring_clk`` by 241.1 ps (201.7 and 131.3 at FF), so the
two domains are in step when the ring pin trails by 135.1 ps at SS. Flat,
with the derates off, the ring-domain registers arrive at 673.9 ps on
average at SS and each tile's cluster-domain registers at 652.6 to
669.9 ps.

Cause
=====

The two trees part at the top's third scan clock level, 150 to 187 ps from
the ``scan_clk`` port at SS, and each path then has about 480 ps of its own
to the registers. The 5% early and late derates on that part take about
48 ps from every hold check between the domains. On top of that the ring
domain trails the cluster domain by 4 to 21 ps at SS, because every ring
pin trails its scan pin by more than the 135.1 ps that the tile needs, most
at tiles 1 and 6, whose scan leaf brings their ``scan_clk`` pin 7 to 10 ps
ahead of the others.
Against that stand a clock-to-output and a wire of 40 to 60 ps on the
pointer paths, so they miss by up to 32 ps. The offset part is corrected
where it is made, at the top's scan leaves, and the rest is padded in the
tile (run 16). No stage has to be rebuilt.

Not checked
===========

Capture was not simulated. The timing views of both levels stay those of
``func``, so the top's own run times its paths to the tiles' pins but not
the paths inside them, which only the flat check and the tile's own run
see.
