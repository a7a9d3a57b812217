.. ==========================================================================
.. r17_release.rst
.. Run record: both levels from an empty build folder in one make command
.. ==========================================================================

=====================================================================
R17: both levels from an empty build folder, SIGNOFF PASS at both
=====================================================================

Both levels were rebuilt from an empty build folder by one command,
``make -j5 signoff COPY_VIEWS=1 RECORD_LEVELS=tulle_rdr
RELEASE_LEVELS=rdr_tile``, started on commit ``dd26b7a`` (tile stages
at 4 threads, top stages at 12). The top's eco stage was changed and
committed (``806df7f``) while the top was routing, before the make
command reached the eco's content stamp, so the eco and every later
stage ran on ``806df7f``; ``0c232b9`` removed two pending rows before
the top's sign-off read them. The make command itself ended in error on
its last line only: its test of the verdicts wanted the verdict at the
end of the line, which the sign-off command's verdict line is not. That
test is mended in ``mk/signoff.mk``; on this run's files the mended
test passes and it fails on a verdict line that reads SIGNOFF FAIL.

1. Changes since R16
====================

- Far registers and the port capture hold margin (``31bce51``, R16
  record section 5).
- Eco by sign-off's port reference (``flow/tulle_rdr/eco.tcl``):
  sign-off times one corner a session and counts the port budgets from
  the register nearest that corner's mean clock arrival; the eco's
  session holds SS and FF and took another register, whose late SS
  arrival lies 14.0 ps before sign-off's. On R17's layout finished in a
  scratch folder with R16's eco, sign-off read -5.0 ps of setup at SS
  on three mask inputs (``msk_data[8]`` to ``u_parser.msk_data_pin[8]``)
  where the flow read +9.0 ps. The eco now finds sign-off's register at
  SS and FF and moves each port path's slack by the offsets of its
  early and late clock arrivals (this run: 12.6 and 14.0 ps at SS, 7.7
  and 9.5 ps at FF). A first trial with ``find_timing_paths -from`` and
  ``-to`` searches between swaps read -2382.5 ps as the session's worst
  setup slack where its path report read +6.3 ps; the searches now name
  neither. Swaps skip the reference register's clock path.
- ``COPY_VIEWS=1`` copies the built views into ``views/`` before the
  top's sign-off, so that such a run is one make command.

2. Stages
=========

The tile's stages and views came out equal, byte for byte, to the
committed ones. The top's stages reproduced R17's scratch folder
(placement, tree and routed databases equal by checksum). Flow figures
(SS setup, SS and FF hold, ps; ``runs/r17/flow_timing.txt``): tree
after repair +3.2, +10.6, +5.3; repair on global routing -7.4, +17.6,
+6.0 (RSZ-0064 at the 24 ps port capture margin, 76 hold buffers);
detailed route, extracted, -32.5, -0.1, -0.7 (no violation, 68.2
minutes); eco +6.3, +14.7, +2.2, and +3.3 ps of setup at sign-off's
port reference. Five registers farther than 30 um from their leaf
driver moved, one with a driver of its own (``runs/r17/tree_and_hold.txt``).
The routed netlist holds 3,169 hold buffers (``scripts/hold_census.py``:
bus stage 1 1,024, SRAM inputs 824.8, row buffer staging 381.5, gather
data 270, mask stream 254).

3. Sign-off
===========

Tile, with the release bars: SIGNOFF PASS, 29 passed, frozen, macros,
antenna, levels and faults not applicable. Top, with ``--record``:
SIGNOFF PASS, 31 groups passed, frozen, antenna and record not
applicable (``runs/r17/signoff_summary.txt``): setup +3.3 ps, hold
+2.2 ps, power 156.38 mW, drc passed (77 minutes). ``runs/signoff.csv``
holds the run's figures. The committed views of both levels are this
run's. Pictures: ``runs/images/tulle_rdr_routed.png`` and
``runs/images/clock_tree_r17.png``.

4. Own checks
=============

All 24 own checks passed (``runs/r17/own_checks.txt``), flat timing
among them at every corner in both modes (worst hold +2.2 ps at FF,
setup +6.3 ps at SS). The pending list holds no row.

5. Read and not acted on
========================

In OpenROAD sessions loading sign-off's layout, parasitics and Liberty
of one corner with the functional SDC (a probe script outside the
flow, run on the scratch copy of this layout), the worst FF hold slack
by input group read: bus inputs +32.3 ps, mask inputs +14.8 ps, scan
inputs +28.3 ps, ``rst_n`` +16.0 ps. The bus inputs carry two
``HB4xp67`` a bit, so about one of the two may be more than their hold
needs; the hold buffer count stays far above the target of hundreds.
The integration notes' clock figures are still R14's; ``make
integration-figures`` was not run on this layout. The top's hand-off
models still carry no derate in their checks.
