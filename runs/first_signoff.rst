.. ---------------------------------------------------------------------------
.. first_signoff.rst : first whole sign-off of the routed odu_cae
.. ---------------------------------------------------------------------------

=================================
odu_cae First Whole Sign-off Run
=================================

1. Run
======

The run took odu_cae from the RTL of commit ``b6253b1`` through synthesis,
the layout flow and the GDS merge, and then through every check of
``signoff/odu_cae.toml`` in modes func and shift at SS, TT and FF. The
sign-off configuration is that of commit ``01b4ec2``. The whole run was
started by ``make signoff SIGNOFF_ARGS=--record`` with 8 threads, and its
figures are in ``runs/signoff.csv``. The verdict was SIGNOFF FAIL, with 22
checks passed, 6 failed and 6 not applicable.

The run times are given in the following table.

================================ ============
Step                             Time (s)
================================ ============
Synthesis                        94
Floorplan to placement           61
Clock trees and repair           77
Global routes and repair         43
Detailed routes and fill         33
GDS merge                        117
Sign-off, all checks             2,110
================================ ============

2. Layout
=========

The flow's own timing at each stage after the tree is given in the
following table, with estimated wires up to global routing and the flow's
extraction after detailed routing.

=============================== =========== =========== =========== ===========
Stage                           Setup SS    Setup FF    Hold SS     Hold FF
=============================== =========== =========== =========== ===========
Clock trees                     +47.2 ps    +203.7 ps   +21.9 ps    +9.8 ps
Global routes                   +54.0 ps    +216.2 ps   +24.9 ps    +10.0 ps
Detailed routes                 +98.0 ps    +226.3 ps   +24.4 ps    +6.5 ps
=============================== =========== =========== =========== ===========

Global routing ended with no overflow of the tracks. 155 gcell edges lay
over the capacity less the 25% adjustment, by 161 tracks in all, and each
of them kept free tracks. The detailed router ended with no violation after
five iterations. The layout figures of sign-off are listed in the following
table.

================================ ==================
Figure                           Value
================================ ==================
Die                              106.65 x 213.30 um
Synthesized cells                35,614
Placed cells                     49,072
Cell area, no fill or taps       7,575.5 um2
Utilization                      58.34%
Signal wire                      447,014 um
Vias                             519,564
Router violations                0
================================ ==================

3. Violations
=============

Each class of sign-off violation is listed in the following table with its
count, its worst figure and its cause.

============== ========== ============================== ===========================================
Class          Count      Worst                          Cause
============== ========== ============================== ===========================================
Setup          0          +97.8 ps, func at SS           none
Hold           0          +8.0 ps, func at FF            none
Slew, load     0          0.221 ns of 0.32 ns            none
Clock          0          skew 32.5 ps, slew 26.9 ps     none
Ports          35         apb_paddr[0] first             no buffer between port and logic
Crossings      0          153 crossings, 8 entries       none
Routing        0          no open or short               none
Antenna        n/a        no rules in the kit            none
Grid           0          7 items passed                 none
IR             not run    workload stopped               testbench failure on the routed netlist
DRC            54         rule M4.S.2, 24 nm of 40 nm    fakeram LEF, pin beside its supply bar
LVS            0          traced to every pin            none
Function       28         22 gate runs, 6 mutants        RTL read, testbench check, bench reach
============== ========== ============================== ===========================================

The port skew was 13.4 ps, and the mean clock arrival 223 ps at SS and 135
ps at FF. The causes are the following.

* **Ports.** The flow puts no buffer on the ports, so 35 inputs and outputs
  meet gates such as OR4, AND5 and AO32 directly.
* **DRC.** Sign-off draws the pins of the SRAM abstracts as metal. The
  fakeram LEF leaves 24 nm between each west-edge M4 pin and the M4 supply
  bar of the same macro in line with it, against 40 nm. All 54 marker edges
  lie on the west edges of the SRAMs (x 45.01 and 76.78 um), in 49 of the
  242 windows that the deck ran. 29,631 markers in rules that stock blocks
  also break are not judged.
* **Function.** The synthesized netlist failed all 11 gate runs, because
  the RTL of this run read ECC_FIRST from a register without reset until a
  record was held, and gate simulation starts at random. The routed netlist
  failed all 11 at cycle 32, because the testbench then required
  ``scan_out`` tied low, as in the RTL, while the stitched chains drive it.
  The same failure stopped the power workload, so power and IR drop have no
  figure. 24 of 30 mutants were caught, 80% against 85%.

4. Excerpts
===========

The lines below are taken from the sign-off log.

::

    PASS  slack        36 of 36 items passed, 784 s
    FAIL  electrical   12 of 13 items passed, 771 s
            fail port_buffers: 35 ports meet logic with no buffer or pad between: apb_paddr[0], ...
    FAIL  drc          3 of 4 items passed, 1544 s
            fail rule/M4.S.2: 54 of 'Min. horizontal spacing between M4 : 40nm' at (45.03, 181.79) ...
    ERROR power        0 of 1 items passed, 1283 s
            error run: the workload test=workload fails on the final netlist: BENCH FAIL 35.910 ns cycle 32:
            scan_out is 111111111, expected tied low
    SIGNOFF FAIL odu_cae (not signed off): 22 passed; failed: mutants, gatesim, power, ir, drc, electrical

5. Open Items
=============

Every failing item is a row of ``signoff/pending``. Since the run, the RTL
reads ECC_FIRST as zero until it holds a record, and the testbench leaves
``scan_out`` unchecked. The ports need a buffer each in the flow, and the
DRC markers need an SRAM view whose pins keep 40 nm from its supply bars.

The routed layout is shown in ``odu_cae_route.png``, without the supply
mesh.
