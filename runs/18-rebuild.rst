.. ---------------------------------------------------------------
.. 18-rebuild.rst  Layouts rebuilt with hold fixed at its causes
.. ---------------------------------------------------------------

===================================================
Run 18: rebuild with every mode in the flow
===================================================

This run rebuilt both levels from the frozen RTL with the fixes that run 17
pointed to, in the constraints and the flow scripts, and no ECO. Each
attempt below is a whole tile layout from the floorplan (about five
minutes), judged by the layout tool's own figures at the end of the routed
repair.

1. Fixes
========

The fixes are listed below with the class of run 17 that each serves.

- **Capture window (crossings, link inputs).** The tile's shift and
  capture constraints share ``constraints/ring_stop_test_clocks.sdc``. The
  ring domain's clock carries the middle of the pin offset window as source
  latency, and the half window is inter-clock uncertainty between
  ``scan_clk`` and ``scan_clk_cluster`` alone, so paths inside one domain no
  longer carry the window. Shift now times its ports against the domain
  behind them, as capture does.
- **Shift checks on D (crossings).** The shift constraints of both levels
  drop hold from registers to the D pins of SDFH flops. ``make
  check-scan-flop`` proves from the kit's Liberty that all 36 SDFH cells
  load SI alone while SE is high and D while SE is low, and fails on
  ``tests/cases/checks/scan_flop_bad.lib``. Paths from ports keep their
  hold check, which sign-off requires of every clocked port.
- **Link minimums.** Derived flat at FF in the tile's own frame (run 17).
  Link inputs take -5 ps, link outputs -25 ps, the ring control inputs and
  ``stop_fault`` 0, in every mode, and ``make check-link-minimum`` holds the
  shipped top to them.
- **Repair on estimates (tile outputs, link registers).** Neither level
  repairs hold at the tree or global-route stage. The routed stage repairs
  all six scenes together, so that one cell serves every mode.
- **Cluster stream inputs.** The tile's tree stage puts a chain of HB4
  cells after each cluster stream port buffer, up to 20 ps short of the
  least need behind the port, so that one chain serves both entries of the
  input buffer, and pads the destination decode registers to within 60 ps
  of their need so that setup repair works around them.
- **Cell choice.** The routed repair takes HB3 and HB4 alone. Then setup
  is repaired to 45 ps around the padding, keeping every hold cell, and
  HB1 tops up each check to its margin, before the endpoint or an earlier
  input pin of its early path, only where every path through the new cell
  keeps 17 ps of setup. The top-up runs once more on the extracted routes.
- **Scan leaves (top).** The top's routed stage sizes each scan clock leaf
  that drives two tiles' ``scan_clk`` pins towards the 135.1 ps offset at
  which a tile's domains are in step, and adds a buffer in series where the
  smallest size is not enough. The rebuilt top's ring tree reached the
  tiles about 60 ps later against its scan tree than release 1.0's, so each
  leaf took one.

2. Attempts on the tile
=======================

The attempts on the tile are listed below in order (hold cells as counted
by ``flow/cell_count.tcl``, slack in ps from the layout tool).

======= ============================================================ ===== ====== ========= ===========
Attempt Change                                                       Cells Setup  Func hold Result
======= ============================================================ ===== ====== ========= ===========
1       one routed repair in three modes, every delay cell and       3,733 +1.7   -51.0     decode
        buffer, margins 13 and 19 ps, first link minimums                                   registers
                                                                                            short
2       chains after the cluster stream ports                        3,938 +22.0  +12.5     short of
                                                                                            margin
3       shift exception from registers only (port hold kept)         3,140 -0.9   +11.5     top-up
                                                                                            broke setup
4       shift timed by domain, HB3 and HB4 with buffers, margins     3,011 +18.0  -24.4     decode
        11 and 17, link output -30 ps                                                       registers
5       link output -25 ps, second repair with every delay cell      3,499 +21.0  +13.2     587 cells
                                                                                            for 19 ends
6       one repair, every delay cell, buffers barred                 3,411 +16.9  -43.9     kept small
                                                                                            cells
7       HB3 and HB4 alone, decode registers padded at the tree       2,731 +19.4  -2.7      kept
8       HB4 alone                                                    2,631 +1.8   +10.3     HB4 on a
                                                                                            shared net
9       decode registers padded to within 40 ps                      n/a   -28.3  n/a       stopped at
                                                                                            global route
10-14   setup repair after the padding, top-up with a setup check    2,738 +22.8  +13.8     short of
        and before earlier pins, once more after the route                                  margin
15-17   top-up 24 pins back along the early path, setup repaired     2,743 +23.8  +16.0     kept
        to 45 ps
======= ============================================================ ===== ====== ========= ===========

The slowest delay cell alone gave the fewest cells, but it went on nets
that setup-critical paths share (attempt 8: +1.8 ps after a 108 ps cell on
a staging register's side input). HB3 and HB4 together with the late
top-up is the layout that ships.

3. Results
==========

The rebuilt layouts' figures are listed below against release 1.1 (run 16).
Sign-off figures are from each level's whole run, flat and skew figures from
``make check-flat-timing`` and ``make check-skew``, and hold cells from
``make check-hold-cells``.

=================================== ================ ================
Figure                              Release 1.1      Run 18
=================================== ================ ================
tile hold cells                     4,910            3,448
top hold cells                      1,559            639
tile func setup SS / hold FF        +22.5 / +16.1 ps +21.4 / +15.0 ps
tile shift hold FF                  +11.5 ps         +16.9 ps
tile capture hold FF / SS           +9.2 / +50.6 ps  +15.8 / +40.1 ps
top func setup SS / hold FF         +21.1 / +19.0 ps +21.0 / +19.9 ps
flat func setup SS / hold FF        +17.7 / +16.7 ps +20.9 / +17.1 ps
flat shift hold FF                  +16.7 ps         +17.5 ps
flat capture hold FF                +16.7 ps         +3.5 ps
ring skew SS, func / test modes     63.9 / 67.1 ps   72.1 / 76.2 ps
=================================== ================ ================

The tile's hold cells came down by 30% and the top's by 59%, and the design
carries 28,223 against 40,839. The tile stays above its ceiling of 2,455:
the cluster stream inputs need 1,147 cells (about 215 ps each at FF under
the locked minimum of 0 at the top's ports) and the link inputs 739 (the
derived minimum of -15 ps, in the tile's own frame), and the functional
margin of 17.5 ps and the capture margin of 11 ps take most of the rest
(``make hold-cells-report``). The attempts above, on the cell choice, the
padding stage and the margins, each moved the count by a few hundred at
most, and the best count (attempt 8) broke setup.

The tile's test modes gained margin, because the capture window no longer
counts inside one domain and shift no longer pads D pins. Flat, capture
keeps +3.5 ps at FF on crossings into the cluster output registers of
``u_stop6``, whose ``scan_clk`` pin the top drives through the smallest trim
buffer, while the tile's own run keeps at least +15.8 ps in capture at FF. The likely cause is
that trim's slew at the pin, which the pin offset does not see. It was not
measured. The ring-domain skew rose to 72.1 ps at SS because the rebuilt
top's own link registers came out later than its tiles' pins, and the
routed stage balances only the tiles' pins. Both stand open in
``signoff/pending``.

4. What was not run
===================

Both levels passed their whole sign-off runs with the goals of release 1.2
and ``--record`` (``SIGNOFF PASS ring_stop``, 27 checks; ``SIGNOFF PASS
chobe_ring``, 29 checks: 72.6 mW, 2,101.91 um2, IR 1.65%). ``make handoff``,
a run with the release bars and a clean-checkout run were not made on these
layouts. The layout tool's figures of each
attempt were not checked by sign-off, except the last.
