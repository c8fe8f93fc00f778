.. ---------------------------------------------------------------------------
.. mutant_draws.rst : mutant check of the testbench on two seeded draws
.. ---------------------------------------------------------------------------

==========================================
odu_cae Mutant Check on Seeded Draws
==========================================

1. Runs
=======

The mutant check of the sign-off command draws 30 mutants over all
modules and 20 more in control logic. Every figure before this record came
from its default draw, against whose survivors the testbench was improved,
and which it catches 29 of 30 and 20 of 20 at every level (odu_cae
Sign-off of Three Levels, 1.2). To measure the testbench on draws it was never
improved against, the check ran with the seeds 11 and 23 on the base RTL
(``signoff/odu_cae.toml``) and on the patched RTL of metal revision 1
(``signoff/odu_cae_metal.toml``, after ``make metal-rtl`` and ``make
kit``).

The four first runs used the testbench as committed at commit
``9979af2``, in a clean checkout of it, before any change to the bench.
Each ran as ``signoff run CONFIG --only mutants -j 2 --seed N --out
FOLDER``, two at a time beside layout runs of 16 threads, and took 566 to
658 s. The scores are given in the following table, beside the default
draw of release 1.2.

=============== ================= ================= ==================
Draw            Configuration     All (bar 26)      Control (bar 14)
=============== ================= ================= ==================
default         base and metal    29 of 30          20 of 20
seed 11         base              24 of 30 (fail)   19 of 20
seed 11         metal             25 of 30 (fail)   19 of 20
seed 23         base              25 of 30 (fail)   17 of 20
seed 23         metal             25 of 30 (fail)   16 of 20
=============== ================= ================= ==================

Every seeded run failed the bar of 85% over all modules, and passed the
bar of 70% in control logic. The seed 23 runs each set one mutant aside
by rule and drew another in its place (address bit 1 of the provisioning
SRAM of tile 3 inverted at every access). The base run of seed 23 also
ended one mutant by a hang of the invalid run, which counts as caught.
The last lines of the base run of seed 11 read::

    FAIL  mutants      1 of 2 items passed, 610 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL odu_cae (not signed off): 0 passed; failed: mutants; ...

2. Survivors of the First Runs
==============================

The survivors of both seeds are listed in the following table, from the
``report.json`` and ``mutants/mutants.csv`` of each run. The letters name
them in the rest of this record. A draw of the metal configuration takes
its text from the patched RTL, so its numbers differ from those of the
base draw, and survivor F of the base draw of seed 11 has no counterpart
there.

== ==== ======================= ========================================== =====================
ID Seed Line                    Mutation                                   Runs (draw, number)
== ==== ======================= ========================================== =====================
A  11   ``sweep_lane.sv:349``   ``fetch_state[45]`` stuck at 1 in the      base all 5,
                                compare of ``changed_option``, lane 1      metal all 5
B  11   ``secded_32_26_``       ``!parity`` stuck at 0 in                  base all 9,
        ``decode.sv:43``        ``uncorrectable``, provisioning port of    metal all 10
                                tile 2
C  11   ``apb_bridge.sv:120``   ``answer`` stuck at 1 as the condition of  base all 10,
                                ``answer_result <= ind_result``            metal all 11
D  11   ``apb_slave.sv:89``     ``apb_paddr[2]`` stuck at 1 in the decode  base all 21,
                                of ``IND_RDATA1``, in ``mapped``           metal all 22
E  11   ``bank_port.sv:209``    ``free_one && result_valid`` inverted in   base all 28,
                                ``event_room``, state port of tile 3       metal all 29
F  11   ``bank_port.sv:673``    bit 0 of the constant of ``result_slot ==  base all 29
                                2'(i)`` inverted, provisioning port of
                                tile 1
G  11   ``bank_port.sv:131``    ``slot_held[1]`` inverted in               base control 96,
                                ``sweep_held``, provisioning port of tile  metal control 96
                                0
H  23   ``apb_bridge.sv:83``    ``done`` stuck at 1 with ``ind_request <=  base all 5,
                                1'b0``                                     metal all 5
I  23   ``reset_sync.sv:38``    ``scan_mode_n`` stuck at 1 at pin B1 of    base all 13,
                                the bypass of ``u_apb_reset_sync``         metal all 13
J  23   ``apb_slave.sv:81``     ``apb_paddr[7]`` stuck at 1 in the decode  base all 15,
                                of ``IND_WDATA1``, in ``read_value``       metal all 15
K  23   ``indirect_access.``    ``armed`` stuck at 1 in state ``IDLE``     base all 17,
        ``sv:314``                                                         metal all 17
L  23   ``bank_port.sv:97``     ``free[1] | free[2] | free[3]`` stuck at   base all 29,
                                0 in ``free_two``, state port of tile 1    metal all 30
M  23   ``bank_port.sv:498``    ``|tag_backward`` inverted in              base control 94,
                                ``consume_busy``, state port of tile 3     metal control 94
N  23   ``bank_port.sv:241``    ``!upper_busy`` inverted in ``drain``,     base control 103,
                                provisioning port of tile 2                metal control 104
O  23   ``bank_port.sv:680``    ``ready_index == 2'(i)`` stuck at 1 in     base control 105,
                                ``slot_held``, provisioning port of tile   metal control 106
                                1
P  23   ``bank_port.sv:508``    ``!read_uncorrectable`` stuck at 1 in      metal control 107
                                ``needed``, state port of tile 0
== ==== ======================= ========================================== =====================

Survivor P was drawn by both configurations of seed 23. The ecc run of
the base bench caught it (control 106), and the ecc run of the metal
revision of the bench did not. The default draw's survivor, the command FIFO's ``push_ready``
tied high, was drawn by neither seed.

3. Tests Added
==============

Each survivor was first run against the changed bench on the mutated RTL
of its own draw, built from the ``mutated.v`` of the first runs with the
changed bench and run with the draw's own plusargs and mutant number, and
each change was kept only where it catches its survivor. A change to the
repair phase of the ecc run that raw-wrote 16 provisioning words in place
of 4 was tried and dropped, because each word is raw-written in an idle
window and repaired alone, so it caught nothing that the kept changes did
not. The kept changes are listed in the following table with the first
failure that each gave in those runs.

==== ============================================ =========================================
ID   Test                                         First failure on the mutant
==== ============================================ =========================================
A    ecc: LO 12 to 15 fail by their own defect    TSF still clear a sweep after the raw
     and then by their parent, and their state    write, ref 80e
     words are raw-written with TSF alone
     cleared. The next sweep must set it again.
B    ecc: at each code position a double error    indirect read of ref 842 returns OK,
     is also raw-written and read with no         expected UNCORRECTABLE
     backward read in flight
D    every indirect read: ``IND_RDATA0`` and      ``IND_RDATA1`` read gave pslverr
     ``IND_RDATA1`` must not set pslverr          (workload run)
E    hierarchy: each kind of per-level round      BEI of ref b4b returned where none was
     twice                                        due
F    ecc: the repair phase of N, which catches    a command of ref 80d in sweep 20 that
     it alone. With every change in, the run      the model does not expect
     fails earlier, on LO 13 of the same bank,
     which was not traced to one change
G    reset_core: a second core reset at frame     HO 0 put in service, but no command
     offset 175, as the lanes read the second LO  followed
     word of each bank
H    every indirect access: ``IND_STATUS`` must   ``IND_STATUS`` reads done while busy
     never read done with busy                    (workload run)
I    reset_apb: an APB reset in scan mode, in     ``apb_pready`` 0 with ``apb_presetn``
     which ``apb_pready`` follows the pin         1 in scan mode
J    invalid: ``IND_WDATA0`` and ``IND_WDATA1``   APB read of 0x018 returns 0, expected
     written apart and read back, then each       c3a55a3c
     address one bit off a register
M    ecc: the double-error reads above            indirect access to ref 843 never
                                                  finishes
N    ecc: a single error in LO 16 to 19, one on   raw read of ref 812 is not a clean
     each provisioning bank, repaired while a     code word
     backward read on the state bank of its
     tile stalls the lane, at six offsets
P    ecc: BEI counts in each state word two       indirect read of ref 804 returns
     frames before its error                      0000000000000048, expected the stored
                                                  code word
==== ============================================ =========================================

Survivors C and K lie in the indirect access handshake, and no port of
the top can show them. The APB side loads the core's result at the
acknowledge, and the core holds that result until it takes a new request,
so a result loaded in every cycle (C) answers the same. The core ignores a
request that was high through its reset until the request falls (K), and
at the clocks of the specification the APB side drops such a request
while init still runs, 256 core cycles against a few APB cycles. Both
are checked by a unit testbench of the two sides, ``tb/handshake_tb.sv``
(odu_cae Top-Level Testbench, section 8). ``make handshake-bench`` passes
on the RTL, and ``make handshake-bench-fails`` shows it failing on each
mutant, made in a copy of the RTL by ``tests/cases/mutant_faults.py``::

    handshake_bench: FAIL exit 1: BENCH FAIL 107.900 ns: result 5, expected 2 as held at the acknowledge
    handshake_bench: answer_always failed as expected
    handshake_bench: FAIL exit 1: BENCH FAIL 17.670 ns: access captured from a request that was high through reset and init
    handshake_bench: armed_always failed as expected

The sign-off draws its mutants in the flattened top alone, so this bench,
like the command FIFO bench, catches neither in the mutant check.

Every run of the changed bench passed on the base RTL and on the patched
RTL in the sign-off's bench check (``--only bench``) and in the four-state
simulator. The 12 runs took 9.9 s together in Verilator. The ecc run grew
from 169,873 to 227,890 cycles, the hierarchy run from 57,241 to 74,649
and the other changed runs by under 2,000 cycles. The bench's other fault
targets (``bench-bei-fails``, ``bench-reset-fails``,
``bench-intake-fails``, ``bench-list-peak-fails`` and
``bench-old-scheduler-fails``) still fail as aimed. The five changed runs
(reset_core, reset_apb, ecc, invalid and hierarchy) also passed in four
states on the synthesized netlist of the same RTL. The sign-off's gatesim
check, which runs every run on the synthesized and final netlists from
random starts, was not run on the changed bench.

4. Runs After the Change
========================

The same four seeded runs and the default draw of both configurations
then ran on the bench of commit ``846fb7c``, two at a time at ``-j 2``,
in 414 to 529 s each. They ran on an earlier form of that commit, before
two rebases onto main and a rewording of the testbench README, none of
which changed a file that the mutant check reads. The scores before and after the change are compared
in the following table.

=============== ================= ================== ==================
Draw            Configuration     First runs         After the change
                                  (all, control)     (all, control)
=============== ================= ================== ==================
default         base              29 of 30, 20 of 20 29 of 30, 20 of 20
default         metal             29 of 30, 20 of 20 29 of 30, 20 of 20
seed 11         base              24 of 30, 19 of 20 29 of 30, 20 of 20
seed 11         metal             25 of 30, 19 of 20 29 of 30, 20 of 20
seed 23         base              25 of 30, 17 of 20 28 of 30, 19 of 20
seed 23         metal             25 of 30, 16 of 20 28 of 30, 19 of 20
=============== ================= ================== ==================

The default figures are those of release 1.2 in the first column and of
this run in the second, so the default draw did not drop. Every seeded
run now passes both bars. The survivors after the change are listed in
the following table.

=============== ================= =============================================
Draw            Configuration     Survivors
=============== ================= =============================================
default         base and metal    ``cmd_port.sv:37``, ``push_ready`` stuck at 1
                                  in ``g_lane[1].u_cmd_port``
seed 11         base and metal    C
seed 23         base and metal    K, L and O
=============== ================= =============================================

The default draw's survivor is the one of every earlier release. No port
can show it, as the credit proof shows, and the command FIFO unit bench
catches it.

5. Survivors L and O
====================

Survivor O frees write-back slot 1 of the provisioning port of tile 1 at
every drain of a waiting repair, not only the slot that drains. The draw
mutates the comparator of slot 1 alone, as the mutated netlist of the
draw shows. The port shows it only when slot 1 holds a repair still in
flight at such a drain and a lane read then takes slot 1, which it does
only while slot 0 is held. The repair in flight is then written to the
word of that later read. A drain of a waiting repair needs a repair that
reaches its slot in a cycle of a lane read, so the lane must fall out of
its rhythm of one read every other cycle. A small model of the slots, not
committed, tried every pattern of lane reads and errors near a stall. It
found that a stall of one cycle, as in the first collision phase, needs
repairs of three words, and a stall of three cycles needs two, in the
word read before the stall and the one read after it. Only two raw writes fit in the idle part of a frame, so the
bench takes the second way. The ecc run gained a second collision phase,
in which LO 16 to 23 carry single errors in pairs and three backward reads
two cycles apart, with their consumes, stall the lane for three cycles
(test Q in the following table).

==== ============================================ =========================================
ID   Test                                         First failure on the mutant
==== ============================================ =========================================
Q    ecc: single errors in LO 16 + t and 20 + t,  raw read of ref 815 is not a clean code
     repaired while three backward reads of the   word
     state bank of tile t stall the lane for
     three cycles, at six offsets
==== ============================================ =========================================

Test Q was first run on the mutated netlist of the draw with mutant 105
selected, where the ecc run failed on that line, and passed with no mutant
selected. ``make bench-mutant-fails`` makes the same fault in a copy of the
RTL, by ``tests/cases/mutant_faults.py`` (fault ``release_one``), and
runs the ecc run on it in the four-state simulator. The target passes,
and the run's first failure reads::

    four_state: FAIL release_one ecc: 2 failures shown, 0 of them unknown values, first: 259438.350 ns cycle 227578: indirect raw read of ref 815 space 0: 00000000011b00be is not a clean code word
    bench_fault: release_one failed the ecc run as expected

Survivor L keeps an event out of the state bank of tile 1 while slot 0
and only one other write-back slot are free. The top-level bench has no
test of it. The slot pattern arises in every walk of the lane without
changes, in which the
lane reads the bank every other cycle and event reads take the cycles
between. The fault refuses one of every three such cycles, and a list
passes at most one event every three cycles, so each event is delayed by
a cycle or two. A probe of the unmutated RTL, which was not committed,
counted the grants that the fault would refuse on the bench of commit
``846fb7c``: 2 to 8 in the workload, races, random, hierarchy and bei
runs, and none in the others. All 12 runs of that bench were also traced
at the ports on the mutated netlist of the draw,
with and without mutant 29 selected (commands with their cycles,
``intakeN_ready`` in every cycle, backward responses and APB read data),
and the traces are identical. A port would show the fault only where the
delay brings an event into the lane's window of 8 words, so that the lane
reads the word before the event is applied and its command comes a frame
later. A check of that needs the grant cycle of each event, which the
bench does not model, and was not written.

L is instead checked by a unit testbench of ``bank_port``,
``tb/bank_port_tb.sv`` (odu_cae Top-Level Testbench, section 9). It
counts the entries in use from the grants, results and write-backs, and
checks the event grant in every cycle against the rule of section 5.5 of
the specification: no write-back waiting and two free entries. Its first
directed case reads three words so that entries 0 and 3 are free and
entries 1 and 2 still wait for results, and then requests an event. The
mutant differs from the RTL only while entry 0 and exactly one other
entry are free. ``make bank-port-bench`` passes on seeds 1 to 3, with 137
to 224 events granted in that pattern each. ``make bank-port-bench-fails``
runs the bench on a copy of the RTL with ``free[1] | free[2] | free[3]``
stuck at 0 in ``free_two`` (fault ``pair_needs_one`` of
``tests/cases/mutant_faults.py``). Every seed fails, first on that
case::

    bank_port_bench: FAIL seed 1, exit 1: BENCH FAIL 13.966 ns cycle 11: event read of word 40 refused with 2 of 4 entries free and no write-back waiting
    bank_port_bench: 0 passed, 3 failed
    bank_port_bench failed on an event refused with two entries free, as expected

The copy mutates every bank port, not only the state port of tile 1, which
the unit bench of one port cannot tell apart. The bench was not run on the
mutated netlist of the draw, and like the command FIFO and handshake
benches it is not an extra bench of the sign-off, whose mutant check
draws in the flattened top alone. L therefore stays a survivor of the
seed 23 draw there.

Every run of the bench passed on the base RTL and on the patched RTL in
the sign-off's bench check (``--only bench -j 2``, 16 of 16 items each),
and the ecc run passed in the four-state simulator on both. The ecc run
grew from 227,890 to 277,044 cycles (280,197 on the patched RTL), and its
largest ``SWEEP_MAX`` from 721 to 725 cycles. The mutant check of seed 23
then ran on both configurations, side by side at ``-j 2`` each, in 413 s
(base) and 424 s (metal). These runs and the bench checks used the bench
before a rewording of the new phase's comment, which changes no code. The
scores are compared in the following table.

=============== ================= ================== ==================
Draw            Configuration     Bench of 846fb7c   With test Q
                                  (all, control)     (all, control)
=============== ================= ================== ==================
seed 23         base              28 of 30, 19 of 20 28 of 30, 20 of 20
seed 23         metal             28 of 30, 19 of 20 28 of 30, 20 of 20
=============== ================= ================== ==================

O is caught by the ecc run in both (base control 105, metal control 106),
and K and L remain the survivors of seed 23. The draws of seed 11 and the
default draw were not run again, because the change adds a phase to the
ecc run alone and removes no check. The sign-off's gatesim check, the
four-state runs on the netlists and the bench's other fault targets were
not run on the changed bench.

6. Open Items
=============

C and K stay survivors of the sign-off, which draws its mutants in the
flattened top alone. No port of the top can show either at the specified
clocks, and the handshake unit bench catches both. The argument that no
port can show them rests on the reading of the RTL in section 3 and has
no formal proof, unlike the credit proof of the command FIFO.

L stays a survivor of the sign-off too (section 5). By the reading there
it delays events by a cycle or two in a walk without changes, far inside
the bound of 1,536 cycles, and the traces of the 12 runs show no
difference at any port. The unit bench of ``bank_port`` catches it, and
the sign-off does not count that bench, as with C, K and the command
FIFO's ``push_ready``.

The offsets of both collision phases and of the second core reset are
fixed frame offsets, taken from the lane's walk in the ecc and reset_core
runs of this RTL (word 0 of tile 0 read at offset 173). A change to the
sweep's HO or MO levels moves them, and the three checks then pass
without reaching their case.

7. Draws of the Wide Derivative's Power Patch
=============================================

The power patch of release 1.4 changes the wide derivative's RTL, so the
default draw and the draws of seeds 11 and 23 were run on it with the
locked bench and no test added. Each figure below is the first draw of
its seed on the final patch of trial 5 (commit ``2d82bfc``), from ``signoff
run signoff/odu_cae_wide.toml --only mutants`` with ``--seed`` and from the
mutant check of ``make signoff-wide``.

=============== ========== ========== ==================================================
Draw            All        Control    Survivors
=============== ========== ========== ==================================================
default         28 of 30   20 of 20   ``counter_bank`` ``counter_load[8]`` stuck at 1;
                                      command FIFO ``push_ready`` stuck at 1
seed 11         29 of 30   20 of 20   ``apb_bridge`` ``answer`` stuck at 1 (C)
seed 23         28 of 30   20 of 20   ``indirect_access`` ``armed`` stuck at 1 (K);
                                      ``bank_port`` ``free_two`` stuck at 0 (L); one
                                      mutant set aside by rule and redrawn
=============== ========== ========== ==================================================

Earlier versions of the patch were drawn too. With the counters' gates
written as one array, seed 11 caught 29 of 30 and seed 23 28 of 30 (K and
an address bit, where the mutant prover failed on the array); with the
counters in registers of their own and before the write data gates,
seed 11 caught 29 of 30 (C) and seed 23 28 of 30 (K and L).

The new survivor of the default draw holds counter 8's clock gate open.
The counter then loads its own value in every cycle in which the gate
would have been closed, so every value at every port is unchanged and
only power differs. The unit testbench of the counter gates
(``tb/counter_gate_tb.sv``, ``make counter-gate-bench``), written after
the draws, checks each counter's gated clock against the cycles that can
change the counter, and fails on this mutant in cycle 3 (``make
counter-gate-bench-fails``, fault ``backward_errors_open``). It is a
bench of ``counter_bank`` and not of the top, so the sign-off's draw still
counts the mutant as a survivor, at 28 of 30 against release 1.3's 29.

Since section 6 was written, the handshake miter of the protocol models
document (section 9) proved survivor C unobservable with the APB pins
free and survivor K unobservable under an APB3 master. With the APB pins
free K reaches the core's outputs, so the reading of section 3, that no
port can show K, holds only for a master that keeps the APB3 protocol.

8. Draws of Metal Revision 2
============================

Metal revision 2 changes the wide derivative's RTL in three lines, so the
default draw and the draws of seeds 11 and 23 were run on its patched RTL
with its bench patch (commit ``7fbf633``) before any test was changed for
them, from ``signoff run signoff/odu_cae_wide_metal.toml --only mutants``
with ``-j 4`` and ``--seed``. The first draws are listed in the following
table.

=============== ========== ========== ==================================================
Draw            All        Control    Survivors
=============== ========== ========== ==================================================
default         27 of 30   20 of 20   ``counter_bank`` ``counter_load[8]`` stuck at 1;
                                      command FIFO ``push_ready`` stuck at 1; mid port
                                      1's ``consume_release`` with its slot compare
                                      stuck at 1
seed 11         29 of 30   20 of 20   ``apb_bridge`` ``answer`` stuck at 1 (C)
seed 23         28 of 30   20 of 20   ``indirect_access`` ``armed`` stuck at 1 (K);
                                      ``bank_port`` ``free_two`` stuck at 0 (L); one
                                      mutant set aside by rule and redrawn
=============== ========== ========== ==================================================

Seeds 11 and 23 drew the same survivors as on the wide derivative. The
default draw, which the patched RTL's text changes, drew one new
survivor: a late consume of mid port 1 (a backward read that finds its
ODU's result already waiting in a write-back slot) releases every slot in
place of its own. The old bench made only two late consumes on that port,
both while the other slots still waited for their reads. A phase added to
the races run (commit ``4d35a0f``) times backward reads with consume of
lane 1's MO words against the lane's write-back visit, round by round,
and makes 12. In 3 of them another slot's result arrives in the consume
cycle, and the mutant drops it, which the next sweep shows. The default
draw then caught 28 of 30 and 20 of 20, equal to the wide derivative's,
with the two survivors of section 7. Coverage stayed at 99.8% of lines
and 99.6% of branches.
