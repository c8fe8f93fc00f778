.. ---------------------------------------------------------------------------
.. release_1_8.rst : two-turn event choice carried into the five levels
.. ---------------------------------------------------------------------------

=======================================
odu_cae Release 1.8, Two-Turn Choice
=======================================

1. Fault
========

Release 1.7 left a long list out of the first class of the scheduler's
choice when its port reported that a higher-ranked access took its SRAM
in the cycle before the choice. That report is two cycles old in the
requested cycle. Backward reads of 48 ODUs of state bank 0 every 4 cycles,
and of 48 of bank 1 two cycles after each, take each bank in two
consecutive cycles of every four with their consumes, and the two banks
by turns. With both lists long, each had precedence exactly in the cycles
in which its own bank was taken, so the two were asked and refused by
turns and no other list was asked until the reads ended. BIP-8 counts
for three MO ODUs, whose mid SRAMs were free, came back 174, 126 and 102
cycles after acceptance, against the interface document, section 7,
case 28, and the specification, sections 5.1 and 5.2.

The scheduler's choice now has two turns, each with its own place. The
first takes the long lists whose SRAM no higher-ranked access took in the
cycle before, and the second every list that can be chosen. A request
comes from the second turn when the first has none, and in the cycle
after a refused request of the first turn, whatever the cause of the
refusal. The scheduler knows that from its own request register and the
late grant, so the choice is still made from registers and the grant
only picks between two. Refused requests of the first turn take at most
every other cycle, and a list that can be chosen is asked within six
requests of the second turn, for any pattern of higher-ranked accesses on
any number of SRAMs. A list on a free SRAM keeps its precedence and its
event every three cycles. The specification, section 5.2, states the
rule, and its bound now counts two lost cycles for each backward read and
consume of the bank, two at the end of a hold, and two an event while
other lists are long: 1,268 cycles at a depth of 12 or less, and under
1,536 at every depth. The intake rule of section 5.1 and the sweep budget
of section 5.6 are untouched, since sweep reads outrank events.

A rule that gave no precedence after a refusal, with one turn for both
kinds of request, was considered and not built. Its turn would follow
each refused long list, so the request after a refusal would go to the
list next to it every time, and a list further on would wait.

2. Tests Before and After
=========================

Round 5 of the run ``busy_list`` (``tb/busy_list.patch``, testbench
document, section 4) sets up the case of section 1 after its own core
reset, with the whole tree in service and every word written back. Lists
0 and 1 held 19 and 18 words when lane 0 sent its last LO command at
phase 729. The reads start at phase 721. In trial runs on the RTL of
``5c8eeb5`` with the start moved, not kept, the odd starts from 715 to
725 showed the fault, and from 713 or 727 one list was granted in a free
cycle of its bank before both could be chosen, and the two shared the
free cycles.
The first poll of each count comes 30 cycles after acceptance and must
return it. The results are listed in the following table.

=========================== ============= ================== ====================
Round 5 count               Due from      Mended RTL         RTL of ``5c8eeb5``
=========================== ============= ================== ====================
first MO ODU, phase 766     30 cycles     30 cycles          174 cycles
second MO ODU, phase 806    30 cycles     30 cycles          126 cycles
third MO ODU, phase 846     30 cycles     30 cycles          102 cycles
=========================== ============= ================== ====================

``make busy-list-bench`` passes on the mended RTL (106,004 cycles in the
four-state simulator). ``make busy-list-bench-turns-fails`` runs the same
run on the whole RTL of commit ``5c8eeb5``, release 1.7, and passes only
if it fails first on a count of round 5. It printed the following lines.

.. code-block:: text

   four_state: FAIL busy_list_turns_fault busy_list: 3 failures shown, 0 of them unknown values, first: 111938.310 ns cycle 98191: busy_list: count not returned in time: ref 46d returns BEI 0000 at the request 30 cycles after acceptance, expected BEI 0001 while lists 0 and 1 wait
   busy_list: the run failed on the scheduler of 5c8eeb5 as expected

``make busy-list-bench-fails`` still fails first on round 0 on the RTL of
``48f0ed3``, release 1.6, on which round 5 passes. Rounds 0 to 4 give the
figures of release 1.7 on the mended RTL. The top-level bench gives the
figures of release 1.7 (sweep 756 cycles in its workload, event wait 623
cycles, 43 free words at the least), ``stalled_list`` passes, and the
sign-off's mutant draw is 28 of 30 with the survivors of release 1.7.

3. Layouts
==========

Every level was built again from the mended RTL by the scripts of release
1.7, in the same outlines, floorplans, pins and macros. The first tall
build missed timing in metal revision 1, which decided one change of the
spare reserve.

The reserve places each cluster at the centroid of its unit's flops. The
event queue's head fields stand by the scheduler, at the south end of the
core, and its other flops at the north end, so the centroid of all of
them fell between the two, at (22.0, 147.2) um, about 50 um from the
patch sites of ``LIST_PEAK`` at (35 to 44, 197 to 205) um. The metal ECO
then took the nearer spares of the prov-port, backward and init clusters,
and the patch's longest path ran through 17 spares of four clusters with
slews up to 278 ps. The flow's timing after the metal ECO was -147.4 ps
at SS (TNS -376.0 ps), with spare nets up to 288 ps over their slew
limit. In release 1.7 the same centroid had stood at (21.7, 167.8) um.

The event queue's cluster now stands at the centroid of its list word
counters, which stand with the other registers that the change reads
(``flow/odu_cae/settings.tcl``; layout flow document, section 16), at
(38.9, 196.7) um. Nothing else changed, and the wide levels, whose
reserve is computed from their logic, were built once.

* ``odu_cae`` was laid out anew, and ``odu_cae_eco`` is the kit-update ECO
  on it. The ECO swapped 385 cells, resized 43 and moved 18
  (``runs/release_1_8_eco_change_list.txt``).
* ``odu_cae_metal`` is metal revision 1 by the metal ECO on that database,
  with 288 spares (``runs/release_1_8_metal_change_list.txt``). Its worst
  patch path has +45.7 ps at SS, no net misses its slew limit, and one
  base net that the patch reads has no spare buffer within 20 um of its
  driver.
* ``odu_cae_wide`` and ``odu_cae_wide_metal`` were laid out anew.

The flow's timing after routing is given in the following table.

======================= ========= ======== ======== ======== ==========
Figure                  odu_cae   eco      metal    wide     wide_metal
======================= ========= ======== ======== ======== ==========
Setup at SS             +31.5 ps  +3.3 ps  +3.3 ps  +17.4 ps +33.8 ps
Hold at FF              +9.4 ps   +9.4 ps  +9.4 ps  +9.1 ps  +9.6 ps
Router DRC              0         0        0        0        0
======================= ========= ======== ======== ======== ==========

The worst setup paths of the two ECO levels in the flow's timing run from
the read code register of mid port 0 and state port 0 through the decode
to the write data register of the consume, paths of the base. The frozen
design's layout is shown in the README, drawn by ``make picture``.

4. Sign-off
===========

``make -j2 signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of
commit ``c554718`` with 8 threads and exit status 0, in 71 minutes. Its
layouts had been built in the same folder from the same inputs, and the
make kept every stage whose inputs were unchanged. Each level ends
SIGNOFF OPEN on DRC alone, the 'tool:' rows of ``runs/drc_m4s2.rst``.
M4.S.2 still fails inside the SRAM abstracts, and nothing fails under
M4.W.5 in the windows that the check draws, whose pins are not mended, so
both rows stand. The figures are given in the following table.

========================= ============== ============== ============== ============== ==================
Figure                    odu_cae        odu_cae_eco    odu_cae_metal  odu_cae_wide   odu_cae_wide_metal
========================= ============== ============== ============== ============== ==================
Setup at SS               +43.0 ps       +18.7 ps       +18.3 ps       +30.4 ps       +47.4 ps
Hold at SS, FF            +27.5, +8.8 ps +28.1, +8.9 ps +28.3, +8.9 ps +26.7, +8.3 ps +26.6, +9.4 ps
Power at TT (estimate)    53.56 mW       53.54 mW       53.54 mW       27.86 mW       27.89 mW
Logic power (estimate)                                                 8.44 mW        8.47 mW
Static IR drop (estimate) 1.81%          1.81%          1.81%          0.99%          1.07%
SLVT share                7.3%           6.6%           6.6%           3.7%           3.8%
Starting utilization      53.14%         same outline   same outline   53.16%         53.19%
Synthesized cells         42,425         42,425         42,188         40,306         40,379
Sweep, backward response  983, 5         983, 5         983, 5         983, 5         983, 5
Coverage, lines, branches 99.8, 99.6%    99.8, 99.6%    99.8, 99.6%    99.8, 99.6%    99.8, 99.6%
Mutants, all, control     28/30, 20/20   28/30, 20/20   28/30, 20/20   27/30, 20/20   27/30, 20/20
========================= ============== ============== ============== ============== ==================

The survivors are those of release 1.7: the APB reset of ``apb_bridge``
and the command FIFO's ``push_ready`` at every level, and counter 8's gate
enable at the wide levels. Each is caught by its unit bench. The kit-update
ECO's setup slack at SS fell from +30.1 to +18.7 ps, on the layout that
this release's placement gave, and is met. The wide derivative's logic
power fell from 8.50 to 8.44 mW and metal revision 2's from 8.51 to
8.47 mW, against 9.0 mW. The project's own checks of every level ran in
the same build and passed: floorplan, scan shift, four-state runs,
targets, SRAM spacing, the ECO and gate checks, and the views, each read
back with no port budget exceeded.

``make -C formal handshake-miter`` proved handshake survivors C and K
again on the RTL of this release, whose APB side is that of release 1.6,
in 3 min 48 s and 4 min 20 s, beside the layout runs.

5. Release Runs and Faulty Inputs
=================================

Each level's ``signoff run ... --release`` then ran from the same
checkout on the same build, one at a time, with the record of commit
``ef546f3``, and ended SIGNOFF FAIL on DRC alone, with record and goals
passing::

    SIGNOFF FAIL odu_cae (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL odu_cae_eco (not signed off): 29 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL odu_cae_metal (not signed off): 29 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL odu_cae_wide (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL odu_cae_wide_metal (not signed off): 29 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults

The frozen design's run drew 18 M4.S.2 markers in the 56 windows that it
checked, each inside an SRAM abstract::

    fail rule/M4.S.2: 18 of 'Min. horizontal spacing between M4 : 40nm' at (81.37, 58.57) in odu_cae, (81.40, 58.57) in odu_cae, (81.37, 60.92) in odu_cae and 15 more; stock blocks have none

Every faulty-input target, 33 in all, ran on the same build with the
default 8 threads and failed as aimed, ``busy-list-bench-turns-fails``
among them. The checksums of the five routed DEFs, taken after the
sign-off run, were the same after the --release runs and the
faulty-input targets.

The landing checks (``.ci/run``, with an empty ``HOME``) passed 42 of 42
steps in about 990 s on a clean clone of commit ``60235ba``, beside the
--release runs, the new ``busy-list-turns-bad-input`` step among them.

6. Failed or Unchecked
======================

No level is signed off, since DRC M4.S.2 stays open on its 'tool:' row.
The first metal revision 1 of section 3 missed setup by 147.4 ps in the
flow's timing and was not signed off; it is kept in the run table. The
bound of the specification, section 5.2, is derived, not simulated at
depths of 13 to 16, and its derivation counts the requests of other long
lists only while the list being bounded holds 16 words or more. Below
that the list waits in the second turn, behind long lists whose requests
are granted, and that wait is not derived. Round 5 of ``busy_list`` shows
the fault at read starts from phase 715 to 725 alone, and runs one seed
at a time. The 1.7 centroid of the event queue's cluster quoted in
section 3 comes from the spares report of the landing-check build of
commit ``586e84a``, which is no longer kept. The results tables of the
checks document keep the figures of the runs that they name. The GDS
files were not compared with release 1.7's, since every layout is new.
