.. ---------------------------------------------------------------
.. 23-release-1.4.rst  Release 1.4 from a clean clone
.. ---------------------------------------------------------------

=====================================
Run 23: release 1.4 from a clean clone
=====================================

A clean clone of commit 021c455 at ``/work/rel14``, run with ``env -i`` and
only ``PATH``, ``HOME`` (empty) and ``PYTHON_EXE`` set, ran ``make layout``
in 13 minutes. The final netlists, DEFs and SPEFs of both levels and the
tile's LEF and SS Liberty came out byte-identical to those of the working
build, that is run 22's shipped layouts. The GDS files differ in their
time stamps.

1. What failed first
====================

The clone's first ``make -k checks`` stopped in two of the project's own
checks, which run the bench on their own file lists:

.. code-block:: text

   checks/xprop_tb.sv:77: error: CONNECTIONS is a local parameter
   tb/bench_pkg.sv:11: error: no class or package is named ring_config

The four-state check's bench still gave the top a size, and the power
check's list of netlists and bench files had no RTL package. Both now take
the size from ``ring_config`` (commit 87e1dc4), and the CI run of commit
021c455 had failed on the first of them too.

2. Sign-off and checks
======================

The clone, moved to commit 87e1dc4, ran ``make -k checks`` (39 minutes) and
``make signoff-ring_stop`` with the release bars (41 minutes, beside the
checks), and, moved to commit 322ade9, the top's bump check and its
sign-off with the release bars. ``make checks`` failed only on the tile's
hold cell ceiling and on the ring-domain skew at SS, both listed in
``signoff/pending``.

.. code-block:: text

   SIGNOFF PASS ring_stop: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS chobe_ring: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FAIL check-skew func SS: 71.5 ps, over 70 ps
   FAIL check-skew shift SS: 75.9 ps, over 70 ps
   FAIL check-hold-cells ring_stop: 2999 hold cells, over 2455
   PASS check-hold-cells chobe_ring: 560 hold cells, at most 779
   PASS check-flat-timing func setup SS: worst slack 18.9 ps, at least 15 ps
   PASS check-flat-timing func hold FF: worst slack 16.0 ps, at least 15 ps
   PASS check-pin-offset SS: 106.6 to 171.2 ps inside the budget of 105.0 to 179.9 ps in the tile's frame
   PASS check-power

The figures are compared with release 1.3 in the release notes, section
2.2. The power check gave 73.27 mW at full load for all levels and
7.97 mW for one tile, with idle at 12.0% and 12.7% and quarter load at
37.6% and 38.0% of full load.

3. Skew and pin offset
======================

The flat ring-domain skew at SS rose from 62.5 ps to 71.5 ps in ``func``.
The earliest register is a link credit register of the top
(``u_link_ccw7.out_credit[13]``, 551.6 ps) and the latest a lane register
of tile 7 (``u_stop7/u_cw_lane.slot_flit[141]``, 623.1 ps). The pin offset
margins moved with it, to 1.6 ps at SS on the early side. The top's routed
stage balances the ring leaves and aims the scan trims at window middles
that were set for release 1.3's tile, and they were not set again for the
rebuilt tile. Next would come the aims measured again on this tile and a
top layout on them. Both stand open in ``signoff/pending``.

4. Hand-off
===========

``make -k handoff`` in the clone at commit 322ade9 wrote every timing view
of both levels in the three modes at SS, TT and FF and read each back, and
passed the pin offset check. Run once more after the top's sign-off,
``make check-handoff-sdc`` reproduced every sign-off setup and hold figure
of both levels in the three modes at SS and FF within 1 ps. The view check
failed on one arc class of the tile's ``capture`` views:

.. code-block:: text

   FIGURE views_timing ring_stop capture TT worst setup fall at ring_rst_n from scan_clk at (5 ps, 20 ps): view 384.70 ps, timer 238.20 ps, difference +146.50 ps, tolerance 4.0 ps
   FIGURE views_timing ring_stop capture FF worst setup fall at ring_rst_n from scan_clk at (5 ps, 40 ps): view 277.76 ps, timer 200.79 ps, difference +76.97 ps, tolerance 4.0 ps
   FIGURE views_timing ring_stop capture SS worst hold fall at clu_rst_n from scan_clk at (10 ps, 10 ps): view -52.63 ps, timer -49.62 ps, difference -3.01 ps, tolerance 4.0 ps

In release 1.3 the same arc of the TT view was 1.14 ps from the layout.
The rebuilt tile has delay cells on ``ring_rst_n``'s path into its reset
synchronizer (three HB3 and one HB1 in attempt c of run 22), and the arc's
path through them was not traced, so the cause is not known. One
figure points at it: the check's own timing of the routed tile at TT gives
the rise arc of that pin 374.55 ps and the fall arc 238.20 ps
(``figures.tsv`` of the check), and the view's fall arc, 384.70 ps, lies
within 10 ps of the rise arc, as if the writer had timed the fall table
through the rising path. Every other view
of both levels is within its tolerance, and the hand-off folder was not
assembled, since the target stops at the check.

5. What was not run
===================

``make signoff`` was not run as one command. Its steps were run one by one
in the clone as listed above, with the clone moved between them to the
commits that hold the record's rows of each level. The top's TT figures are
sign-off's. The gate-level and power benches of the bench's new phases ran
inside sign-off; no other gate-level run of them was made.
