.. ---------------------------------------------------------------
.. 20-scan-branch.rst  Scan tree branch point and test-mode offset margin
.. ---------------------------------------------------------------

===================================================================
Run 20: scan tree branch point and the test-mode pin offset margin
===================================================================

Release 1.2's top kept only 1.1 ps (SS, early side) and 1.5 ps (TT, late
side) of the tile's test-mode pin offset budget, and four tiles stayed above
the trims' target of 153 ps because the smallest trim could not bring them
down. The aim of this run was at least 5 ps on each side at SS, TT and FF
with the tile's budget unchanged, on the tile of release 1.2. The tile's
layout is unchanged. Its timing views are now written from the hand-off
extraction, so the top was built on new views from the floorplan on.

1. Cause on release 1.2's top
=============================

The scan tree builder hung the mux's scan leaf on the driver of the western
tiles' leaves (``clkbuf_4_0__f_scan_clk``, 198 um from the die's left edge),
and the eastern tiles' leaves on a sibling driver. The four eastern tiles
therefore parted from the ring path one level higher in the tree, their
common path was shorter (credit 22.2 against 28.7 ps at SS, 13.1 against
16.9 ps at FF), and the 5% derates widened more of their paths. Their
windows came out 59 to 64 ps wide at SS against 49 to 51 ps in the west, and
at SS they nearly filled the room that the 5 ps margins leave (64.9 ps).

The pin offset check's lines of release 1.2 at SS show it (early and late
bounds in the top's frame, ps):

.. code-block:: text

   pin_offset: u_stop0  SS ring  402.6 to  470.6 scan  276.1 to  316.2 common credit  28.7 /  28.7 early  115.1 late  165.9 ps
   pin_offset: u_stop4  SS ring  401.1 to  469.3 scan  276.6 to  316.9 common credit  22.2 /  22.2 early  106.5 late  170.5 ps

2. Attempts on the top
======================

Each attempt is a whole top layout from the floorplan on the unchanged tile
(about ten minutes), judged by ``make check-pin-offset``. Margins are the
room left inside the budget in the tile's frame (104.8 to 179.7 ps at SS,
73.5 to 129.3 ps at TT, 58.0 to 106.3 ps at FF), early side / late side.

======= ============================================ ============ ============ ============
Attempt Change                                       SS (ps)      TT (ps)      FF (ps)
======= ============================================ ============ ============ ============
1.2     (release 1.2's top)                          1.1 / 3.0    6.9 / 1.5    5.6 / 3.6
1       every scan leaf on the mux leaf's driver,    -2.0 / 12.3  -4.7 / 11.1  -7.1 / 15.2
        which goes to the centre of its loads
2       finer trim ladder, mux leaf sized as a ring  11.7 / 1.3   4.6 / 4.5    -0.1 / 10.7
        side trim and placed 30 um from the mux,
        nominal target 159 ps
3       trims from the tree stage, sized with the    4.3 / 10.3   4.6 / 6.6    2.8 / 9.6
        mux leaf on the routes to the windows'
        middles at SS and FF
3a      aims of attempt 3 moved by its own result    5.2 / 5.0    4.8 / 4.7    3.1 / 8.9
3b      3a with the ring pin leaves on a finer       7.4 / 5.0    6.9 / 4.7    4.0 / 8.9
        ladder and the early link gates' leaves
        slowed (shipped)
======= ============================================ ============ ============ ============

- **Attempt 1.** All eight tiles now part from the ring path at one point,
  with the same credit (26.4 ps at SS, 15.4 ps at FF) and windows 53 to
  57 ps wide at SS. The mux's leaf sat beside the branch, so the ring side
  lost the 59 um wire it had, and every window came out 9 to 15 ps early.
  The first run of this attempt stopped in the routed stage, where the mux
  was looked for on the ``ring_clk`` port's net, which the tree had given a
  root buffer. The mux is now found as the cell that takes both clocks.
- **Attempt 2.** A trim's delay at FF is 0.57 to 0.65 of its delay at SS,
  so raising the nominal target at SS moved the windows by 19 ps at SS and
  12 ps at FF, and the windows' middles at SS and FF came to lie 8 to 12 ps
  apart from where the budget's middles are. SS now passed with room and FF
  missed the early bound. The trims inserted on the routed database also ran
  5 to 7 ps off their estimate once routed.
- **Attempt 3.** Each tile's trim is inserted in the tree stage and routed
  with the rest, and the routed stage sizes the trims, the leaves and the
  mux's leaf against the windows' middles at SS and FF together, from the
  early and late arrivals of each capture scene. The first run of this
  attempt read the pins' arrival properties, which give the extreme over
  every scene, so the SS and FF middles read the same. Arrivals are now read
  per scene. The check's middles came out 1.3 ps (SS) and 0.4 ps (FF) from
  the stage's own, with the western tiles about 3 ps higher against the
  eastern in the check, whose extraction differs.
- **Attempt 3a.** The aims were moved by attempt 3's result to balance the
  early and late room at SS and FF. TT, which the stage does not time,
  followed to 4.7 ps on the late side.
- **Attempt 3b.** The new views and floorplan had changed the top's ring
  tree, and the flat skew of 3a was 72.6 ps in ``func`` and 76.8 ps in the
  test modes at SS, against 70 ps: the credit registers of four links, on
  their control gates' own leaves, came 2 to 7 ps before every tile
  register (u_link_cw2 at 564.7 ps against 571.6 ps for the earliest tile
  register, without derates). The routed stage now slows those leaves to the tiles' earliest
  register, judged without derates as the skew check judges, and the ring
  pin leaves take sizes from a finer ladder (pins 2.3 ps apart, 5.7 ps
  before). The windows moved by up to 2 ps.

The shipped top's lines at SS and FF for the tile with the least room on
each side:

.. code-block:: text

   pin_offset: u_stop4  SS ring  403.4 to  471.8 scan  277.8 to  317.9 common credit  26.7 /  26.7 early  112.2 late  167.3 ps
   pin_offset: u_stop7  SS ring  404.1 to  473.3 scan  271.9 to  312.0 common credit  26.7 /  26.7 early  118.7 late  174.7 ps
   pin_offset: u_stop7  TT ring  296.9 to  346.8 scan  202.7 to  232.6 common credit  19.5 /  19.5 early   83.8 late  124.6 ps
   pin_offset: u_stop2  FF ring  231.3 to  269.2 scan  161.6 to  184.8 common credit  15.5 /  15.5 early   62.0 late   92.1 ps

3. What stays open
==================

The FF early side (4.0 ps) and the TT late side (4.7 ps) stay below 5 ps,
and the miss stands in ``signoff/pending``. The windows of the eight tiles
lie 4 to 7 ps apart at each corner. Two causes remain: the routed stage
aims on the router's extraction, which puts the western tiles about 3 ps
lower against the eastern than the sign-off extraction, and it times no TT.
Next would come the sign-off extraction in the routed stage and a TT scene
in its aim, or the tile's budget derived again from this tree, which needs a
rebuilt and re-signed tile.

4. Other figures of the shipped top
===================================

The project's checks on the shipped top (``make -k`` of the checks in the
layout folder of attempt 3b): flat func setup +20.9 ps at SS and hold
+17.1 ps at FF, shift hold +17.5 ps and capture hold +13.3 ps at FF; ring
skew 62.5 ps in ``func`` and 66.7 ps in the test modes at SS (43.7 and
46.8 ps at FF); link minimums +0.8, +8.7, -13.9 and +16.0 ps against -15,
-10, -35 and 0 ps; 547 hold cells at the top (629 in release 1.2). The
layout tool's routed-stage figures: setup +22.3 ps, hold +18.7 ps in every
mode.
