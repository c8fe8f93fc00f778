.. ---------------------------------------------------------------------------
.. hold_buffers.rst : hold buffers by class, causes and fixes
.. ---------------------------------------------------------------------------

=====================
odu_cae Hold Buffers
=====================

1. Starting Point
=================

The third whole sign-off (commit ``2aad8af``) met hold with +5.5 ps at FF,
but hold repair had added 11,117 buffers, 28% of the 39,378 synthesized
cells. ``scripts/hold_classes.tcl`` (``make hold-report``) follows each
hold buffer forward through further hold buffers, inverters and buffers to
the pins it serves, and back to the cell that drives it. Its classes on the
routed database of that run are given in the following table.

====================================== ========
Start and end                          Buffers
====================================== ========
flop to scan input                     6,595
flop to SRAM input                     3,467
gate to SRAM input                     224
gate to flop data                      673
flop to flop data                      96
others (mixed ends, ports)             62
Total                                  11,117
====================================== ========

2. Causes and Fixes
===================

**Scan links.** The chains were stitched by location after the first
global placement, before the clock tree, so two consecutive flops hung
on different leaf buffers in most links. A scan link has no logic, and
the skew between two leaves is larger than the clock-to-output margin at
FF. The clock tree stage now cuts the chains again from whole leaf groups
once the tree stands (``flow/scan_reorder.tcl``), and only the links
between groups cross leaves: 11,789 of the 12,725 links between flops now
stay within a leaf. The shift through all nine chains, the crossings and the structure
checks pass on the new chains.

**SRAM inputs.** The fakeram views ask 50 ps of hold at every input and
corner, and sign-off adds 10% for their typical-only view. The registers
that drive these pins sit beside them, so the data arrive after about
30 ps. Two things added to that. Each SRAM was clocked like the leaf next
to it, and the repair ran with a hold uncertainty of 58 ps at the SRAM
inputs, which assumed a 50 ps loss from estimate to extraction.
``scripts/sram_hold_margin.tcl`` times the 688 SRAM inputs at FF with the
placement estimate and with the extracted parasitics. On the routed design
of the third sign-off the loss was 2.5 ps on average, 13.8 ps at the 99th
percentile and 17.7 ps at worst, so the uncertainty is now 26 ps (8 ps of
the clock and 18 ps). Each SRAM also hangs on the net above its leaf
buffer, so it is clocked one buffer ahead of the registers that feed it.

**Gates to flop data.** About 600 of these end at the entries of the
intake FIFOs, whose pin register and entries sit behind separate clock
gates. The subtrees below the gates arrive up to some 40 ps apart at FF.
They are left as they are (section 4).

3. Results
==========

Both layouts are of the same RTL and were signed off with
``--only slack,power,clocks,electrical,placement``. Before is the third
whole sign-off. After is commit ``898289c``, whose sign-off ran into
``build/signoff/hold_after_c``. The figures are given in the following
table.

=================================== ================ ================
Figure                              Before           After
=================================== ================ ================
Hold buffers                        11,117           3,613
Placed cells                        55,760           48,253
Cell area                           8,926.7 um2      8,309.1 um2
Utilization                         59.2%            56.6%
Power at TT, workload               51.98 mW         51.91 mW
Setup slack at SS                   +78.0 ps         +49.8 ps
Hold slack at SS                    +20.2 ps         +18.7 ps
Hold slack at FF                    +5.5 ps          +7.0 ps
Clock skew                          35.9 ps          76.7 ps
=================================== ================ ================

The classes after the change are given in the following table.

====================================== ======== ========
Start and end                          Before   After
====================================== ======== ========
flop to scan input                     6,595    508
flop or gate to SRAM input             3,691    2,214
gate to flop data                      673      802
flop to flop data                      96       64
others                                 62       25
====================================== ======== ========

The scan links lost 92% of their buffers and the SRAM inputs 40%. Power
hardly moves, because 42.2 mW of it is the SRAMs' and the buffers on scan
links switch only with their flops. The worst setup path is now a read of
the mid SRAM's read register into the indirect read data, across the die
(+49.8 ps). The hold uncertainty change is measured again on the new
layout: the worst SRAM input ends with +19.7 ps of extracted hold slack at
FF, and the loss reads 8.9 ps at the 99th percentile and 30.5 ps at worst.
The clock skew figure now includes the SRAM clock pins, which are clocked
one buffer earlier on purpose. The worst hold path at FF is the intake
port into its pin register (+7.0 ps).

The release run (commit ``a2e47af``, with the BEI consume in the RTL)
ends with 2,809 hold buffers: 864 to flop data, 1,399 to SRAM inputs and
528 to scan inputs. Its SRAM inputs read a largest loss of 22.3 ps from
estimate to extraction (99th percentile 15.9 ps) and a worst extracted
hold slack of +17.7 ps at FF, so the 26 ps uncertainty still holds.

The RTL with 12-entry intake FIFOs (commit ``ecbb4d6``) ends with 3,347
hold buffers: 1,029 to flop data, 1,820 to SRAM inputs, 462 to scan
inputs, 21 to scan enables and 15 in other classes. The SRAM class is 421 larger than in the
release although the SRAMs' logic did not change, so it moves with the
placement of the bank ports. Its SRAM inputs read a loss of 19.2 ps at the
99th percentile and 43.9 ps at worst, above the 26 ps uncertainty at a few
pins, whose repaired slack covered it: the worst extracted hold slack at
an SRAM input is +19.2 ps at FF. The worst hold path at FF of this layout
is the scan input of the first flop of the APB chain (+1.6 ps at
sign-off), which routing took from +10.1 ps at global route.

4. Tried and Not Kept
=====================

A trial hung each SRAM two levels above its leaf. It halved the SRAM class
again (to about 1,060), but the extra load on the upper nets of the tree
moved the arrival of other leaves, and the class of gates to flop data
rose from 802 to 1,775, with 324 more in mixed classes. The total rose
from 3,613 to 3,890, so the change was not kept. The tree builder's
``-balance_levels`` option, tried with it, left the tree unchanged.

The intake FIFO class remains. Its cause is the skew between the clock
gate subtrees of the pin register and the entries, and it costs about 600
buffers.
