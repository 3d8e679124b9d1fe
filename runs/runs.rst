.. ---------------------------------------------------------------
.. runs.rst  Table of layout runs
.. ---------------------------------------------------------------

===============
chobe-ring runs
===============

Every layout run that decided something is listed below, with the stage it
reached. Slack is at the slow corner, in ps. Area is the placed standard-cell
area without tap cells. A record of each run is in the file named.

=== ========== =========== ======= ======= ====== ======== ===== ========= ===================
Run Level      Stage       WNS     TNS     Hold   Overflow DRC   Area um2  Record
=== ========== =========== ======= ======= ====== ======== ===== ========= ===================
01  ring_stop  placement   0       0       n/a    n/a      n/a   4,722     01-sizing.rst (C=4)
01  ring_stop  placement   0       0       n/a    n/a      n/a   5,125     01-sizing.rst (C=5)
=== ========== =========== ======= ======= ====== ======== ===== ========= ===================
