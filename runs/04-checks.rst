.. ---------------------------------------------------------------
.. 04-checks.rst  First run of the project's own checks
.. ---------------------------------------------------------------

==========================================
Run 04: the project's own checks
==========================================

The checks of ``mk/checks.mk`` ran on the routed netlists and extracted
parasitics of run 03, and each was run once on its bad input in
``tests/cases/checks`` (``make checks-fail``), where every one failed for
its own reason.

The figures are listed below.

========================== =============================================== ========
Check                      Figure                                          Verdict
========================== =============================================== ========
``check-scan-ring_stop``   16 chains, 8,691 flops, 4,125 bits, 0 wrong     pass
``check-scan-chobe_ring``  132 chains flat, 72,912 flops, longest 846,     pass
                           72,684 bits, 0 wrong
``check-xprop``            33 control outputs unknown after reset          fail
``check-slvt-ring_stop``   0.29% of cells SLVT                             pass
``check-slvt-chobe_ring``  6.66% of the top's own cells, 0.92% flat        pass
``check-skew``             83.4 ps at SS, 50.2 ps at FF, 42,498 registers  pass
``check-flat-timing``      setup -485.7 ps at SS, hold -0.4 ps at FF       fail
``check-power``            tile idle 13.1%, quarter 38.2% of full load;    pass
                           top 5.3% and 30.0%
========================== =============================================== ========

The four-state run found ``c*_m_tlast``, ``_tid``, ``_tdest``, ``_tuser``
and ``host_m_tid`` unknown after reset, because those registers loaded only
with data. They now reset to zero, and the rerun reports no unknown control
output. The flat setup miss is the scan-input path of run 03 (a scan input
timed on the ring clock in func). The flat hold miss is ``host_s_tready`` by
0.4 ps.

Power is at the typical corner with the routed parasitics, from the gate
netlist running ``+test=idle``, ``+test=quarter`` and ``+test=workload``
over each run's power window, with 98.8 to 100% of pins annotated. An
earlier skew run that overlapped a rewrite of the top's routing read
113.2 ps. It is not counted, and skew is to be measured again on the final
layout.
