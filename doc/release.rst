.. ---------------------------------------------------------------
.. release.rst  Release notes of chobe-ring
.. ---------------------------------------------------------------

=========================
chobe-ring release notes
=========================

Each release is named by its commit. The repository holds no tags.

1. Release 1.5
==============

Release 1.5 of chobe-ring is commit 0724067. It keeps release 1.4's RTL
(frozen at commit db21277) and tile (run 22), and lays the top out again
(run 24). The top's routed stage times on OpenROAD's extraction of its own
routes, the one that sign-off and the hand-off read, in place of the
router's, which had put the tiles' scan windows up to 6 ps from where the
checks found them and the ring clock pins 2.3 ps apart where they were
5.7 ps apart. A clock gate whose
registers no leaf size brings to the tiles' earliest register gets a
buffer of its own, and the scan trims are aimed again. The view check now
times a pin with two clocks for each clock with the other's launches taken
out, and the bench catches mutant 6.

A clean clone of commit c96b30a at ``/work/rel15``, run with ``env -i`` and
only ``PATH``, ``HOME`` (empty) and ``PYTHON_EXE`` set, ran ``make layout``
(16 minutes). Both levels' final netlists, DEFs and SPEFs, and the tile's
LEF and Liberty views, came out byte-identical to the working build's. It
ran ``make -k checks`` (40 minutes), which failed only on the tile's hold
cell ceiling and on the ring-domain skew at SS in ``shift`` and
``capture``, both in ``signoff/pending``, and ``make signoff-ring_stop``
with the release bars beside them (35 minutes), which gave ``SIGNOFF PASS
ring_stop`` (28 checks) on the record rows of release 1.4, whose tile it
is. Moved to commit 0724067, which adds only the top's rows of the record
from the working build's ``--record`` run, it ran ``python3
flow/bump_sources.py --check`` and the top's sign-off with the release bars,
which gave ``SIGNOFF PASS chobe_ring`` (30 checks) with the record check
within 2% of those rows, and then ``make handoff``. That read every view back, passed the view
check on all 18 views of both levels (largest difference 3.01 ps at the
tile against 4.0 ps and 4.50 ps at the top against 6.0 ps), reproduced
every sign-off setup and hold figure within 1 ps from the stand-alone SDC,
and assembled 106 files in ``build/handoff`` (72 minutes). The
figures are listed below (run 25).

1.1 Changes from release 1.4
----------------------------

The changes are listed below.

================================= ==================================================================
Change                            Where
================================= ==================================================================
top's routed stage on the         ``flow/chobe_ring/eco.tcl``, ``flow/handoff/extract.tcl``,
hand-off's extraction             ``flow/flow.mk`` (run 24, section 2)
a buffer behind an early clock    ``flow/chobe_ring/clock_balance.tcl`` (run 24, section 3)
gate
scan trim aims 139.4 ps at SS     ``flow/chobe_ring/settings.tcl`` (run 24, section 4)
and 83.8 ps at FF
view check: a pin with two        ``checks/views_timing.tcl``, its bad input in
clocks timed for each clock       ``tests/cases/checks/views_timing_moved`` (run 24, section 1)
alone
every class of stop 2 into stop   ``tb/chobe_ring_tb.sv``; test plan sections 3 and 8 (run 24,
7 beside another source's drop    section 5)
================================= ==================================================================

1.2 Release 1.5 against release 1.4
-----------------------------------

Release 1.5 is compared with release 1.4 below. Sign-off figures are those
of each level's run in the clean clone, and flat, skew, pin offset, hold
cell and power figures those of its ``make checks``. The tile is release
1.4's, and its figures are not repeated.

=================================== ======================= =======================
Figure                              Release 1.4 (runs 22,   Release 1.5 (runs 24,
                                    23)                     25)
=================================== ======================= =======================
top func setup SS / TT / FF (ps)    +22.4 / +187.9 / +264.4 +22.4 / +187.9 / +264.4
top func hold SS / TT / FF (ps)     +41.0 / +25.9 / +15.9   +38.5 / +24.9 / +15.5
top shift and capture hold FF       +15.9 ps                +15.5 ps
top cell area / power with tiles    2,047.12 um2 / 72.56 mW 2,042.19 um2 / 72.54 mW
top static drop                     1.64%                   1.64%
flat func setup SS / hold FF        +18.9 / +16.0 ps        +18.9 / +15.5 ps
flat shift / capture hold FF        +11.8 / +11.8 ps        +11.6 / +11.6 ps
ring-domain skew SS, func / test    71.5 / 75.9 ps          68.2 / 72.9 ps
ring-domain skew FF, func / test    46.5 / 49.8 ps          49.1 / 52.4 ps
pin offset margin SS / TT / FF      1.6 / 8.7, 4.1 / 5.8,   6.4 / 7.5, 6.8 / 7.0,
                                    3.5 / 8.2 ps            3.2 / 9.2 ps
hold cells, tile / top              2,999 / 560             2,999 / 485
own power, all levels / idle /      73.27 mW / 12.0% /      73.27 mW / 12.0% /
quarter                             37.6%                   37.5%
mutants at the top, all / control   29 of 30 / 19 of 20     30 of 30 / 19 of 20
view check                          fails on the tile's     passes on all 18
                                    capture views at TT
                                    and FF
=================================== ======================= =======================

2. Release 1.4
==============

Release 1.4 of chobe-ring is commit 322ade9. It mends three faults of the
RTL that tests at the top's ports found in release 1.3, and lays both levels out again on the
mended RTL (run 22). A transfer that waits in a cluster input buffer while
its TDEST value is blocked is now discarded, the TDEST fault crosses to the
ring clock as a request held until it is acknowledged, and the top and its
tiles take ``CONNECTIONS`` from one package, so that a top built for 2 to 5
connections has tiles of the same size. Each mend has a test of the bench
that fails on release 1.3 (test plan, sections 3.1 to 3.3).

A clean clone of commit 021c455 at ``/work/rel14``, run with ``env -i``
and only ``PATH``, ``HOME`` (empty) and ``PYTHON_EXE`` set, ran ``make
layout`` (13 minutes). Both levels' final netlists, DEFs and SPEFs, and the
tile's LEF and Liberty views, came out byte-identical to the working
build's. Its first ``make checks`` stopped in the four-state check and the
power check, whose benches still gave the top a size, and the clone was
moved to commit 87e1dc4, which mends those two benches and holds the
tile's rows of ``runs/signoff.csv`` from the working build's ``--record``
run. There it ran ``make -k checks`` and ``make signoff-ring_stop``, which
gave ``SIGNOFF PASS ring_stop`` (28 checks) with the release bars. Moved to
commit 322ade9, which adds only the top's rows of the record and the
pending list, it ran ``python3 flow/bump_sources.py --check`` and the
sign-off of the top with the release bars, the two steps of ``make
signoff-chobe_ring`` after the tile's, which gave ``SIGNOFF PASS chobe_ring`` (30 checks), and then
``make -k handoff``. That wrote every timing view of both levels in the
three modes at SS, TT and FF and read them all back, passed the pin offset
check, and, run again after the top's sign-off, reproduced every sign-off
setup and hold figure of both levels in the three modes at SS and FF within
1 ps from the stand-alone SDC (``make check-handoff-sdc``). It stopped at
the view check, which fails on the tile's ``capture`` views at TT and FF,
whose setup arc of ``ring_rst_n`` lies 146.5 ps and 77.0 ps above the
routed tile's timing (the largest difference elsewhere is 5.21 ps, inside
the top's 6.0 ps), so the hand-off folder was not assembled
(``signoff/pending``). ``make checks`` failed only on the tile's
hold cell ceiling and the ring-domain skew at SS, both in
``signoff/pending``. The figures are listed below (run 23).

2.1 Changes from release 1.3
----------------------------

The changes are listed below.

================================= ==================================================================
Change                            Where
================================= ==================================================================
held transfers marked and         ``rtl/stop/cluster_input.sv``; datasheet section 7.3
discarded while their TDEST
value is blocked
TDEST fault request and           ``rtl/stop/cluster_input.sv``, ``rtl/stop/fault_flags.sv``,
acknowledge                       ``signoff/ring_stop.common.toml`` (crossing), the constraints'
                                  crossing comments; datasheet section 9, plan section 6.1
``CONNECTIONS`` from the package  ``rtl/lib/ring_config.sv``, both levels' RTL, synthesis and the
``ring_config``, set by           equivalence reference (``tools/``); datasheet section 1, plan
``RING_CONNECTIONS``              section 2.2
next count and ready of the       ``rtl/stop/cluster_input.sv``, for timing (run 22, section 2)
input buffer selected by the pop
tile ECO: a buffer where the      ``flow/eco.tcl``, ``flow/ring_stop/eco.tcl``,
delay cell fails, top-up passes   ``flow/ring_stop/settings.tcl`` (run 22, section 3)
on routed wires until none adds
a cell, faster flavours on
cluster inputs short of setup
three directed tests              ``tb/``, ``make bench-connections`` in CI; test plan sections
                                  3.1 to 3.3
document corrections              datasheet, integration notes, plan, protocol models
================================= ==================================================================

2.2 Release 1.4 against release 1.3
-----------------------------------

Release 1.4 is compared with release 1.3 below. Sign-off figures are those
of each level's run in the clean clone, and flat, skew, pin offset, hold
cell and power figures those of its ``make checks``. Pin offset margins are
the room left inside the tile's budget in its own frame, early side / late
side.

=================================== ======================= =======================
Figure                              Release 1.3 (runs 20,   Release 1.4 (runs 22,
                                    21)                     23)
=================================== ======================= =======================
tile func setup SS / hold FF        +21.4 / +15.0 ps        +21.1 / +15.3 ps
tile shift / capture hold FF        +16.9 / +15.8 ps        +15.8 / +13.5 ps
tile cell area / power              5,674 um2 / 7.81 mW     5,632 um2 / 7.83 mW
top func setup SS / TT / FF (ps)    +22.3 / +192.1 / +275.3 +22.4 / +187.9 / +264.4
top func hold SS / TT / FF (ps)     +49.1 / +31.7 / +18.8   +41.0 / +25.9 / +15.9
top shift and capture hold FF       +18.8 ps                +15.9 ps
top cell area / power with tiles    2,083.89 um2 / 72.58 mW 2,047.12 um2 / 72.56 mW
top static drop                     1.65%                   1.64%
flat func setup SS / hold FF        +20.9 / +17.1 ps        +18.9 / +16.0 ps
flat shift / capture hold FF        +17.5 / +13.3 ps        +11.8 / +11.8 ps
ring-domain skew SS, func / test    62.5 / 66.7 ps          71.5 / 75.9 ps
ring-domain skew FF, func / test    43.7 / 46.8 ps          46.5 / 49.8 ps
pin offset margin SS / TT / FF      7.4 / 5.0, 6.9 / 4.7,   1.6 / 8.7, 4.1 / 5.8,
                                    4.0 / 8.9 ps            3.5 / 8.2 ps
hold cells, tile / top              3,448 / 547             2,999 / 560
SLVT share, tile / all levels       1.08% / 1.29%           0.50% / 0.63%
mutants at the top, all / control   30 of 30 / 19 of 20     29 of 30 / 19 of 20
mutants at the tile, all / control  30 of 30 / 20 of 20     30 of 30 / 20 of 20
coverage, lines / branches (top)    100% / 99.07%           100% / 99.10%
=================================== ======================= =======================

The skew and the pin offset margins moved because the top's leaf balance
and window aims were set for release 1.3's tile and were not set again for
the rebuilt one (``signoff/pending``). Mutant 6 of the new draw, a drop
state of the ejection buffer at stop 7 set where it should be cleared,
survives at the top (test plan, section 8).

3. Release 1.3
==============

Release 1.3 of chobe-ring is commit e0589ea. It keeps the RTL frozen at
commit 57244f5 and the tile of release 1.2 (run 18), and rebuilds the top
with the scan tree parted from the ring path at one point and its trims
aimed at the middle of the tile's pin offset budget (run 20). It adds
timing views of both levels in ``shift`` and ``capture``, writes the
hand-off's views with a gate's inputs timed one at a time, checks every
view against its own layout, and gives the bench a directed disable phase
that catches control mutant 94.

A clean clone of commit 26b376a at ``/work/rel13``, run with ``env -i`` and
only ``PATH``, ``HOME`` (empty) and ``PYTHON_EXE`` set, ran ``make layout``
(10 minutes) and ``make signoff``. Both levels' final netlists, DEFs and
SPEFs came out byte-identical to the working build's. ``make signoff`` gave
``SIGNOFF PASS ring_stop`` (28 checks) and ``SIGNOFF PASS chobe_ring`` (30
checks) with the release bars and release 1.2's goals, with the figures
listed below. Its ``make checks`` passed every check but the tile's hold cell ceiling
(3,448 against 2,455), which stands open in ``signoff/pending`` with the
pin offset margin. The same clone was then moved to
commit e0589ea, which changes only the hand-off's view scripts and rules, the view
check and documents, and ran ``make handoff`` (24 minutes, on the
sign-off runs and power reports of the first). It built 106 files in
``build/handoff`` with their ``MANIFEST``, read every LEF and Liberty view of
both levels back in all three modes, passed the view check on all 18 views
(section 3.2 below), reproduced every sign-off slack of both levels in the
three modes at SS and FF within 0.001 ps from the stand-alone SDC, passed
the pin offset and link minimum checks, and wrote the power reports and
drop maps of runs/power_ir.rst. The same clone at e0589ea then ran ``make
signoff-chobe_ring`` (both levels' sign-off, without the project's checks,
whose inputs the move did not change, 44 minutes): ``SIGNOFF PASS
ring_stop`` (28 checks) and ``SIGNOFF PASS chobe_ring`` (30 checks) with
the release bars, with the same figures. The ``--record`` run of
the top in the clone gave the figures of ``runs/signoff.csv``, whose rows
of the tile are release 1.2's. The command writes the file with the name,
figure and value columns; the release column is the project's own.

3.1 Changes from release 1.2
----------------------------

The changes are listed below.

================================= ==================================================================
Change                            Where
================================= ==================================================================
every scan leaf on the driver of  ``flow/chobe_ring/cts.tcl``, tree stage
the mux's scan leaf, trims from
the tree stage on
trims, scan leaves and the mux's  ``flow/chobe_ring/clock_balance.tcl``, routed stage, per capture
scan leaf sized to the window     scene
middles at SS and FF
ring pin leaves on a finer        ``flow/chobe_ring/clock_balance.tcl``, routed stage
ladder, early link gates' leaves
slowed to the tiles' earliest
register
tile views from the hand-off      ``flow/flow.mk``, ``flow/ring_stop/views.tcl``
extraction
``shift`` and ``capture`` views   ``mk/handoff.mk``, ``flow/ring_stop/views.tcl``,
of both levels, hand-off views    ``flow/handoff/top_views.tcl``, ``tools/timer.mk``
with inputs timed one at a time
view check against the layouts    ``make check-views-timing`` (``mk/views_check.mk``,
                                  ``checks/views_*``), in ``make handoff``
directed disable phase and the    ``tb/chobe_ring_tb.sv``, test plan sections 4.4 and 8
best-effort self-flit check
only the hand-off's own reports   ``mk/handoff.mk``, ``mk/reports.mk``
copied; record file with its
release
================================= ==================================================================

3.2 Release 1.3 against release 1.2
-----------------------------------

Release 1.3 is compared with release 1.2 below. Sign-off figures are those
of each level's whole run in the clean clone, and flat, skew and pin offset
figures those of its ``make checks`` (run 20's layouts). Pin offset margins
are the room left inside the tile's budget in its own frame, early side /
late side.

=================================== ======================= =======================
Figure                              Release 1.2 (run 19)    Release 1.3 (run 20)
=================================== ======================= =======================
pin offset margin SS                1.1 / 3.0 ps            7.4 / 5.0 ps
pin offset margin TT                6.9 / 1.5 ps            6.9 / 4.7 ps
pin offset margin FF                5.6 / 3.6 ps            4.0 / 8.9 ps
top func setup SS / TT / FF (ps)    +21.0 / +191.3 / +273.4 +22.3 / +192.1 / +275.3
top func hold SS / TT / FF (ps)     +54.6 / +34.2 / +18.8   +49.1 / +31.7 / +18.8
top shift setup SS / TT / FF (ps)   +5,359.9 / +5,552.2 /   +5,261.1 / +5,502.5 /
                                    +5,661.5                +5,632.3
top shift hold SS / TT / FF (ps)    +37.4 / +34.2 / +19.9   +47.7 / +31.7 / +18.8
top capture setup SS / TT / FF      +5,359.9 / +5,552.2 /   +5,261.1 / +5,502.5 /
(ps)                                +5,661.5                +5,632.3
top capture hold SS / TT / FF (ps)  +37.4 / +34.2 / +18.8   +47.7 / +31.7 / +18.8
top cell area / power with tiles    2,098.85 um2 / 72.60 mW 2,083.89 um2 / 72.58 mW
top static drop                     1.65%                   1.65%
flat func setup SS / hold FF        +20.9 / +17.1 ps        +20.9 / +17.1 ps
flat func hold SS / setup FF        +44.1 / +273.6 ps       +44.1 / +273.6 ps
flat shift hold SS / FF             +31.8 / +17.5 ps        +40.1 / +17.5 ps
flat capture hold SS / FF           +30.9 / +13.6 ps        +35.7 / +13.3 ps
ring-domain skew SS, func / test    64.0 / 67.9 ps          62.5 / 66.7 ps
ring-domain skew FF, func / test    42.7 / 45.1 ps          43.7 / 46.8 ps
hold cells, top                     629                     547
timing views                        ``func``, SS, TT, FF,   ``func``, ``shift``,
                                    never compared with     ``capture`` at SS, TT,
                                    the layout              FF, each compared
                                                            (below)
mutants at the top, all / control   30 of 30 / 18 of 20     30 of 30 / 19 of 20
=================================== ======================= =======================

The views of release 1.2 were not compared with their layouts. The views
of release 1.3 against their layouts (``make check-views-timing``, the
integration notes' section 1.3) are listed below, with the largest
difference over the three corners of each level and mode, and those of
release 1.2's ``func`` views in the check's first run, on copies of the
release 1.2 hand-off.

========== ======= ================================= ==================================== =========
Level      Mode    Release 1.2 views                 Release 1.3 views                    Tolerance
========== ======= ================================= ==================================== =========
ring_stop  func    +17.79 ps, hold at clu_s_tvalid   -2.39 ps, setup at clu_s_tdest[2]    4.0 ps
ring_stop  shift   none written                      -2.21 ps, setup at clu_s_tdest[2]    4.0 ps
ring_stop  capture none written                      -2.21 ps, setup at clu_s_tdest[2]    4.0 ps
chobe_ring func    +5.21 ps, setup at host_s_tvalid  +5.35 ps, setup at host_s_tvalid     6.0 ps
chobe_ring shift   none written                      +5.38 ps, setup at host_s_tvalid     6.0 ps
chobe_ring capture none written                      +5.38 ps, setup at host_s_tvalid     6.0 ps
========== ======= ================================= ==================================== =========

The top on the tiles' views against flat timing, over the eight tiles and
the paths into and out of each tile's link pins, is within 4.4 ps at SS,
2.7 ps at TT and 1.9 ps at FF, against 6.0 ps.

4. Release 1.2
==============

Release 1.2 of chobe-ring is commit 2c5da74. It rebuilds both levels from
the RTL frozen at commit 57244f5, with the testbench locked, every mode in
the flow and hold padding fixed at its causes (runs 17 and 18), and the
top's test-mode clock offset and ring skew fixed in the top's flow (run 19).

A clean checkout of 2c5da74 at ``/work/rel12``, run with ``env -i`` and
only ``PATH``, ``HOME`` (empty) and ``PYTHON_EXE`` set, ran ``make layout``
(11 minutes), then ``make signoff`` and ``make handoff``. Both levels'
final netlists, DEFs and SPEFs came out byte-identical to the working
build's. ``make signoff`` gave ``SIGNOFF PASS ring_stop`` (28 checks) and
``SIGNOFF PASS chobe_ring`` (30 checks) with the release bars and release
1.2's goals, with the figures listed below. Its ``make checks`` failed on
one check alone, the tile's hold cell ceiling (3,448 against 2,455), which
stands open in ``signoff/pending`` after the attempts of run 18.
``make handoff`` then built 96 files in ``build/handoff`` with their
``MANIFEST``, read the LEF and Liberty views back, reproduced every sign-off
slack of both levels in the three modes at SS and FF within 0.001 ps from
the stand-alone SDC, passed the pin offset and link minimum checks, and
wrote the power reports and drop maps of runs/power_ir.rst, whose figures
and pictures equal the working build's. The whole run took 2 hours 25
minutes.

4.1 Changes from release 1.1
----------------------------

================================= ==================================================================
Change                            Where
================================= ==================================================================
hold repaired once, on the        ``flow/*/cts.tcl``, ``flow/*/eco.tcl``, ``flow/eco.tcl``
extracted routes, in all three
modes together
one delay chain per cluster       ``flow/ring_stop/cts.tcl``
stream port
link and ring control minimums    ``constraints/ring_stop_*.sdc``, ``make check-link-minimum``,
derived from the top's layout     plan section 6.2
no shift hold into scan flop D    ``constraints/*_shift.sdc``, ``make check-scan-flop``
pins, with its proof
test-mode clock offset as         ``constraints/ring_stop_test_clocks.sdc``
middle latency and inter-clock
uncertainty, in shift too
scan clock leaves and trims       ``flow/chobe_ring/clock_balance.tcl``, in the top's routed stage
sized to the pin offset
both clock mux pins of each clock ``flow/chobe_ring/cts.tcl``
on one leaf, test mode too
the top's late clock gates sized, ``flow/chobe_ring/clock_balance.tcl``, in the top's routed stage
tile pins balanced with the
tile's internal path
pin offset measured as the timer  ``flow/handoff/pin_offset.tcl``, ``flow/handoff/port_drive.tcl``
sees it, in the tile's frame
the capture ECO removed           ``eco/``, ``mk/eco.mk`` and the ECO configurations, in git
hold cell ceilings and release    ``make check-hold-cells``, goals in ``signoff/*.toml``
1.1's margins as targets
================================= ==================================================================

4.2 Release 1.2 against release 1.1
-----------------------------------

Release 1.2 is compared with release 1.1 below. Cell counts are those of
``flow/cell_count.tcl``, sign-off figures those of each level's whole run,
and flat and power figures those of ``make checks`` and ``make handoff``
(runs 18 and 19; release 1.1's per-mode sign-off slacks are those that its
hand-off SDC reproduced, integration notes of release 1.1, section 1).

=================================== ======================= =======================
Figure                              Release 1.1 (run 16)    Release 1.2 (runs 18, 19)
=================================== ======================= =======================
hold cells, tile / top              4,910 / 1,559           3,448 / 629
hold cells, whole design            40,839                  28,213
port buffers, tile / top            1,092 / 486             1,092 / 494
repair buffers, tile / top          2,593 / 1,866           2,695 / 1,803
cells, tile / top (no taps)         32,679 / 14,761         31,360 / 13,814
cells, whole design                 276,193                 264,694
cell area, tile / top (um2)         5,757.28 / 2,126.71     5,674.11 / 2,098.85
sign-off power, tile / top (mW)     7.875 / 73.07           7.805 / 72.60
own power, all levels, idle /       7.283 / 26.555 /        8.312 / 27.213 /
quarter / full (mW)                 73.866                  73.398
own power, tile, idle / quarter /   0.815 / 2.908 / 8.024   0.936 / 2.984 / 7.966
full (mW)
tile func setup SS / hold FF        +22.5 / +16.1 ps        +21.4 / +15.0 ps
tile func hold SS / setup FF        +50.6 / +178.1 ps       +43.1 / +192.4 ps
tile shift setup SS / hold SS / FF  +38.7 / +50.6 / +11.5   +63.3 / +45.4 / +16.9
tile capture setup SS / hold SS /   +38.7 / +50.6 / +9.2    +63.3 / +40.1 / +15.8
hold FF (ps)
top func setup SS / hold FF         +21.1 / +19.0 ps        +21.0 / +18.8 ps
top func hold SS / setup FF         +54.8 / +266.8 ps       +54.6 / +273.4 ps
top shift setup SS / hold SS / FF   +5,257.0 / +54.8 /      +5,359.9 / +37.4 /
(ps)                                +19.0                   +19.9
top capture setup SS / hold SS /    +5,257.0 / +54.8 /      +5,359.9 / +37.4 /
hold FF (ps)                        +19.0                   +18.8
flat func setup SS / hold FF        +17.7 / +16.7 ps        +20.9 / +17.1 ps
flat func hold SS / setup FF        not recorded            +44.1 / +273.6 ps
flat shift hold SS / FF             +51.3 / +16.7 ps        +31.8 / +17.5 ps
flat capture hold SS / FF           +51.3 / +16.7 ps        +30.9 / +13.6 ps
flat shift and capture setup SS     not recorded            +4,876.1 ps
ring-domain skew SS, func / test    63.9 / 67.1 ps          64.0 / 67.9 ps
ring-domain skew FF, func / test    not recorded            42.7 / 45.1 ps
=================================== ======================= =======================

5. Release 1.1
==============

Release 1.1 of chobe-ring is commit 44091db. It holds the RTL frozen at
commit 57244f5, the testbench of commit 7edd267 and the layout flow of
release 1.0 unchanged, and adds scan capture as a third timing mode at
both levels, closed by an ECO on the 1.0 layouts (runs 15 and 16). Its
figures are those of run 16, which the README's table lists.

5.1 Changes from release 1.0
----------------------------

The changes are listed below.

================================= ==================================================================
Change                            Where
================================= ==================================================================
mode ``capture`` at both levels   ``constraints/*_capture.sdc``, the tile's pin offset as a budget
                                  (integration notes, section 4.2)
capture-mode ECO                  ``eco/`` and ``mk/eco.mk``: the top's scan clock leaves sized to
                                  the tiles' pin offset, 1,227 hold delay cells in the tile, the
                                  tile's functional hold at FF raised from 3.9 to +16.1 ps
sign-off of the shipped layouts   ``signoff/ring_stop_eco.toml``, ``signoff/chobe_ring_eco.toml``,
                                  with ``[frozen]`` tables against release 1.0 and the ECO's goals
flat timing and skew              ``func``, ``shift`` and ``capture`` at SS and FF
                                  (``make checks``)
hand-off                          stand-alone SDC for ``capture``, LEF and Liberty of both levels
                                  read back in OpenROAD (``make handoff``)
CI                                every mode's constraint names on the placed tile
================================= ==================================================================

5.2 Release run
---------------

The release was built from a clean checkout of commit 44091db with an
empty HOME. The steps and their results are listed below.

=========================== ===================================================================
Step                        Result
=========================== ===================================================================
``make layout eco``         both levels of release 1.0 rebuilt from synthesis, then the ECO.
                            The shipped layouts' final DEF, netlist and SPEF and the tile's
                            views are identical, byte for byte, to those of the working build
``make signoff``            ``SIGNOFF PASS ring_stop_eco`` (29 checks) and ``SIGNOFF PASS
                            chobe_ring_eco`` (31 checks), both with the release bars, the
                            frozen check against release 1.0, the ECO's goals and the record
                            check against ``runs/signoff.csv``, then every own check of ``make
                            checks`` passing, in all three modes, in 92 minutes
``make handoff``            96 files in ``build/handoff`` with their MANIFEST, the power reports
                            and IR maps among them, after ``check-handoff-views`` read the LEF
                            and the three Liberty views of both levels back in OpenROAD
``make check-handoff-sdc``  every setup and hold figure of both levels, in all three modes at SS
                            and FF, within 0.001 ps of the release run's own sign-off.
                            ``check-handoff-views-fails`` and ``check-handoff-sdc-fails``
                            failed on their bad inputs, as they must
=========================== ===================================================================

6. Release 1.0
==============

Release 1.0 of chobe-ring is commit 719f6e9. It holds the RTL frozen at
commit 57244f5, the testbench of commit 7edd267, the layout flow of both
levels and the hand-off targets. Its figures are those of run 14. The
release was built from a clean checkout of that commit with an empty HOME.
The steps and their results are listed below.

=========================== ===================================================================
Step                        Result
=========================== ===================================================================
``make layout``             both levels rebuilt from synthesis. The final DEF, netlist, SPEF,
                            LEF and Liberty views are identical, byte for byte, to run 14's,
                            and the GDS of both levels equal in content (``strmcmp``)
``make signoff``            ``SIGNOFF PASS ring_stop`` (28 checks) and ``SIGNOFF PASS
                            chobe_ring`` (30 checks), both with the release bars and
                            the record check against ``runs/signoff.csv``, with the same
                            figures as run 14, then every own check of ``make checks``
                            passing with run 14's figures, in 86 minutes
``make handoff``            90 files in ``build/handoff`` with their MANIFEST, the power
                            reports and the IR maps among them
``make check-handoff-sdc``  every setup and hold figure of both levels, modes and corners
                            within 1 ps of the release run's own sign-off
=========================== ===================================================================

Release 1.0 timed ``func`` and ``shift`` only. Its configurations
(``signoff/ring_stop.toml``, ``signoff/chobe_ring.toml``) now include
``capture``, in which its tile misses hold (run 15).

7. Contents
===========

The hand-off folder holds, for each level, the GDS, LEF abstract, Liberty
views at SS, TT and FF, netlist, SPEF, stand-alone SDC for ``func``,
``shift`` and ``capture`` at each corner and the pin order, and beside them
the sensor site view and the power and IR reports. The integration notes
list every file with the script that makes it, and their section 8 lists
the known limits.
