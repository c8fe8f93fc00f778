.. ---------------------------------------------------------------------------
.. release_1_5.rst : sign-off of the five levels for release 1.5
.. ---------------------------------------------------------------------------

==========================================
odu_cae Sign-off of Five Levels, 1.5
==========================================

1. Run
======

Release 1.5 adds ``odu_cae_wide_metal``, metal revision 2 of the wide
derivative, which forces AIS from bit 23 of the provisioning word and
reads ID 0x0CAE0102, made in metal alone on the wide derivative's routed
layout (``runs/wide_metal_eco.rst``). ``make -j2 signoff
SIGNOFF_ARGS=--record`` ran with 8 threads from a clean checkout of commit
``4d35a0f`` and ended with exit status 0 in 76 minutes. The tall chain
built the frozen design, the kit-update ECO and metal revision 1, and
beside it the wide chain built the wide derivative and then metal
revision 2 on its routed database, each level with its own checks, views
and sign-off. Each level's ``signoff run ... --release`` then ran on the
same build. The verdicts are given in the following table.

======================================= =====================================
Run                                     Verdict
======================================= =====================================
odu_cae, ``make signoff``               SIGNOFF OPEN: 27 passed, drc open
odu_cae, ``--release``                  SIGNOFF FAIL: 28 passed, drc fails
odu_cae_eco, ``make signoff``           SIGNOFF OPEN: 28 passed, drc open
odu_cae_eco, ``--release``              SIGNOFF FAIL: 29 passed, drc fails
odu_cae_metal, ``make signoff``         SIGNOFF OPEN: 28 passed, drc open
odu_cae_metal, ``--release``            SIGNOFF FAIL: 29 passed, drc fails
odu_cae_wide, ``make signoff``          SIGNOFF OPEN: 27 passed, drc open
odu_cae_wide, ``--release``             SIGNOFF FAIL: 28 passed, drc fails
odu_cae_wide_metal, ``make signoff``    SIGNOFF OPEN: 28 passed, drc open
odu_cae_wide_metal, ``--release``       SIGNOFF FAIL: 29 passed, drc fails
======================================= =====================================

Each ``--release`` run fails on the DRC rule M4.S.2 inside the kit's SRAM
abstracts, which stands open on its 'tool:' row at every level
(``runs/drc_m4s2.rst``), and on nothing else. Their record checks found
the figures of ``runs/signoff.csv`` (23 to 25 of each level) and their
goals passed. The last lines of the runs of the new level read::

    SIGNOFF OPEN odu_cae_wide_metal (not signed off): 28 passed; open: drc; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL odu_cae_wide_metal (not signed off): 29 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults

2. The Four Released Levels
===========================

The placed and routed DEFs of the frozen design and the wide derivative,
the kit-update ECO's DEF and metal revision 1's DEF are byte for byte
those of release 1.4's build of commit ``4379458``. Metal revision 1's
stage ran again, since its script and the spare synthesis script now
serve metal revision 2 as well, and its patch netlist and DEF came out
unchanged. The GDS files have the same sizes as release 1.4's and differ
in 2,104 to 2,256 bytes each. Release 1.4 found such differences to be
the files' date records, and that was not checked again here. The
``--record`` run rewrote no row of the four released levels in
``runs/signoff.csv`` and added the 23 rows of the new level (commit
``b44fb03``).

3. Metal Revision 2
===================

The figures of ``odu_cae_wide_metal`` are given in the following table,
from its sign-off run and the project's checks in the same build.

================================== ===========================================
Item                               Result
================================== ===========================================
Setup at SS, 5% OCV                +49.2 ps (lane 1's position register to
                                   its force AIS flop)
Hold at SS, TT, FF                 +26.4, +16.0, +9.0 ps
Power at TT, workload (estimate)   27.75 mW, logic 8.33 mW (goals 38.0, 9.0)
Static IR drop (estimate)          0.85% VDD, 0.91% VSS
SLVT share                         5.8% of 49,476 cells
Sweep, backward response           983 cycles, 5 cycles
Synthesized cells                  39,435 (39,402 buffers and ties aside)
Frozen base layers                 base layers, pins, pin order and outline
                                   unchanged against the wide derivative
Equivalence                        sign-off equiv and rtl pass; ECO netlist
                                   EQUIVALENT to the patched RTL
DRC, LVS                           M4.S.2 open ('tool:'), LVS clean
Coverage                           99.8% of lines, 99.6% of branches
Mutants                            28 of 30, control 20 of 20
Spares                             92 used, 736 left, 0 cells added, moved
                                   or removed
================================== ===========================================

The power figures rest on the typical Liberty of the kit's SRAM abstracts
and on the specification's macro power, and are estimates.

4. Own Checks and Faulty Inputs
===============================

The project's checks of every level ran in ``make signoff`` and passed.
At the new level these were ``make checks-wide-metal`` (scan shift of 9
chains in 3,162 shift cycles, four-state runs of the patched RTL and the
ECO netlist, the layout targets, SRAM spacing, the ECO check against the
wide derivative's DEF and the gate structure), ``make
equivalence-wide-metal-eco`` and ``make views-wide-metal`` (12 views read
back, 0 port budgets exceeded). After the release runs every faulty-input
target ran on the same build with the default 8 threads and failed as
aimed, ``checks-wide-metal-fails`` and ``net-functions-fails`` among
them (``doc/checks.rst``, section 12). The DEFs of all five levels had
the same checksums after these targets as before them.

5. CI
=====

CI (``.ci/run`` with an empty home) passed 32 of 32 steps in 613 s on a
clean clone of commit ``21ebbb6``, which holds the release's code and
records, with the new level's function checks (design, bench, coverage
and mutants) and its early run on the wide derivative's placed DEF. An
earlier CI run on commit ``f3631c1``, before the bench's last change,
passed 32 of 32 in 729 s.

6. Failed or Unchecked
======================

Every level stays SIGNOFF OPEN on the 'tool:' row of M4.S.2, so none is
signed off. The GDS files were not compared byte for byte with release
1.4's beyond their sizes. The other open items are listed in the README.
