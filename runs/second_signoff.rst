.. ---------------------------------------------------------------------------
.. second_signoff.rst : second whole sign-off, 16-entry intake FIFOs
.. ---------------------------------------------------------------------------

==================================
odu_cae Second Whole Sign-off Run
==================================

1. Run
======

The run built odu_cae from a clean checkout of commit ``5ac386d``, with
16-entry intake FIFOs, buffers on the ports and the command bits that the
specification holds at zero listed as constant outputs. ``make signoff
SIGNOFF_ARGS=--record`` took it through synthesis, layout and the GDS
merge, the floorplan check and every sign-off check in modes func and
shift at SS, TT and FF, with 8 threads. Its figures are in
``runs/signoff.csv``. The verdict was SIGNOFF FAIL, with 22 checks passed,
DRC open, IR drop failed and 6 not applicable. The other failures of the
verdict are rows of ``signoff/pending`` that this run no longer needed.

The run times are given in the following table.

================================ ============
Step                             Time (s)
================================ ============
Synthesis                        85
Floorplan to placement           42
Clock trees and repair           58
Global routes and repair         54
Detailed routes and fill         38
GDS merge                        113
Sign-off, all checks             2,168
================================ ============

2. Layout
=========

The flow's own timing after each stage is given in the following table.

=============================== =========== =========== =========== ===========
Stage                           Setup SS    Setup FF    Hold SS     Hold FF
=============================== =========== =========== =========== ===========
Clock trees                     +35.2 ps    +204.0 ps   +15.3 ps    +7.8 ps
Global routes                   +12.5 ps    +210.2 ps   +19.7 ps    +10.1 ps
Detailed routes                 +33.0 ps    +215.2 ps   +16.0 ps    +6.7 ps
=============================== =========== =========== =========== ===========

Global routing ended with no overflow of the tracks, and 31 gcell edges
over the adjusted capacity by one track each, all with free tracks. The
detailed router ended with no violation. The layout figures of sign-off
are listed in the following table.

================================ ==================
Figure                           Value
================================ ==================
Die                              111.24 x 222.48 um
Synthesized cells                39,378
Placed cells                     55,680
Cell area, no fill or taps       8,907.9 um2
Utilization                      59.13%
Signal wire                      513,345 um
Vias                             610,368
Router violations                0
Power at TT, workload            51.98 mW
================================ ==================

3. Violations
=============

Each class of sign-off violation is listed in the following table with its
count, its worst figure and its cause.

============== ========== ============================== ===========================================
Class          Count      Worst                          Cause
============== ========== ============================== ===========================================
Setup          0          +49.9 ps, func at SS           none
Hold           0          +6.8 ps, func at FF            none
Slew, load     0          0.230 ns of 0.32 ns            none
Clock          0          skew 37.0 ps, slew 31.7 ps     none
Ports          0          459 port buffers               none
Crossings      0          153 crossings, 8 entries       none
Routing        0          no open or short               none
Antenna        n/a        no rules in the kit            none
Grid           0          7 items passed                 none
IR             2          VDD 3.00%, VSS 2.83% of 2%     SRAM current far from the bumps
DRC            32         rule M4.S.2, 24 nm of 40 nm    fakeram LEF, pin beside its supply bar
LVS            0          traced to every pin            none
Function       0          29 of 30 mutants caught        none
============== ========== ============================== ===========================================

The port skew was 13.2 ps, and the mean clock arrival 247 ps at SS and 148
ps at FF. The causes are the following.

* **IR.** The SRAMs draw 42.2 of the 52.0 mW, their Liberty clock energy
  and the macro power of the specification. The worst VDD drop, 21.0 mV,
  lies at the event queue (27.24, 111.12 um), 19 um from the nearest VDD
  bump. The worst VSS drop, 19.8 mV, lies at the state bank of tile 1
  (101.78, 156.86 um) on the east edge, 41 um from the nearest VSS bump.
  The mean drop of VDD was 11.5 mV, 1.6%.
* **DRC.** All 32 marker edges lie at SRAM pins (x 81.37 and 9.39 um), in
  56 of the 276 windows that the deck ran, for the same cause as in the
  first run.

4. Excerpts
===========

The lines below are taken from the sign-off log.

::

    FAIL  ir           0 of 3 items passed, 2168 s
            fail drop/VDD: 2.9991 % (at most 2), 21 mV at u_event_queue.u_sram.u_macro (27.238, 111.12)
            fail drop/VSS: 2.8296 % (at most 2), 19.8 mV at g_tile[1].u_state_bank.u_macro (101.78, 156.864)
    OPEN  drc          3 of 4 items passed, 1656 s
            fail rule/M4.S.2: 32 of 'Min. horizontal spacing between M4 : 40nm' at (9.39, 176.46) ...
    PASS  slack        36 of 36 items passed, 573 s
    SIGNOFF FAIL odu_cae (not signed off): 22 passed; failed: mutants, gatesim, power, ir, electrical; open: drc

5. Open Items
=============

``signoff/pending`` now holds the DRC markers at the SRAM pins and the two
IR drops. The drop needs more feed points or a stronger M8 and M9 mesh
over the SRAMs, and the markers an SRAM view whose pins keep 40 nm from its
supply bars. The routed layout is shown in ``odu_cae_route.png``.
