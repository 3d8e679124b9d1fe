.. ---------------------------------------------------------------
.. 10-port-branch.rst  Cluster port clock branch and register strips
.. ---------------------------------------------------------------

==================================================
Run 10: cluster port clock branch and port strips
==================================================

Run 09 left the tile's cluster stream ports open at SS (setup -55 ps on
140 input endpoints, output setup -21 ps). Their budgets count from the
``clu_clk`` pin, and the port registers were clocked about 390 ps after it,
at the depth of the queues' gated trees. This run moved the port registers
to a short branch of their own. Each step was judged at the clock tree
stage, and the last three were routed.

Changes
=======

The RTL gained a second clock mux of the same form, ``u_port_clock_mux``,
which clocks only the input and output stream units, and both mux outputs
carry ``dont_touch`` so that synthesis keeps two cells. The input entries
and the output payload are gated in 32-bit slices, and the input sideband
(TDEST, TLAST, TUSER) in a slice of its own.

The clock tree stage takes the port mux off ``clu_clk`` while the main trees
are built, hangs it from the root buffer of ``clu_clk`` after them, and builds
the port branch with its own call, without insertion-delay balancing. The
placement stage holds the port registers in two strips along the south edge
beneath their pins. Hold repair before detailed routing stops short of the
margin (-25 ps after the tree, -10 ps at global route), and the routed hold
repair gives the rest.

Steps
=====

The steps are listed below, with setup at SS in ps from the stage summary.

====================================================== ========= ========= =========
Step                                                   Stage     WNS       TNS
====================================================== ========= ========= =========
second mux, one tree for both                          tree      -103.9    -10,554
port mux off ``clu_clk`` while the main tree is built  tree      -38.4     -5,623
the port mux in its fastest flavour                    tree      -31.7     -1,085
input entries gated in four slices                     tree      -24.7     -115
sideband slice, mux beside the root buffer             tree      -22.5     -373
the same                                               final     -18.8     -1,609
one strong buffer for each branch net, at its loads    tree      -69.8     -13,854
one strong buffer for each branch net, at its driver   tree      -89.5     -9,157
tree as before, port registers in south-edge strips    tree      +1.4      0
the same                                               final     -9.1      -86
hold repair before routing short of the margin         final     +7.6      0
grid keeps its rail stacks under the cut straps        final     +5.4      0
====================================================== ========= ========= =========

The tree builder balances every branch behind a gate or a mux against the
rest of the tree, so a second mux alone gained nothing: the port branch was
delayed to the queues' depth. Built apart, the branch still spread over the
whole south edge, and the slices whose registers lay far from their pins got
three levels of buffers. Single buffers by hand were worse, because a clock
gate then drove a long wire. The strips put each slice's 32 registers within
about 12 um, and their gates then drive one level.

Sign-off on the routed tile (slack, electrical) read setup -3.0 ps on 20
input endpoints after the strips. The inputs carried 45 ps more hold padding
at FF than they needed (about 125 ps at SS), because the padding added on
the placement's parasitics grew with the routed wires. Stopping the earlier
repairs short of the margin removed it.

Results
=======

The figures before (run 09) and after are listed below, from sign-off runs
of the tile (slack, electrical, ir and grid; then the whole run of
run 11), in ps.

=============================== ============ ============
Figure                          Run 09       Run 10
=============================== ============ ============
setup at SS, func               -55.4        +16.9
output setup at SS, func        -21          met
hold at FF                      +13.0        +4.1
port registers' clock at SS     about 390    about 320
cells                           30,954       31,130
=============================== ============ ============

The clocks check passes with 532 port registers listed as clocked apart.
Its run took 767 s, most of it in the port register search.
