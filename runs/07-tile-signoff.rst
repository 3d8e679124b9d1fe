.. ---------------------------------------------------------------
.. 07-tile-signoff.rst  First full sign-off run of the stop tile
.. ---------------------------------------------------------------

==========================================
Run 07: first full sign-off of the tile
==========================================

``signoff run signoff/ring_stop.toml -j 8`` ran on the routed tile of run
05 (commit 8712bcd and the RTL of 5f1ff6d), with the bench of that time. It
ended SIGNOFF FAIL with 19 checks passed. Its verdict lines were these.

.. code-block:: text

   PASS  placement    4 of 4     PASS  lvs          7 of 7
   PASS  size         2 of 2     PASS  drc          3 of 3
   PASS  structure    6 of 6     PASS  routing      5 of 5
   PASS  grid         7 of 7     PASS  parasitics   3 of 3
   PASS  design      14 of 14    PASS  electrical  13 of 13
   PASS  bench       17 of 17    PASS  corners     11 of 11
   PASS  coverage     3 of 3     PASS  clocks      13 of 13
   PASS  gatesim     24 of 24    PASS  sdc         24 of 24
   PASS  constrained 19 of 19    PASS  exceptions   3 of 3
   FAIL  equiv        3 of 5     outputs and registers: scan not listed
   FAIL  rtl          3 of 5     the same
   FAIL  crossings    1 of 2     14,498 crossings with no [[crossing]] entry
   FAIL  slack       37 of 39    setup/func/SS -79 ps, output_setup/func/SS -39 ps
   FAIL  power        3 of 4     period/clu_clk: the workload ran clu_clk at 0.943 ns
   ERROR ir           0 of 1     the workload's power is not known
   FAIL  mutants      1 of 2     all: 25 of 30 caught (at least 26)
   ERROR record       0 of 1     runs/signoff.csv has no row for ring_stop

Fixes
=====

The scan chains, which the synthesized netlist lacks, are now listed as
inserted at layout with ``scan_en`` and ``test_mode`` held at 0, and every
crossing is listed by scheme: the Gray pointers, the TDEST fault toggle and
the registers' cluster view into synchronizers, both resets into their
reset synchronizers, the queue words as qualified data and ``stop_id`` as
static. A rerun of ``--only crossings,equiv`` then passed 8 of 8 and 5 of
5.

The bench ran the cluster clocks at the ring period in its power window,
faster than the 1 ns that func times them at. The power runs now take
``+cluster_period_ns=1.0``. Power on the workload read 6.727 mW at TT with
100% of 140,496 pins annotated, but the check refused the period, so no IR
figure came out.

The mutant draw of the tile caught 25 of 30 with the bench of that time.
The bench was strengthened after this run (a sweep over every stop,
connection and register), and the top's draw then caught 26 of 30 and 15
of 20.

The setup misses are the cluster stream ports of run 05. They are not
fixed yet.

Second run
==========

A second whole run, after those fixes, passed equiv (5 of 5), crossings
(8 of 8), bench, coverage, clocks, sdc, constrained, exceptions, routing,
LVS and DRC, and kept the two setup misses in ``signoff/pending`` (slack
OPEN). It was stopped during the mutant step, because rtl (48 registers,
all ``dest_drop``) and gatesim (``ring_reset``, ``cluster_reset``,
``resets`` and ``clocks`` on the synthesized netlist) showed that the
layout was older than the RTL fix of commit ee3e01e, and because the
power check measured the cluster clock over the whole run (0.972 ns), the
clocks having been freed only after the table load. The bench now runs the
cluster clocks at 1 ns from reset in the power runs, and the layout is
rebuilt from the current RTL.
