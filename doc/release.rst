.. ---------------------------------------------------------------
.. release.rst  Release notes of chobe-ring
.. ---------------------------------------------------------------

=======================
chobe-ring release 1.0
=======================

Release 1.0 of chobe-ring is commit 719f6e9, tagged ``v1.0``. It holds the
RTL frozen at commit 57244f5, the testbench of commit 7edd267, the layout
flow of both levels and the hand-off targets. Its figures are those of
run 14, which the README's table lists.

1. Release run
==============

The release was built from a clean checkout of commit 719f6e9 with an empty
HOME. The steps and their results are listed below.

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

2. Contents
===========

The hand-off folder holds, for each level, the GDS, LEF abstract, Liberty
views at SS, TT and FF, netlist, SPEF, stand-alone SDC for ``func`` and
``shift`` at each corner and the pin order, and beside them the sensor site
view and the power and IR reports. The integration notes list every file
with the script that makes it, and their section 8 lists the known limits.
