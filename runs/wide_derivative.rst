.. ---------------------------------------------------------------------------
.. wide_derivative.rst : layout and sign-off of odu_cae_wide
.. ---------------------------------------------------------------------------

==========================================
odu_cae_wide Layout and Sign-off, 1.3
==========================================

1. Design
=========

``odu_cae_wide`` is metal revision 1 (counter 10 ``LIST_PEAK``, ID
0x0CAE0101) laid out anew for a slot twice as wide as it is tall, on the
updated kit from synthesis on (specification, section 10). The RTL is
the patched RTL of ``make metal-rtl`` with no change of its own, and the
metal revision of the testbench runs on its netlist. ``make wide-gds``
builds it into ``build/wide`` with ``flow/odu_cae_wide/settings.tcl`` and
``flow/odu_cae_wide/floorplan.tcl``, and ``signoff/odu_cae_wide.toml``
signs it off.

.. image:: odu_cae_wide_layout.png

The picture shows the routed layout with the routing left out, drawn by
``make wide-picture`` from the layout of the release run (section 4).

2. Floorplan
============

The outline was sized from the first synthesis on the updated kit, 43,079
cells with 7,676.9 um2 of scan-mapped cells and taps, for 53% at the start
of placement with the spare cells left out, as for the tall block (sizing
record, section 7). The core is 406 rows by 4,100 sites, and the die
223.56 x 111.78 um (height over width 0.500). The macro places, channels,
pins and grid were derived in the specification, section 7.3, and are
given with their coordinates in the layout flow document, section 18. In
brief, the four tiles stand as a 2 x 2 block around a 24 um scheduler
channel, with the two state banks of each row beside that channel and the
backward port's pins above it on the north edge. The event queue stands
40 um from the west edge, where the four intake buses converge, and the
mid SRAMs 14 um from the east edge, each in its lane's half and beside its
command port. The 264 intake pins stand on M4 at 0.384 um (one track in
eight) over 101 um of the 111.78 um west edge. Clock and core reset enter
in the middle of the south edge under the scheduler channel.

The floorplan plan was reviewed before any layout (design review, section
8). Its findings W1 to W9 were fixed in the specification before the
first trial, and the runs below cover them.

The trials and the release run are given in the following table. Each is
a row of ``runs/runs.csv``. Slack is the flow's estimate at SS after each
stage and the sign-off figure where one ran.

============================= ============= ============= =============
Figure                        Trial 1       Trial 2       Release
============================= ============= ============= =============
Commit                        2128007 with  fa2c8a2       cbca37f
                              changes
Spare reserve                 tall clusters generic,      generic,
                              (1,052)       1,037         1,037
Setup at SS, placement        -122.9 ps     -132.7 ps     -132.7 ps
Setup at SS, clock tree       +40.5 ps      +45.2 ps      +45.2 ps
Setup at SS, global route     +27.6 ps      +16.6 ps      +16.6 ps
Setup at SS, routed           +42.1 ps      +28.9 ps      +28.9 ps
Hold at FF, routed            +10.1 ps      +9.3 ps       +9.3 ps
Cells after global route      54,151        53,294        53,294
Utilization, placed           55.04%        55.02%        55.02%
Utilization, routed           57.47%        57.02%        57.02%
SLVT share of cells           4.5%          6.9%          6.9%
Setup at SS, sign-off         +54.9 ps      +42.2 ps      +42.2 ps
Hold at SS and FF, sign-off   +29.8, +9.7   +25.7, +9.8   +25.7, +9.8
                              ps            ps            ps
============================= ============= ============= =============

Trial 1 checked the floorplan with the tall block's spare clusters, before
the generic reserve existed, and ran sign-off on slack and electrical
only. Its routed layout met every timing target, so the floorplan was kept.
Trial 2 took the generic reserve of the layout flow document, section
16.1, and ran the whole sign-off, which passed all but the DRC rows that
``signoff/pending`` marks 'tool:' and the record check, which needs the
rows of a ``--record`` run. Its 1,037 spare cells spread over 28 units in
place of 1,052 cells with half at the event queue. The repair then used
more SLVT cells (6.9% against 4.5%), and the worst setup path lost 12.7 ps.
The release run is a clean checkout of the later commit, whose flow
inputs are those of trial 2, and it reproduced trial 2's layout.

3. Timing
=========

The worst paths of the release run's sign-off are given in the following
table.

============== ======= ================================================== ==========
Check          Corner  Path                                               Slack
============== ======= ================================================== ==========
Setup          SS      ``g_tile[0].u_state_port.read_code[7]`` to         +42.2 ps
                       ``sram_write_data[2]``, consume write of state
                       bank 0
Setup, output  SS      ``u_core_reset_sync.stage_second`` to              +93.9 ps
                       ``bwd_rsp_valid``
Hold           SS      ``g_mid[0].u_mid_port.read_code[11]`` to           +25.7 ps
                       ``g_repair.fix_data[6]``
Hold           TT      scan link                                          +18.2 ps
                       ``g_intake[3].u_intake_fifo.pin_data[41]``
                       to ``pin_data[42]``
Hold           FF      ``apb_pwdata[10]`` to                              +9.8 ps
                       ``u_apb_slave.write_data[10]``
============== ======= ================================================== ==========

The worst setup path is the consume write of a state bank, as in the tall
block at release 1.2. The worst setup slack at SS of the endpoints of each
unit that the floorplan review named was read from the sign-off's timing
table of every endpoint, and is given in the following table.

=================================== ========== ===========================================
Endpoints in                        Slack      Start of the worst path
=================================== ========== ===========================================
state ports                         +42.2 ps   ``g_tile[0].u_state_port.read_code[7]``
mid ports                           +51.7 ps   ``g_mid[0].u_mid_port.read_code[47]``
indirect access                     +52.3 ps   ``g_lane[0].u_sweep_lane.position[1]``
sweep lanes                         +105.1 ps  ``g_lane[0].u_sweep_lane.fetch_prov[4]``
backward port                       +118.8 ps  ``bwd_req_odu[8]``
bank scheduler                      +146.3 ps  ``g_lane[1].u_sweep_lane.position[2]``
event merge                         +174.2 ps  ``g_intake[0].u_intake_fifo.out_valid``
command ports                       +193.3 ps  ``cmd1_ready``
event queue                         +224.7 ps  ``u_event_merge.out_data[59]``
=================================== ========== ===========================================

The scheduler, lane, backward and intake paths that cross the wider die
keep 100 ps or more. The worst hold path at FF starts at an APB input.

The hold buffers of the routed layout (``make hold-report-wide``) are
given by class in the following table, beside those of the tall frozen
design of release 1.2 from the same report.

====================================== ============ ============
Start and end                          Tall, 1.2    Wide
====================================== ============ ============
gate to flop data                      895          1,214
flop to SRAM input                     826          842
flop to SRAM input, other              255          479
flop to scan input                     331          333
gate to SRAM input                     317          164
others                                 136          75
Total                                  2,760        3,107
====================================== ============ ============

At the 688 SRAM inputs extraction gained 5.5 ps on average against the
placement estimate, and lost 10.9 ps at the 99th percentile and 19.0 ps at
worst. The worst extracted hold at an SRAM input is +19.6 ps, at
``u_event_queue.u_sram`` ``wdata_in[50]``.

4. Release Run
==============

``make -j2 signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of
commit ``cbca37f`` with 8 threads a chain, the wide chain beside the tall
one. The wide sign-off was killed for memory while the ECO level's ran
beside it, and ``make signoff-wide SIGNOFF_ARGS=--record`` then ran it
alone on the same checkout and build (``runs/release_1_3.rst``). Its
figures equal those of trial 2 in every item but the simulator's run
time, and the routed DEF is the same file. The figures of the derivative are compared
with the frozen tall design of release 1.2 in the following table.

================================ ==================== ====================
Figure                           Tall frozen, 1.2     Wide, 1.3
================================ ==================== ====================
Kit                              installed            updated
Die                              111.24 x 222.48 um   223.56 x 111.78 um
Die area                         24,748.7 um2         24,989.5 um2
Synthesized cells                43,060               43,068
Spare cells                      1,052                1,037
Utilization, start and placed    53.36%, 55.25%       52.93%, 55.02%
Cell area, routed                8,379.2 um2          8,527.3 um2
Setup at SS, 5% OCV              +32.7 ps             +42.2 ps
Hold at SS and FF                +28.4, +8.2 ps       +25.7, +9.8 ps
SLVT share of cells              2.8%                 6.9%
IR drop, worse rail              1.81%                1.89% (VSS)
Power at TT, workload            53.18 mW             53.62 mW
Signal wire                      486.0 mm             549.0 mm
Hold buffers                     2,760                3,107
================================ ==================== ====================

Setup at SS is 9.5 ps better than the tall frozen design's, on a kit whose
M2 to M7 capacitance is 10% higher. The wide die takes 13% more signal
wire. The VSS drop rose to 1.89% at the event queue, just under the 1.9% at
which the specification halves the M8 and M9 pitch, so the grid was left
at 10.08 um.

5. Checks
=========

The project's own checks at the derivative are listed in the layout
checks document, section 9, with their results. The sign-off's drc check
drew 142 M4.S.2 marker edges in its 56 windows. Each was compared with
the gap list of ``scripts/check_sram_spacing.py --gaps`` on the same GDS,
and all lie on 71 of the 284 gaps inside the SRAM abstracts, which the
'tool:' row of ``signoff/pending`` covers (``runs/drc_m4s2.rst``). No marker
of rule M4.W.5 was drawn. The bare pins of the event queue are the same
11 as in the tall block.

6. Open Items
=============

The derivative ends SIGNOFF OPEN on DRC alone, on the 'tool:' row of rule
M4.S.2, with ``make check-sram-spacing-wide`` passing in its place. The
whole die was not checked by the sign-off's deck, which draws 56 of its
windows. The hold slack at FF is +9.8 ps, thin as in the tall block. The
power feed points assume two rows of eight 16 um bumps, which the chip's
bump plan must confirm.
