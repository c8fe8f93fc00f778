.. ---------------------------------------------------------------------------
.. checks.rst : scan shift, four-state, unit bench, target and SRAM spacing checks
.. ---------------------------------------------------------------------------

=========================================================================
odu_cae Scan, Four-State, Unit Bench, Target and SRAM Spacing Checks
=========================================================================

1. Design
=========

odu_cae is laid out flat in ASAP7 with nine scan chains, eight on ``clk``
and one on ``apb_pclk``, stitched by location after the first global
placement. Four checks hold the built design to what the sign-off does
not measure: the chains of the routed netlist by a shift simulation, the
control outputs in four states after reset, the threshold mix of the
routed layout with the figures that the testbench prints, and the spacing
and width of the routed M4 at the SRAM abstracts over the whole die. Each reads the
netlists and layout that the build left and remakes none of them. Unit
testbenches of the command FIFO, the indirect handshake and the state
bank port run on their RTL, because no input of the top reaches or shows
the cases that they check. Each fails when an input is
missing, a line cannot be parsed, the simulator stops without a verdict or
a run passes its time limit.

The make targets are listed in the following table. Each check has a
second target that runs it on a faulty copy of its input and passes only
if the check fails in the expected way.

============================ ========================= ==========================================
Target                       Reads                     Script
============================ ========================= ==========================================
``scan-shift``               ``9_route.v``, chain list ``scripts/scan_shift.py``
``four-state``               RTL, ``odu_cae.v``        ``scripts/four_state.py``
``check-targets``            ``9_route.def``, RTL      ``scripts/four_state.py``,
                                                       ``scripts/check_targets.py``
``check-sram-spacing``       ``odu_cae.gds``           ``scripts/check_sram_spacing.py``
``cmd-port-bench``           ``rtl/cmd_port.sv``       ``tb/cmd_port_tb.sv``
``handshake-bench``          ``apb_bridge.sv``,        ``tb/handshake_tb.sv``
                             ``indirect_access.sv``
``bank-port-bench``          ``bank_port.sv``          ``tb/bank_port_tb.sv``
``scan-shift-fails``         as ``scan-shift``         ``tests/cases/scan_swap_fault.py``
``four-state-fails``         RTL                       ``tests/cases/lost_reset_fault.py``
``check-targets-fails``      as ``check-targets``      ``tests/cases/slvt_fault.py``
``check-sram-spacing-fails`` as ``check-sram-spacing`` ``tests/cases/sram_gap_fault.py``
``cmd-port-bench-fails``     as ``cmd-port-bench``     ``tests/cases/push_ready_fault.py``
``handshake-bench-fails``    as ``handshake-bench``    ``tests/cases/mutant_faults.py``
``bank-port-bench-fails``    as ``bank-port-bench``    ``tests/cases/mutant_faults.py``
============================ ========================= ==========================================

The targets are defined in ``scripts/checks.mk`` and take the simulator
command from the tool settings. The SRAM spacing check runs in Python
with the KLayout module. The simulator is pinned to the CPUs in
``CHECK_CPUS`` (0 to 7 by default, one for each of the 8 threads of the
build) and each run is ended after ``CHECK_TIMEOUT`` seconds (900). The
results go to ``CHECKS_DIR`` (``build/checks``).

The netlists are simulated on the kit's cell models with timing paths and
checks off, starting from unknown values. The kit models RVT cells only,
so LVT and SLVT cells are read from copies of those models with the names
changed. The SRAMs and ``ICGx1`` use the project's models. Repair
resized the clock gates of the routed netlist to ``ICGx2`` up to
``ICGx8DC``, and these come from the kit.

The results in this document come from the build of the release 1.2 run
(``runs/release_1_2.rst``, commit ``a3351e0``), whose synthesized netlist
holds 43,060 cells and whose routed layout holds 51,836 cells without fill
and taps, 1,052 of them spares.

2. Scan Shift
=============

The testbench ``scripts/scan_shift_tb.sv`` holds ``scan_mode`` and
``scan_en`` high, both resets inactive and every other input low, and
runs ``clk`` and ``apb_pclk`` in phase at the shift period of 10.0 ns
(odu_cae ODU Consequential-Action Engine, section 4.1). On each falling
edge it samples ``scan_out`` and sets the next bit of every ``scan_in``.

The bits form alternating ones and zeros, inverted from bit 32 over a
window of 4 bits plus the chain number, which gives each chain a
different marker. The run lasts twice the longest chain plus 256 cycles,
3,188 cycles on the current netlist. A chain passes when every sample
from its length on equals the bit sent that many cycles earlier, inverted
where the last flop of the chain holds the inverted bit. A chain that
fails is matched against every scan input, delay and polarity, and the
report names the input and delay that its output shows.

The results on the routed netlist, with its 113 spare flops in the chains,
are given in the following table.

========= ========== ======== ========== ========
Chain     Clock      Flops    Polarity   Result
========= ========== ======== ========== ========
0         clk        1,452    true       pass
1         clk        1,443    inverted   pass
2         clk        1,466    true       pass
3         clk        1,443    inverted   pass
4         clk        1,434    true       pass
5         clk        1,449    inverted   pass
6         clk        1,448    true       pass
7         clk        1,445    inverted   pass
8         apb_pclk   274      true       pass
========= ========== ======== ========== ========

3. Four States
==============

The ``reset_core`` run of the testbench resets the core in mid-traffic
and, in four states, fails on an unknown ``intakeN_ready``,
``cmdN_valid``, ``bwd_rsp_valid``, ``apb_pready`` or ``apb_pslverr`` once
reset has acted. The check runs it on the RTL and on the synthesized
netlist and takes the verdict that the bench prints. A run passes only on
``BENCH PASS`` with exit status 0 and no failure line. The results are
given in the following table.

================ ========= ======== ============
Design           Cycles    Result   Time (s)
================ ========= ======== ============
RTL              83,759    pass     2
Netlist          83,759    pass     13
================ ========= ======== ============

4. Layout Targets
=================

The routed DEF is counted by master name. Standard cells of all three
thresholds are counted, and FILLER, FILLERxp5, TAPCELL and DECAP cells
and the SRAMs are left out. A master that is neither an ASAP7 standard
cell nor a listed SRAM stops the check. The figures are read from the
``FIGURE`` lines of all twelve testbench runs on the RTL, which run in
four states and must each pass. The overrun run prints no sweep figure.
The targets and the results on the layout of the release 1.2 run are given in
the following table.

================================ ============= ===================== ==========
Target                           Limit         Result                Verdict
================================ ============= ===================== ==========
SLVT share of counted cells      28%           2.8% (1,437/51,836)   pass
Backward response, largest       5 cycles      5 cycles, every run   pass
Sweep, largest                   1,024 cycles  983 cycles (hold)     pass
================================ ============= ===================== ==========

Of the 51,836 counted cells, the 1,052 spare cells among them, 17,949 are
LVT and 32,450 RVT. The count left out 291,691 fill cells, 4,516 taps, no
decap cells and 11 SRAMs.

5. Command FIFO
===============

The command FIFO is specified as a unit in section 5.9 of the
specification. In the engine the lane holds 8 credits, one for each entry
of the FIFO, so the lane never offers a push while the entries are full
and ``push_ready`` never reaches a port of the top. The testbench
``tb/cmd_port_tb.sv`` therefore drives ``cmd_port`` alone, with random
pushes, long stalls of ``cmd_ready`` and resets in mid-traffic, and checks
``push_ready``, ``cmd_valid``, ``cmd_data`` and ``credit_return`` in
every cycle (``tb/README.rst``, section 7). The target runs seeds 1 to 3
(``CMD_PORT_SEEDS``) in four states, and a run passes only on exit status
0 with a ``BENCH PASS`` line and no failure line. The results are given
in the following table.

====== ======== ======== ========= ============ ======== ========
Seed   Cycles   Pushes   Refused   Cycles full  Resets   Result
====== ======== ======== ========= ============ ======== ========
1      19,247   6,169    4,894     6,887        16       pass
2      18,201   6,288    3,848     5,272        9        pass
3      18,442   6,026    4,528     6,550        17       pass
====== ======== ======== ========= ============ ======== ========

The sign-off configuration also lists the bench as an extra bench of its
mutant check, which builds and runs it on the RTL. The check draws its
mutants in the flattened top only, so the bench catches none of them, and
the mutant of ``cmd_port`` that ties ``push_ready`` high stays a survivor
(29 of 30 caught over all modules and 20 of 20 in control logic, in the
release 1.1 run).
A proof by induction shows that this mutant cannot be seen at the ports
of odu_cae, because the lane never offers a push while all 8 entries are
in use (odu_cae Protocol Models, section 8).

Two mutants of the seeded draws of the mutant check lie in the indirect
access handshake and cannot be seen at the ports either. The APB side
loads the core's result at the acknowledge, and the core holds that
result until it takes a new request, so a result loaded in every cycle
gives the same answer. The core ignores a request that was high through
its reset until it sees the request low, and at the specified clocks the
APB side drops such a request during the 256 cycles of init. The
testbench ``tb/handshake_tb.sv`` drives ``apb_bridge`` and
``indirect_access`` alone and plays the other side of each, changing the
core's answer after the acknowledge and holding a request high through
the core's reset and init (odu_cae Top-Level Testbench, section 8).
``make handshake-bench`` runs it once in four states.

Survivor L of the seed 23 draw lies in the write-back buffer of the state
port of tile 1. It counts two free entries only when two of entries 1 to
3 are free, so an event is refused while entry 0 and exactly one other
entry are free. Such an event waits a cycle or two, far inside the bound
of section 5.2 of the specification, and the 12 runs of the top-level
bench trace the same at every port with and without it. The testbench
``tb/bank_port_tb.sv`` drives one ``bank_port`` with the state bank
parameters, plays the lane and the scheduler, and checks the event grant,
``event_open``, ``sweep_allowed``, the entry of each read and the access
at the SRAM pins in every cycle against a count of the entries in use
(odu_cae Top-Level Testbench, section 9). ``make bank-port-bench`` runs
seeds 1 to 3 (``BANK_PORT_SEEDS``) in four states, and every seed passes.

6. SRAM Spacing and Width
=========================

The SRAMs are the kit's fakeram macros, which have no layout. The GDS
holds each as a cell with the M4 shapes of its LEF pins. In the
``fakeram_256x64``, ``fakeram7_256x32`` and ``fakeram7_128x64``
abstracts an M4 signal pin at the macro edge lies 24 nm from an M4 supply
bar of the same macro, in line with it, where rule M4.S.2 asks 40 nm. The
sign-off DRC draws the pins as metal, so it reports each of these gaps
that falls in a window that it checks. The check stands in for the rule
at the SRAMs, on the whole die.

Every instance of a master listed in ``design.json`` is taken, and its M4
shapes are held against the routed M4 within 40 nm of it: wires, vias
and port pins, merged. A route that lands on a pin overlaps it. Each
routed shape is therefore judged only outside the abstract shapes that it
touches, against those that it does not touch. Spacing is measured as the
rule measures it, between facing vertical edges whose projections
overlap. Gaps between two shapes of one abstract are counted and not
judged, and ``--gaps`` lists them.

Rule M4.W.5 asks 44 nm of M4 between facing vertical edges, and every
signal pin of the four abstracts is a 24 nm square. The routed M4 near
each SRAM is merged with the abstract shapes that it touches, as the deck
merges them, and every part of the result must be at least 44 nm wide in
that direction. A pin that no route touches stays a bare 24 nm square of
the abstract, which the sign-off DRC reports under M4.W.5. Such pins are
counted and not judged, and ``--gaps`` lists them too. The check fails on
any violation of either rule, on a GDS that cannot be read, and when no
SRAM or no M4 shape is found.

The results on the GDS of the release 1.1 run are given in the following
table.

======================================== ======================
Figure                                   Result
======================================== ======================
SRAMs                                    11
Abstract M4 shapes                       2,369
Routed M4 shapes touching an abstract    6,072
Gaps under 40 nm inside the abstracts    284, each 24 nm
Bare pins under 44 nm                    11, each 24 nm
Violations of 40 nm spacing              0
Violations of 44 nm width                0
======================================== ======================

The 284 gaps lie in the ten fakeram macros and are the places of the
sign-off's M4.S.2 markers. The ``fakeregfile_64x64`` abstract leaves
72 nm and has none. The 11 bare pins are ``rdata_out[42]`` to
``rdata_out[47]``, ``rdata_out[58]``, ``rdata_out[59]`` and
``rdata_out[61]`` to ``rdata_out[63]`` of ``u_event_queue.u_sram``, read
data outputs whose nets have no load, because the head registers keep
neither the unused bits nor the kind and level that the queue decoded as
each event entered. Every other pin of the 11 SRAMs is fully covered by a
route.

7. Faulty Inputs
================

Each faulty input is written under ``CHECKS_DIR`` by a script that is
kept in ``tests/cases``. The cases and the failures that they gave on the
build of the release 1.1 run are listed in the following table.

============================ ======================================== ==========================================
Target                       Fault                                    Failure
============================ ======================================== ==========================================
``scan-shift-fails``         scan inputs of flop 500 of chain 0 and   chains 0 and 1 fail, and 2 to 8 pass.
                             flop 900 of chain 1 swapped in a copy    ``scan_out[1]`` shows ``scan_in[0]``
                             of ``9_route.v``                         after 1,025 cycles and ``scan_out[0]``
                                                                      shows ``scan_in[1]`` after 1,842
``four-state-fails``         reset of the FIFO count of ``cmd_port``  40 failure lines, all unknown values,
                             removed in a copy of the RTL             the first ``cmd0_valid`` at cycle 33
``check-targets-fails``      13,578 RVT cells renamed to SLVT in a    SLVT share 29.0% fails, and both
                             copy of ``9_route.def``                  figures pass
``check-sram-spacing-fails`` wire on ``rd_out[4]`` of                 one spacing violation, 12 nm at
                             ``g_tile[3].u_state_bank`` moved 12 nm   (93.462, 44.412) um, one width
                             into the macro, and the wire on the      violation, 24 nm at (22.986,
                             first write data pin of                  104.706) um on ``wdata_in[1]``, and
                             ``u_event_queue.u_sram`` with 124 nm     no other
                             free of vias narrowed to 24 nm over a
                             stretch 60 nm west of the pin, in a
                             copy of ``odu_cae.gds``
``cmd-port-bench-fails``     ``push_ready`` tied high in a copy of    all three seeds fail, each first on
                             ``cmd_port.sv``                          ``push_ready`` high with 8 of 8
                                                                      entries in use, at cycle 13
``handshake-bench-fails``    ``answer`` of ``apb_bridge`` stuck at 1, the first fails on the result of its
                             and the hold of ``armed`` in ``IDLE`` of first access (5 for 2), the second on
                             ``indirect_access`` stuck at 1, each in  the request held through reset and
                             a copy of the RTL                        init, 17.7 ns into the run
``bank-port-bench-fails``    ``free[1] | free[2] | free[3]`` stuck at all three seeds fail, each first on an
                             0 in ``free_two`` of ``bank_port``, in a event refused with 2 of 4 entries free
                             copy of the RTL                          and no write-back waiting, at cycle 11
============================ ======================================== ==========================================

8. Metal Revision 1
===================

Metal revision 1 is checked with the same scripts on its own build. Its
netlist, ``build/metal/11_metal.v``, shifts through the chain list of the
frozen layout, since the used spare flops keep their chain links. The
four-state runs use the patched RTL, bench and model in ``build/metal``
and the metal netlist. The ECO check compares ``11_metal.def`` with the
frozen layout, and the SRAM spacing check reads ``odu_cae_metal.gds``. The
targets are ``scan-shift-metal``, ``four-state-metal``, ``check-eco-metal``
and ``check-sram-spacing-metal``, and their faulty inputs are those of the
base targets, since the scripts are the same.

The metal revision of the testbench checks ``LIST_PEAK`` and the new ID
from the pins. ``make bench-list-peak-fails`` runs its hold run on four
copies of the patched RTL, each with one fault of
``tests/cases/list_peak_fault.py``, and passes only if each fails first on
the check aimed at it. The faults and first failures are given in the
following table.

============== ============================================ ==========================================
Fault          Change in the copy                           First failure of the hold run
============== ============================================ ==========================================
no_clear       a clear of ``LIST_PEAK`` does nothing        reads 56 after 24 events to list 1 in a
                                                            hold of its bank, expected 23
lost_append    a clear in the cycle of a raising append     reads 0 after a clear in the cycle of
               gives 0                                      event 8 with events 0 to 8 to list 3,
                                                            expected 8
one_stage      the count and the clear act at the edge at   reads 7 at the phase at which
               which the count rises                        ``EVENTS_INVALID`` reads 7, expected 6
old_id         ID reads 0x0CAE0100                          APB read of address 0 gives 0cae0100,
                                                            expected 0cae0101
============== ============================================ ==========================================

9. Wide Derivative
==================

``odu_cae_wide`` is metal revision 1's RTL laid out in a die twice as wide
as it is tall (specification, section 10), on the updated kit from
synthesis on. Its build stands in ``build/wide`` and is checked by the
same scripts as the tall block, with the patched bench and design
description of ``build/metal``. The targets are listed in the following
table.

================================ ================================ ==========================================
Target                           Reads                            Script
================================ ================================ ==========================================
``check-floorplan-wide``         ``3_scan_swap.odb``,             ``scripts/check_floorplan.tcl``
                                 ``6_place.odb``
``scan-shift-wide``              ``9_route.v``,                   ``scripts/scan_shift.py``
                                 ``scan_chains.txt``
``four-state-wide``              ``9_route.v``, patched bench     ``scripts/four_state.py``
``check-targets-wide``           ``9_route.def``, patched RTL     ``scripts/four_state.py``,
                                 and bench                        ``scripts/check_targets.py``
``check-sram-spacing-wide``      ``odu_cae.gds``                  ``scripts/check_sram_spacing.py``
``check-banned-wide``            ``9_route.def``, banned cells    ``scripts/check_eco.py``
``hold-report-wide``             ``9_route.odb``,                 ``scripts/hold_classes.tcl``,
                                 ``9_route.spef``                 ``scripts/sram_hold_margin.tcl``
``views-wide``                   ``9_route.odb``, ``odu_cae.gds`` ``flow/views_*.tcl``,
                                                                  ``scripts/check_views.py``
``check-floorplan-fails-wide``   as ``check-floorplan-wide``      ``tests/cases/floorplan_faults.tcl``
``check-banned-wide-fails``      as ``check-banned-wide``         ``tests/cases/banned_cell_fault.py``
================================ ================================ ==========================================

The chains are shifted through the wide block's own chain list, which its
clock tree stage ordered. ``four-state-wide`` runs ``reset_core`` on the
routed netlist alone, because the patched RTL is that of metal revision 1
and ``four-state-metal`` runs it. The block has no earlier layout to be
compared with, so ``check-banned-wide`` runs ``scripts/check_eco.py``
without ``--start``, which then judges only the banned cells of the kit
update and the SLVT share. The hold report and the views are taken with
the updated kit's Liberty and extraction rules.

The floorplan check holds both blocks to the same start utilization (53%
within 0.5 points), placed growth (2.5 points), 2 um keep-outs, nine
chains and the layers of the block's limits file. The targets in which
the blocks differ are listed in the following table. A macro's column is
taken from its centre against the middle of the die.

======================== ============================== ==============================
Target                   odu_cae                        odu_cae_wide
======================== ============================== ==============================
Outline                  111.24 x 222.48 um             220.86 x 110.43 um
Height over width        1.96 to 2.04                   0.49 to 0.51
``clk`` and ``rst_n``    east edge, ``clk`` within 2%   south edge, ``clk`` within 2%
                         of the middle of the height    of the middle of the width
State banks              R0                             R0 west, MY east
Provisioning banks       MY                             MY west, R0 east
Mid SRAMs, event queue   R0                             R0
======================== ============================== ==============================

These targets stand in one table at the head of
``scripts/check_floorplan.tcl``, with a row for each block, which the check
selects by ``FLOW_BLOCK``. The outline is read from the block's settings,
which the floorplan builds from. A further block needs a row of its own in
that table.

``check-floorplan-fails-wide`` applies ``tests/cases/floorplan_faults.tcl``
to the wide database. The case turns state bank 0, which stands in the
west column and must be R0, moves ``intake0_valid`` to the east edge and
cuts chain 3. This target and ``check-floorplan-fails`` pass only if the
check fails on exactly orientation, keep-out, pin side, chain 3 and chain
cover. ``check-banned-wide-fails`` sets one LVT scan flop of a copy of
``9_route.def`` to SLVT and passes only if the banned cells alone fail.

The results on the routed layout of the release run of commit
``cbca37f`` (``runs/release_1_3.rst``) are given in the following table.

================================ ================================================
Target                           Result
================================ ================================================
``check-floorplan-wide``         start 52.93%, placed 55.02%, 13 and 23 passed
``check-floorplan-fails-wide``   the 5 planted failures, 18 passed
``scan-shift-wide``              9 chains of 273 to 1,452 flops, 3,160 shift
                                 cycles, 61 spare flops in the chains
``four-state-wide``              ``reset_core`` passes on the routed netlist,
                                 84,864 cycles
``check-targets-wide``           SLVT 6.9% (3,707 of 53,494), backward response
                                 5 cycles, sweep 983 cycles, 12 of 12 bench runs
``check-sram-spacing-wide``      no violation; 284 gaps inside the abstracts and
                                 11 bare pins, as in the tall block
``check-banned-wide``            no banned cell, SLVT 6.9%
``check-banned-wide-fails``      the banned cell fails alone
``hold-report-wide``             3,107 hold buffers; at the 688 SRAM inputs
                                 extraction gains 5.5 ps on average and loses
                                 19.0 ps at most, worst hold +19.6 ps
``views-wide``                   12 views read back, no interface beyond its
                                 budget
================================ ================================================

``make signoff`` builds the wide level in ``signoff-wide``, which runs
beside the tall chain under ``make -j2``: ``wide-gds``, the floorplan
check, the other targets above, and the sign-off of
``signoff/odu_cae_wide.toml`` into ``build/signoff/wide``. CI runs the wide
flow through scan stitching on 4 threads, both floorplan targets on
``5_scan_stitch`` and the early sign-off of the wide configuration, beside
the steps of the tall levels.

10. SRAM Clock Gates of the Wide Derivative
===========================================

The wide derivative's RTL gates the clock of every SRAM macro inside its
wrapper (specification, section 11.2). The gate enable is the macro's own
access enable and the test enable is ``scan_en``, and the register file of
the event queue has one gate on each port. A gate that stays open costs
power and changes no port of the top, because the macro still acts on its
own enable pins, so no bench that drives only the ports of the top can
see it. The testbench ``tb/sram_gate_tb.sv`` drives the four
wrappers of ``build/wide/source/rtl`` with the ``ICGx1`` model and the
plain-write macro models, and reads the macro clock and enable pins by
hierarchical reference (odu_cae Top-Level Testbench, section 10). In every
cycle it checks one rising edge at each macro clock pin in a cycle with an
access on that port or with ``scan_en`` high and none otherwise, enable
pins equal to the wrapper's inputs, and read data against its own memory,
which holds the data of the last read. Accesses are random on every port,
with stretches of ``scan_en`` high.

The targets are listed in the following table. Both read the wrappers that
``make wide-rtl`` writes and remake nothing, and write their results to
``CHECKS_DIR``.

=========================== ================================= ==========================================
Target                      Reads                             Script
=========================== ================================= ==========================================
``sram-gate-bench``         ``clock_gate.sv`` and the four    ``tb/sram_gate_tb.sv``
                            SRAM wrappers of the wide RTL
``sram-gate-bench-fails``   as ``sram-gate-bench``            ``tests/cases/sram_gate_faults.py``
=========================== ================================= ==========================================

``make sram-gate-bench`` runs seed ``SRAM_GATE_SEED`` (1) once in four
states, and the run passes only on exit status 0 with a ``BENCH PASS``
line and no failure line. Seed 1 passes in 5,508 cycles, 313 of them
with ``scan_en`` high, and seeds 2 and 3 pass as well.
``make sram-gate-bench-fails`` runs it on copies of the wide RTL. The
unchanged copy must pass, and each faulty copy must fail first on the
check aimed at it. The faults and their first failures with seed 1 are
listed in the following table.

====================================== ==================================================
Fault                                  First failure
====================================== ==================================================
gate enable of ``sram_256x64`` stuck   its clock pin rises in an idle cycle with
at 1                                   ``scan_en`` low, cycle 1
test enable of ``sram_128x64`` stuck   its clock pin rises in an idle cycle with
at 1                                   ``scan_en`` low, cycle 1
read gate of ``sram_64x64_1r1w``       its read clock pin rises in an idle cycle with
opened by ``write_enable``             ``scan_en`` low, cycle 2
gate enable of ``sram_256x32`` stuck   its clock pin rises in an idle cycle with
at 1                                   ``scan_en`` low, cycle 1
write gate enable of                   its write clock pin rises in an idle cycle with
``sram_64x64_1r1w`` stuck at 1         ``scan_en`` low, cycle 1
macro chip enable of ``sram_128x64``   its macro enable pin is 1 where the bench drives
stuck at 1                             0, cycle 1
macro write enable of ``sram_256x32``  its read data differ from the reference at the
stuck at 0                             first read after the fill, cycle 514
====================================== ==================================================

11. Counter Clock Gates of the Wide Derivative
==============================================

The wide derivative clocks each adding counter and each sweep-length
counter of ``counter_bank`` through a gate of its own, opened only in a
cycle that can change the counter: a reset, a clear of that counter, a
non-zero increment, or the end of a sweep for the two sweep lengths
(specification, section 11.3). A gate that stays open reloads the counter
with its own value, so that only power differs and no port of the top
shows it. The sign-off's default mutant draw holds such a survivor, the
enable of counter 8 (backward errors) stuck at 1.

The testbench ``tb/counter_gate_tb.sv`` drives ``counter_bank`` of
``build/wide/source/rtl`` alone, with the ``ICGx1`` model, from random
segments of events, ECC reports, clears, sweep ends, resets in traffic and
stretches of ``scan_en`` high. It keeps its own model of every counter and
of the first uncorrectable word, and after each edge it checks the gated
clock of each counter and reads back all 16 indices. A clock edge in a
cycle that cannot change the counter, with ``scan_en`` low, fails, and so
does a missing edge with ``scan_en`` high. A gate that fails to open shows
as a wrong read value. Because 32-bit counters cannot saturate in a short
run, a segment may force a count to just below the limit by hierarchical
reference and release it before the next edge. The run fails at its end if
a listed case was never reached, such as a clear in the cycle of an
increment, saturation, or a reset in traffic.

The targets are listed in the following table. Both read the counter bank
that ``make wide-rtl`` writes and remake nothing.

============================== ================================= ==========================================
Target                         Reads                             Script
============================== ================================= ==========================================
``counter-gate-bench``         ``odu_cae_pkg.sv``,               ``tb/counter_gate_tb.sv``
                               ``clock_gate.sv`` and
                               ``counter_bank.sv`` of the wide
                               RTL
``counter-gate-bench-fails``   as ``counter-gate-bench``         ``tests/cases/counter_gate_faults.py``
============================== ================================= ==========================================

``make counter-gate-bench`` runs seed ``COUNTER_GATE_SEED`` (1) once in
four states and passes only on exit status 0 with a ``BENCH PASS`` line
and no failure line. Seed 1 passes in 6,440 cycles, 388 of them with
``scan_en`` high and 41 in reset, and seeds 2 to 30 pass as well.
``make counter-gate-bench-fails`` runs the unchanged copy, which must
pass, and four faulty copies, each of which must fail first on the check
aimed at it. Their first failures with seed 1 are listed in the following
table.

====================================== ==================================================
Fault                                  First failure
====================================== ==================================================
enable of counter 8 (backward          its clock rises in a cycle that cannot change it,
errors) stuck at 1, the mutant         cycle 3
``sweep_end`` left out of the enable   counter 0 reads 0 where the model holds 1,000,
of ``SWEEP_LAST``                      cycle 177
test enable of the counter gates       counter 0's clock stops with ``scan_en`` high,
tied to 0                              cycle 34
clear left out of the adding           counter 2 reads 12 where the model holds 0,
counters' enables                      cycle 132
====================================== ==================================================

12. Metal Revision 2 of the Wide Derivative
===========================================

``odu_cae_wide_metal`` adds force AIS to the wide derivative
(specification, section 10.1). It is laid out anew from its own RTL by the
wide block's stages in ``build/wide_metal``, with the wide block's
outline, floorplan and settings, and its routed layout is
``build/wide_metal/9_route.def`` and ``9_route.v``. The level's RTL, bench
and model are the wide derivative's with the patches of ``wide_metal/``,
which ``make wide-metal-rtl`` writes to ``build/wide_metal/source`` with
their design description. The level is checked by the scripts of the wide
derivative, each with the faulty input of its tall counterpart. The
floorplan check holds it to the wide block's row of targets, and the
netlist shifts through the level's own chain list
(``build/wide_metal/scan_chains.txt``). The four-state runs and the bench
runs of the layout targets take the level's design description. The ECO
check compares ``9_route.def`` with the wide block's
``build/wide/9_route.def``, so that the outline, the 11 macros and the
ports are judged as well as the banned cells and the SLVT share. The gate
check holds the netlist to the wide block's clock gates: every gate must
take its test enable from ``scan_en``, and every SRAM clock pin must hang
on a gate of its own.

The targets and the faults of their faulty inputs are listed in the
following table. The faulty input of each target is made by adding
``-fails`` to its name (``check-floorplan-fails-wide-metal`` for the
floorplan check), and its script is kept in ``tests/cases``. ``make
check-floorplan-wide-metal`` runs on its own, as for the wide block.
``make checks-wide-metal`` runs the other six checks and ``make
checks-wide-metal-fails`` all seven faulty inputs.

================================= ============================ ==========================================
Target                            Reads                        Fault
================================= ============================ ==========================================
``check-floorplan-wide-metal``    ``3_scan_swap.odb``,         ``floorplan_faults.tcl``: state bank 0
                                  ``6_place.odb``              turned, ``intake0_valid`` moved to the
                                                               east edge and chain 3 cut
``scan-shift-wide-metal``         ``9_route.v``,               ``scan_swap_fault.py``: scan inputs of
                                  ``scan_chains.txt``          flop 500 of chain 0 and flop 900 of
                                                               chain 1 swapped
``four-state-wide-metal``         patched RTL,                 ``lost_reset_fault.py``: reset of the
                                  ``9_route.v``                FIFO count of ``cmd_port`` removed from
                                                               the patched RTL
``check-targets-wide-metal``      ``9_route.def``, patched     ``slvt_fault.py``: RVT cells renamed to
                                  RTL and bench                SLVT until SLVT makes up 29%
``check-sram-spacing-wide-metal`` ``odu_cae.gds``              ``sram_gap_fault.py``: wire on
                                                               ``rd_out[4]`` moved 12 nm into the gap
                                                               and a write data wire narrowed to 24 nm
``check-eco-wide-metal``          ``9_route.def``,             ``eco_faults.py``: a scan flop at SLVT,
                                  ``build/wide/9_route.def``   an SRAM moved 1.08 um and a signal port
                                                               0.54 um
``check-gates-wide-metal``        ``9_route.v``                ``gate_faults.py``: four copies, a test
                                                               enable on a constant and on a tie cell,
                                                               an SRAM clock pin on the ungated clock,
                                                               and an SRAM gate enabled from the D side
                                                               of its register
================================= ============================ ==========================================

The wide block fixes all its ports, so ``check-eco-wide-metal-fails``
gives ``eco_faults.py`` the status ``FIXED``, and the script moves the
first fixed signal port. Without the argument it moves the first placed
port, as for the tall ECO. The level's design description names its RTL
by path, so the copy of ``four-state-wide-metal-fails`` holds the
patched RTL, bench and model with a description of its own, made by
``scripts/metal_design.py``.

The results come from the release build of commit ``9fd0e40``
(``runs/release_1_6.rst``), where ``make signoff`` ran the checks with 8
threads and the faulty inputs ran on the same build after it. The
results of the checks are given in the following table.

================================= ================================================
Target                            Result
================================= ================================================
``check-floorplan-wide-metal``    13 checks of the start and 23 of the placed
                                  database pass, utilization 53.09%
``scan-shift-wide-metal``         9 chains of 271 to 1,450 flops pass in 3,156
                                  shift cycles
``four-state-wide-metal``         ``reset_core`` passes on the patched RTL and on
                                  ``9_route.v``, 86,561 cycles each
``check-targets-wide-metal``      SLVT 5.3% (2,677 of 50,175), backward response
                                  5 cycles, sweep 983 cycles (hold), 12 of 12
                                  bench runs
``check-sram-spacing-wide-metal`` no violation, with 284 gaps inside the
                                  abstracts and 11 bare pins
``check-eco-wide-metal``          5 of 5 pass: no banned cell, the 11 SRAMs, 486
                                  ports and outline as in the wide block's
                                  layout, SLVT 5.3%
``check-gates-wide-metal``        136 RTL, 12 SRAM and 415 inferred clock gates
                                  pass
================================= ================================================

The failures of the faulty inputs are given in the following table. Each
failed as aimed.

========================================= ==========================================
Target                                    Failure
========================================= ==========================================
``check-floorplan-fails-wide-metal``      18 checks pass and 5 fail: orientation,
                                          keep-out, pin side, chain 3 and chain
                                          cover (10,383 of 11,828 scan flops)
``scan-shift-wide-metal-fails``           chains 0 and 1 fail, and 2 to 8 pass.
                                          ``scan_out[0]`` shows ``scan_in[1]`` after
                                          1,848 cycles and ``scan_out[1]`` shows
                                          ``scan_in[0]`` after 1,043
``four-state-wide-metal-fails``           40 failure lines, all unknown values, the
                                          first ``cmd0_valid`` at cycle 33
``check-targets-wide-metal-fails``        11,874 RVT cells renamed, SLVT share 29.0%
                                          fails, and both figures pass
``check-sram-spacing-wide-metal-fails``   one spacing violation, 12 nm at (139.096,
                                          9.852) um on ``rd_out[4]`` of
                                          ``g_tile[3].u_state_bank``, one width
                                          violation, 24 nm at (41.022, 48.450) um on
                                          ``wdata_in[0]`` of ``u_event_queue.u_sram``,
                                          and no other
``check-eco-wide-metal-fails``            banned cells (one ``SDFHx1_ASAP7_75t_SL``),
                                          macros (``g_mid[0].u_mid_sram``) and ports
                                          (``apb_paddr[0]``) fail, outline and SLVT
                                          share pass
``check-gates-wide-metal-fails``          the netlist passes, and each of the four
                                          copies fails on its own fault alone
========================================= ==========================================

13. Run Times
=============

The run times of the targets, with the machine shared with other jobs,
are given in the following table.

============================ ==========
Target                       Time (s)
============================ ==========
``scan-shift``               4
``scan-shift-fails``         5
``four-state``               22
``four-state-fails``         1
``check-targets``            11
``check-targets-fails``      15
``check-sram-spacing``       25
``check-sram-spacing-fails`` 40
``cmd-port-bench``           1
``cmd-port-bench-fails``     1
``handshake-bench``          1
``handshake-bench-fails``    1
``bank-port-bench``          1
``bank-port-bench-fails``    1
``sram-gate-bench``          1
``sram-gate-bench-fails``    2
``counter-gate-bench``       1
``counter-gate-bench-fails`` 1
============================ ==========
