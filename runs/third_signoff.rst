.. ---------------------------------------------------------------------------
.. third_signoff.rst : third whole sign-off, with the denser M8 and M9 mesh
.. ---------------------------------------------------------------------------

=================================
odu_cae Third Whole Sign-off Run
=================================

1. Run
======

The run built odu_cae from a clean checkout of commit ``2aad8af``, whose
M8 and M9 mesh has 2 um straps every 10.08 um, by ``make signoff
SIGNOFF_ARGS=--record`` with 8 threads. It checked modes func and shift at
SS, TT and FF, and its figures are in ``runs/signoff.csv``. 26 checks
passed, DRC was open on its pending row, and 6 were not applicable. The
verdict was SIGNOFF FAIL only because the two IR rows of
``signoff/pending`` had nothing left under them, and they are removed with
this record.

The project's own checks that ``make signoff`` runs ahead of the sign-off
all passed: the floorplan and scan check (22 items), the shift through all
9 chains of the routed netlist, the four-state runs on the RTL and the
netlist, and the targets, with an SLVT share of 2.7%, a backward response
of 5 cycles and a sweep of 856 cycles.

The run times are given in the following table.

================================ ============
Step                             Time (s)
================================ ============
Synthesis                        84
Floorplan to placement           57
Clock trees and repair           64
Global routes and repair         62
Detailed routes and fill         59
GDS merge                        164
Sign-off, all checks             1,962
================================ ============

2. Layout
=========

The flow's own timing after each stage is given in the following table.

=============================== =========== =========== =========== ===========
Stage                           Setup SS    Setup FF    Hold SS     Hold FF
=============================== =========== =========== =========== ===========
Clock trees                     +39.4 ps    +201.7 ps   +15.1 ps    +7.8 ps
Global routes                   +24.8 ps    +215.4 ps   +24.2 ps    +10.0 ps
Detailed routes                 +52.3 ps    +206.1 ps   +20.1 ps    +7.5 ps
=============================== =========== =========== =========== ===========

Global routing ended with no overflow of the tracks, and 29 gcell edges
over the adjusted capacity by one track each, all with free tracks. The
detailed router ended with no violation. Hold repair added 11,117 buffers
in all. The flow's own drop estimate at SS, with the timer's default
activity, read 3.17% on VDD and 2.98% on VSS. The sign-off figures are
listed in the following table.

================================ ==================
Figure                           Value
================================ ==================
Die                              111.24 x 222.48 um
Synthesized cells                39,378
Placed cells                     55,760
Cell area, no fill or taps       8,926.7 um2
Utilization                      59.20%
Signal wire                      513,242 um
Vias                             603,665
Router violations                0
Power at TT, workload            51.98 mW, 42.20 in the SRAMs
Setup slack at SS, TT, FF        +78.0, +178.0, +225.6 ps
Hold slack at SS, TT, FF         +20.2, +13.5, +5.5 ps
Clock skew, clock slew           35.9 ps, 30.2 ps
Port skew                        12.8 ps
IR drop, VDD and VSS             1.81% (12.7 mV), 1.70% (11.9 mV)
================================ ==================

3. Violations
=============

Each class of sign-off violation is listed in the following table with its
count, its worst figure and its cause.

============== ========== ============================== ===========================================
Class          Count      Worst                          Cause
============== ========== ============================== ===========================================
Setup          0          +78.0 ps, func at SS           none
Hold           0          +5.5 ps, func at FF            none
Slew, load     0          0.254 ns of 0.32 ns            none
Clock          0          skew 35.9 ps, slew 30.2 ps     none
Ports          0          459 port buffers               none
Crossings      0          153 crossings, 8 entries       none
Routing        0          no open or short               none
Antenna        n/a        no rules in the kit            none
Grid           0          7 items passed                 none
IR             0          VDD 1.81% of 2%                none
DRC            22         rule M4.S.2, 24 nm of 40 nm    fakeram LEF, pin beside its supply bar
LVS            0          traced to every pin            none
Function       0          29 of 30 mutants caught        none
============== ========== ============================== ===========================================

The 22 DRC marker edges lie at SRAM pins on x 81.37 and 9.39 um, in 56 of
the 276 windows that the deck ran. Sign-off draws the pins of the SRAM
abstracts as metal, and the fakeram LEF leaves 24 nm between each M4 pin
and the M4 supply bar in line with it. No route lies in the gap, and only
another SRAM view can clear it. 39,652 markers in rules that stock blocks
also break are not judged.

4. Excerpts
===========

The lines below are taken from the sign-off log.

::

    PASS  slack        36 of 36 items passed, 711 s
    PASS  power        4 of 4 items passed, 1714 s
    FAIL  ir           2 of 4 items passed, 1910 s
            fail pending/drop/VDD: nothing fails under the pending row odu_cae:ir:drop/VDD: remove the row
    OPEN  drc          3 of 4 items passed, 1770 s
            fail rule/M4.S.2: 22 of 'Min. horizontal spacing between M4 : 40nm' at (9.42, 176.46) ...
    SIGNOFF FAIL odu_cae (not signed off): 26 passed; failed: ir; open: drc

5. Open Items
=============

Only the DRC markers at the SRAM pins stay in ``signoff/pending``. The
routed layout is shown in ``odu_cae_route.png``, without the supply mesh.
