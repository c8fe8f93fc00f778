.. ---------------------------------------------------------------------------
.. release_1_4.rst : sign-off of the four levels for release 1.4
.. ---------------------------------------------------------------------------

==========================================
odu_cae Sign-off of Four Levels, 1.4
==========================================

1. Run
======

Release 1.4 recovers the power of ``odu_cae_wide`` with the power patch
``wide/rtl.patch`` on metal revision 1's RTL (specification, section 11;
``runs/power_recovery.rst``). The three tall levels are built from the
same inputs as at release 1.3.

``make -j2 signoff SIGNOFF_ARGS=--record`` ran with 8 threads from a clean
checkout of commit ``4379458``, beside the project's folder so that the
sign-off finds its locked files, with ``build/`` linked to a cache
folder of its own. The tall chain and the wide chain ran side by side and
their four sign-offs one at a time under the lock. It ended with exit
status 0 in 55 minutes. The only change that the ``--record`` runs made to
``runs/signoff.csv`` is in the rows of ``odu_cae_wide``: power, setup and
hold, areas of the resized outline, cells, wire and endpoints, and the
new ``logic_power_mw`` row. That file landed as commit ``ae91b50``.

Each level's ``signoff run ... --release`` then ran on the same checkout,
brought to ``ae91b50``, and the same build, one at a time, in 12 to 15
minutes each. The verdicts are given in the following table.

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
DRC rule M4.S.2, which stands open on its 'tool:' row (section 6), and on
nothing else. Each passed its record check against the rows of
``runs/signoff.csv``, and the wide derivative's passed both power goals.
The last lines of the runs read::

    SIGNOFF OPEN odu_cae (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL odu_cae (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN odu_cae_eco (not signed off): 28 passed; open: drc; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL odu_cae_eco (not signed off): 29 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN odu_cae_metal (not signed off): 28 passed; open: drc; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL odu_cae_metal (not signed off): 29 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN odu_cae_wide (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL odu_cae_wide (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults

Some of the check groups of the wide derivative's ``--release`` run,
from its log::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 138 s
    PASS  coverage     3 of 3 items passed, 155 s
    PASS  slack        36 of 36 items passed, 189 s
    PASS  power        4 of 4 items passed, 528 s
    FAIL  drc          3 of 4 items passed, 608 s
            fail rule/M4.S.2: 128 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
            note: nothing fails under the pending row odu_cae*:drc:rule/M4.W.5 ...
    PASS  ir           2 of 2 items passed, 642 s
    PASS  mutants      2 of 2 items passed, 723 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s

2. Three Tall Levels
====================

The tall levels rebuilt to the layouts of release 1.3. To compare them
byte for byte, the tall chain of release 1.3's commit ``cbca37f`` (``make
gds``, ``eco-before eco-gds``, ``metal-synth metal-gds``) was built again
in a folder of its own with 8 threads. The DEFs of the two builds are
equal, as listed in the following table. The GDS files of each level are
of equal length and differ only in the dates of their library and cell
header records, which KLayout writes at each merge.

============================== ======================= ==============
Layout                         sha256 of both builds   GDS
============================== ======================= ==============
Frozen, placed DEF             ``a0ab4860d52569cc...`` none at placement
Frozen, routed DEF             ``a3f3087d1a3949fc...`` dates only
ECO, routed DEF                ``22189c39605384e8...`` dates only
Metal revision 1, DEF          ``953e1fe06ad17c07...`` dates only
============================== ======================= ==============

The ``--record`` runs of the three tall levels left every one of their
rows in ``runs/signoff.csv`` unchanged, so each recorded figure equals
release 1.3's, which equal release 1.2's.

3. Figures
==========

The sign-off figures of the four levels are given in the following
table. Those of the three tall levels are those of release 1.3.

================================ ============= ============= ============= =============
Figure                           Frozen        ECO           Metal         Wide
================================ ============= ============= ============= =============
Kit                              installed     updated       updated       updated
Die, um                          111.24 x      same          same          220.86 x
                                 222.48                                    110.43
Synthesized cells                43,060        43,060        43,039        39,197
Counted cells, routed            51,836        51,836        51,836        49,476
Setup slack at SS                +32.7 ps      +20.7 ps      +20.9 ps      +55.4 ps
Setup slack at TT, FF            +185.4,       +180.0,       +162.6,       +177.0,
                                 +231.8 ps     +230.1 ps     +216.8 ps     +223.8 ps
Hold slack at SS, TT, FF         +28.4, +16.1, +27.3, +15.4, +27.3, +15.4, +26.4, +16.0,
                                 +8.2 ps       +8.1 ps       +8.1 ps       +9.0 ps
Utilization, routed              56.93%        56.93%        56.93%        56.94%
Power at TT, workload            53.18 mW      53.21 mW      53.22 mW      27.70 mW
Macro power (specification)      42.19 mW      42.18 mW      42.18 mW      19.42 mW
Logic power                      10.99 mW      11.03 mW      11.04 mW      8.28 mW
IR drop, worse rail              1.81%         1.81%         1.81%         0.91%
Signal wire                      486.0 mm      485.9 mm      492.6 mm      543.1 mm
Coverage, lines and branches     99.8%, 99.6%  99.8%, 99.6%  99.8%, 99.6%  99.8%, 99.6%
Mutants caught, all and control  29 of 30,     29 of 30,     29 of 30,     28 of 30,
                                 20 of 20      20 of 20      20 of 20      20 of 20
Sweep, largest                   983 cycles    983 cycles    983 cycles    983 cycles
Backward response                5 cycles      5 cycles      5 cycles      5 cycles
DRC M4.S.2 marker edges drawn    18            18            18            128
================================ ============= ============= ============= =============

The wide derivative meets both power goals, 27.70 mW against 38.0 and
8.28 mW of logic against 9.0, and every other target of release 1.3, on
a die re-sized for 53% at the start of placement (52.83%), as section 11
of the specification allows. Its figures equal those of trial 5 of the
power record, built from commit ``2d82bfc``, and its layout picture drawn
from this build is byte for byte the one in ``runs/``.

The default mutant draw of the wide derivative catches 28 of 30 against
29 of 30 at release 1.3. The survivors are the command FIFO's
``push_ready`` tied high, as at every level, and counter 8's clock gate
held open, which changes power and no value at any port. The unit bench
of the counter gates catches the second (section 4); the sign-off counts
only benches of the top.

4. Own Checks
=============

The project's own checks of the run are listed in the following table.

================================= ============================================
Check                             Result
================================= ============================================
Floorplan and scan targets        13 and 23 passed at each block
Scan shift                        9 chains at each level, 3,188 shift cycles
                                  tall and 3,162 wide
Four-state runs                   base RTL and netlist, patched RTL, metal
                                  netlist, wide RTL and wide netlist passed
Testbench runs in the simulator   12 of 12 on the base, patched and wide RTL
Layout targets                    SLVT 2.8% tall and 5.8% wide, backward
                                  response 5 cycles, sweep 983 cycles
SRAM spacing, four GDS            no routed M4 within 40 nm of an abstract
                                  or under 44 nm wide at one
Banned cells                      none at the ECO, metal and wide levels
Clock gates of the wide netlist   136 RTL, 12 SRAM and 413 inferred gates,
                                  each test enable on ``scan_en``
SRAM gate unit bench              seed 1, 5,508 cycles, 313 with ``scan_en``
                                  high
Counter gate unit bench           seed 1, 6,440 cycles, 388 with ``scan_en``
                                  high, 20 resets in traffic
Hold buffers, wide                3,334, of which 1,467 from a flop to an
                                  SRAM pin
Views, four levels                12 of 12 read back at each level, no
                                  interface beyond its budget
================================= ============================================

5. Faulty Inputs
================

After the run, the faulty inputs of the project's checks and of the bench
were run on the same checkout and build, and each target ended with exit
status 0, which it gives only when each of its faulty inputs failed as
aimed: ``counter-gate-bench-fails``, ``sram-gate-bench-fails``,
``check-gates-wide-fails``, ``check-banned-wide-fails``,
``check-floorplan-fails-wide``, ``scan-shift-fails``,
``four-state-fails``, ``check-targets-fails``,
``check-sram-spacing-fails``, ``check-eco-fails``, ``views-fails``,
``cmd-port-bench-fails``, ``handshake-bench-fails``,
``bank-port-bench-fails``, ``bench-bei-fails``, ``bench-reset-fails``,
``bench-intake-fails``, ``bench-old-scheduler-fails``,
``bench-list-peak-fails`` and ``bench-mutant-fails``.

The first of these were started with ``THREADS=4``. The thread count is
part of each layout stage's digest, so ``check-floorplan-fails`` redid the
tall block's stages up to placement in the release build with 4 threads
before it was stopped. The placed DEF came out byte for byte as before,
and no later stage was redone, so the routed databases and GDS that the
``--release`` runs read are those of the ``make signoff`` run. After the
``--release`` runs, ``check-floorplan-fails`` and ``spares-fails`` ran to
the end with 8 threads on the same build, and both ended with exit status
0: the five planted floorplan faults failed, and the spare stage refused
a banned kind and a reserve without flops. The placed DEF was again
``a0ab4860d525...``.

6. Open Items
=============

DRC rule M4.S.2 is open at each level on its 'tool:' row, which was tried
again in this run. Its markers in the windows drawn lie in the 24 nm gaps
between a pin and a supply bar of the kit's fakeram abstracts, 18 edges
at each tall level and 128 at the wide one, and the own check passed over
the whole die at each level (``runs/drc_m4s2.rst``). The rule M4.W.5 row
stands for the 11 bare pins of the event queue's abstract, which the
default windows did not reach at any level. The pins are not mended, so
the row stays.

The wide derivative's default mutant draw is one below release 1.3's, for
the reason of section 3. The other open items are listed in the README.

7. Notes Moved from the README
==============================

The wide derivative's routed layout is shown below with the routing left
out, as ``make wide-picture`` draws it from the build of this run
(section 3).

.. image:: odu_cae_wide_layout.png

The synthesized cells of metal revision 1 are those of the patched RTL,
the reference of its equivalence check, and its layout is the ECO's base
layout with 291 spares put to use. The wide derivative synthesizes metal
revision 1's RTL with the power patch on the updated kit, whose banned
cells are dont_use, so its count differs. Its setup margin is compared
with the frozen design's in ``runs/wide_derivative.rst``, section 4.

The release aimed at mutant figures at or above release 1.3's. The wide
derivative misses that aim by one mutant, counter 8's clock gate held
open (section 3), which only the counter gate unit bench can see. The
first draws of seeds 11 and 23 on this RTL catch 29 and 28 of 30, and 20
of 20, with survivors C, K and L of ``runs/mutant_draws.rst``, section 7.

The wide derivative's hold at FF is +9.0 ps, thin as in the tall levels.
Its power feed points assume two rows of eight 16 um bumps, which the
chip's bump plan must confirm (``runs/wide_derivative.rst``, section 6).

CI (``.ci/run`` with an empty home) passed 29 of 29 steps in 465 s on a
clean clone of commit ``bf8361d``. Its steps are the function checks, the
three unit benches with their faulty inputs, the flow through scan
stitching with its checks, the equivalence of that netlist with the RTL
and the early sign-off of the three tall levels. Beside them run the wide
derivative's function checks, its SRAM and counter gate unit benches with
their faulty inputs, its flow through scan stitching, its floorplan and
gate checks, the equivalence of its netlist with its own RTL and its
early sign-off.
