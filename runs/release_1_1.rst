.. ---------------------------------------------------------------------------
.. release_1_1.rst : whole sign-off of both levels for release 1.1
.. ---------------------------------------------------------------------------

========================================
odu_cae Sign-off of Both Levels, 1.1
========================================

1. Run
======

Release 1.1 issues events in order per SRAM (design review D1 and D2),
answers a rule-breaking backward request with an error and nothing else
(R8), and returns at most 8 BEI counts a level (R11). ``make signoff
SIGNOFF_ARGS=--record`` ran with 8 threads from a clean checkout of commit
``4eb987d``, through synthesis, layout, the project's own checks, the
views, the updated kit, the ECO and the sign-off of both levels, one after
the other, in 78 minutes. Each level's ``signoff run ...
--release`` then ran on the same build, the frozen level's beside the ECO
part of ``make signoff`` once the frozen level had written its figures.
CI (``.ci/run`` with an empty home) ran on a second clean checkout of the
same commit and passed 10 of 10 steps. The verdicts are given in the
following table.

======================================= =====================================
Run                                     Verdict
======================================= =====================================
odu_cae, ``make signoff``               SIGNOFF OPEN: 27 passed, drc open
odu_cae, ``--release``                  SIGNOFF FAIL: 28 passed, drc fails
odu_cae_eco, ``make signoff``           SIGNOFF OPEN: 28 passed, drc open
odu_cae_eco, ``--release``              SIGNOFF FAIL: 29 passed, drc fails
======================================= =====================================

``make signoff`` ended with exit status 0. A release run fails
on any open item, so both ``--release`` runs fail on the DRC rule M4.S.2
that stands open on its 'tool:' row (section 5), and on nothing else; their
record checks found the figures of ``runs/signoff.csv`` that the run had
written. The last lines of the four runs read::

    SIGNOFF OPEN odu_cae (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL odu_cae (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN odu_cae_eco (not signed off): 28 passed; open: drc; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL odu_cae_eco (not signed off): 29 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults

The project's own checks of the run are listed in the following table.

================================= ============================================
Check                             Result
================================= ============================================
Floorplan and scan targets        start 13 passed, placed 23 passed,
                                  utilization 53.35% against 52.5 to 53.5
Scan shift, frozen netlist        9 chains passed, 3,140 shift cycles
Scan shift, ECO netlist           9 chains passed
Four-state runs                   RTL and netlist passed, no control output
                                  unknown after reset
Testbench runs in the simulator   12 of 12 passed
Layout targets                    SLVT 2.6%, backward response 5 cycles,
                                  sweep 983 cycles (hold run)
SRAM spacing, frozen and ECO GDS  no routed M4 within 40 nm of an abstract or
                                  under 44 nm wide at one
ECO checks                        5 of 5: no banned cell, macros, ports and
                                  outline unchanged, SLVT 2.4%
Views, frozen and ECO             12 of 12 read back at each level, no
                                  interface beyond its budget
================================= ============================================

2. Figures
==========

The sign-off figures of both levels are compared with those of the
closure run of release 1.0 (``runs/closure_signoff.rst``, commit
``ecbb4d6``) in the following table.

================================ ============= ============= ============= =============
Figure                           1.0 frozen    1.1 frozen    1.0 ECO       1.1 ECO
================================ ============= ============= ============= =============
Synthesized cells                41,108        43,060        41,108        43,060
Counted cells, routed            49,941        51,412        50,072        51,412
Cell area, no fill or taps       8,277.6 um2   8,286 um2     8,288.7 um2   8,286 um2
Starting utilization             52.97%        53.35%        same          same
Setup slack at SS                +44.1 ps      +39.4 ps      +17.2 ps      +11.6 ps
Setup slack at TT, FF            +155.1,       +236.6,       +149.0,       +234.8,
                                 +209.8 ps     +269.5 ps     +207.1 ps     +268.3 ps
Hold slack at SS, TT, FF         +14.4, +6.9,  +27.6, +16.8, +33.6, +19.3, +28.1, +16.7,
                                 +1.6 ps       +9.3 ps       +10.2 ps      +8.4 ps
Hold buffers                     3,347         3,059         +131          +0
SLVT share of cells              5.2%          2.6%          4.8%          2.4%
Power at TT, workload            52.49 mW      53.04 mW      52.52 mW      53.09 mW
IR drop, worse rail              1.84%         1.81%         1.84%         1.81%
Signal wire                      516.2 mm      487.7 mm      516.3 mm      487.7 mm
Coverage, lines and branches     99.8%, 99.5%  99.8%, 99.6%  99.8%, 99.5%  99.8%, 99.6%
Mutants caught, all and control  29 of 30,     29 of 30,     29 of 30,     29 of 30,
                                 20 of 20      20 of 20      20 of 20      20 of 20
RTL check, next states proved    12,003 of     11,776 of     same          same
                                 12,029        11,776
Sweep, largest                   855 cycles    983 cycles    855 cycles    983 cycles
Event wait, largest (hold run)   not run       623 cycles    not run       623 cycles
Backward response                5 cycles      5 cycles      5 cycles      5 cycles
================================ ============= ============= ============= =============

Release 1.1 synthesizes to 1,952 more cells than the closure run of 1.0:
the event lists, less the 16 FIFO entries that the depth of 8 (from 12)
gave back to keep the frozen outline at 53% (``runs/sizing.rst``, section
5). The RTL check figure of release 1.0 comes from a rebuild of its RTL at
4 threads, since the closure run's record does not give it. Setup at SS fell by 4.7 ps on the frozen design, on the same
consume write as before, which now also clamps the returned counts. Hold
at FF rose from +1.6 to +9.3 ps, and hold repair needed 288 fewer
buffers. The RTL check proves every register, since the (64,57) encoder
keeps the block parities that synthesis had regrouped. The sweep of 983
cycles is the new hold run's, which loads 64 backward reads and consumes
on each of a mid SRAM and a state bank with both command holds in one
frame, a heavier frame than any run of release 1.0.

3. Worst Paths
==============

The worst setup path at SS of the frozen design is the consume write of
mid SRAM 0, from ``g_mid[0].u_mid_port.read_code[7]`` through the
decoder, the clamp and subtraction of the returned counts and the encoder
of the change into ``sram_write_data[8]`` (+39.4 ps). The placed design
read -42.4 ps on the same kind of path with ideal clocks, inside the
57 ps of the plan. The new queue's worst path, from the merge register
through the event decode and the free-word encoder into the write word
register, read +20.2 ps in the flow before commit ``bbdbcb4`` found both
next words from registers, and it no longer appears among the worst
paths. After the ECO the worst is the same write from ``read_code[51]`` at +11.6 ps (``runs/eco.rst``).

The worst hold path at FF of the frozen design is the APB write data input
``apb_pwdata[23]`` into ``u_apb_slave.command_target[7]`` (+9.3 ps),
limited by the input's external hold against the APB reference register.

4. Function
===========

The faults of the design review were each shown by a run that fails on
the old design and passes on the new, as listed in the following table.

====== ================================= ======================================= =================================
Item   Run                               Release 1.0 design                      Release 1.1
====== ================================= ======================================= =================================
D1, D2 hold: every word written back,    ``make bench-old-scheduler-fails``:     passes, largest event wait 623
       the intake allowance aimed at     ``intake0_ready low at a load inside    cycles, fewest free places 43,
       bank 0 and mid SRAM 0, 64         the stated intake rate`` at cycle       no ready low, in both
       backward reads and consumes on    87,252, in the first held frame         simulators
       each, both command holds, six
       frames
R8     bei, conflicts phase: breaking    consumes of rule-abiding requests       every response and count checked
       requests 3 cycles after rule-     could be dropped (the bench allowed     exactly, breaking requests
       abiding ones, chains, repeats,    8 unchecked cycles)                     answered with bwd_rsp_err
       HO
R11    bei, saturation phase: counts of  responses returned 9 to 15              8, then the rest over later
       15 carried over frames on HO,                                             frames
       MO and LO
====== ================================= ======================================= =================================

The bank issue model (``make model``) holds per-SRAM issue with the held
words, the window and the consume, and its fault version with one list
for both SRAMs fails on an event for a free SRAM held back. The rule-
breaking and saturation items of release 1.0 were read from its
specification; only the hold run was run on its RTL.

5. Open Items
=============

DRC rule M4.S.2 is open at both levels on its 'tool:' row, which was tried
again in this run: its 20 markers in the windows drawn lie in the 24 nm
gaps between a pin and a supply bar of the kit's fakeram abstracts
(``runs/drc_m4s2.rst``), and the own check passed over the whole die. The
rule M4.W.5 row stands for the bare pins of the event queue's abstract,
which the windows did not reach, so sign-off notes that nothing failed
under it. The fault is not mended, so the rows stay.

The mutant check catches 29 of 30. The survivor is the command FIFO's
``push_ready`` tied high, which no port of the top can show, as the credit
proof shows. Two survivors that appeared on the new RTL were caught by new
phases of the bei run before this run.

The hold run's wait figure is a lower bound of the largest wait, read
from ``EVENTS_APPLIED`` over APB with about 100 cycles of resolution, and
half of its backward reads return counts. The release 1.0 scheduler fails
it on ``intakeN_ready`` by about 4 events.

6. Faulty Inputs
================

After the run, the faulty inputs of the project's own checks and of the
bench were run on the same checkout and build, and each failed as it
must, as listed in the following table.

=============================== ==============================================
Target                          Failure
=============================== ==============================================
``scan-shift-fails``            chains 0 and 1 fail, ``scan_out[1]`` shows
                                ``scan_in[0]`` after 1,025 cycles
``four-state-fails``            40 unknown values, first ``cmd0_valid`` at
                                cycle 33
``check-targets-fails``         SLVT share 29.0% fails alone
``check-sram-spacing-fails``    one spacing and one width violation, the two
                                planted faults alone
``check-eco-fails``             the banned cell, the SRAM and the port fail
``views-fails``                 the six planted view faults fail
``bench-old-scheduler-fails``   the hold run on the release 1.0 RTL:
                                ``intake0_ready low at a load inside the
                                stated intake rate`` at cycle 87,252
``bench-intake-fails``          FIFOs of 9 and 7 entries fail the capacity
                                check in init (75 and 73 events against 74),
                                and the bench's own load checks fail on the
                                faulty shaper, limiter and backward requester
=============================== ==============================================

``bench-bei-fails`` and ``bench-reset-fails`` were run on the same RTL and
bench before the run, not on this checkout.

7. Notes Moved from the README
==============================

Release 1.1 is commit ``8f0d4d2``. Its figures come from the run of
commit ``4eb987d`` (section 1), whose kit-update ECO is recorded in
``runs/eco.rst``.
