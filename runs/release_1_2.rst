.. ---------------------------------------------------------------------------
.. release_1_2.rst : sign-off of the three levels for release 1.2
.. ---------------------------------------------------------------------------

==========================================
odu_cae Sign-off of Three Levels, 1.2
==========================================

1. Run
======

Release 1.2 puts a reserve of 1,052 spare cells into the base layers and
makes metal revision 1 on it, which adds counter 10 ``LIST_PEAK`` and the
ID 0x0CAE0101 by a metal-only ECO on the routed database of the kit-update
ECO. ``make signoff SIGNOFF_ARGS=--record`` ran with 8 threads from a
clean checkout of commit ``a3351e0``, through synthesis, layout with the
spare cells, the project's own checks, the views, the updated kit, the
kit-update ECO, the patched RTL, the metal ECO and the sign-off of the
three levels, one after the other, in 118 minutes, and ended with
exit status 0. Each level's ``signoff run ... --release`` then ran on
the same build, beside the later part of ``make signoff``. CI
(``.ci/run`` with an empty home) ran on a second clean checkout of the
same commit and passed 12 of 12 steps in 1,268 s, beside the build. The
verdicts are given in the following table.

======================================= =====================================
Run                                     Verdict
======================================= =====================================
odu_cae, ``make signoff``               SIGNOFF OPEN: 27 passed, drc open
odu_cae, ``--release``                  SIGNOFF FAIL: 28 passed, drc fails
odu_cae_eco, ``make signoff``           SIGNOFF OPEN: 28 passed, drc open
odu_cae_eco, ``--release``              SIGNOFF FAIL: 29 passed, drc fails
odu_cae_metal, ``make signoff``         SIGNOFF OPEN: 28 passed, drc open
odu_cae_metal, ``--release``            SIGNOFF FAIL: 29 passed, drc fails
======================================= =====================================

A release run fails on any open item, so each ``--release`` run fails on
the DRC rule M4.S.2 that stands open on its 'tool:' row (section 6), and
on nothing else; their record checks found the figures of
``runs/signoff.csv`` that the run had written. The last lines of the runs read::

    SIGNOFF OPEN odu_cae (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL odu_cae (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN odu_cae_eco (not signed off): 28 passed; open: drc; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL odu_cae_eco (not signed off): 29 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN odu_cae_metal (not signed off): 28 passed; open: drc; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL odu_cae_metal (not signed off): 29 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults

The project's own checks of the run are listed in the following table.

================================= ============================================
Check                             Result
================================= ============================================
Floorplan and scan targets        start 13 passed, placed 23 passed,
                                  utilization 53.36% against 52.5 to 53.5
Scan shift, frozen, ECO and metal 9 chains passed at each level, 3,188 shift
netlists                          cycles, 113 spare flops in the chains
Four-state runs                   base RTL and netlist, patched RTL and metal
                                  netlist passed, no control output unknown
                                  after reset
Testbench runs in the simulator   12 of 12 passed on the base RTL
Layout targets                    SLVT 2.8%, backward response 5 cycles,
                                  sweep 983 cycles (hold run)
SRAM spacing, three GDS           no routed M4 within 40 nm of an abstract or
                                  under 44 nm wide at one
ECO checks, ECO and metal         5 of 5 at each: no banned cell, macros,
                                  ports and outline unchanged, SLVT 2.6%
                                  and 2.6%
Views, three levels               12 of 12 read back at each level, no
                                  interface beyond its budget
================================= ============================================

2. Spare Cells
==============

``flow/spares.tcl`` placed 1,052 spare cells after the first global
placement: 532 at the event queue, 99 at the indirect access, 36 at the
APB slave, 10 at each of 25 other units and 135 tie cells, 127.1 um2 in
all, 0.53 points of the core. The starting utilization stayed at 53.36%,
and the placed design read 55.25% against 54.78% in release 1.1
(``runs/sizing.rst``, section 6). The 113 spare flops joined the clock
tree and the chains. The kit-update ECO swapped 129 cells to LVT, resized
31 and moved 12, and its change list names no spare
(``runs/eco_change_list.txt``).

The sign-off's structure check found nothing to list for the spares at
any level: their outputs have no net, and their tie cells are set aside
as ties. An ``[[allow]]`` entry of ``constant_output`` for the spares' tie
nets was tried on the frozen layout and failed, as an entry that matches
no finding, so the configurations list none.

3. Metal ECO
============

The metal ECO used 291 spares: 275 for the cells of the synthesized patch
(259 gates and 16 flops), 14 buffers behind which far patch loads moved,
and 2 buffers for hold at patch flops. It removed 643 tie-offs and
rerouted 514 nets, 507 that it cut and 7 neighbours that the router moved,
on M1 to M7. No cell was added, removed, moved or resized, and the
sign-off's frozen check found the base layers, pins, pin order and outline
of the kit-update ECO's layout kept. The change list is
``runs/metal_change_list.txt``. 36 base nets read by the patch had no free
spare buffer within 20 um of their driver and kept their branch to the
patch, which timing allowed.

The timing of the kit-update ECO's database and of metal revision 1 is
compared in the following table.

================================= ================= =================
Figure                            ECO database      Metal revision 1
================================= ================= =================
Setup at SS, flow                 +7.7 ps           +7.7 ps
Hold at FF, flow                  +7.8 ps           +7.8 ps
Setup at SS, sign-off             +20.7 ps          +20.9 ps
Hold at FF, sign-off              +8.1 ps           +8.1 ps
Patch paths, setup at SS          none              +46.5 ps
Patch paths, hold at FF           none              +14.3 ps
Power at TT, workload             53.21 mW          53.22 mW
IR drop, worse rail               1.81%             1.81%
================================= ================= =================

The worst patch path at SS runs from ``u_indirect_access.target[0]``
through the read data mux of the base and the splice, an inverter and an
OAI21 beside the D pin, into ``ind_rdata[4]`` (+46.5 ps). The frozen flow
and the kit-update ECO kept a setup reserve of 90 ps at those registers.
The trial mappings that led to the stage are recorded in the run table:
the spare nearest the mean of a cell's links drifted between the event
queue and the indirect access (-1,388 ps), head reads from the head
registers' D pins added 400 ps of base logic, and a one-stage update took
25 levels of x1 gates (-161.6 ps), before fan-in sites, the two-stage
update and the splice reserve closed it.

4. Figures
==========

The sign-off figures of the three levels are compared with those of
release 1.1 (``runs/release_1_1.rst``, commit ``4eb987d``) in the
following table.

================================ ============= ============= ============= ============= =============
Figure                           1.1 frozen    1.2 frozen    1.1 ECO       1.2 ECO       1.2 metal
================================ ============= ============= ============= ============= =============
Synthesized cells                43,060        43,060        43,060        43,060        43,039
Counted cells, routed            51,412        51,836        51,412        51,836        51,836
Spare cells, used                none          1,052, 0      none          1,052, 0      1,052, 291
Setup slack at SS                +39.4 ps      +32.7 ps      +11.6 ps      +20.7 ps      +20.9 ps
Setup slack at TT, FF            +236.6,       +185.4,       +234.8,       +180.0,       +162.6,
                                 +269.5 ps     +231.8 ps     +268.3 ps     +230.1 ps     +216.8 ps
Hold slack at SS, TT, FF         +27.6, +16.8, +28.4, +16.1, +28.1, +16.7, +27.3, +15.4, +27.3, +15.4,
                                 +9.3 ps       +8.2 ps       +8.4 ps       +8.1 ps       +8.1 ps
SLVT share of cells              2.6%          2.8%          2.4%          2.6%          2.6%
Power at TT, workload            53.04 mW      53.18 mW      53.09 mW      53.21 mW      53.22 mW
IR drop, worse rail              1.81%         1.81%         1.81%         1.81%         1.81%
Signal wire                      487.7 mm      486.0 mm      487.7 mm      485.9 mm      492.6 mm
Coverage, lines and branches     99.8%, 99.6%  99.8%, 99.6%  99.8%, 99.6%  99.8%, 99.6%  99.8%, 99.6%
Mutants caught, all and control  29 of 30,     29 of 30,     29 of 30,     29 of 30,     29 of 30,
                                 20 of 20      20 of 20      20 of 20      20 of 20      20 of 20
Sweep, largest                   983 cycles    983 cycles    983 cycles    983 cycles    983 cycles
Backward response                5 cycles      5 cycles      5 cycles      5 cycles      5 cycles
================================ ============= ============= ============= ============= =============

Setup at SS of the frozen design fell by 6.7 ps and stays 7.7 ps above
the 25 ps that design review B2 asks. The worst path is the consume write
of state bank 0, from ``g_tile[0].u_state_port.read_code[25]`` into
``sram_write_data[2]`` (+32.7 ps), the same kind of path as in release
1.1. After the kit-update ECO the worst is the consume write of mid SRAM 0
from ``read_code[2]`` (+20.7 ps), 9.1 ps better than in release 1.1. The
worst hold path at FF is a scan link from
``g_intake[2].u_intake_fifo.pin_data[8]`` into the intake FIFO of port 3
(+8.2 ps frozen, +8.1 ps after the ECO).

5. Function
===========

The metal revision of the testbench runs on the patched RTL and on the
metal netlist. Its hold run reads ``LIST_PEAK`` exactly after 24 events to
list 1 in a backward burst on its bank (23), after clears that meet a
stream of appends (0, 8 and 9), and after init with 16, 40 and 8 events in
lists 2, the HO list and 5 (15), and reads it at the phase at which
``EVENTS_INVALID`` reads 7 (6). Over the held frames it gives
``FIGURE list_peak_words`` 56, inside the 53.3 + D bound of section 5.1
of the specification. The reset_core run reads 0 in the first access
after a core reset, the invalid run finds indexes 11, 15 and 4,095
refused, and every run checks the ID 0x0CAE0101. ``make
bench-list-peak-fails`` shows each check failing on a broken copy of the
patched RTL (``doc/checks.rst``, section 8).

6. Open Items
=============

DRC rule M4.S.2 is open at each level on its 'tool:' row, which was tried
again in this run: its 18 markers in the windows drawn lie in the 24 nm
gaps between a pin and a supply bar of the kit's fakeram abstracts
(``runs/drc_m4s2.rst``), and the own check passed over the whole die at
each level. The rule M4.W.5 row stands for the bare pins of the event
queue's abstract, which the windows did not reach, so sign-off notes that
nothing failed under it. The fault is not mended, so the rows stay.

The mutant check catches 29 of 30 at each level. The survivor is the
command FIFO's ``push_ready`` tied high, which no port of the top can
show, as the credit proof shows.

The held-frames figure of ``LIST_PEAK`` is checked against the bound of
section 5.1 only, since the start and end of a bank hold are not seen at
the pins. The exact clear trials rest on three assumptions that the
testbench README lists, among them that clears of two counters at one APB
phase act in the same core cycle. The reference model's lower bound of
``LIST_PEAK`` counts any append after a clear, and an append that meets a
read of its own list does not raise the count, so a correct design could
fail that bound in a case that no run makes.

7. Faulty Inputs
================

After the run, the faulty inputs of the project's own checks and of the
bench were run on the same checkout and build, and each failed as it
must, as listed in the following table.

=============================== ==============================================
Target                          Failure
=============================== ==============================================
``scan-shift-fails``            chains 0 and 1 fail
``four-state-fails``            40 unknown values, first ``cmd0_valid`` at
                                cycle 33
``check-targets-fails``         SLVT share fails alone
``check-sram-spacing-fails``    one spacing and one width violation, the two
                                planted faults alone
``cmd-port-bench-fails``        all three seeds fail on ``push_ready`` with
                                8 of 8 entries in use
``check-eco-fails``             the banned cell, the SRAM and the port fail
``views-fails``                 the six planted faults fail, each alone
``check-floorplan-fails``       the keep-out, the pin side and the chain fail
``bench-bei-fails``             lane, saturation and conflicts faults fail
                                their runs first on the check aimed at them
``bench-reset-fails``           history, APB bypass and core bypass faults
                                fail their runs as aimed
``bench-intake-fails``          shaper, limiter and requester faults and
                                the FIFO depth copies fail as aimed
``bench-old-scheduler-fails``   the hold run fails on the release 1.0
                                scheduler on ``intake0_ready`` at cycle
                                87,252
``bench-list-peak-fails``       no_clear, lost_append, one_stage and old_id
                                each fail the hold run first on the check
                                aimed at them (run with the checks file of
                                the release commit, which adds the target)
=============================== ==============================================

8. Notes Moved from the README
==============================

The figures of the three tall levels have stayed those of this release
through releases 1.3 and 1.4, and so have the following weaknesses.

The timing margins are thin. Hold at FF is +8.2 ps at the frozen design
and +8.1 ps after the ECO, on a scan link between the intake FIFOs, and
setup at SS after the ECO is +20.7 ps (+20.9 ps in metal revision 1) on
a consume write of mid SRAM 0 (section 4). The hold run's sweep of 983
cycles is 41 cycles inside the 1,024 of a frame.

In metal revision 1 the hold run takes its list figure from
``LIST_PEAK`` read at the pins (56 words) in place of the estimate of
free places, but checks it against the bound of section 5.1 only, since
a bank hold's start and end are not seen at the pins. The exact clear
trials rest on the three assumptions that the metal revision's testbench
README lists. The base bench still estimates free places. At both
revisions the event wait of the hold run is still a lower bound from
``EVENTS_APPLIED``, with about 100 cycles of resolution, and half of its
backward reads return counts. The release 1.0 scheduler fails the hold
run on ``intakeN_ready`` by about 4 events (``runs/release_1_1.rst``,
section 5).

The spare reserve is shaped for one change. It holds 532 cells at the
event queue, 99 at the indirect access and 36 at the APB slave, but only
10 at each of the 25 other units (three flops, six gates and a buffer).
A fix in a sweep lane, the bank scheduler or a state port would have
little to draw on near its logic, and would take spares from distant
clusters at a cost in wire and timing. The tall levels are not rebuilt
for it. The wide derivative takes a generic reserve instead, shared out
by each unit's logic with a floor of 20 cells at every unit
(``doc/flow.rst``, section 16.1).
