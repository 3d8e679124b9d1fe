.. ---------------------------------------------------------------
.. 09-tile-signoff.rst  Third whole sign-off run of the stop tile
.. ---------------------------------------------------------------

==========================================
Run 09: third whole sign-off of the tile
==========================================

``signoff run signoff/ring_stop.toml -j 10 --record`` ran on the tile of run
08 (RTL of commit ee3e01e, bench with the power runs at 1 ns cluster
clocks). It ended SIGNOFF FAIL with 24 checks passed, slack open on the
pending list and ir failed, and wrote runs/signoff.csv. Its verdict lines
were these.

.. code-block:: text

   PASS  placement, grid, size, structure, design, equiv (5 of 5), lvs (7 of 7),
         parasitics, electrical (13 of 13), corners, crossings (8 of 8),
         routing (5 of 5), rtl (5 of 5), coverage, drc (3 of 3), bench (17 of 17),
         constrained, exceptions, clocks (13 of 13), sdc (24 of 24),
         gatesim (24 of 24), mutants (2 of 2), power (4 of 4)
   OPEN  slack  37 of 39: setup/func/SS -55.4 ps (clu_s_tdest[0] to
                u_cluster_input.count[1], 140 endpoints);
                output_setup/func/SS -21.3 ps (m_tvalid to clu_m_tvalid, 105)
   FAIL  ir     drop/VDD 2.728% (19.1 mV) at u_cw_lane.slot_flit[138], (3.9, 58.6)
                drop/VSS 3.783% (26.5 mV) at u_ccw_lane.out_flit[136], (3.6, 53.5)

The main figures were these: power 6.846 mW on the workload at TT (clock
1.358 mW), clock skew 92.6 ps, hold slack +13 ps at FF, setup slack
+138 ps at TT and +226 ps at FF, mutants 26 of 30 and 18 of 20.

Diagnosis
=========

The IR limit of the tile is its 0.6% share of the drop. The worst drop
lies at the west edge, under the ``cw`` input and ``ccw`` output
registers, the busiest flops of the full-load workload, and the tile is
fed only at its M6 supply pins (22 VDD and 23 VSS shapes), which do not
reach the edge strips. The tile grid needs M5 and M6 straps, with pins,
over the edge strips where the lane registers sit, and a denser M2 to M5
mesh there. That is the next layout change. The setup misses are the
cluster stream ports of run 05.
