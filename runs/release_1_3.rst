.. ---------------------------------------------------------------------------
.. release_1_3.rst : sign-off of the four levels for release 1.3
.. ---------------------------------------------------------------------------

==========================================
odu_cae Sign-off of Four Levels, 1.3
==========================================

1. Run
======

Release 1.3 adds ``odu_cae_wide``, the function of metal revision 1 laid
out anew on the updated kit in a die twice as wide as it is tall, with a
generic spare reserve (``runs/wide_derivative.rst``). The three levels of
release 1.2 are rebuilt from the same inputs through the flow library,
which now keeps each block's settings and floorplan apart and finds its
objects by query.

``make -j2 signoff SIGNOFF_ARGS=--record`` ran with 8 threads a chain from
a clean checkout of commit ``cbca37f``. The tall chain (synthesis, layout
with the spare cells, the own checks, the views, the updated kit, the
kit-update ECO, the patched RTL, the metal ECO and the sign-off of the
three tall levels) and the wide chain (synthesis on the updated kit,
layout, the own checks, the views and its sign-off) ran side by side. The
tall chain ended after 58 minutes with its three sign-offs OPEN. The wide
sign-off was killed for memory while the ECO level's sign-off ran beside
it, so ``make`` ended with exit status 2. ``make signoff-wide
SIGNOFF_ARGS=--record`` then ran alone on the same checkout and build,
remade nothing, and ended with exit status 0 in 17 minutes. The Makefile
of the later commit ``55d2e92`` makes each sign-off run wait for a lock,
so that the chains' flows still go side by side but no two sign-offs do.

A second ``make -j2 signoff``, without ``--record``, then ran from a clean
checkout of commit ``fca9634``, which holds that Makefile and the bench of
section 6. It built all four levels and signed each off one at a time,
and ended with exit status 0 in 62 minutes. Its placed and routed DEFs of
the frozen design, the ECO, metal revision 1 and the wide derivative are
byte for byte those of the first run, every level ended SIGNOFF OPEN on
DRC alone, and each record check passed on the rows of
``runs/signoff.csv``.

Each level's ``signoff run ... --release`` then ran on the same checkout
and build, one at a time, in 14 to 26 minutes each. CI (``.ci/run`` with
an empty home) ran on a clean checkout of commit ``f322f12``, which holds
the bench of section 6 and the unit benches in CI, and passed 20 of 20
steps in 491 s. The verdicts are given in the following table.

======================================= =====================================
Run                                     Verdict
======================================= =====================================
odu_cae, ``make signoff``               SIGNOFF OPEN: 27 passed, drc open
odu_cae, ``--release``                  SIGNOFF FAIL: 28 passed, drc fails
odu_cae_eco, ``make signoff``           SIGNOFF OPEN: 28 passed, drc open
odu_cae_eco, ``--release``              SIGNOFF FAIL: 29 passed, drc fails
odu_cae_metal, ``make signoff``         SIGNOFF OPEN: 28 passed, drc open
odu_cae_metal, ``--release``            SIGNOFF FAIL: 29 passed, drc fails
odu_cae_wide, ``make signoff-wide``     SIGNOFF OPEN: 27 passed, drc open
odu_cae_wide, ``--release``             SIGNOFF FAIL: 28 passed, drc fails
======================================= =====================================

A release run fails on any open item, so each ``--release`` run fails on
the DRC rule M4.S.2 that stands open on its 'tool:' row (section 7), and
on nothing else. Their record checks found the figures of
``runs/signoff.csv`` that the runs had written. The last lines of the
runs read::

    SIGNOFF OPEN odu_cae (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL odu_cae (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN odu_cae_eco (not signed off): 28 passed; open: drc; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL odu_cae_eco (not signed off): 29 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN odu_cae_metal (not signed off): 28 passed; open: drc; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL odu_cae_metal (not signed off): 29 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN odu_cae_wide (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL odu_cae_wide (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults

The second run's verdicts each passed one more check than the first's,
the record check, which a ``--record`` run does not judge::

    SIGNOFF OPEN odu_cae (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN odu_cae_wide (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN odu_cae_eco (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN odu_cae_metal (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, levels, faults

2. Three Levels of Release 1.2
==============================

The tall levels rebuilt to the layouts of release 1.2. The placed DEF of
the frozen design has the sha256 ``a0ab4860d525...`` of release 1.2, and
the ``--record`` runs of the three tall levels left every one of their
rows in ``runs/signoff.csv`` unchanged, so each recorded figure equals
release 1.2's. The routed DEF of the frozen design was also the same in
a second build of the same flow files. The only change to
``runs/signoff.csv`` is the 22 new rows of ``odu_cae_wide``.

3. Figures
==========

The sign-off figures of the four levels are given in the following
table. Those of the three tall levels are those of release 1.2.

================================ ============= ============= ============= =============
Figure                           Frozen        ECO           Metal         Wide
================================ ============= ============= ============= =============
Kit                              installed     updated       updated       updated
Synthesized cells                43,060        43,060        43,039        43,068
Counted cells, routed            51,836        51,836        51,836        53,494
Spare cells                      1,052         1,052         1,052         1,037
Setup slack at SS                +32.7 ps      +20.7 ps      +20.9 ps      +42.2 ps
Setup slack at TT, FF            +185.4,       +180.0,       +162.6,       +173.2,
                                 +231.8 ps     +230.1 ps     +216.8 ps     +216.1 ps
Hold slack at SS, TT, FF         +28.4, +16.1, +27.3, +15.4, +27.3, +15.4, +25.7, +18.2,
                                 +8.2 ps       +8.1 ps       +8.1 ps       +9.8 ps
Utilization, routed              56.93%        56.93%        56.93%        57.02%
Power at TT, workload            53.18 mW      53.21 mW      53.22 mW      53.62 mW
IR drop, worse rail              1.81%         1.81%         1.81%         1.89%
Signal wire                      486.0 mm      485.9 mm      492.6 mm      549.0 mm
Coverage, lines and branches     99.8%, 99.6%  99.8%, 99.6%  99.8%, 99.6%  99.8%, 99.6%
Mutants caught, all and control  29 of 30,     29 of 30,     29 of 30,     29 of 30,
                                 20 of 20      20 of 20      20 of 20      20 of 20
Sweep, largest                   983 cycles    983 cycles    983 cycles    983 cycles
Backward response                5 cycles      5 cycles      5 cycles      5 cycles
DRC M4.S.2 marker edges drawn    18            18            18            142
================================ ============= ============= ============= =============

The wide derivative's coverage and mutant figures equal those of metal
revision 1, whose RTL and bench it shares, and its equivalence check
proved its routed netlist equal to its synthesis of the patched RTL. Its
setup at SS is 9.5 ps better than the tall frozen design's.

4. Own Checks
=============

The project's own checks of the run are listed in the following table.

================================= ============================================
Check                             Result
================================= ============================================
Floorplan and scan targets        tall: start 53.36%, placed 55.25%, 13 and
                                  23 passed; wide: start 52.93%, placed
                                  55.02%, 13 and 23 passed
Scan shift                        9 chains at each level, 3,188 shift cycles
                                  tall and 3,160 wide
Four-state runs                   base RTL and netlist, patched RTL, metal
                                  netlist and wide netlist passed
Testbench runs in the simulator   12 of 12 on the base and the patched RTL
Layout targets                    SLVT 2.8% tall and 6.9% wide, backward
                                  response 5 cycles, sweep 983 cycles
SRAM spacing, four GDS            no routed M4 within 40 nm of an abstract
                                  or under 44 nm wide at one, 284 gaps and
                                  11 bare pins at each
Banned cells                      none at the ECO, metal and wide levels
Views, four levels                12 of 12 read back at each level, no
                                  interface beyond its budget
================================= ============================================

5. Faulty Inputs
================

After the run, the faulty inputs of the project's own checks and of the
bench were run on the same checkout and build, and each failed as it
must, as listed in the following table.

=============================== ==============================================
Target                          Failure
=============================== ==============================================
``scan-shift-fails``            chains 0 and 1 fail
``four-state-fails``            an unknown command valid
``check-targets-fails``         SLVT share fails alone
``check-sram-spacing-fails``    the moved wire and the narrowed wire alone
``cmd-port-bench-fails``        ``push_ready`` with the entries full
``check-eco-fails``             the banned cell, the SRAM and the port fail
``views-fails``                 the six planted faults fail
``check-floorplan-fails``       orientation, keep-out, pin side, chain 3 and
                                chain cover fail, as planted
``check-floorplan-fails-wide``  the same five on the wide database
``check-banned-wide-fails``     the banned cell fails alone
``spares-fails``                the spare stage refuses a banned kind and a
                                reserve without flops
``bench-bei-fails``             consume, lane, saturation and conflicts
                                faults fail their runs as aimed
``bench-reset-fails``           history, APB bypass and core bypass faults
                                fail their runs as aimed
``bench-intake-fails``          depth, shaper, limiter and requester faults
                                fail their runs as aimed
``bench-old-scheduler-fails``   the hold run fails on the release 1.0
                                scheduler
``bench-list-peak-fails``       no_clear, lost_append, one_stage and old_id
                                fail the hold run as aimed
=============================== ==============================================

The bench's fault targets were run again on the bench of the final commit
of the release (section 6), with ``bench-mutant-fails``,
``handshake-bench-fails`` and ``bank-port-bench-fails`` added, and each
failed as aimed.


6. Bench After the Run
======================

The seeded mutant draws (``runs/mutant_draws.rst``) led to checks aimed at
their survivors in the top-level bench and to two unit benches, which
landed after commit ``cbca37f``. The sign-off's function checks were run
again with the top-level bench of commit ``cba18be``, which is that of
the release's final commit, on the release build, by ``signoff run CONFIG
--only bench,gatesim,coverage,mutants`` with its own output folder for
each level. Their results are given in the following table.

================================ ============= ============= ============= =============
Figure                           Frozen        ECO           Metal         Wide
================================ ============= ============= ============= =============
Bench and gate-level runs        pass          pass          pass          pass
Coverage, lines and branches     99.8%, 99.6%  99.8%, 99.6%  99.8%, 99.6%  99.8%, 99.6%
Mutants caught, all and control  29 of 30,     29 of 30,     29 of 30,     29 of 30,
                                 20 of 20      20 of 20      20 of 20      20 of 20
Longest run                      277,044       277,044       280,197       280,197
                                 cycles        cycles        cycles        cycles
Workload run                     100,925       100,925       101,009       101,009
                                 cycles        cycles        cycles        cycles
Sweep, largest                   983 cycles    983 cycles    983 cycles    983 cycles
================================ ============= ============= ============= =============

The longest run is the ecc run, which grew by its new phases. The
workload run, which gives the activity for power, is unchanged, so the
power figures of section 3 stand. The survivor of the default draw is the
command FIFO's ``push_ready`` at every level, as before.

7. Open Items
==============

DRC rule M4.S.2 is open at each level on its 'tool:' row, which was tried
again in this run. Its markers in the windows drawn lie in the 24 nm gaps
between a pin and a supply bar of the kit's fakeram abstracts, 18 edges
at each tall level and 142 at the wide one, and the own check passed over
the whole die at each level (``runs/drc_m4s2.rst``, section 8). The rule
M4.W.5 row stands for the 11 bare pins of the event queue's abstract,
which the default windows did not reach at any level, so the sign-off
notes that nothing failed under it. The pins are not mended, so the row
stays.

The mutant check catches 29 of 30 at each level on its default draw. The
survivor is the command FIFO's ``push_ready`` tied high, which no port of
the top can show. The draws of seeds 11 and 23 are recorded in
``runs/mutant_draws.rst``. The bench changes that followed them landed
after the commit of this run, so the figures of section 3 are those of
the release 1.2 bench, and section 6 gives those of the final bench. The
three survivors of the seeded draws that remain are caught only by unit
benches, which the sign-off does not count.
