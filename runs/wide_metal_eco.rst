.. ---------------------------------------------------------------------------
.. wide_metal_eco.rst : metal revision 2 of the wide derivative
.. ---------------------------------------------------------------------------

==========================================================
odu_cae Metal Revision 2 of the Wide Derivative, 1.5
==========================================================

1. Change
=========

Metal revision 2 adds force AIS to ``odu_cae_wide`` as the level
``odu_cae_wide_metal``. Bit 23 of the provisioning word forces AIS at
every level, after force LCK and force OCI, and changes the action alone.
ID reads 0x0CAE0102 (specification, sections 3.4, 5.3 and 10.1). The RTL
change is ``wide_metal/rtl.patch``, three lines over the wide derivative's
RTL: the bit's name in the package, the action rule in the sweep lane and
the ID. The change is made on the routed database of release 1.4's
``odu_cae_wide`` as stage ``10_metal`` (layout flow document, section
17.1), on spare cells of its generic reserve and routing on M1 to M7. No
cell is added, moved, resized or removed, and the fill stays.

Synthesis of the wide block had removed each lane's fetched bit 23 as
unused, and kept the HO flops of bit 23 and the ports' corrected bit 23
only for indirect reads. The patch (``wide_metal/metal_patch.sv``)
therefore holds a flop for each lane, loaded under the lane's fetch gate
enable from the lane's HO fetch selects and the corrected bit of its
provisioning and mid ports, and enters the lane's action on the early
force LCK inputs of the three cells that form action bit 0. The ID takes
gates at the APB read data. The patch synthesized to 67 cells of the
spare kinds: 2 flops, 27 INVx1, 9 NAND2x1, 2 NAND3x1, 7 NOR2x1, 4 AOI21x1,
4 OAI21x1, 5 AOI22x1 and 7 OAI22x1. The stage added 25 spare buffers on
long nets and no hold buffer, since no patch endpoint had less than 10 ps
of hold.

2. Base nets by function
========================

The routed netlist names its nets by number, so the 36 base nets that the
patch reads were found by function with ``scripts/net_functions.py``: the
corrected bit 23 of each of the four provisioning ports and two mid ports
(data bit 23 is code position 29 in both codes), each lane's HO fetch and
its eight HO fetch selects, the MO level, the enable of each lane's fetch
clock gates, and the three inputs of the action cells. The patch stage
runs the script again and stops unless each bound net carries its port's
function (36 of 36 in the build), and ``make net-functions-fails`` shows
it failing on a copy of the bindings with three wrong rows.

3. Trials
=========

Five trials led to the ECO of the build. They are listed with their
causes in the layout flow document, section 17.1. In short, force AIS on
the late TSF nets lost 126 ps at SS, a load on a lane position register
lost 37 ps, the base's own HO fetch selects closed timing, and a flop's
output then needed a buffer that stood beyond the tall block's 20 um.

4. Change list and spares
=========================

``runs/wide_metal_change_list.txt`` is the change list, written by
``scripts/metal_change_list.py`` from the base and final DEFs. Its totals
are the following::

    spares used          92
      AOI21x1 4, AOI22x1 5, BUFx4f 25, INVx1 27, NAND2x1 9, NAND3x1 2,
      NOR2x1 7, OAI21x1 4, OAI22x1 7, SDFHx1 2
    tie-offs removed     164
    nets rerouted        238
    cells added          0
    cells removed        0
    cells moved, resized 0
    layers touched       M1:204 M2:215 M3:214 M4:161 M5:136 M6:114 M7:84

``runs/wide_metal_spares.txt``, written by ``scripts/spare_table.py``,
gives each spare used with its cluster, its unit and the nearest base cell
on its nets, and the spares left in every cluster by kind. Of the 92
spares, 67 share a net with a base cell, at a median distance of 13.0 um
and at most 62.3 um, and 8 lie more than 30 um from the nearest one. The
clusters that gave spares are listed in the following table.

================ ============================ ======= ==== ====
Cluster          Unit                         Reserve Used Left
================ ============================ ======= ==== ====
ho_state         u_ho_state                   45      19   26
indirect_access  u_indirect_access            75      10   65
counter_bank     u_counter_bank               20      10   10
apb_slave        u_apb_slave                  20      7    13
state_port2      g_tile[2].u_state_port       33      7    26
mid_port1        g_mid[1].u_mid_port          36      6    30
bank_scheduler   u_bank_scheduler             56      5    51
prov_port3       g_tile[3].u_prov_port        20      5    15
init_engine      u_init_engine                20      4    16
state_port1      g_tile[1].u_state_port       32      4    28
sweep_lane1      g_lane[1].u_sweep_lane       38      4    34
sweep_lane0      g_lane[0].u_sweep_lane       38      3    35
state_port3      g_tile[3].u_state_port       32      3    29
sweep_sequencer  u_sweep_sequencer            20      3    17
backward_port    u_backward_port              25      2    23
13 others        (none used)                  318     0    318
Total                                         828     92   736
================ ============================ ======= ==== ====

The change used 11% of the reserve. Most of it stands at the HO state,
where the HO multiplexers read the 16 flops of bit 23, and at the
indirect access and APB slave, where the ID is decoded. The lanes' own
clusters gave 7 spares, since the cells that a lane's change needs sit by
its action cells, its ports and the HO flops rather than at the lane's
flop centroid. Every cluster keeps spares of every kind but the counter
bank's, which has no INVx1, AOI22x1, OAI22x1 or BUFx4f left.

5. Paths through the new logic
==============================

The flow's timing after the stage gives the following worst paths through
the patch cells at SS (setup) and FF (hold), from
``build/wide_metal/reports/metal_patch_setup_ss.rpt`` and
``metal_patch_hold_ff.rpt``.

======================================= ================================== ========
Path                                    Endpoint                           Slack ps
======================================= ================================== ========
HO fetch select of lane 1 to its flop   ``spare_prov_port3_sdfhx1_1``      +28.9
HO fetch select of lane 0 to its flop   ``spare_counter_bank_sdfhx1_0``    +46.8
Lane 0 flop to the lane's credits       ``g_lane[0]...credits[3]``         +326.6
APB address to the ID bit               ``u_apb_slave.apb_prdata[0]``      +2,200.3
Hold, lane 1 flop to itself             ``spare_prov_port3_sdfhx1_1``      +37.4
Hold, APB address to the ID bits        ``u_apb_slave.apb_prdata[1]``      +52.5
======================================= ================================== ========

The worst setup path of the patch starts at the backward port's edge
register, runs through the lane's credit and fetch logic to its HO fetch
select at 922 ps, and then through five x1 spares with about 10 fF each
to the lane's flop. The lanes' own endpoints keep more than 320 ps, since
the flop's output settles early.

6. Verification
===============

The model patch (``wide_metal/model.patch``) gives the new action rule.
The bench patch (``wide_metal/tb.patch``) expects ID 0x0CAE0102 and ends
the hierarchy run with a sequence that checks force AIS exactly at the
pins, since the bench may hold twelve runs. It forces AIS at HO, MO and
LO in both lanes, every combination with force LCK and force OCI on one
ODU of each level, with TSF clear and set, sets and clears it in
mid-traffic with exactly one command at the next change of action, and
checks the out-of-service case, an ODU whose TSF already gives AIS,
children unaffected, a corrected word (the single error on bit 23
itself) and an uncorrectable one, an APB reset, and a core reset with the
first cycle after it. On a copy of the RTL without the new condition, and
on one in which force AIS also sets TSF, the run fails in its first forced
sweep. The workload, reset_apb, races, worst, overrun and random runs
write random values into bit 23, which the model follows: in the workload
about half the ODUs are then forced, and the run sends 1,421 commands in
place of the wide derivative's 1,675 over the same stimulus and with the
same FIGURE lines. reset_core, hierarchy and hold clear the bit that they
had set, since their own checks count commands of a tree in which no ODU
is forced.

``make equivalence-wide-metal-eco`` proves the ECO's routed netlist,
scan outputs dropped, equal to the patched RTL with the hints of its
synthesis and the inferred clock gates taken as enables (EQUIVALENT).
The sign-off's equivalence and RTL checks compare its own netlists. The
mutant draws are recorded in ``runs/mutant_draws.rst``, section 8, and the
project's checks of the level in ``doc/checks.rst``, section 12.

7. Sign-off
===========

In the release build (``runs/release_1_5.rst``) the level ended SIGNOFF
OPEN on DRC alone, and its ``--release`` run failed on DRC alone with its
record and goals passing. The report lines that bear on the change
read::

    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
    OPEN  drc          3 of 4 items passed
            fail rule/M4.S.2: 128 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
    PASS  goals        6 of 6 items passed
    SIGNOFF OPEN odu_cae_wide_metal (not signed off): 28 passed; open: drc; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS is +49.2 ps, from lane 1's position register through its HO
fetch select to its force AIS flop, against +55.4 ps for the wide
derivative, and hold is +26.4 ps at SS and +9.0 ps at FF, as there. The
sign-off's timing of the patch's worst path is 20 ps better than the
flow's (section 5).

8. Failed or Unchecked
======================

DRC rule M4.S.2 stays open on its 'tool:' row, as at every level, so the
level is not signed off. The reserve served the change, but the lanes'
own clusters gave only 7 of the 92 spares, and the HO state's and
counter bank's clusters gave 29, which leaves the counter bank with 10
spares and no INVx1, AOI22x1, OAI22x1 or BUFx4f. The bindings hold for
this routed database alone: any rebuild of the wide derivative's layout
names its nets anew, and the patch stage's net check then stops. The
bench reads bit 23 only at the pins, so that it is read in the same cycle
as bits 21 and 22 shows only where a write lands between two such reads,
which the mid-traffic phase provokes but does not force. The equivalence
of the ECO netlist with the patched RTL covers that case.
