.. ---------------------------------------------------------------------------
.. release_1_7.rst : long-list precedence mend carried into the five levels
.. ---------------------------------------------------------------------------

==========================================
odu_cae Release 1.7, Long-List Precedence
==========================================

1. Fault
========

Release 1.6 left a list out of the scheduler's choice while its port
reported the head's word held or in the lane's window. A list of 16 or
more words still kept its precedence when its port refused it because a
higher-ranked access took the SRAM. Under a burst of 64 backward requests
to state bank 2, one every second cycle, the reads and their consumes took
the bank in nearly every cycle for 128 cycles. Bank 2's list, filled by
events sent in init, was then asked and refused in every cycle, and no
other list was asked. A BIP-8 count for an ODU of the free bank 1 was
applied only when the burst ended, about 117 cycles after it was
accepted, against the interface document, section 7, case 28, and the
specification, section 5.1.

Each bank port now reports from a register whether a higher-ranked
access (init, a backward read, the cycle kept for its consume, or a sweep
read) took its SRAM, and the scheduler leaves a long list whose port
reported so out of the first class of its choice. Such a list is still
chosen in turn with the others, so it is asked at once when no other list
can be chosen. Every cause of a refusal thus reaches the choice one cycle
later. A list that a hold has filled is asked in every cycle in which its
head can take an event, except a cycle that comes two cycles after one in
which its SRAM was taken. A list on a free SRAM keeps its precedence and
its rate of one event every three cycles. The bound of the
specification, section 5.2, now counts one lost cycle for each backward
read and consume of the bank and two at the end of a hold, 1,104 cycles
at a depth of 12 or less, and stays under 1,536 cycles at every depth.
The sweep budget of section 5.6 is untouched, since sweep reads outrank
events.

A simpler rule, which leaves a long list out of the first class only for
the choice after its own refused request, was considered and not built.
With two long lists whose banks are both taken by a burst, the two would
alternate in the first class and a third list would still never be
asked.

2. Tests Before and After
=========================

The run ``busy_list`` of ``tb/busy_list.patch`` holds long lists behind
backward reads and consumes of their SRAMs in five rounds, each after its
own core reset (testbench document, section 4). In the first four, one
list waits behind 64 reads. In the fifth, the lists of both mid SRAMs
wait at once behind reads in alternate cycles, the case in which the
simpler rule of section 1 would ask only those two. The results are
listed in the following table, as the wait from acceptance to the
request that returned the count. Requests come every 10 cycles, and the
count is due from the request sampled at the cycle given after
acceptance.

====================== ======================= ============= ============= ==================
Round                  Count                   Due from      Mended RTL    RTL of ``48f0ed3``
====================== ======================= ============= ============= ==================
long list on bank 2    LO 189, bank 1          16 cycles     19 cycles     119 cycles
long list on bank 0    LO ODU of bank 3        16 cycles     19 cycles     119 cycles
long list on bank 3    LO ODU of bank 2        16 cycles     19 cycles     119 cycles
long list on mid 0     MO ODU of mid SRAM 1    249 cycles    189 cycles    279 cycles
long lists on mid 0, 1 LO ODU of bank 0        17 cycles     19 cycles     49 cycles
====================== ======================= ============= ============= ==================

``make busy-list-bench`` passes on the mended RTL (16,232 cycles in the
four-state simulator), and ``make busy-list-bench-fails`` passes only if
the run fails first on the count on the RTL of commit ``48f0ed3``,
release 1.6. It printed the following lines.

.. code-block:: text

   four_state: FAIL busy_list_fault busy_list: 5 failures shown, 0 of them unknown values, first: 750.690 ns cycle 658: busy_list: count not returned in time: ref 8bd returns BEI 0000 at the request 19 cycles after acceptance, expected BEI 0001 while list 2 waits
   busy_list: the run failed on the scheduler of 48f0ed3 as expected

A scratch copy of the RTL with the simpler rule, run once and not kept,
passed the first four rounds and failed the fifth at its first request.
The fifth round was added after the sign-off run of section 4, and
changes no input of a layout.

The top-level bench gives the figures of release 1.6 at every level,
``stalled_list`` passes and its faulty input still fails on the MO event.
The sign-off's mutant draw is unchanged, 28 of 30 at the tall levels and
27 of 30 at the wide ones. The MO round cannot place the count in the
first frame's MO level, which holds both mid SRAMs for longer than a
burst can hold a state bank, so it starts its burst after 151 cycles and
its bound counts from the end of the MO level.

3. Layouts
==========

Every level was built again from the mended RTL by the same scripts, in
the same outlines, floorplans, pins and macros.

* ``odu_cae`` was laid out anew, and ``odu_cae_eco`` is the kit-update ECO
  on it. The ECO swapped 247 cells, resized 50 and moved 18
  (``runs/release_1_7_eco_change_list.txt``).
* ``odu_cae_metal`` is metal revision 1 by the metal ECO on that database,
  with 285 spares (``runs/release_1_7_metal_change_list.txt``). The flow's
  timing after the ECO was +9.8 ps at SS, on a path of the base. 26 base
  nets that the patch reads have no spare buffer within 20 um of their
  driver.
* ``odu_cae_wide`` and ``odu_cae_wide_metal`` were laid out anew.

No stage needed a change of its settings. The flow's timing after routing
is given in the following table.

======================= ======== ======== ======== ======== ==========
Figure                  odu_cae  eco      metal    wide     wide_metal
======================= ======== ======== ======== ======== ==========
Setup at SS             +32.5 ps +9.8 ps  +9.8 ps  +22.5 ps +45.9 ps
Hold at FF              +8.8 ps  +9.4 ps  +9.4 ps  +10.1 ps +10.3 ps
Router DRC              0        0        0        0        0
======================= ======== ======== ======== ======== ==========

The frozen design's layout is shown in the README, drawn by ``make
picture``.

4. Sign-off
===========

``make -j2 signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of
commit ``66b2380`` with 8 threads and exit status 0, in 82 minutes. Its
layouts had been built in the same folder from the same inputs, and the
make kept every stage whose inputs were unchanged. Each level ends
SIGNOFF OPEN on DRC alone, the 'tool:' rows of ``runs/drc_m4s2.rst``.
M4.S.2 still fails inside the SRAM abstracts, and nothing fails under
M4.W.5 in the windows that the check draws, whose pins are not mended, so
both rows stand. The figures are given in the following table.

========================= ============== ============== ============== ============== ==================
Figure                    odu_cae        odu_cae_eco    odu_cae_metal  odu_cae_wide   odu_cae_wide_metal
========================= ============== ============== ============== ============== ==================
Setup at SS               +44.2 ps       +30.1 ps       +30.2 ps       +31.6 ps       +56.6 ps
Hold at SS, FF            +28.9, +8.6 ps +28.0, +9.1 ps +27.9, +9.1 ps +26.1, +9.5 ps +24.9, +9.9 ps
Power at TT (estimate)    53.53 mW       53.56 mW       53.57 mW       27.92 mW       27.93 mW
Logic power (estimate)                                                 8.50 mW        8.51 mW
Static IR drop (estimate) 1.81%          1.81%          1.81%          0.89%          0.94%
SLVT share                6.0%           5.6%           5.6%           3.1%           3.7%
Starting utilization      53.00%         same outline   same outline   53.11%         53.15%
Synthesized cells         41,786         41,786         41,890         39,859         40,336
Sweep, backward response  983, 5         983, 5         983, 5         983, 5         983, 5
Coverage, lines, branches 99.8, 99.6%    99.8, 99.6%    99.8, 99.6%    99.8, 99.6%    99.8, 99.6%
Mutants, all, control     28/30, 20/20   28/30, 20/20   28/30, 20/20   27/30, 20/20   27/30, 20/20
========================= ============== ============== ============== ============== ==================

The survivors are those of release 1.6: the APB reset of ``apb_bridge``
and the command FIFO's ``push_ready`` at every level, and counter 8's gate
enable at the wide levels. Each is caught by its unit bench. The wide
derivative's logic power rose from 8.37 to 8.50 mW and metal revision 2's
from 8.43 to 8.51 mW, against 9.0 mW. The project's own checks of every
level ran in the same build and passed: floorplan, scan shift, four-state
runs, targets, SRAM spacing, the ECO and gate checks, and the views, each
read back with no port budget exceeded.

``make -C formal handshake-miter`` proved handshake survivors C and K
again on the RTL of this release, whose APB side is that of release 1.6,
in 4 min 23 s and 5 min 29 s.

5. Release Runs and Faulty Inputs
=================================

Each level's ``signoff run ... --release`` then ran on the same build,
one at a time, and ended SIGNOFF FAIL on DRC alone, with record and goals
passing::

    SIGNOFF FAIL odu_cae (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL odu_cae_eco (not signed off): 29 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL odu_cae_metal (not signed off): 29 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL odu_cae_wide (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL odu_cae_wide_metal (not signed off): 29 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults

The frozen design's run drew 20 M4.S.2 markers in the 56 windows that it
checked, each inside an SRAM abstract::

    fail rule/M4.S.2: 20 of 'Min. horizontal spacing between M4 : 40nm' at (9.39, 76.24) in odu_cae, (9.42, 76.24) in odu_cae, (9.39, 73.60) in odu_cae and 17 more; stock blocks have none

Every faulty-input target, 33 in all, ran on the same build with the
default 8 threads and failed as aimed, ``busy-list-bench-fails`` with the
four rounds of ``66b2380`` among them. The checksums of the five routed
DEFs, taken after the sign-off run, were the same after the --release
runs and the faulty-input targets.

The landing checks (``.ci/run``, with an empty ``HOME``) passed 41 of 41
steps in 934 s on a clean clone of commit ``586e84a``, beside the
--release runs.

6. Failed or Unchecked
======================

No level is signed off, since DRC M4.S.2 stays open on its 'tool:' row.
The bound of the specification, section 5.2, is derived, and the lost
cycles after backward reads are counted only for the list being bounded.
In the four-state simulator the mid ports'
``event_waiting`` is unknown until a head of list 4 or 5 has been
loaded, because the head's address register has no reset; the scheduler
masks it with the head's valid bit, and no output is affected. The
results tables of the checks document keep the figures of the runs that
they name. The GDS files were not compared with release 1.6's, since
every layout is new.
