.. ---------------------------------------------------------------------------
.. eco.rst : kit-update ECO of the frozen design
.. ---------------------------------------------------------------------------

======================
odu_cae Kit-Update ECO
======================

1. Run
======

The ECO ran in the ``make signoff`` run of ``runs/closure_signoff.rst``,
from a clean checkout of commit ``ecbb4d6``, on the frozen routed database
of that run. ``make kit`` derived the updated kit: 45 masters marked
dont_use in the 45 cell Liberty files of SS, TT and FF (the 33 SLVT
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
layouts reads setup below sign-off (+29.3 against +44.1 ps on the frozen
design, +2.9 against +17.2 ps on the ECO).

============================== ====================== ====================== ======================
Figure                         Frozen, installed kit  Frozen, updated kit    ECO database, updated kit
============================== ====================== ====================== ======================
Setup WNS at SS, func          +44.1 ps               +17.3 ps (flow)        +17.2 ps
Setup TNS at SS                0                      0                      0
Hold WNS at SS, func           +14.4 ps               +16.4 ps (flow)        +33.6 ps
Hold WNS at FF, func           +1.6 ps                +2.5 ps (flow)         +10.2 ps
Hold TNS at SS and FF          0                      0                      0
Banned cells                   236, not yet banned    236                    0
SLVT share of cells            5.2%                   5.2%                   4.8%
Cells swapped, SLVT to LVT                                                   195
Cells resized                                                                78
Cells added, removed                                                         131, 0
Cells moved                                                                  27
Nets rerouted                                                                501
Placed cells                   49,941                 49,941                 50,072
Power at TT, workload          52.49 mW                                      52.52 mW
Static IR drop, worse rail     1.84%                                         1.84%
============================== ====================== ====================== ======================

The 195 swaps are 85 SDFH flops and 109 clock gates
taken from SLVT to LVT, and one AND5 that setup repair took from RVT to
LVT. The 78 resizes are 42 MAJx2 to MAJx3 at their own thresholds and 36
buffers that hold repair resized. Hold repair also added 131 BUFx2
buffers: the frozen layout's hold at FF on the updated kit (+2.5 ps in the
flow) was under the repair margin of 10 ps, and the ECO ends at +10.2 ps.

3. Worst Paths
==============

The worst setup path at SS of the frozen design is the consume write of
mid SRAM 0, from its read data register
``g_mid[0].u_mid_port.read_code[61]`` through the decoder, the subtraction
of the returned counts and the encoder of the change into
``sram_write_data[8]`` (about 955 ps of logic and one buffer, with a
capture clock 104 ps later than the launch). After the ECO the worst is
the same write of state bank 3 (``g_tile[3].u_state_port.read_code[39]``
to ``sram_write_data[4]``) at +17.2 ps. Its launching flop was SDFHx1 at
SLVT, and the swap to LVT and the wire capacitance took 26.9 ps of the
44.1 ps that the frozen design kept, near the 25 ps that design review B2
foresaw.

The worst hold path at FF of the frozen design is the scan input of the
first flop of the APB chain, from ``scan_in[8]`` through its port buffer
(+1.6 ps), limited by the 8.5 ps that its capture clock arrives after the
reference register of the APB inputs. After the ECO the worst is the APB
write data input ``apb_pwdata[7]`` into ``u_apb_slave.write_data[39]``
(+10.2 ps).

4. Checks
=========

``make check-eco`` passed all five items on the ECO database: no banned
cell is left, the 11 macros and 486 ports are where the frozen layout has
them, the outline is unchanged, and SLVT stays at 4.8% of 50,072 cells
against the 28% limit. The scan shift passed on all nine chains of the
ECO netlist, and the SRAM spacing check passed on its GDS. The hand-off
views failed their SPEF read-back in the run on a fault of the read-back
script, and passed once it was mended (``runs/closure_signoff.rst``). The
sign-off of the ECO level ended SIGNOFF OPEN, with only the DRC rule
M4.S.2 open on its 'tool:' row; its frozen check found the logic, pins,
pin order and outline unchanged.
