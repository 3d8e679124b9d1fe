.. ---------------------------------------------------------------
.. 05-ports-eco.rst  Pin-timed cluster ports, hold ECO, grid fixes
.. ---------------------------------------------------------------

=================================================
Run 05: port constraints, hold ECO and grid fixes
=================================================

This run took up the faults of run 03 and rebuilt both levels from the
floorplan on. Sign-off runs of both levels with ``--only
slack,electrical,clocks,sdc,constrained,exceptions`` followed.

Changes
=======

The tile's cluster stream budgets now count from its ``clu_clk`` pin (470 ps
in and out, pin timing), because the top has no cluster-clock register and
sees the tile's insertion inside its Liberty view. The scan ports are static
in func, with a maximum delay of 943 ps and no hold check, since
``scan_en`` = 0 deselects every SI pin. The tile holds ``ring_rst_n`` at 1
in shift, where the reset synchronizers are bypassed and it reaches only
their reset pins and deselected D inputs.

The shift-hold miss of -89 ps came from ``at_mean_arrival`` picking a
different reference register in each session, while the ring and cluster
trees were 140 ps apart. The route stage now rereads the modes before its
repair, and a new ECO stage on the routed database repairs hold in every
mode, adds delay cells where hold still fails and routes only the touched
nets. The tile gained a supply pin on every M6 strap (23 VDD, 24 VSS), the
top's M5 and M6 straps stay off the tiles, and the keep-out's blockages let
the M2 rails run through. Chains at the top stay within one clock net, and
the router's crosstalk buffering is off.

Results
=======

The figures before (run 03) and after are listed below, in ps.

======================== ============ ============
Figure                   Run 03       Run 05
======================== ============ ============
tile setup at SS         +13.7        -84.0
tile hold at FF          +3.7         +13.6
tile shift hold          -89.3        +13.6
tile DRC markers         1            0
tile cells               32,282       31,786
top setup at SS          -322.7       -63.3
top hold at FF           -222.0       +14.1
top register setup       +51.0        +108.7
top DRC markers          16           0
top cells                25,812       12,531
======================== ============ ============

Hold now passes in every mode and corner at both levels in sign-off
(worst +12.9 ps in the tile). Electrical, clocks, sdc, constrained and
exceptions pass at the tile. The top fails slack and electrical.

.. code-block:: text

   ring_stop  setup/func/SS         -79 ps, 80 endpoints (clu_s_tlast, tdest into logic)
   ring_stop  output_setup/func/SS  -39 ps, 148 endpoints (cluster tree 390 ps)
   chobe_ring electrical            port_buffers: 2,331 cluster ports reach a tile
                                    pin with no buffer

Diagnosis and next fix
======================

Pin timing moves the cluster clock's insertion into the port budgets. The
cluster tree reaches its registers about 390 ps after the pin at SS (clock
mux and two levels of clock gating in the injection queues). The inputs
then need about 200 ps of hold padding at FF, which costs three times as
much at SS, and the control inputs (``clu_s_tlast``, ``clu_s_tdest``) have
logic and clock-gate enables behind them, so their setup no longer fits.
The outputs keep about 100 ps for clock-to-output. The fix that follows is
in the RTL and the tree: register every cluster input before any logic or
clock-gate enable, and clock the port registers from a short branch of the
cluster tree, listed as registers clocked apart for pin timing. The top's
port buffers need rows in the die-edge strip.

Top placement latency (run 06)
==============================

The top's placement first read -399 ps (TNS -326 ns) at SS. The worst paths
were the cluster stream ports: with ideal clocks the timer put each tile's
``clu_clk`` pin 317 to 371 ps ahead of the tile's registers, from the
clock-tree arcs of the views, while after the tree each cluster clock port
drives the pin straight. During placement each pin now takes its tile's
insertion as clock latency, read by query, and placement reads -124.2 ps
(TNS -4.9 ns), worst on ``u_stop7`` ``clu_clk`` to ``scan_out[125]``, with
the stream ports at -81.9 ps. The routed figures stay at -63.3 ps setup
and +14.1 ps hold. A latency on ``ring_clk`` during placement was tried and
changed no slack, since the host ports' delays move with it.
