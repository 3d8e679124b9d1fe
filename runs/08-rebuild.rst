.. ---------------------------------------------------------------
.. 08-rebuild.rst  Both levels rebuilt from the current RTL
.. ---------------------------------------------------------------

===========================================
Run 08: both levels rebuilt from the RTL
===========================================

``make layout`` rebuilt both levels from synthesis on, after the RTL fix
of commit ee3e01e (cluster reset drops the rest of every begun packet),
with the flow and constraints of run 05 and the top's placement latency
of run 06. It took about five minutes.

The stage figures are listed below, in ps (setup at SS, hold at FF).

=================== ============ ============ ============
Figure              Tile         Top          Run 05/06
=================== ============ ============ ============
synthesized cells   23,541       8,297        23,558 / 8,161
placed setup        0            -63.4        0 / -124.2
routed setup        -56.9        -34.7        -84.0 / -63.3
routed TNS          -2,555       -1,005       -4,835 / -3,301
hold                +13.1        +10.7        +13.6 / +14.1
shift hold          +14.0        +17.3        +13.6 / +19.7
register setup      n/a          +102.4       n/a / +96.0
overflow            0            0            0 / 0
DRC markers         0            0            0 / 0
cells after routing 30,954       11,440       31,786 / 12,525
=================== ============ ============ ============

The remaining setup misses are the cluster stream ports, as in run 05. The
placed tile meets timing. The placed top reads -63.4 ps, 16 ps beyond the
47 ps (5% of the period) that the trial netlist allows, and its worst
paths are those same ports, seen through the tile's views. The RTL fix
that run 05 names (every cluster input registered before any logic or
clock-gate enable, and the port registers clocked from a short branch of
the cluster tree) is the next work.
