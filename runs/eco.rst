.. ---------------------------------------------------------------------------
.. eco.rst : kit-update ECO of the frozen design
.. ---------------------------------------------------------------------------

======================
odu_cae Kit-Update ECO
======================

1. Run
======

The ECO ran in the ``make signoff`` run of ``runs/release_1_1.rst``, from a
clean checkout of commit ``4eb987d``, on the frozen routed database of
that run. ``make kit`` derived the updated kit: 45 masters marked dont_use
in the 45 cell Liberty files of SS, TT and FF (the 33 SLVT sequential
cells, and XOR2xp5, XNOR2xp5, MAJx2 and MAJIxp5 at all three thresholds),
and the capacitance of M2 to M7 raised by 10% in the layer RC and in 1,845
rows of 191 tables of the extraction rules. ``make eco-before`` timed the
frozen layout on the updated kit, and ``make eco`` made the ECO in one
round. The change list, written by ``scripts/change_list.py``, is
``runs/eco_change_list.txt``. The same ECO had been run on the same RTL
before (row lists-eco-trial of ``runs/runs.csv``), and the release run
repeated its change list exactly.

2. Results
==========

The three states of the layout are compared in the following table. The
frozen design on the installed kit and the ECO database are the sign-off
figures of their levels. The frozen design on the updated kit is the
flow's own timing after extraction with the updated rules, which on these
layouts reads setup below sign-off (+25.2 against +39.4 ps on the frozen
design, +0.2 against +11.6 ps on the ECO).

============================== ====================== ====================== ======================
Figure                         Frozen, installed kit  Frozen, updated kit    ECO database, updated kit
============================== ====================== ====================== ======================
Setup WNS at SS, func          +39.4 ps               +7.6 ps (flow)         +11.6 ps
Setup TNS at SS                0                      0                      0
Hold WNS at SS, func           +27.6 ps               +21.4 ps (flow)        +28.1 ps
Hold WNS at FF, func           +9.3 ps                +9.8 ps (flow)         +8.4 ps
Hold TNS at SS and FF          0                      0                      0
Banned cells                   126, not yet banned    126                    0
SLVT share of cells            2.6%                   2.6%                   2.4%
Cells swapped, SLVT to LVT                                                   98
Cells swapped, LVT to SLVT                                                   1
Cells resized                                                                28
Cells added, removed                                                         0, 0
Cells moved                                                                  17
Nets rerouted                                                                160
Counted cells                  51,412                 51,412                 51,412
Power at TT, workload          53.04 mW                                      53.09 mW
Static IR drop, worse rail     1.81%                                         1.81%
============================== ====================== ====================== ======================

The 126 banned cells of the frozen design are 84 clock gates and 14 SDFH
flops at SLVT and 28 MAJx2 at all three thresholds. The 98 swaps to LVT
are the 84 clock gates and the 14 flops, in place, and setup repair took
one NAND2 from LVT to SLVT. The 28 resizes are the MAJx2 cells, each to
MAJx3 at its own threshold. The frozen layout's hold at FF on the updated
kit stayed above the repair margin, so hold repair added no buffer, unlike
the 131 of release 1.0, whose frozen hold at FF was +1.6 ps.

3. Worst Paths
==============

The worst setup path at SS of the frozen design is the consume write of
mid SRAM 0, from its read data register
``g_mid[0].u_mid_port.read_code[7]`` through the decoder, the subtraction
and clamp of the returned counts and the encoder of the change into
``sram_write_data[8]``, at +39.4 ps. After the ECO the worst is the same
write from ``read_code[51]`` at +11.6 ps. No cell of the path was banned
or swapped, and as on the frozen design its launching flop's clock leaf
arrives about 90 ps after the capturing flop's. The 10% of wire
capacitance on the clock tree and on the path took 27.8 ps from the worst
slack, near the 25 ps that design review B2 foresaw, and the 39.4 ps that
the frozen design kept covered it.

The worst hold path at FF of the frozen design is the APB write data input
``apb_pwdata[23]`` into ``u_apb_slave.command_target[7]`` (+9.3 ps),
limited by the input's external hold against the APB reference register.
After the ECO the worst is a scan link from ``u_counter_bank.counter[8][21]``
into the scan input of ``g_tile[3].u_prov_port.g_slot[2].code[14]``
(+8.4 ps), which hold repair left above its margin in the flow's own
timing.

4. Checks
=========

``make check-eco`` passed all five items on the ECO database: no banned
cell is left, the 11 macros and 486 ports are where the frozen layout has
them, the outline is unchanged, and SLVT stays at 2.4% of 51,412 cells
against the 28% limit. The scan shift passed on all nine chains of the
ECO netlist, the SRAM spacing check passed on its GDS, and the twelve
hand-off views of the ECO database were read back. The sign-off of the ECO
level ended SIGNOFF OPEN, with only the DRC rule M4.S.2 open on its 'tool:' row; its frozen check found the logic, pins, pin order
and outline unchanged.
