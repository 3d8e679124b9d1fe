.. ---------------------------------------------------------------
.. 12-top-signoff.rst  First whole sign-off runs of the top
.. ---------------------------------------------------------------

==============================================
Run 12: first whole sign-off runs of the top
==============================================

This run took the top through whole sign-off runs for the first time, on the
tile of run 11, and followed each miss back into both levels. The tile and
the top were then rebuilt, and each level was signed off again, the tile
first.

Top floorplan and sign-off configuration
========================================

Each tile row gained a strip of four placement rows between it and the die
edge, and every cluster port a buffer there, right across from its tile pin
(2,296 buffers, BUFx3 for inputs and BUFx6f for outputs, about 3 um of wire
from port to pin). The other ports that switch got a buffer beside their
pins. Bit k of ``stop_fault`` now leaves at the die edge in the channel or
column west of tile k, since from the east tiles to the west edge it ran up
to 250 ps of wire. The top is fed only at its bump sites in sign-off
(``flow/bump_sources.py`` writes them from the grid stage), and every tool
gets twice its time there, because the router's rule check over the whole
die ran past its 30 minutes on four jobs.

First run
=========

``signoff run signoff/chobe_ring.toml -j 10`` on the top of commit 3868b0b
was stopped after 41 minutes, with these lines among its verdicts.

.. code-block:: text

   PASS  slack (45 of 45), electrical, clocks, sdc, constrained, exceptions,
         grid, lvs, macros, rtl, equiv, bench, coverage, power (11 of 11), ir
   FAIL  crossings  145 crossings with no [[crossing]] entry: c0_rst_n to
                    u_stop0.clu_rst_n and 23 more
   FAIL  gatesim    0 of 24: credit_registers.sv:173: Assertion failed in
                    ...u_stop0.u_credit_registers.g_connection[2] (time 0)
   FAIL  drc        rule/V4.S.1-2-3: 5 of 'Min. spacing between V4 : 33nm'
                    at (489.40, 145.55) and 4 more, 219 of 1,092 windows

Causes and fixes
================

* Crossings. The cluster resets, the ring reset fan-out and ``scan_in``
  enter the tiles' pins, and the reset synchronizer's bypass mux reaches the
  fan-out root in test mode. Each has an entry with its reason; the tiles
  check their own synchronizers in their own runs.
* Gate simulation. The top keeps its tiles in RTL there, and starts from
  random and all-ones states, so the credit and queue assertions fired on
  power-up values before any reset. Each module's assertions now wait for
  its domain's first reset, through a variable that nothing in the design
  reads (the netlist is unchanged, byte for byte).
* DRC. The five markers lay at the inner ends of tiles' M4 pins, where the
  top's router dropped V4 vias beside the tile's own. The covers over the
  tiles left 2 um open on every layer; they now leave only the pins' 0.3 um
  on the layer of the pins along each edge, and the corners closed. The top
  then has no via inside a tile (11,502 before).
* Scan ports in func. The top bounds ``scan_in`` and ``scan_out`` to one
  ring period from its pins, and the tile bounded its own part to the same
  period. Flat, ``scan_in`` into tile 7 read -67.9 ps, and through the tile
  views ``scan_out`` read -24.9 ps, because a view counts the tile's clock
  insertion into the arc. The tile now keeps 500 ps for ``scan_in`` and
  300 ps for ``scan_out``.
* Hold padding. Global-route parasitics read the padded cluster inputs up
  to 50 ps short of hold at FF where the routed tile met it, and each cell
  costs three times its delay in setup at SS. Hold repair at global route is
  dropped, and the routed repair gives the last picoseconds. The routed
  tile's setup before that repair rose from -2.1 to +29.1 ps.

The project's own checks
========================

``make checks`` ran on the rebuilt layouts. Scan shift passes at both
levels (16 and 132 chains, no mismatch), the four-state reset check finds
no unknown output, and SLVT cells are 0.50% of the tile and 0.76% of the
flat top. Two checks fail and stand in ``signoff/pending``.

.. code-block:: text

   FAIL check-skew SS: 182.6 ps, over 100 ps  (min u_link_*.rst_n_q 369.8 ps,
                                                max in a tile 552.4 ps)
   PASS check-skew FF: 98.9 ps
   FAIL check-flat-timing setup SS: worst slack -74.7 ps (host_s_tdata into
                                     the host gateway's request registers)
   FAIL check-flat-timing hold FF: worst slack -8.3 ps (host_m_tdata)

Both come from one cause. The top's ring tree was balanced to the tiles on
placement parasitics, and routing made the top's own branch about 70 ps
faster than its branches to the tiles, so the top's registers come before
the tiles'. Flat, the host ports' budgets count from the mean arrival over
all ring registers, the tiles' too, and move with that skew. A trial that
split the top's own branch behind a buffer of its own and delayed it after
routing by two buffers tightened tile-to-link hold at FF, and the routed
hold repair then added 3,517 buffers, so it was not kept. The flat check
now times the cluster streams from their clock port, as the top and the
tiles' views do; it read -427 ps before, with each cluster clock's mean
arrival deep inside the tile.

Testbench
=========

The bench gained an overflow of exactly one flit for every source and
class, a loopback connection through cluster resets, owned slots back to
back and best-effort closing flits after each cluster reset. All twelve
runs pass in about 34 s of CPU. Mutants are caught 30 of 30 and 20 of 20
at the tile, and 28 of 30 and 17 of 20 at the top. The survivors were
listed in the sign-off report only; the test plan lists them from run 13.

Final runs
==========

The final runs are listed below.

The whole runs on the final layouts are listed below, the tile first.

.. code-block:: text

   ring_stop   SIGNOFF PASS: 26 passed (setup +26.4 ps at SS, hold +3.9 ps at
               FF, IR 0.19% VDD and 0.22% VSS, power 6.82 mW, coverage 100%
               of lines and 99.0% of branches, mutants 30/30 and 20/20)
   chobe_ring  SIGNOFF FAIL: 28 passed, routing 5 of 6 (setup +24.7 ps at SS,
               hold +12.5 ps at FF, IR 1.51% VDD and 1.24% VSS fed at the
               bumps, power 64.6 mW, coverage 100% and 99.1%, mutants 27/30
               and 17/20)
               error rules: openroad had not finished after 60 minutes

The top's run passed slack (45 of 45), electrical (13 of 13), clocks, sdc,
constrained, exceptions, crossings (7 of 7), grid, lvs, macros, equiv, rtl,
bench, coverage, gatesim (24 of 24), power, ir, drc (3 of 3, none of the
V4 markers of the first run) and mutants. Its router's rule check had not
ended its first strip of the die after the 60 minutes that patience 2
gives; that strip holds about 250,000 V7 and 290,000 V8 cuts of the supply
mesh. The item stands in ``signoff/pending`` as a fault of the command, and
the flow's detailed route, which reports 0 violations on the same
database, stands in for it.

The figures of the flow's final stages and of the checks are listed below.

=============================== ============== ==============
Figure                          Tile           Top
=============================== ============== ==============
setup at SS (flow, final)       +20.2 ps       +20.9 ps
hold at FF (flow, final)        +4.0 ps        +12.5 ps
register to register setup      n/a            +124.6 ps
cells                           31,452         14,110
router violations               0              0
idle / full-load power          11.7%          11.0% (own)
quarter / full-load power       37.4%          36.8% (own)
=============================== ============== ==============

Over all levels the power check measured 65.4 mW at full load, 11.7% of it
at idle and 37.5% at quarter load (TT, routed netlists with their
parasitics).
