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
and which it catches 29 of 30 and 20 of 20 at every level (release 1.2,
``runs/release_1_2.rst``). To measure the testbench on draws it was never
improved against, the check ran with the seeds 11 and 23 on the base RTL
(``signoff/odu_cae.toml``) and on the patched RTL of metal revision 1
(``signoff/odu_cae_metal.toml``, after ``make metal-rtl`` and ``make
kit``).

The four first runs used the testbench as committed at commit
``9979af2``, in a clean checkout of it, before any change to the bench.
Each ran as ``signoff run CONFIG --only mutants -j 2 --seed N --out
FOLDER``, two at a time beside layout runs of 16 threads, and took 570 to
660 s. The scores are given in the following table, beside the default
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

Survivor P was drawn by both configurations of seed 23. The base run's
ecc run caught it (control 106), and the metal revision of the same run
did not, so the metal bench's longer sequence of the same run left it
unseen. The default draw's survivor, the command FIFO's ``push_ready``
tied high, was drawn by neither seed.
