.. ---------------------------------------------------------------------------
.. closure_signoff.rst : whole sign-off with 12-entry intake FIFOs
.. ---------------------------------------------------------------------------

==========================================
odu_cae Sign-off of Both Levels, Closure
==========================================

1. Run
======

The intake FIFO depth was lowered from 16 to 12 to bring the starting
utilization in the frozen outline back to 53% (``runs/sizing.rst``,
section 4), and two mutants that had survived the release got aimed
checks in the testbench. ``make signoff SIGNOFF_ARGS=--record`` then ran
with 8 threads from a clean checkout of commit ``ecbb4d6``, through
synthesis, layout, the project's own checks, the views, the updated kit,
the ECO and the sign-off of both levels, one after the other. Nothing else
ran beside the two sign-offs. The verdicts are given in the following
table.

======================================= =====================================
Run                                     Verdict
======================================= =====================================
odu_cae, ``make signoff``               SIGNOFF OPEN: 27 passed, drc open
odu_cae_eco, ``make signoff``           SIGNOFF OPEN: 28 passed, drc open
======================================= =====================================

``make signoff`` itself ended with exit status 1, because the read-back of
the SPEF views failed at both levels on eight warning lines (STA-0106). In
this layout four unused full-adder outputs come back from the read-back's
net query as the NULL object, and the two queries made on it printed the
warnings, although the SPEF was read whole. The read-back script was
mended in commit ``f5e5cd7``, and ``make views`` on the same checkout and
build, moved to that commit, read back all twelve views of each level.
The project's own checks of the run are listed in the following table.

================================= ============================================
Check                             Result
================================= ============================================
Floorplan and scan targets        start 13 passed, placed 23 passed,
                                  utilization 52.97% against 52.5 to 53.5
Scan shift, frozen netlist        9 chains passed, 3,214 shift cycles
Scan shift, ECO netlist           9 chains passed
Four-state runs                   RTL and netlist passed, no control output
                                  unknown after reset
Testbench runs in the simulator   12 of 12 passed
Layout targets                    SLVT 5.2%, backward response 5 cycles,
                                  sweep 855 cycles
SRAM spacing, frozen and ECO GDS  no routed M4 within 40 nm of an abstract or
                                  under 44 nm wide at one
ECO checks                        5 of 5: no banned cell, macros, ports and
                                  outline unchanged, SLVT 4.8%
Views, frozen and ECO             12 of 12 read back at each level after the
                                  fix above, no interface beyond its budget
================================= ============================================

2. Figures
==========

The sign-off figures of both levels are listed in the following table.

================================ ===================== =====================
Figure                           Frozen, installed kit ECO, updated kit
================================ ===================== =====================
Synthesized cells                41,108                41,108
Placed cells                     49,941                50,072
Cell area, no fill or taps       8,277.6 um2           8,288.7 um2
Utilization                      56.5%                 56.5%
Setup slack at SS, TT, FF        +44.1, +155.1,        +17.2, +149.0,
                                 +209.8 ps             +207.1 ps
Hold slack at SS, TT, FF         +14.4, +6.9,          +33.6, +19.3,
                                 +1.6 ps               +10.2 ps
Power at TT, workload            52.49 mW              52.52 mW
IR drop, worse rail              1.84%                 1.84%
Coverage, lines and branches     99.8%, 99.5%          99.8%, 99.5%
Mutants caught, all and control  29 of 30, 20 of 20    29 of 30, 20 of 20
Sweep and backward response      855 and 5 cycles      855 and 5 cycles
Signal wire                      516.2 mm              516.3 mm
================================ ===================== =====================

Against the release (commit ``a2e47af``) the synthesized cells fell by
1,695 and the placed cells by 1,955, setup at SS rose from +37.3 to
+44.1 ps, and hold at FF fell from +9.3 to +1.6 ps. Hold repair added 3,347
buffers against 2,809 (``runs/hold_buffers.rst``).

3. Worst Paths
==============

The worst setup path at SS of the frozen design is the consume write of
mid SRAM 0, from ``g_mid[0].u_mid_port.read_code[61]`` through the
decoder, the subtraction of the returned counts and the encoder into
``sram_write_data[8]``. It holds about 955 ps of logic at SS in one bank
port, and its capture clock arrives 104 ps after the launch. After the ECO
the worst is the same write of state bank 3 at +17.2 ps
(``runs/eco.rst``). The paths are limited by decode and encode in one
cycle, which the consume of design review R5 needs.

The worst hold path at FF of the frozen design runs from ``scan_in[8]``
through its port buffer into the scan input of
``u_apb_slave.apb_prdata[15]``, the first flop of the APB chain. The
report reads::

    0.0521 ^ u_apb_slave.u_bridge.ind_wdata[10]$_DFFE_PP_/CLK
    0.0713 v input6593/Y (BUFx2_ASAP7_75t_R)
    0.0755 v u_apb_slave.apb_prdata[15]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    0.0606 ^ u_apb_slave.apb_prdata[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.0016   slack (MET)

The input delay counts from the APB reference register, whose leaf is
8.5 ps earlier than that of the capturing flop, and the path has one
buffer. The flow's worst hold at FF was +10.1 ps at global route over all
paths, so detailed routing took at least 8.5 ps from this one. After the ECO's hold repair the worst hold path at FF is an
APB write data input at +10.2 ps.

4. Open Items
=============

DRC rule M4.S.2 is open at both levels on its 'tool:' row: its 26 markers
in the windows drawn lie in the 24 nm gaps between a pin and a supply bar
of the kit's fakeram abstracts (``runs/drc_m4s2.rst``), and the own check
passed over the whole die. The rule M4.W.5 row stands for the bare pins of
the event queue's abstract, which the windows did not reach in either
run, so sign-off notes that nothing failed under it. The fault is not
mended, so the row stays.

The mutant check catches 29 of 30. The survivor is the command FIFO's
``push_ready`` tied high, which no port of the top can show, as the
credit proof shows. The two survivors of the release are caught by the
checks at the first edges of each reset.

5. Repeat at the Landed Commit
==============================

``make signoff`` without ``--record`` then ran from a clean checkout of
commit ``3da3e76``, which holds the mended view read-back, the mended
SRAM spacing fault case and these records. It ended with exit status 0:
every own check passed, twelve views were read back at each level, and
both sign-offs ended SIGNOFF OPEN with only DRC rule M4.S.2 open on its
'tool:' row (odu_cae 28 passed, odu_cae_eco 29 passed). Their record checks
passed, because all 21 recorded figures of each level equal those of
``runs/signoff.csv``, so the build and the figures above repeat exactly.
