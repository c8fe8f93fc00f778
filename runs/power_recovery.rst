.. ---------------------------------------------------------------------------
.. power_recovery.rst : power recovery of odu_cae_wide for release 1.4
.. ---------------------------------------------------------------------------

=========================================
Power Recovery of the Wide Derivative
=========================================

1. Design and Runs
==================

The wide derivative's budget is 38 mW at TT on the testbench's workload,
with at most 9 mW outside the SRAM macros (specification, section 11.1).
Its RTL is metal revision 1's with the power patch ``wide/rtl.patch``:
a clock gate in front of each SRAM clock (separate read and write gates on
the event queue), a gate of the RTL on each of the nine adding and sweep
counters, and a gate on the write data register of each bank port.
Synthesis turns the other shared register enables of 4 bits and more into
clock gates (specification, sections 11.2 and 11.3). The bench, the model
and the workload are those of release 1.3 and are locked.

The figures below come from trial 5, the layout built by ``make wide-gds``
(8 threads) from the working tree of commit ``2d82bfc``, and from two
sign-off runs on it: ``signoff run signoff/odu_cae_wide.toml --only
power,ir,slack`` and the whole ``make signoff-wide`` without ``--record``.
The figures of release 1.3 ("before") come from the layout of commit
``e4b4d6b`` built again by ``make wide-gds`` in a clean checkout, whose
sign-off power run gave the release's estimated 53.62 mW again. The power
tables are the output of ``scripts/power_breakdown.py`` (``make
power-breakdown``) on each run's folder. No clean-checkout ``make
signoff`` of the four levels and no ``--release`` run has been made with
this RTL (section 9).

The macro part of the power rests on two models, so it is an estimate,
and so is every figure below that includes it. The SRAM abstracts' typical
Liberty charges a fixed energy on every clock edge, and the
specification's macro power is a fixed figure for each macro
(specification, section 11.7), which the IR drop run also uses. Neither
is measured on a memory. Those figures are marked as estimates. The logic
power is the total less the macro part and leaves both models out.

2. Verdict of the Trial's Sign-off
==================================

``make signoff-wide`` on trial 5 passed 27 checks, among them ``goals``
with both power goals, and ended::

    SIGNOFF FAIL odu_cae_wide (not signed off): 27 passed; failed: record; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults

DRC stays open on rule M4.S.2 inside the kit's SRAM abstracts, on its
'tool:' row, as at release 1.3. The record check fails because the run was
not a ``--record`` run: ``runs/signoff.csv`` still holds release 1.3's rows
of the level, and it has no row of the new ``logic_power_mw``. A
``--record`` run from a clean checkout writes them (section 9).

==================================== ============ ============ ==========
Figure                               Release 1.3  Trial 5      Limit
==================================== ============ ============ ==========
Power at TT, mW (estimate)           53.62        27.70        38.0
Logic power (power less macro), mW   11.44        8.28         9.0
Macro power (report), mW (estimate)  42.18        19.42
Setup slack, func SS, ps             +42.2        +55.4        0
Hold slack, func FF, ps              +9.8         +9.0         0
Hold slack, func SS, ps                           +26.4        0
IR drop, % of VDD (estimate)         1.89         0.91         2
SLVT share, %                        6.9          5.8          28
Start utilization, %                 -            52.83        52.5-53.5
Placed utilization, %                57.02        54.87
Cells (picture count)                             49,476
Sweep, cycles (hold run)                          983          1,024
Backward response, cycles            5            5            5
==================================== ============ ============ ==========

Release 1.3's start utilization is the figure of its own outline; the
derivative's outline was re-sized for this release to 220.86 x 110.43 um
(401 rows of 4,050 sites, aspect 0.500), so that the gated synthesis
starts at 53% (specification, section 7.3).

3. Power by Class
=================

============================================= ============ ============
Part (mW)                                     Release 1.3  Trial 5
============================================= ============ ============
SRAM macros, specification's power (estimate) 12.40        12.40
SRAM macros, kit's Liberty (estimate)         29.78        7.02
Flops                                         6.68         3.90
Clock-tree buffers                            3.31         2.80
Clock gates                                   0.07         0.51
Other cells                                   1.39         1.07
Total (estimate)                              53.62        27.70
============================================= ============ ============

Leakage is an estimated 1.51 mW of the trial's total. The macros'
Liberty part fell by the duty of their clocks, as section 11.2 of the
specification estimated (7.0 mW). The clock gates' 0.51 mW is that of
561 gates with their clock pins.

4. Power by Unit
================

Liberty power only; the specification's macro power is not split by unit.

================= ======= ======= ========= ========= ========= ===============
Unit              Flops   Gated   Gated     Flop mW   Flop mW   Total mW
                          at 1.3  trial 5   at 1.3    trial 5   trial 5
================= ======= ======= ========= ========= ========= ===============
Tiles             3,484   1,536   2,624     2.40      1.40      7.43 (estimate)
Mid               1,272   512     838       0.88      0.54      1.43 (estimate)
Sweep lanes       988     0       612       1.13      0.65      0.65
Intake FIFOs      2,356   2,304   2,304     0.07      0.07      0.09
Event queue       989     351     819       0.71      0.19      0.36 (estimate)
Bank scheduler    348     0       0         0.39      0.39      0.39
Counters          321     0       300       0.35      0.02      0.03
Backward port     152     0       0         0.29      0.28      0.28
Sweep sequencer   192     0       32        0.22      0.20      0.20
High-order state  1,152   1,152   1,152     0.00      0.00      0.02
APB               433     147     228       0.09      0.07      0.07
Event merge       67      0       64        0.07      0.00      0.00
Spares            59      0       0         0.07      0.06      0.06
Top level                                                       1.47
Clock tree                                                      2.80
================= ======= ======= ========= ========= ========= ===============

The clock tree drew 3.31 mW at release 1.3. The tiles' total holds
5.97 mW of macro Liberty power (19.95 mW at 1.3), the mid units' 0.88 mW
(4.98 mW) and the event queue's 0.17 mW (4.85 mW), all of them estimates.
The breakdown finds 59 spare flops in trial 5 against 61 at release 1.3;
the cause was not looked into. The top level's 1.47 mW (1.38 mW at
1.3) is that of the hold and repair buffers and logic outside the units.

5. Clock Gates
==============

The gates of trial 5 by source are listed in the following table, with
the share of workload cycles in which each is open (enable duty), from the
breakdown's gate table (``make power-breakdown DETAIL=1`` gives a row for
every gate).

=========================================== ===== ===== =============== =======
Gates                                       Count Flops Enable duty     mW
=========================================== ===== ===== =============== =======
SRAM gates, tile state and provisioning     8     -     0.254-0.265     0.032
SRAM gates, mid                             2     -     0.131-0.132     0.004
SRAM gates, event queue read and write      2     -     0.008           0.001
Write data gates of the bank ports          10    512   0.006-0.015     0.006
Counter gates                               9     288   0.000-0.008     0.004
RTL gates of release 1.3 (intake, HO,       117   6,002 0.000-0.012     0.064
bank codes, heads, indirect access)
Synthesis, tiles                            148   704   0.000-0.265     0.162
Synthesis, sweep lanes                      112   612   0.001-1.000     0.165
Synthesis, event queue                      78    468   0.000-0.004     0.026
Synthesis, mid                              42    198   0.031-0.132     0.027
Synthesis, APB, sequencer, merge, counters  33    189   0.008-0.690     0.021
Total                                       561   8,973                 0.51
=========================================== ===== ===== =============== =======

Flops behind gates of any kind: 8,973 of the 11,765 registers (76%).
``check-gates-wide`` found 136 RTL, 12 SRAM and 413 inferred gates in the
routed netlist, every test enable on ``scan_en``, and every SRAM clock pin
behind its gate. The sweep lanes' gates run from nearly closed to always
open (mean duty 0.25); gates chosen by activity were not tried.

6. Enable Paths and Clock Arrival
=================================

``make gate-report-wide`` on trial 5 gave the enable slack of each SRAM
gate at SS: 381.1 ps at the event queue's read gate (the latest, from the
list arbiter), 552.0 ps at its write gate, and 635.6 to 750.3 ps at the
ten bank gates. The 413 inferred gates keep at least 100.1 ps (mean
515.0 ps); of the 136 RTL gates two keep less than 100 ps, the worst
48.9 ps. The clock arrival by class is given in the following table; the
1.3 column is the same report on the rebuilt layout of ``e4b4d6b``.

========================== ======= ================= =================
Sinks                      Count   SS late mean ps   FF early mean ps
                           trial 5 1.3 / trial 5     1.3 / trial 5
========================== ======= ================= =================
Registers, ungated         2,792   267.4 / 259.2     135.3 / 129.7
Registers behind RTL gates 6,802   273.2 / 268.8     138.4 / 134.2
Registers behind inferred  2,171   - / 261.9         - / 129.4
gates
SRAM clock pins            12      252.4 / 250.8     129.6 / 125.1
Spare flops                59      266.7 / 264.8     135.5 / 132.7
========================== ======= ================= =================

The SRAM pins keep their 1.3 arrival within 2 to 5 ps, as section 11.5
of the specification intends.

7. Worst Paths, Hold Buffers and IR Drop
========================================

Worst setup path, func SS, +55.4 ps: ``g_mid[1].u_mid_port.read_code[47]``
to ``sram_write_data[0]``, the consume write data of a mid port, now a
gated register; the next two are the same path in tile 3's state port
(+56.3 and +57.4 ps). Worst hold path, func FF, +9.0 ps:
``g_lane[0].u_cmd_port.output_word[12]`` to ``spare_word[13]``; the next
is the same in lane 1 (+10.2 ps).

The hold buffers of the routed layout (``make hold-report-wide``) are
given in the following table.

====================================== ============ ============
Start and end                          Release 1.3  Trial 5
====================================== ============ ============
flop to SRAM input (with other ends)   1,321        1,493
gate to SRAM input (with other ends)   164          88
gate to flop data                      1,214        1,272
flop to scan input                     333          417
others                                 75           64
Total                                  3,107        3,334
====================================== ============ ============

The trial has 227 more hold buffers than release 1.3, 96 more at the SRAM
inputs. An earlier trial in the old outline (trial 2) had about 3,200
fewer cells than trial 1, which had the SRAM gates hung at the leaf; that
count was of cells, not of hold buffers, and this layout does not repeat
it. The other cells, with the hold buffers, draw 1.07 mW against 1.39 mW
at 1.3. At the 688 SRAM inputs extraction lost 0.8 ps on average against
the placement estimate, 9.6 ps at the 99th percentile and 26.8 ps at
worst; the worst extracted hold there is +16.6 ps, at the event queue's
``wdata_in[16]``.

The sign-off IR drop, an estimate, is 0.91% (6.35 mV), against 1.89% at
release 1.3.

8. Trials
=========

Each trial is a whole layout and a sign-off power run; the rows are in
``runs/runs.csv``. Logic power is the power less the report's macro
power.

======= ================================================ ========== ======== ========= =========
Trial   Change                                           Power      Logic    Setup SS  Hold
                                                         mW         mW       ps        ps
                                                         (estimate)
======= ================================================ ========== ======== ========= =========
1.3     release 1.3                                      53.62      11.44    +42.2     +9.8
1       SRAM gates (ICGx1, at the leaf) and inferred     28.76      9.34     +67.6     +9.8
        gates; event queue write clock missed
2       SRAM gates ICGx4 hung one buffer above the       28.68      9.26     +60.8     +9.8
        leaf; write clock gated
3       counter gates of the RTL, outline re-sized       28.15      8.73     +39.0     +9.1
4       counters in registers of their own (whole        28.53      9.11     +44       +9
        sign-off: goals failed on logic power)
5       write data gates of the bank ports               27.70      8.28     +55.4     +9.0
======= ================================================ ========== ======== ========= =========

Trials 3 and 4 differ in how the counters are written, not in what is
gated; their clock-tree power differed by 0.27 mW (2.88 and 3.15 mW). The
tree's power moves by that much between layouts of the same RTL, so the
trial's 0.72 mW of logic margin holds about two such swings.

9. Checks and What Was Not Run
==============================

Run on trial 5 inside ``make signoff-wide``: the structural gate check
(pass), the SRAM gate unit bench (pass, 5,508 cycles, 313 with
``scan_en`` high), the four-state runs of the derivative's RTL and routed
netlist through a core reset and of the bench's 12 runs (pass), the
targets check (SLVT 5.8%, backward response 5 cycles, sweep 983 cycles),
the SRAM spacing check (pass), the banned-cell check (none left), and the
sign-off command's equivalence, gate simulation, coverage (99.8% of lines,
99.6% of branches) and mutants. The equivalence of the synthesized netlist
with metal revision 1's RTL, with the SRAM clock pins put back on their
gates' inputs (``make equivalence-wide-metal``), had been proved while
the counters were one array. Once each gated counter became a register of
its own, the check ended INCONCLUSIVE, with no partner for the 288
counter bits, whose names no longer matched. The target now gives them
the array's names in its copy of the netlist (``scripts/metal_names.py``),
and on trial 5's RTL it proved the two equal in 66 s with 8 threads, with
``scan_en`` held at 0 and the counters' and inferred gates taken as
enables. The log lines are in ``tools/README.rst``, section 4.

Mutants on trial 5's RTL, each the first draw of its seed:

=============== ========== ========== ==================================================
Draw            All        Control    Survivors
=============== ========== ========== ==================================================
default         28 of 30   20 of 20   ``counter_load[8]`` stuck at 1 (counter 8's gate
                                      always open); command FIFO ``push_ready``
seed 11         29 of 30   20 of 20   ``apb_bridge`` ``answer`` stuck at 1 (C)
seed 23         28 of 30   20 of 20   ``indirect_access`` ``armed`` stuck at 1 (K);
                                      ``bank_port`` ``free_two`` stuck at 0 (L); one
                                      mutant set aside by rule and redrawn
=============== ========== ========== ==================================================

The default draw catches 28 of 30 against release 1.3's 29 of 30: its new
survivor is a mutant of the power patch itself. A counter gate held open
clocks the counter in every cycle, and the counter then holds the same
value, so no port and no check of the bench can see it; only power
differs. The unit testbench of the counter gates (``make
counter-gate-bench``, project checks section 11), written after the
draw, catches it: with the enable held at 1 it fails in cycle 3 on
counter 8's clock rising in a cycle that cannot change it. The sign-off's
draw still counts the mutant as a survivor, since only benches of the top
count there and none of them can see it.

The release run of commit ``4379458`` (``runs/release_1_4.rst``) built
the wide derivative to the same figures as trial 5, and the layout
picture that it draws is byte for byte the one in this folder. Its
sign-off with ``--record`` ended OPEN on DRC alone, and its ``--release``
run failed on DRC alone, with the record check passing against the new
rows.
