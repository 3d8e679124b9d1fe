.. ---------------------------------------------------------------
.. runs.rst  Table of layout runs
.. ---------------------------------------------------------------

===============
chobe-ring runs
===============

Every layout run that decided something is listed below, with the stage it
reached. Setup slack (WNS, TNS) is at the slow corner and hold at the fast
one, in ps. Area is the standard-cell area without tap cells, and at the top
it includes the eight tiles. A record of each run is in the file named.

=== ========== =========== ======= ======= ====== ======== ===== ========= ===================
Run Level      Stage       WNS     TNS     Hold   Overflow DRC   Area um2  Record
=== ========== =========== ======= ======= ====== ======== ===== ========= ===================
01  ring_stop  placement   0       0       n/a    n/a      n/a   4,722     01-sizing.rst (C=4)
01  ring_stop  placement   0       0       n/a    n/a      n/a   5,125     01-sizing.rst (C=5)
03  ring_stop  route       13.7    0       3.7    0        1     5,583     03-first-route.rst
03  chobe_ring route       -322.7  n/a     -222   0        16    75,132    03-first-route.rst
05  ring_stop  route+eco   -84.0   -4,835  13.6   0        0     5,671     05-ports-eco.rst
05  chobe_ring route+eco   -63.3   -3,289  14.1   0        0     74,225    05-ports-eco.rst
06  chobe_ring placement   -124.2  -4,860  n/a    n/a      n/a   n/a       05-ports-eco.rst
06  chobe_ring route+eco   -63.3   -3,301  14.1   0        0     n/a       05-ports-eco.rst
08  ring_stop  placement   0       0       n/a    n/a      n/a   n/a       08-rebuild.rst
08  ring_stop  route+eco   -56.9   -2,555  13.1   0        0     5,605     08-rebuild.rst
08  chobe_ring placement   -63.4   -8,639  n/a    n/a      n/a   n/a       08-rebuild.rst
08  chobe_ring route+eco   -34.7   -1,005  10.7   0        0     73,986    08-rebuild.rst
09  ring_stop  sign-off    -55.4   n/a     13.0   0        0     5,605     09-tile-signoff.rst
10  ring_stop  tree        -103.9  -10,554 n/a    n/a      n/a   n/a       10-port-branch.rst
10  ring_stop  route+eco   -18.8   -1,609  12.4   0        0     n/a       10-port-branch.rst
10  ring_stop  tree        +1.4    0       8.5    n/a      n/a   5,516     10-port-branch.rst
10  ring_stop  route+eco   -9.1    -86     11.2   0        0     5,661     10-port-branch.rst
10  ring_stop  route+eco   +7.6    0       4.3    0        0     5,642     10-port-branch.rst
11  ring_stop  route+eco   +5.4    0       3.5    0        0     5,629     11-tile-signoff.rst
11  ring_stop  sign-off    +16.9   0       4.1    0        0     5,629     11-tile-signoff.rst
12  chobe_ring route+eco   +5.1    0       13.3   0        0     74,826    12-top-signoff.rst
12  ring_stop  route+eco   +20.2   0       4.0    0        0     5,675     12-top-signoff.rst
12  chobe_ring route+eco   +20.9   0       12.5   0        0     74,833    12-top-signoff.rst
12  ring_stop  sign-off    +26.4   0       3.9    0        0     5,675     12-top-signoff.rst
12  chobe_ring sign-off    +24.7   0       12.5   0        0     74,833    12-top-signoff.rst
13  chobe_ring route+eco   +31.5   0       12.5   0        0     n/a       13-ring-skew.rst (a)
13  chobe_ring route+eco   +33.2   0       12.5   0        0     74,817    13-ring-skew.rst
13  chobe_ring route+eco   +33.2   0       12.5   0        0     n/a       13-ring-skew.rst (b)
13  ring_stop  sign-off    +26.4   0       3.9    0        0     5,675     13-ring-skew.rst
14  chobe_ring route+eco   +33.2   0       12.5   0        0     n/a       14-closure.rst (a)
14  chobe_ring route+eco   +33.2   0       12.5   0        0     74,842    14-closure.rst
14  ring_stop  sign-off    +26.4   0       3.9    0        0     5,675     14-closure.rst
14  chobe_ring sign-off    +33.2   0       12.5   0        0     74,842    14-closure.rst
15  ring_stop  capture     +110.1  0       -40.1  0        0     5,675     15-capture-measure.rst
15  chobe_ring capture     +5316.4 0       +19.0  0        0     74,842    15-capture-measure.rst
16  ring_stop  sign-off    +22.5   0       +16.1  0        0     5,757     16-capture-eco.rst
16  chobe_ring sign-off    +21.1   0       +19.0  0        0     74,842    16-capture-eco.rst
17  ring_stop  breakdown   n/a     n/a     n/a    n/a      n/a   5,757     17-hold-breakdown.rst
17  chobe_ring breakdown   n/a     n/a     n/a    n/a      n/a   74,842    17-hold-breakdown.rst
18  ring_stop  route+eco   +20.4   0       +17.1  0        0     5,674     18-rebuild.rst
18  chobe_ring route+eco   +20.9   0       +20.6  0        0     74,817    18-rebuild.rst
18  ring_stop  sign-off    +21.4   0       +15.0  0        0     5,674     18-rebuild.rst
18  chobe_ring sign-off    +21.0   0       +19.9  0        0     74,816    18-rebuild.rst
19  chobe_ring route+eco   +20.9   0       +20.6  0        0     74,813    19-test-clock-offset.rst
19  ring_stop  sign-off    +21.4   0       +15.0  0        0     5,674     19-test-clock-offset.rst
19  chobe_ring sign-off    +21.0   0       +18.8  0        0     74,813    19-test-clock-offset.rst
20  chobe_ring route+eco   +22.3   0       +18.7  0        0     74,798    20-scan-branch.rst
21  ring_stop  sign-off    +21.4   0       +15.0  0        0     5,674     21-release-1.3.rst
21  chobe_ring sign-off    +22.3   0       +18.8  0        0     74,798    21-release-1.3.rst
22  ring_stop  route+eco   +18.1   0       +17.5  0        0     5,632     22-release-1.4.rst
22  chobe_ring route+eco   +22.4   0       +16.0  0        0     74,798    22-release-1.4.rst
23  ring_stop  sign-off    +21.1   0       +15.3  0        0     5,632     23-release-1.4.rst
23  chobe_ring sign-off    +22.4   0       +15.9  0        0     74,798    23-release-1.4.rst
24  chobe_ring route+eco   +22.4   0       +15.5  0        0     74,793    24-top-clock-aims.rst
25  ring_stop  sign-off    +21.1   0       +15.3  0        0     5,632     25-release-1.5.rst
25  chobe_ring sign-off    +22.4   0       +15.5  0        0     74,793    25-release-1.5.rst
26  ring_stop  sign-off    +21.1   0       +15.3  0        0     5,632     26-best-effort-view-test.rst
26  chobe_ring sign-off    +22.4   0       +15.5  0        0     74,793    26-best-effort-view-test.rst
=== ========== =========== ======= ======= ====== ======== ===== ========= ===================

In run 13, (a) is the trial with a skew limit on the tree builder and (b) the
trial of delay buffers in the ECO, neither of them kept. In run 14, (a) is the
trial that sized the leaves toward the pins' mean, which was not kept. Run 15
is the capture mode of the 1.0 layouts (setup at SS and hold at FF in
capture, from sign-off), and run 16 the shipped ECO layouts (functional
setup at SS and hold at FF). Run 17 read the hold cells of release 1.1, and
run 18 rebuilt both levels with every mode in the flow (the layout tool's
figures at the end of the routed stage, and sign-off's). Run 19 rebuilt
the top three times on run 18's tile; only its third attempt, the shipped
top, is listed, and the run record gives the other two by the project's
checks. Its tile row is run 18's tile signed off again with the release
bars. Run 20 rebuilt the top on run 18's tile with the tile's views from the
hand-off extraction, in five layouts; only the shipped one is listed, and
the run record gives the others by the pin offset check. Run 21 is release
1.3's clean clone, which rebuilt both levels byte for byte and signed them
off with the release bars. Run 22 rebuilt both levels on the mended RTL of
release 1.4 in twelve layouts; only the shipped one is listed, and the run
record gives the others. Run 23 is release 1.4's clean clone, which rebuilt
both levels byte for byte and signed them off with the release bars. Run 24
rebuilt the top twice on run 22's tile; only the shipped second attempt is
listed, and the run record gives the first by the project's checks. Run 25
is release 1.5's clean clone, which rebuilt both levels byte for byte and
signed them off with the release bars. Run 26 laid out both levels again
on a new machine, after the bench's ``faults`` run was extended, and signed
them off with the release bars.
