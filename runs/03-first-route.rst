.. ---------------------------------------------------------------
.. 03-first-route.rst  First clock trees and routing of both levels
.. ---------------------------------------------------------------

===========================================
Run 03: first clock trees and routing
===========================================

Both levels were taken from placement through the clock tree, global and
detailed routing and GDS with ``make layout``, with ``CONNECTIONS`` = 5,
timing repair loading func and shift at the slow and fast corners, and the
clock-path slew held at 60 ps. The tile's LEF and its SS, TT and FF
Liberty views were each written in a session of their own, and the top was
placed and routed on them.

The stage figures are listed below, in ps, from the flow's own timer
(setup at SS with 5% OCV, hold at FF).

=========== ======= ===== ===== ========== ======== ===== ======
Level/stage Setup   TNS   Hold  Shift hold Overflow DRC   Cells
=========== ======= ===== ===== ========== ======== ===== ======
tile cts    0.4     0     5.0   -19.0      n/a      n/a   31,568
tile groute 8.4     0     5.0   -14.5      0        n/a   32,282
tile route  11.2    0     3.7   -23.5      0        0     32,282
tile final  13.7    0     3.7   -89.3      n/a      1     32,282
top cts     -461.7  n/a   -236  17.3       n/a      n/a   14,906
top route   -322.7  n/a   -222  15.5       0        16    25,812
=========== ======= ===== ===== ========== ======== ===== ======

A sign-off run of the routed tile (``--only slack,electrical,clocks``)
passed clocks (clock-pin slew 34.1 ps at TT) and electrical, and functional
setup (+21.2 ps at SS) and hold (+3.8 ps at FF), and failed six slack items,
all in shift mode.

.. code-block:: text

   hold/shift     SS -81 ps, TT -66 ps, FF -62 ps   scan_in[11] to SI of a
                                                    cluster-domain chain head
   removal/shift  SS -16 ps, TT -25 ps, FF -28 ps   ring_rst_n into the ring
                                                    reset's cluster synchronizer

Diagnosis
=========

In shift both tile domains run on the scan clock, but the cluster registers
are clocked 397 ps after the port and the ring registers 258 ps after it.
Shift input budgets count from the mean of both, so the inputs of
cluster-domain chains run short of hold.

The top's register-to-register paths met (+51 ps setup, +15.5 ps hold), but
its port paths missed. The top has no register on a cluster clock, so its
cluster port budgets count from the clock port, while the tile's Liberty
view captures after the tile's own cluster-clock insertion of about 400 ps.
That read as -240 ps hold on the input streams and -300 ps setup on the
output streams. The scan ports were timed in func on the ring clock across
the die and missed by up to -460 ps.

The top's 16 markers are V6 cut spacing where a core M6 strap of the top's
grid runs into a tile footprint. The tile's one marker is a VSS M2 rail
ending at the keep-out edge. The tile also had only one M6 pin per supply
net, because the pin trim loop of its grid script removed a whole pin when
it trimmed its first shape.

Fixes that follow
=================

The cluster port budgets of the tile are to count from its ``clu_clk`` pin
(pin timing), so that the tile pads its inputs' hold internally and its
clock-to-output carries its insertion, and the scan ports become static
pins in func, bounded by a maximum delay. Shift hold is to be closed by an
ECO stage on the routed database, and the grid scripts are to give the tile
a supply pin on every M6 strap and keep the top's M6 out of the tiles.

Not run: DRC and LVS decks, IR drop, equivalence of the routed netlists and
a full sign-off run at either level.
