.. ---------------------------------------------------------------
.. 16-capture-eco.rst  Capture-mode ECO on the 1.0 layouts
.. ---------------------------------------------------------------

==========================================
Run 16: capture-mode ECO on release 1.0
==========================================

This run closed capture mode (run 15) and raised the tile's functional hold
margin at FF to 15 ps, as an ECO on the release 1.0 databases. The RTL and
the layout scripts of release 1.0 are unchanged, so ``make`` still rebuilds
those databases, and ``eco/`` starts from their final stage
(``mk/eco.mk``). The shipped layouts are written to ``build/eco``, and each
has its own sign-off configuration (``signoff/ring_stop_eco.toml``,
``signoff/chobe_ring_eco.toml``) with the same locked limits, a ``[frozen]``
table against the 1.0 layout and the ECO's targets as goals.

Top: scan clock leaves
======================

The offset between the tiles' ``ring_clk`` and ``scan_clk`` pins is made at
the top, whose scan tree drives each pair of tiles' ``scan_clk`` pins from
a leaf buffer of its own. ``eco/chobe_ring/scan_offset.tcl`` gives each
such leaf the clock buffer size that brings the offsets of its two tiles
closest to the 135.1 ps at which both domains of a tile are in step (run
15), in capture on the extracted layout with the derates off. Three of the
four leaves were made smaller, which delays their pins, and their nets were
routed again. The offsets are listed below (SS, ps, the layout tool's
extraction).

========================== ==================== ============= =============
Leaf                       Size, before > after Tiles         Offset
========================== ==================== ============= =============
``clkbuf_leaf_0_scan_clk`` BUFx12f > BUFx8      0, 7          145.7 > 134.7
``clkbuf_leaf_1_scan_clk`` BUFx12f > BUFx8      1, 6          152.5 > 141.0
``clkbuf_leaf_4_scan_clk`` BUFx12f, kept        2, 5          135.2
``clkbuf_leaf_5_scan_clk`` BUFx12f > BUFx6f     3, 4          136.9 > 134.1
========================== ==================== ============= =============

Measured by OpenROAD on the final netlist and the hand-off parasitics, the
offsets lie within 135.2 to 143.2 ps at SS (142.6 to 151.1 before) and 77.3
to 87.0 ps at FF (77.6 to 86.8 before). At FF the smaller leaf of tiles 3
and 4 moves their pins by less than 1 ps, so the spread there stays. With
5% early and late on each branch past the common part of the tree, the
window over the eight tiles is 117.7 to 164.2 ps at SS and 66.4 to 98.7 ps
at FF, which the tile's capture constraints take, widened to the next
picosecond, as their budget (``make check-pin-offset``). The top needed no
delay cell of its own. The derates on the 480 ps of divergent tree are most
of the window, and no size of a leaf can remove them, so the rest is padded
in the tile.

Tile: hold delay cells
======================

``eco/ring_stop/eco.tcl`` times all three modes at SS and FF on the
extracted layout, with the capture budget of each corner, and holds every
placed cell in place while the new ones are legalized. The hold repair
brings every hold check to 10 ps wherever 20 ps of setup slack remains, and
delay cells then top up each functional check at FF to 17 ps wherever a
path has 35 ps of setup slack, which leaves 15 ps to sign-off's timer. The
repair found 639 endpoints under its margin in some scene. The cells added
are listed below by kind. No cell was moved, resized or removed, and no
clock tree cell changed (sign-off's frozen check).

=============== ======= ==========================================
Cell            Added   Use
=============== ======= ==========================================
HB1xp67         694     hold repair, and the 47 top-up cells
HB2xp67         351     hold repair
HB3xp67         171     hold repair
HB4xp67         7       hold repair
BUFx2           4       hold repair
total           1,227   31,452 cells before, 32,679 after
=============== ======= ==========================================

Five earlier rounds were not kept. They are listed below with what each
showed (the layout tool's figures unless sign-off is named).

1. One clock on both pins, with the budget as source latency on the
   ``ring_clk`` port, every port against the mean and every mode padded to
   15 ps at FF: capture hold stayed at -35 ps on the cluster stream outputs,
   whose register sits on the short port branch, about 250 ps ahead of the
   mean at SS, and whose functional setup (31 to 151 ps) could not carry
   the delay.
2. The cluster stream ports from the ``scan_clk`` pin, as they count from
   ``clu_clk`` in func: the inputs then missed hold by 50 ps, because the
   pin's own input buffers put the port registers 60 ps later than the
   ``clu_clk`` pin does.
3. The stream outputs from the pin and the inputs against the mean: capture
   passed, but the repair padded the hold of ``scan_out`` in capture, which
   put 771 ps on the tile's functional arc to ``scan_out`` and left the top
   1.8 ps of setup there.
4. Every output from the pin, 17 ps at FF in ``func`` alone and 5 ps
   elsewhere: sign-off read one link input 2.8 ps short in capture at FF,
   8 ps worse than the layout tool, whose capture session took another
   reference register for the port budgets. The margin became 10 ps.
5. Sign-off then refused the source latency on a port, and in an early run
   a generated clock on ``ring_clk`` too, since its source latency replaces
   the measured one and no limit gives its period. The ring domain's
   clock on the ``ring_clk`` pin now keeps the name ``scan_clk``, which the
   specification's limits give, the cluster domain's is ``scan_clk_cluster``
   on the ``scan_clk`` pin, the two are declared related, and each port
   counts from its own domain.

Results
=======

Both levels passed their whole sign-off runs with the release bars in the
release run of commit 44091db: ``SIGNOFF PASS ring_stop_eco`` (29 checks)
and ``SIGNOFF PASS chobe_ring_eco`` (31 checks), the frozen check and every
goal among them. The slack of every mode and corner is listed below against
release 1.0 (ps, sign-off). The 1.0 capture figures are run 15's.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 146 s
   PASS  slack        60 of 60 items passed, 422 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ring_stop_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   PASS  slack        69 of 69 items passed, 84 s
   PASS  frozen       7 of 7 items passed, 85 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS chobe_ring_eco: 31 passed; not applicable: antenna, rebuilt, faults

========== ======= ====== ============= ============= ============= =============
Level      Mode    Corner Setup 1.0     Setup 1.1     Hold 1.0      Hold 1.1
========== ======= ====== ============= ============= ============= =============
ring_stop  func    SS     +26.4         +22.5         +27.5         +50.6
ring_stop  func    TT     +132.6        +132.2        +15.8         +30.6
ring_stop  func    FF     +178.3        +178.1        +3.9          +16.1
ring_stop  shift   SS     +110.1        +38.7         +26.8         +50.6
ring_stop  shift   TT     +371.9        +326.3        +15.8         +27.0
ring_stop  shift   FF     +508.3        +475.8        +5.0          +11.5
ring_stop  capture SS     +110.1        +38.7         -49.9         +50.6
ring_stop  capture TT     +371.9        +326.3        -44.0         +28.3
ring_stop  capture FF     +508.3        +475.8        -40.1         +9.2
chobe_ring func    SS     +33.2         +21.1         +54.8         +54.8
chobe_ring func    TT     +186.3        +182.6        +32.6         +33.0
chobe_ring func    FF     +270.4        +266.8        +12.5         +19.0
chobe_ring shift   SS     +5316.4       +5257.0       +54.8         +54.8
chobe_ring shift   TT     +5526.6       +5483.5       +33.0         +33.0
chobe_ring shift   FF     +5642.8       +5610.9       +19.0         +19.0
chobe_ring capture SS     +5316.4       +5257.0       +54.8         +54.8
chobe_ring capture TT     +5526.6       +5483.5       +33.0         +33.0
chobe_ring capture FF     +5642.8       +5610.9       +19.0         +19.0
========== ======= ====== ============= ============= ============= =============

The crossings that missed in run 15 pass: the worst capture hold of the
tile is now +9.2 ps at FF, on the link input ``ccw_in_flit[4]``, and
+50.6 ps at SS. The functional hold at FF rose from +3.9 to +16.1 ps. The
cost is 3.9 ps of the tile's functional setup at SS (+26.4 to +22.5 ps, on
the padded cluster stream input ``clu_s_tdata[17]``) and 12.1 ps of the
top's (+33.2 to +21.1 ps), whose worst path is now that input's path from
the die edge into a tile. The tile's shift and capture setup at SS fell
from +110.1 to +38.7 ps, on the 943 ps bound of the static ``stop_id``
input into the lanes' staging registers, whose D pins took delay cells for
the link inputs' hold. The project's checks on the same layouts are listed
below (``make checks``, in the same release run).

========================================= ============== ==============
Check                                     Release 1.0    Release 1.1
========================================= ============== ==============
flat func setup at SS / hold at FF        +28.1 / +6.1   +17.7 / +16.7
flat shift hold at SS / FF                -32.2 / -24.3  +51.3 / +16.7
flat capture hold at SS / FF              -32.2 / -24.3  +51.3 / +16.7
flat failing endpoints, capture SS / FF   144 / 171      0 / 0
ring-domain skew func, SS / FF            63.6 / 50.8    63.9 / 51.0
ring-domain skew shift, capture, SS / FF  66.8 / 52.9    67.1 / 53.1
tile pin offset against its budget        n/a            inside at SS,
                                                         TT and FF
power, full load, all levels              73.2 mW        73.9 mW
idle / full, quarter / full (all levels)  9.9% / 36.0%   9.9% / 35.9%
SLVT share, tile / flat                   0.50% / 0.64%  0.48% / 0.62%
========================================= ============== ==============

Sign-off's power of the top with its tiles is 73.1 mW (72.4 mW in release
1.0), and its static drop 1.66% on VDD against the top's 1.8% share (1.65%
before), and 0.21% in the tile. Both ECO layouts are byte for byte the
same in the release run's clean checkout as in the working build (final
DEF, netlist, SPEF and the tile's views).

Not checked
===========

Capture was timed, not simulated, and no test pattern was run. The tile's
and the top's timing views stay those of ``func``, so the top's own run
does not see the paths inside the tiles in ``shift`` or ``capture``, which the
tile's run and the flat check cover. The scan leaves were sized on the
layout tool's extraction, and the budget and the check of the shipped top
use OpenROAD's, which reads the offsets 0 to 6 ps higher. The ECO's hold
cells were not broken down by mode and path class beyond the repair's count
of 639 endpoints, and the 3,683 hold cells of release 1.0 were not
revisited. In ``shift`` and ``capture`` the tile's hold at FF is held to
the ECO's 10 ps margin only, not to 15 ps.
