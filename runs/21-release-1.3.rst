.. ---------------------------------------------------------------
.. 21-release-1.3.rst  Release 1.3 from a clean clone, worst paths
.. ---------------------------------------------------------------

======================================================
Run 21: release 1.3 from a clean clone and its paths
======================================================

A clean clone of commit 26b376a at ``/work/rel13``, run with ``env -i`` and
only ``PATH``, ``HOME`` (empty) and ``PYTHON_EXE`` set, rebuilt both levels
(``make layout``, 10 minutes) and ran ``make signoff``. The final netlists,
DEFs and SPEFs of both levels came out byte-identical to those of the
working build, that is the tile of run 18 and the top of run 20.
``make signoff`` gave ``SIGNOFF PASS ring_stop`` (28 checks) and ``SIGNOFF
PASS chobe_ring`` (30 checks) with the release bars. The sign-off lines of
the worst functional setup path at SS and hold path at FF of each level,
and of the flat top with its tiles, are quoted below with what limits each
and what would be tried next.

1. Tile
=======

Setup at SS, +21.4 ps (``timing/func/SS/setup.rpt`` of the tile's run):

.. code-block:: text

   Startpoint: clu_s_tdest[0] (input port clocked by clu_clk)
   Endpoint: u_cluster_input.input_drop[14]$_DFF_P_
                                 0.4700    0.4700 v input external delay
        5    3.4116    0.0207    0.0298    0.5736 v _26329_/Y (OR2x2_ASAP7_75t_SL)
        1    0.5983    0.0268    0.0796    0.6532 v hold5157/Y (HB3xp67_ASAP7_75t_R)
        1    0.5883    0.0266    0.0813    0.7345 v hold5158/Y (HB3xp67_ASAP7_75t_R)
        1    0.5565    0.0261    0.0807    0.8152 v hold5159/Y (HB3xp67_ASAP7_75t_R)
        1    0.7083    0.0338    0.1042    1.0194 v hold5199/Y (HB4xp67_ASAP7_75t_R)
        1    0.3952    0.0285    0.1059    1.1253 v hold5200/Y (HB4xp67_ASAP7_75t_R)
        1    0.5218    0.0154    0.0366    1.1619 v eco_hold10600/Y (HB1xp67_ASAP7_75t_R)
                                           1.1619   data arrival time
       32   15.2206    0.0238    0.0377    1.2319 ^ clkbuf_0__08863_/Y (BUFx16f_ASAP7_75t_R)
                                -0.0300    1.2026   clock uncertainty
                                           0.0214   slack (MET)

Six hold cells carry 478 ps of this cluster input's 692 ps, because the
port's 0 ps minimum meets the port branch's insertion (232 ps here at SS).
It is the hold cell ceiling's largest class (``signoff/pending``). Next
would come a shorter port branch, so that the minimum needs less padding.

Hold at FF, +15.0 ps (``timing/func/FF/hold.rpt``):

.. code-block:: text

   Startpoint: u_cluster_input.g_entry[1].g_slice[0].part[31]$_DFF_P_
   Endpoint: u_best_effort_queue.g_entry[2].value[31]$_DFF_P_
       32   19.0045    0.0150    0.0166    0.1887 ^ clkbuf_leaf_0__08827_/Y (BUFx16f_ASAP7_75t_R)
                       0.0174    0.0029    0.1916 ^ ...part[31]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        2    2.0698    0.0215    0.0416    0.2332 ^ ...part[31]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        1    1.0433    0.0103    0.0087    0.2419 v _32054_/Y (OAI22x1_ASAP7_75t_R)
       24   13.0578    0.0277    0.0212    0.2631 v rebuffer1345/Y (BUFx3_ASAP7_75t_R)
                                           0.2667   data arrival time
       30   25.4830    0.0203    0.0295    0.2408 ^ clkbuf_leaf_1__08789_/Y (BUFx12f_ASAP7_75t_R)
                       0.0225    0.0037    0.2445 ^ ...value[31]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.2525   clock uncertainty
                                -0.0028    0.2497   clock reconvergence pessimism
                                 0.0020    0.2517   library hold time
                                           0.0150   slack (MET)

The cluster input register sits on the port branch, 53 ps before the
best-effort queue's gated tree, and the path has no hold cell. The repair
stopped at its 15 ps margin. Next would be a repair margin of 16 ps at FF,
as at the top, at the cost of more hold cells in a tile already over its
ceiling.

2. Top
======

Setup at SS, +22.3 ps (``timing/func/SS/setup.rpt`` of the top's run):

.. code-block:: text

   Startpoint: c0_s_tdest[0] (input port clocked by c0_clk)
   Endpoint: u_stop0 (rising edge-triggered flip-flop clocked by c0_clk)
                                 0.4500    0.4500 v input external delay
        1    0.7299    0.0152    0.0015    0.4515 v c0_s_tdest[0] (in)
        1    1.9519    0.0119    0.0239    0.4754 v strip_buffer_131/Y (BUFx3_ASAP7_75t_L)
                       0.0119    0.0002    0.4757 v u_stop0/clu_s_tdest[0] (ring_stop)
                                           0.4757   data arrival time
        1    2.1626    0.0182    0.0043    1.0043 ^ c0_clk (in)
                       0.0182    0.0000    1.0043 ^ u_stop0/clu_clk (ring_stop)
                                -0.0300    0.9743   clock uncertainty
                                -0.4763    0.4980   library setup time
                                           0.0223   slack (MET)

It is the tile's path of section 1 seen through the tile's view, whose
setup arc at ``clu_s_tdest[0]`` holds the padded path (476 ps). The top adds
only the strip buffer. Next would come the tile's port branch, as above.

Hold at FF, +18.8 ps (``timing/func/FF/hold.rpt``):

.. code-block:: text

   Startpoint: u_link_ccw6.out_flit[63]$_DFF_P_
   Endpoint: u_link_ccw6.out_flit[62]$_DFF_P_
        1    0.8155    0.0074    0.0103    0.2659 ^ u_link_ccw6.u_flit_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        7   12.5420    0.0164    0.0194    0.2853 ^ clkbuf_0__06488_/Y (BUFx8_ASAP7_75t_R)
       21   10.2034    0.0144    0.0181    0.3034 ^ clkbuf_leaf_3__06488_/Y (BUFx6f_ASAP7_75t_R)
        2    1.6145    0.0185    0.0383    0.3422 v ...out_flit[63]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                       0.0185    0.0001    0.3423 v ...out_flit[62]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                           0.3423   data arrival time
       22   12.6533    0.0169    0.0228    0.3529 ^ clkbuf_leaf_2__06488_/Y (BUFx6f_ASAP7_75t_R)
                                 0.0080    0.3618   clock uncertainty
                                -0.0448    0.3170   clock reconvergence pessimism
                                 0.0064    0.3234   library hold time
                                           0.0188   slack (MET)

A scan chain hop inside one link stage, timed in ``func`` because the
flop's hold check on SI has no condition on SE. The two flops sit on two
leaves of the link's flit gate, and the capture leaf comes 4.7 ps later
once the common path's pessimism is given back. The
repair stopped above its 16 ps margin at FF. Next would be the two leaves'
flops stitched in leaf order, or the leaves balanced, either of which
leaves the path its own margin without a hold cell.

3. Flat
=======

Flat timing (``make checks`` in the clone, ``build/checks/flat``) gives the
same worst paths as the tile, inside u_stop0: setup +20.9 ps at SS on the
``c0_s_tdest[0]`` path of section 1, now from the top's port:

.. code-block:: text

   Startpoint: c0_s_tdest[0] (input port clocked by c0_clk)
   Endpoint: u_stop0/u_cluster_input.input_drop[14]$_DFF_P_
    450.0  450.0 v input external delay
     24.1  475.5 v strip_buffer_131/Y (BUFx3_ASAP7_75t_L)
     79.9  655.8 v u_stop0/hold5157/Y (HB3xp67_ASAP7_75t_R)
     81.5  737.3 v u_stop0/hold5158/Y (HB3xp67_ASAP7_75t_R)
     81.0  818.3 v u_stop0/hold5159/Y (HB3xp67_ASAP7_75t_R)
    104.5 1024.2 v u_stop0/hold5199/Y (HB4xp67_ASAP7_75t_R)
    106.4 1130.6 v u_stop0/hold5200/Y (HB4xp67_ASAP7_75t_R)
     37.0 1167.6 v u_stop0/eco_hold10600/Y (HB1xp67_ASAP7_75t_R)
           1167.6   data arrival time
    237.6 1237.6   clock network delay (propagated)
    -30.0 1207.6   clock uncertainty
             20.9   slack (MET)

and hold +17.1 ps at FF on the path of section 1's hold:

.. code-block:: text

   Startpoint: u_stop0/u_cluster_input.g_entry[1].g_slice[0].part[31]$_DFF_P_
   Endpoint: u_stop0/u_best_effort_queue.g_entry[2].value[31]$_DFF_P_
    192.3  192.3   clock network delay (propagated)
     42.4  234.7 ^ u_stop0/...part[31]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      9.0  243.8 v u_stop0/_32054_/Y (OAI22x1_ASAP7_75t_R)
     21.9  265.7 v u_stop0/rebuffer1345/Y (BUFx3_ASAP7_75t_R)
           269.3   data arrival time
    245.0  245.0   clock network delay (propagated)
      8.0  253.0   clock uncertainty
     -2.9  250.1   clock reconvergence pessimism
      2.1  252.2   library hold time
             17.1   slack (MET)

Flat gives the hold 2.1 ps more than the tile's own run, whose constraints
put a driving cell on the tile's clock pin, where the flat run has it at
the top's port. The limits and next steps are the tile's.
