.. ---------------------------------------------------------------------------
.. eco.rst : kit-update ECO of the frozen design
.. ---------------------------------------------------------------------------

======================
odu_cae Kit-Update ECO
======================

1. Run
======

The ECO ran in the ``make signoff`` run of section 1 of
``runs/release_signoff.rst``, from a clean checkout, on the frozen routed
database of that run. ``make kit`` derived the updated kit: 45 masters
marked dont_use in the 45 cell Liberty files of SS, TT and FF (the 33 SLVT
sequential cells, and XOR2xp5, XNOR2xp5, MAJx2 and MAJIxp5 at all three
thresholds), and the capacitance of M2 to M7 raised by 10% in the layer
RC and in 1,845 rows of 191 tables of the extraction rules. ``make
eco-before`` timed the frozen layout on the updated kit, and ``make eco``
made the ECO in one round. The change list, written by
``scripts/change_list.py``, is ``runs/eco_change_list.txt``.

2. Results
==========

The three states of the layout are compared in the following table. The
frozen design on the installed kit and the ECO database are the sign-off
figures of their levels. The frozen design on the updated kit is the
flow's own timing after extraction with the updated rules, which on these
layouts read setup about 12 ps below sign-off (+26.0 against +37.3 ps on
the frozen design, +0.1 against +12.5 ps on the ECO).

============================== ====================== ====================== ======================
Figure                         Frozen, installed kit  Frozen, updated kit    ECO database, updated kit
============================== ====================== ====================== ======================
Setup WNS at SS, func          +37.3 ps               +18.1 ps (flow)        +12.5 ps
Setup TNS at SS                0                      0                      0
Hold WNS at SS, func           +26.6 ps               +27.4 ps (flow)        +24.2 ps
Hold WNS at FF, func           +9.3 ps                +9.8 ps (flow)         +9.1 ps
Hold TNS at SS and FF          0                      0                      0
Banned cells                   276, not yet banned    276                    0
SLVT share of cells            6.4%                   6.4%                   6.0%
Cells swapped, SLVT to LVT                                                   234
Cells resized                                                                45
Cells added, removed                                                         0, 0
Cells moved                                                                  29
Nets rerouted                                                                361
Placed cells                   51,896                 51,896                 51,896
Power at TT, workload          52.39 mW                                      52.41 mW
Static IR drop, worse rail     1.84%                                         1.84%
============================== ====================== ====================== ======================

The change list counts 362 rerouted nets where sign-off counts 361,
because the list compares the DEF's wiring text and sign-off the wires.
The 234 swaps are 114 SDFH flops and 118 clock gates taken from SLVT to
LVT, and an XOR2 and an inverter that setup repair took from RVT to LVT.
The 45 resizes are 44 MAJx2 to MAJx3 at their own thresholds and one
AO332 that setup repair took to x2. No hold repair ran, since no end missed
its margin.

3. Worst Paths
==============

The worst setup path at SS is the same before and after: the consume
write of state bank 0, from its read data register
``g_tile[0].u_state_port.read_code[63]`` through the decoder and the
encoder of the change into ``sram_write_data[2]``. Before the ECO the
launching flop is SDFHx1 at SLVT (68 ps from clock to output at SS). The
swap to LVT makes it 85 ps, and the wire capacitance adds about 8 ps along
the path, so the slack falls from +37.3 to +12.5 ps. This is the cost that
design review B2 foresaw, about 18 ps for a swapped flop and 7 ps for the
wires, and the 25 ps that the frozen design was to keep for it. Setup
repair in the ECO found nothing faster to do on this path without a
banned cell.

The worst hold path at FF stays a scan link between two intake FIFO
entries on different clock-gate subtrees (+9.3 ps before, +9.1 ps after).

4. Checks
=========

``make check-eco`` passed all five items on the ECO database: no banned
cell is left, the 11 macros and 486 ports are where the frozen layout has
them, the outline is unchanged, and SLVT stays at 6.0% of 51,896 cells
against the 28% limit. The scan shift passed on all nine chains of the
ECO netlist, the SRAM spacing check passed on its GDS, and its twelve
hand-off views were read back. The sign-off of the ECO level ended SIGNOFF
OPEN, with only the DRC rule M4.S.2 open on its 'tool:' row; its frozen
check found the logic, pins, pin order and outline unchanged.
