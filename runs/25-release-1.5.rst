.. ---------------------------------------------------------------
.. 25-release-1.5.rst  Release 1.5 from a clean clone
.. ---------------------------------------------------------------

=====================================
Run 25: release 1.5 from a clean clone
=====================================

A clean clone of commit c96b30a at ``/work/rel15``, run with ``env -i`` and
only ``PATH``, ``HOME`` (empty) and ``PYTHON_EXE`` set, ran ``make layout``
in 16 minutes. The final netlists, DEFs and SPEFs of both levels and the
tile's LEF and Liberty views came out byte-identical to those of the
working build, that is run 22's tile and run 24's top. The top's ECO
extraction differs only in its time stamp.

1. Checks and sign-off
======================

The clone ran ``make -k checks`` (40 minutes) and, beside it, ``make
signoff-ring_stop`` with the release bars (35 minutes). The tile's rows of
``runs/signoff.csv`` are release 1.4's, since the tile is unchanged, and its
record check passed on them.

.. code-block:: text

   SIGNOFF PASS ring_stop: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``make checks`` failed on the two items listed in ``signoff/pending``:

.. code-block:: text

   FAIL check-hold-cells ring_stop: 2999 hold cells, over 2455
   FAIL check-skew shift SS: 72.9 ps, over 70 ps
   FAIL check-skew capture SS: 72.9 ps, over 70 ps
   PASS check-skew func SS: 68.2 ps
   PASS check-pin-offset SS: 111.4 to 172.4 ps inside the budget of 105.0 to 179.9 ps in the tile's frame
   PASS check-pin-offset TT: 80.4 to 122.4 ps inside the budget of 73.6 to 129.4 ps in the tile's frame
   PASS check-pin-offset FF: 61.2 to 97.1 ps inside the budget of 58.0 to 106.3 ps in the tile's frame
   PASS check-flat-timing func setup SS: worst slack 18.9 ps, at least 15 ps
   PASS check-flat-timing func hold FF: worst slack 15.5 ps, at least 15 ps
   PASS check-flat-timing shift hold FF: worst slack 11.6 ps, at least 10 ps
   PASS check-hold-cells chobe_ring: 485 hold cells, at most 779

The power check gave 73.27 mW at full load for all levels and 7.98 mW for
one tile, with idle at 12.0% and 12.6% and quarter load at 37.5% and
38.0%. The SLVT shares are 0.50% (tile) and 0.63% (all levels).

The clone was then moved to commit 0724067, which adds the top's rows of
the record from the working build's ``--record`` run of the same layout,
and ran ``python3 flow/bump_sources.py --check`` and the top's sign-off with
the release bars (34 minutes):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2047 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS chobe_ring: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's setup at SS is +22.4 ps and its hold at FF +15.5 ps in every
mode, against goals of 20 and 15 ps. The mutants check caught 30 of 30 and
19 of 20 (mutant 95), and coverage is 100% of lines and 99.10% of
branches. The sign-off noted that the bench's runs took 54 s together,
over the 40 s that its function checks ask for.

2. Hand-off
===========

At the same commit the clone ran ``make -k handoff`` (72 minutes). It read
every LEF and Liberty view of both levels back in the three modes, passed
the view check on all 18 views (worst 3.01 ps at the tile against 4.0 ps,
4.50 ps at the top against 6.0 ps, links within 6.0 ps of flat at SS, TT
and FF), reproduced every sign-off setup and hold figure of both levels in
the three modes at SS and FF within 1 ps from the stand-alone SDC, passed
the pin offset and link minimum checks, wrote the power reports and drop
maps, and assembled 106 files in ``build/handoff``.

3. What was not run
===================

The tile was not laid out again, and its sign-off figures are those of run
23. ``make signoff`` was run as its steps, as in run 23, with the clone
moved between them to the commit that holds the top's record rows.
