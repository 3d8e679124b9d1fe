.. ---------------------------------------------------------------
.. 19-test-clock-offset.rst  Test-mode clock offset and ring skew at the top
.. ---------------------------------------------------------------

==========================================================
Run 19: test-mode clock offset and ring skew at the top
==========================================================

Run 18 left two of release 1.2's targets open at the top: flat capture
hold at FF (+3.5 ps against 10 ps) and the ring-domain skew at SS (72.1 ps
in ``func`` and 76.2 ps in ``shift`` and ``capture``, against 70 ps). This
run found their causes on run 18's layouts, fixed them in the top's flow
and in the pin offset check, and rebuilt the top three times. The tile is
unchanged: its rebuilt final netlist, parasitics and views are
byte-identical to run 18's.

1. Causes on run 18's layouts
=============================

Flat capture hold
-----------------

The worst path runs from a register of u_stop6's ejection output queue
(ring domain) to one of its cluster output registers (cluster domain). It
was read in the layout tool flat (both netlists, each tile's parasitics
under its instance, the top's capture constraints at FF) and in the tile
alone (the tile's capture constraints at FF): +3.5 ps flat against
+11.1 ps in the tile. The clock insertion from each tile pin to the two
registers is the same in both (115.5 against 116.1 ps on the ring side,
214.6 against 214.4 ps on the cluster side). The difference is at the
pins, for three reasons.

- **The ring clock mux.** Synthesis maps the ring clock mux to one OA222
  that takes each clock on two pins. The top's tree stage joined the two
  ``ring_clk`` pins on one leaf (run 14), but matched the pins by the
  parent of their leaves, and the scan tree gave its two leaves different
  parents. The timer then takes the earlier leaf for the early edge,
  though the output follows the later pin, so flat the early ``ring_clk``
  arrival at u_stop6 was 222.2 ps against 261.1 ps late.
- **The offset check.** ``check-pin-offset`` walked each clock path back
  through the latest input of each cell, that is down the late branch
  alone, and put the 5% derates on nominal arrivals. It read an early
  offset of 64.4 ps at FF for u_stop6, where the timer's early ``ring_clk``
  arrival against the late ``scan_clk`` arrival, with the common path's
  pessimism given back, is 50.5 ps (222.2 - 184.4 + 12.7). The check passed
  while the budget's 54 ps was not met.
- **The tile's frame.** The tile's constraints drive every input through
  a BUFx4 driving cell, clock ports too, so in the tile's own timing each
  clock reaches the tile's first buffer later than from an ideal source at
  the pin: ``ring_clk`` 5.0 to 6.1 ps and ``scan_clk`` 0.8 to 1.0 ps at FF,
  6.9 to 8.4 and 1.1 to 1.4 ps at TT, 11.0 to 13.4 and 1.7 to 2.2 ps at SS
  (``flow/handoff/port_drive.tcl`` on the tile, with the capture
  constraints and with a copy without the driving cells). The tile's own
  run therefore took its ring side about 4 ps later at FF than the budget
  alone says.

Ring-domain skew
----------------

Flat at SS without derates, the latest register was the top's link
register ``u_link_ccw2.out_be_credit[3]`` at 645.8 ps, 9 ps after the
tiles' latest (636.9 ps), and the earliest a tile's credit register at
573.7 ps. Each link's control gate drives its 48 registers through one
BUFx16f, and the smallest gate, the one that synthesis maps, is slow into
that buffer's input: five of the sixteen control gates left their
registers the latest of the ring domain. Sized to ICGx3 in a trial session
on run 18's database, u_link_cw1's gate brought its registers from 644.7
to 632.7 ps, and none of the five groups has less than 165 ps of setup.
In test mode the mux's two scan leaves added about 4 ps.

Found in attempt 2: with the tiles' pins balanced within 5 ps, the slews at
the pins were 18.5 to 33.8 ps (leaves of BUFx6f and BUFx12f, wires of
different length), and the tiles' latest registers lay 7.7 ps apart. The
tile's timing view gives the latest internal path from ``ring_clk`` as a
table of the pin's slew (248.9 ps at 0 ps to 263.0 ps at 40 ps at SS).

2. Fixes
========

- **Mux pins (tree stage).** ``flow/chobe_ring/cts.tcl`` matches the mux's
  clock pins by the clock port that their buffers lead back to, so both
  ``scan_clk`` pins now hang on one leaf too.
- **The top's clock gates (routed stage).** Each gate of the top whose
  registers come later than every register of the top that no gate clocks
  takes the size, from ICGx1 to ICGx4, that brings its latest register to
  that latest ungated register or before it, as late as it goes
  (``size_top_gates`` in ``flow/chobe_ring/clock_balance.tcl``).
- **Pin balance (routed stage).** Each tile pin is judged by its arrival
  plus the view's latest internal path at its slew, which is the tile's
  latest register as the top sees it.
- **Scan offset target.** The trims are sized towards 153 ps of nominal
  offset at SS (135.1 ps before); section 3 gives the reason.
- **Pin offset check.** ``flow/handoff/pin_offset.tcl`` takes the timer's
  early and late arrivals at each pin, with the derates of the capture
  constraints and the common path's pessimism given back, and holds them to
  the budget moved by the driving cell's delay at each pin (the tile's
  frame). ``case-pin-offset`` still fails on its narrow budget (105.9 to
  176.7 ps outside 133.8 to 171.7 ps at SS, this session).

3. Attempts on the top
======================

Each attempt is a whole top layout from the floorplan on the unchanged
tile (about nine minutes with the tile's views), judged by the project's
checks on the routed layouts. Offsets are the early and late bounds over
the eight tiles in the tile's frame, against 104.8 to 179.7 ps at SS and
58.0 to 106.3 ps at FF.

======= ========================================== ============ ============= ================ ==============
Attempt Change                                     Capture hold Skew at SS,   Offset at SS     Offset at FF
                                                   flat at FF   func / test
======= ========================================== ============ ============= ================ ==============
run 18  (none)                                     +3.5 ps      72.1 / 76.2   94.3 to 158.6    53.3 to 94.7
1       mux pins on one leaf; gates sized closest  +8.0 ps      68.8 / 72.4   98.2 to 161.8    60.5 to 98.5
        to the reference; target 135.1 ps
2       gates at the reference or before;          +14.1 ps     66.5 / 70.4   100.5 to 169.8   64.1 to 99.6
        target 147 ps
3       pins balanced with the internal path;      +13.6 ps     64.0 / 67.9   105.9 to 176.7   63.6 to 102.7
        target 153 ps
======= ========================================== ============ ============= ================ ==============

- Run 18's top, measured again with the corrected check, misses the
  budget on the early side at every corner (94.3, 67.8 and 53.3 ps at SS,
  TT and FF); the check as it stood had passed it.
- Attempt 1 sized three of the gates (the rule took the size closest to
  the reference, and so left gates up to 6 ps after it). The four tiles of
  the east half (u_stop2 to u_stop5) share less of their scan path with
  the ring path, so their windows are wider and lie earlier: at SS they
  missed the early bound by up to 6.6 ps.
- Attempt 2 sized eleven gates. From its per-tile figures, the east half
  fits the budget at SS only from about 152 ps of nominal offset, and every
  tile fits at SS and FF up to about 160 ps; the routes to the new trims add
  0 to 7 ps after they are sized. Hence 153 ps.
- Attempt 3 sized twelve gates and is the shipped top. The offsets came
  out 151.0 to 162.3 ps on the routed trims (the smallest trim cannot bring
  u_stop1, u_stop2, u_stop5 and u_stop6 down to the target). Its margins in
  the pin offset check are 1.1 ps (SS, early), 3.0 ps (SS, late), 6.9 and
  1.5 ps (TT), 5.6 and 3.6 ps (FF).

Other figures of attempt 3 (project's checks, this session): flat func
setup +20.9 ps at SS and hold +17.1 ps at FF, shift hold +17.5 ps at FF,
capture hold +30.9 ps at SS; link minimums +4.7, +11.6, -28.5 and +24.9 ps
against -15, -10, -35 and 0 ps; ring skew at FF 42.7 ps in ``func`` and
45.1 ps in the test modes; 629 hold cells at the top (639 in run 18); the
layout tool's routed-stage figures setup +20.9 ps, hold +20.6 ps in every
mode, 13,822 cells.

4. Sign-off
===========

The tile of run 18 was signed off again with the release bars, unchanged
(``signoff run signoff/ring_stop.toml -j 6 --release``): ``SIGNOFF PASS
ring_stop``, 28 checks with the record, and the figures of run 18. The
top of attempt 3 then had its whole run with ``--record``: ``SIGNOFF PASS
chobe_ring``, 29 checks, goals 12 of 12, in the working build. Its figures
are listed below against run 18's.

=================================== ============ ============
Figure (sign-off, top)              Run 18       Run 19
=================================== ============ ============
func setup SS / hold FF             +21.0 /      +21.0 /
                                    +19.9 ps     +18.8 ps
func hold SS / setup FF             n/a          +54.6 /
                                                 +273.4 ps
shift hold SS / FF                  n/a          +37.4 /
                                                 +19.9 ps
capture hold SS / FF                n/a          +37.4 /
                                                 +18.8 ps
shift and capture setup SS          n/a          +5,359.9 ps
cell area                           2,101.91 um2 2,098.85 um2
power with the tiles                72.62 mW     72.60 mW
static drop                         1.65%        1.65%
skew of the top's own registers     30 ps        26 ps
=================================== ============ ============

The project's checks on the shipped pair (``make -k`` of every check of
``make checks``, this session): scan shift at both levels, four-state
reset and SLVT pass; power 73.40 mW at full load for the whole design,
idle 11.3% and quarter 37.1% of it (tile 7.97 mW, 11.8% and 37.5%); skew,
flat timing, pin offset and link minimums as in section 3; the hold cell
ceiling passes at the top (629 against 779) and fails at the tile (3,448
against 2,455, still open in ``signoff/pending``).
