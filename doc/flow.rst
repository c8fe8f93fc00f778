.. ---------------------------------------------------------------------------
.. flow.rst : layout flow of odu_cae from synthesis to GDS
.. ---------------------------------------------------------------------------

=====================
odu_cae Layout Flow
=====================

1. Design
=========

odu_cae is laid out flat in ASAP7 as one block with 11 SRAM macros. The
flow takes the RTL through synthesis at the SS corner, a banded 2:1
floorplan, the power grid, the scan swap, a first global placement, scan
stitching, timing-driven placement with repair and legalization, the clock
trees, global and detailed routing, fill and the GDS merge. Each
stage is a Tcl script in ``flow/`` that reads the database of the stage
before it and writes its own database and DEF under ``build/flow/``. The
commands of the tools stand in ``tools/``, and ``tools/README.rst`` says
which tool runs each step.

The figures in this document come from one build of the RTL before its
freeze, with 8-entry intake FIFOs, and move with the RTL. They rest on the
typical-only SRAM views, derated by 10%, and are estimates where they
depend on SRAM timing.

2. Die Size
===========

The outline was frozen with the RTL, and the floorplan takes it as given
figures. It was sized once, from the freeze netlist, for 53% utilization at
the start of placement. That count takes every flop as its SDFH or SDFL scan
twin, since the swap follows the floorplan, and adds the tap and endcap
cells and the macros. The die is exactly twice as tall as wide, on whole
rows (0.27 um) and sites (0.054 um), with a 1.08 um margin from core to die
on every side. The sizing is given in the following table.

================================= ============
Quantity                          Value
================================= ============
Synthesized cells                 39,378
Scan-mapped cell area             7,414.2 um2
Macro area                        5,169.8 um2
Tap and endcap cells              4,516
Core area                         24,032.5 um2
Die                               111.24 x 222.48 um
Utilization at the start          52.91%
================================= ============

Tap cells are placed with a tap distance of 25 um, and each row piece has
an endcap at both ends. Each macro splits the rows that it spans, except
that one macro of each tile stands flush with the core edge.

The floorplan report gives the starting utilization of the current netlist
in this outline, and the floorplan check holds it to 53% within half a
point. The specification's limits fix the outline, so an RTL change after
the freeze that moves it further must be balanced inside the RTL. The BEI
consume took it to 54.85%, and the intake FIFO depth, lowered from 16 to
12, brought it to 52.97% (``runs/sizing.rst``, section 4). The event lists
of release 1.1 took it to 55.09%, and a depth of 8 brought it to 53.35%
(section 5 of the same record).

3. Bands
========

The bands run across the full width, from north to south. All but the
middle band have fixed heights, and the middle band takes what the die
leaves. The bands of the current die are listed in the following table.

============ =========== =================== ===================================================
Band         Height (um) y range (um)        Content
============ =========== =================== ===================================================
North edge   12          210.48 to 222.48    backward port pins and registers
Mid row 0    28          182.48 to 210.48    ``u_mid_sram[0]``, lane 0 pipeline
Tile row 0   50          132.48 to 182.48    tiles 0 and 1
Middle       42.5        90.00 to 132.48     intake FIFOs and event queue (west), scheduler and
                                             sequencer (centre), command FIFOs (east)
Tile row 1   50          40.00 to 90.00      tiles 2 and 3
Mid row 1    28          12.00 to 40.00      ``u_mid_sram[1]``, lane 1 pipeline
South edge   12          0 to 12.00          APB, crossings and scan ports
============ =========== =================== ===================================================

The middle band comes out at 42.5 um, inside the 40 to 50 um that the plan
allows for it. The floorplan script warns when the band leaves that range.

4. Macros
=========

Macros are found by their master and by the index in their instance name,
and placed on the site and row grid with a halo of 2 um. The router reaches
an SRAM pin only along an M4 track, so each macro goes to the nearest row,
at most 8 rows away, that puts its pins on the M4 tracks. The rows are cut
2 um from every macro, so no cell stands in the halo. A tile is a
provisioning bank, a 12 um channel and a state bank, with both pin edges
facing the channel. Even tiles stand on the west core edge and odd tiles on
the east one. The placements are listed in the following table.

====================== =================== =========== ============= =================================
Instances              Master              Orientation Pins face     Place
====================== =================== =========== ============= =================================
Provisioning bank 0-3  fakeram7_256x32     MY          east          west end of its tile
State bank 0-3         fakeram_256x64      R0          west          east end of its tile
Mid SRAM 0, 1          fakeram7_128x64     R0          west          centre of its mid row
Event queue            fakeregfile_64x64   R0          west          22 um from the west core edge,
                                                                     centre of the middle band
====================== =================== =========== ============= =================================

The tile channels carry no blockage, because the placer does not crowd
them. Without one they are filled to about 40%, below the mean of the
core, mostly with the cells of their bank ports. A partial blockage of 50%
density emptied them instead, since the placer treated it as a full one,
and it cost 43 ps of setup slack on the path from a bank port to its sweep
lane.

5. Pins
=======

Pins are placed on M4 on the west and east edges and on M5 on the north
and south edges. The sides are listed in the following table.

============================================ ======== ==========================================
Ports                                        Edge     Span
============================================ ======== ==========================================
``intake*``                                  west     middle band, less the macro halo
``cmd*``                                     east     middle band, less the macro halo
``clk``, ``rst_n``                           east     mid-height, ``rst_n`` 1 um below ``clk``
``bwd_*``                                    north    full width
``apb_*``, ``scan_*``                        south    full width
============================================ ======== ==========================================

Every port but the clocks and the constant ones gets a buffer of its own
at the start of the placement repair, since sign-off wants a buffer
between each port that switches and its logic.

6. Power Grid
=============

The grid carries VDD and VSS from rails on M1 and M2 to a mesh on M8 and
M9, whose M9 straps are the block's supply pins. M7 straps join the M6
straps to the M8 mesh. Over each SRAM a macro grid of M5 straps picks up
the macro's M4 supply bars and joins the M6 straps above. Its halo is 1 um,
half that of the rows, so that the core straps still reach the first rail
beside each macro. The layers are listed in the following table.

====== =========== ============ ========== ===================================
Layer  Width (um)  Pitch (um)   Direction  Role
====== =========== ============ ========== ===================================
M1, M2 0.018       0.54         rails      follow the rows
M5     0.12        5.4          vertical   core straps
M5     0.12        2.7          vertical   macro grid over each SRAM
M6     0.288       5.4          horizontal core straps
M7     0.544       20.16        vertical   joins M6 to M8
M8     2.0         10.08        horizontal mesh
M9     2.0         10.08        vertical   mesh and supply pins
====== =========== ============ ========== ===================================

A pair of M7 straps every 20.16 um blocks about 6% of the M7 tracks. M8
and M9 carry no signals, so they take the widest straps that the grid
generator allows, at half the pitch of M7. The SRAMs draw 42 of the 52 mW
of the workload, and with 1.6 um straps every 20.16 um the drop from the
bumps to them was 3.0%, against 1.8% with the present mesh. The vias from
M6 to M7 have a cut pitch of 0.078 um and those from M8 to M9 of 0.114 um,
since the default arrays break the cut spacing there. The platform gives
M8 and M9 no resistance, so every stage sets it (8.4 and 8.9 ohm per um,
0.34 and 0.36 ohm per square at the minimum width).

The supply drop is left to sign-off, which reads it at TT and 0.7 V with
the workload's activity, the specification's macro powers and its own feed
points on M9. Up to release 1.1 the routed stage also estimated it, at SS
and 0.63 V with the timer's default activity. The estimate read 3.17% on
VDD in the third whole sign-off run and 6.45% in the release 1.1 run, while
sign-off read 1.81% both times. The default activity puts the worst drop
in the logic between the SRAMs, and the logic of release 1.1 draws 81.4 mW
under it against 51.9 mW before. With the logic's power taken out, the two
layouts read 1.52% and 1.53%. Under the workload the logic draws about
11 mW, and sign-off finds its worst drop at the event queue SRAM. The bump
settings of the estimate had no effect, because the solver feeds the net
over all of its M9 pins. Given sign-off's powers, feed points and supply,
the router's solver still reads 1.88% on VDD and 2.27% on VSS against
1.81% and 1.69%, and the VSS difference lies at the event queue SRAM
alone. The routed stage does not know the workload's activity either, so
the estimate was removed (Supply Drop Estimate record, section 2).

7. Scan
=======

After the floorplan every flop becomes its SDFH twin of the same drive and
threshold, with SE on ``scan_en``. The reset synchronizers and the first
stage of every ``sync_2ff`` stay plain flops. Their instances are found by
module in the RTL, elaborated with its hierarchy kept, and the first stage
is the flop whose data input comes from outside its synchronizer. The
current RTL keeps 8 plain flops and swaps 11,131.

After the first global placement the scan flops are stitched by location,
so that the layout has its chains before the clock tree. Those on ``clk``
are cut into 8 strips by x, and those on ``apb_pclk`` form one strip. A
chain climbs the west half of its strip and comes down the east half, so
that both of its ends lie near the south edge.

Once the clock trees stand, the chains are cut again from whole leaf
groups, the flops that hang on one leaf buffer. The groups of a clock are
sorted by the x of their mean place and cut into strips of about equal
flop count, and each chain climbs and comes down its strip as before, a
group at a time. A link between two flops of one leaf sees almost no skew
and needs no hold buffer, so only the links between groups still do.
SDFHx1 has only QN, so the shifted bit inverts at each stage. The final
chains are listed in ``build/flow/scan_chains.txt``, each flop with the
polarity of the bit that it holds against ``scan_in``. The chains of the
current RTL are given in the following table.

========= ========== =============== ================== ===================
Chain     Clock      Flops           Scan input         Scan output
========= ========== =============== ================== ===================
0 to 7    clk        1,544 to 1,567  ``scan_in[0..7]``  ``scan_out[0..7]``
8         apb_pclk   271             ``scan_in[8]``     ``scan_out[8]``
========= ========== =============== ================== ===================

8. Clock Trees
==============

The trees of ``clk`` and ``apb_pclk`` are built from LVT buffers, BUFx16f
at the root and BUFx4 to BUFx12 below it, with up to 24 registers in a
cluster of at most 40 um. Clock wires are estimated on M5. The SRAM clock
pins are taken off ``clk`` before the tree is built, since the tree builder
would give them a macro tree of their own that clocks them well ahead of
the registers. Each SRAM then hangs on the net above the leaf buffer
nearest its clock pin, so that it is clocked one buffer ahead of the
registers beside it. Its inputs ask 50 ps of hold, and its read data gains
the same time towards the read data registers.

With the trees built the constraints are read again, so that the clocks
are propagated and the port delays count from the register nearest the
mean arrival. They are read once more whenever the wires are estimated or
extracted anew. Setup is then repaired at SS, and hold at SS and FF with a
margin of 10 ps. During hold repair the SRAM inputs carry a hold
uncertainty of 26 ps in place of 8 ps. The extra 18 ps is the largest
loss of hold slack from the placement estimate to the extracted parasitics
over the 688 SRAM inputs of the routed design before this change (mean
2.5 ps, 99th percentile 13.8 ps), measured by ``scripts/sram_hold_margin.tcl``.
After the change the same script reads a worst loss of 37.5 ps at one
input (99th percentile 13.2 ps), and the worst SRAM input still ends with
16 ps of extracted hold slack at FF.

Hold buffers are counted by where they start and end by
``scripts/hold_classes.tcl``, whose report lies in
``build/flow/reports/hold_classes.rpt``. The record of the hold work in
``runs/`` gives the classes before and after these changes.

9. Routing
==========

Signals route on M2 to M7, and clock nets that reach no register or macro
pin on M4 to M7. Global routing cuts the capacity of M2 to M7 by 25% and
stops on overflow. On its parasitics the constraints are read again, setup
and hold are repaired as after the tree, the cells are legalized and their
routes updated, and antennas are repaired. The ASAP7 technology LEF has no
antenna rules, so the antenna check finds nothing.

The detailed router ends with no violation. Every row is then filled with
FILLER and FILLERxp5 cells of all three thresholds around the taps, which
stay where the floorplan put them. The database and DEF are written before
the parasitics are extracted with the platform's rules, since extraction
drops the router's patches. The extraction reaches the timer through a
SPEF file, read for each corner.

10. GDS
=======

``flow/gds.py`` streams ``9_route.def`` in KLayout with the platform's
layer map and LEF files named in full, and puts the kit's layout into
every standard cell. The SRAMs have no GDS, so they keep their LEF
abstracts, outline and pins on the pin datatype. A master with neither a
layout nor an abstract stops the merge.

11. Stages
==========

Every stage runs with 8 threads. A stage runs again only when the SHA-256
digest of its inputs and its command changes, so editing a script reruns
that stage and those after it, and touching a file reruns nothing. The
stages are listed in the following table, with their run times on the
current RTL.

============== ============================ ============================ ==========
Stage          Script                       Result                       Time (s)
============== ============================ ============================ ==========
synth          ``tools/synth.tcl``          ``build/synth/odu_cae.v``    61
floorplan      ``flow/floorplan.tcl``       ``1_floorplan``              4
pdn            ``flow/pdn.tcl``             ``2_pdn``                    2
scan-swap      ``flow/scan_swap.tcl``       ``3_scan_swap``              2
global-place   ``flow/global_place.tcl``    ``4_global_place``           5
spares         ``flow/spares.tcl``          ``4_1_spares``               6
scan-stitch    ``flow/scan_stitch.tcl``     ``5_scan_stitch``            3
place          ``flow/place.tcl``           ``6_place``                  21
cts            ``flow/cts.tcl``             ``7_cts``                    66
global-route   ``flow/global_route.tcl``    ``8_global_route``           52
route          ``flow/route.tcl``           ``9_route``                  32
gds            ``flow/gds.py``              ``build/flow/odu_cae.gds``   134
============== ============================ ============================ ==========

The make targets are listed in the following table.

=============================== ==============================================================
Target                          Action
=============================== ==============================================================
``make synth``                  synthesis, with the file list from ``rtl/files.f``
``make floorplan``              through the floorplan
``make place``                  through detailed placement, with the summary at SS and FF
``make cts``                    through the clock trees and their repair
``make route``                  through global and detailed routing and fill
``make gds``                    through the GDS merge
``make signoff``                through the GDS, then the whole sign-off into
                                ``build/signoff/full`` and the floorplan check;
                                ``SIGNOFF_ARGS=--record`` renews ``runs/signoff.csv``
``make ci-flow``                through scan stitching, then the CI checks of section 12
``make check-floorplan``        the floorplan and scan check on the start and placed databases
``make check-floorplan-fails``  the same check on a damaged database, which must fail
``make picture``                ``build/flow/odu_cae_9_route.png`` of the routed layout, cells as
                                a density and macros and port groups named, drawn by
                                ``scripts/picture.py`` in KLayout; ``PICTURE_STAGE`` picks the stage
``make equivalence``            the placed netlist against the RTL; ``EQ_STAGE=5_scan_stitch``
                                takes the netlist of the CI flow
``make kit``                    the updated kit of section 14 in ``build/kit/``
``make eco-before``             the frozen layout timed on the updated kit
``make eco``                    the ECO of section 15 and its change list
``make eco-gds``                ``build/eco/odu_cae_eco.gds`` of the ECO layout
``make check-eco``              the ECO targets on ``build/eco/10_eco.def``
``make check-eco-fails``        the same check on a damaged copy, which must fail
=============================== ==============================================================

12. Checks
==========

The CI flow fails on a constraint that matches nothing, an unconstrained
endpoint or another fault that the timer's setup check finds, a macro that
is unplaced, outside the core, off the placement grid or overlapping
another, and a supply net or supply pin that is not connected. Before
legalization cells do not sit on the rails, so the grid alone is checked
for connection and the cells' supply pins by their nets.

``scripts/check_floorplan.tcl`` holds the database to the floorplan and
scan targets. At the start of placement the utilization must lie within
0.5 points of 53%. Rounding the die to whole rows and sites moves it by
0.15 points and the tap estimate by less. After placement, repair adds
buffers and larger cells, so up to 2.5 points above 53% are allowed. The
check also covers the 2:1 aspect, macro keep-outs and orientations, pin
sides and layers, the settings' signal layers against the M7 limit, the
supply mesh on M8 and M9 with its pins on M9, and the 9 chains, traced from
``scan_in`` to ``scan_out`` with every flop on its chain's clock.
``tests/cases/floorplan_faults.tcl`` turns a state bank, moves a port and
cuts a chain, and the check must fail on all three.

13. Results
===========

The placed design is timed at SS with ideal clocks, 5% derates on cells
and nets, 10% on the SRAMs, the clock uncertainty, the scan flops and the
RTL's clock gates. Shift paths are timed too, at the functional clocks. The
results of the release 1.1 RTL, with per-SRAM event lists and 8-entry
intake FIFOs (commit ``4eb987d``), are given in the following table; the
sign-off figures are in ``runs/``.

================================ ==================
Figure                           Value
================================ ==================
Setup WNS at SS                  -42.4 ps
Setup TNS at SS                  -200 ps
Cells after placement            47,567
Utilization after placement      54.78%
SLVT share of cells              5.8%
Equivalence with the RTL         proved on ``5_scan_stitch``
================================ ==================

The placement stage repairs slew and capacitance only, and the worst
paths are the consume writes of the mid SRAMs (decode, subtraction of the
returned counts and encode in one cycle), which miss by up to 42.4 ps with
ideal clocks, inside the 57 ps that the plan allows. The timing repair
after the clock tree closes them. Hold is not yet repaired at this stage,
and the clock tree is not built, so these figures hold with ideal clocks
only.

After the tree, routing and fill, the flow times the design with its own
estimates and, after routing, with its own extraction. The results of the
current RTL are given in the following table. Sign-off extracts the
parasitics afresh, and its figures are recorded in ``runs/``.

=============================== =========== =========== =========== ===========
Stage                           Setup SS    Setup FF    Hold SS     Hold FF
=============================== =========== =========== =========== ===========
Clock trees, placement wires    +32.6 ps    +216.6 ps   +20.4 ps    +10.1 ps
Global routes                   +17.4 ps    +213.3 ps   +27.0 ps    +10.2 ps
Detailed routes, extracted      +25.2 ps    +220.4 ps   +20.5 ps    +9.4 ps
=============================== =========== =========== =========== ===========

The worst setup path after routing is the consume write of state bank 0
(+25.2 ps), and the worst hold at FF an APB write data input (+9.4 ps).
The routed design holds 51,339 cells without fillers and taps at 56.5%
utilization, with 488 mm of signal wire. The supply drop is read by
sign-off alone (section 6).

14. Kit Update
==============

After the first sign-off the kit is updated, and the frozen layout is
taken onto the new kit by ECO. The update bans every SLVT sequential cell
and the smallest drive of every XOR, XNOR and majority gate at all three
thresholds, and it raises the capacitance per unit length of M2 to M7 by
10%. ``scripts/kit_update.py`` derives the updated kit from the installed
one into ``build/kit/`` when ``make kit`` finds that the script or a kit
file it reads has changed. Nothing of the updated kit is committed.

The cells are found in the Liberty of SS, TT and FF rather than by a list
of names. A cell is SLVT sequential if it stands in the SLVT sequential
library, or in another SLVT library with a flop, latch, state table or
clock gate group. A gate is an XOR, XNOR or majority gate if its one output
is the parity of all its inputs, or the majority of three inputs, or the
complement of either. The banned cells are listed in the following table.

=================== ================================================= =======
Group               Cells, at L, R and SL where not stated            Count
=================== ================================================= =======
SLVT sequential     DFF, SDFH, SDFL, DHL, DLL and ICG cells at SL      33
XOR2, XNOR2         XOR2xp5, XNOR2xp5                                  6
MAJ, MAJI           MAJx2, MAJIxp5                                     6
=================== ================================================= =======

FAx1 and HAxp5 have a majority or parity output beside a second output.
They are adders, not gates of the families that the update names, so they
stay allowed, and the 602 FAx1 of the frozen layout stay as they are.

The banned cells stay in the Liberty and carry ``dont_use : true``. They
are not removed, because the frozen layout holds 157 of them and must
still be read and timed on the updated kit before the ECO. Synthesis,
sizing and repair leave a dont_use cell out just as they would a removed
one.

The estimates of the flow take a copy of the platform's ``setRC.tcl`` in
which the ``set_layer_rc`` capacitance of M2 to M7 is 1.1 times the
original. The averaged ``set_wire_rc`` values for signal and clock nets
are raised by the same factor, since they are means over the routing
layers and M1 carries no capacitance in the file. The extraction takes a
copy of ``rcx_patterns.rules``. Each row of its tables gives spacing,
coupling capacitance, fringe capacitance and resistance, and in every
OVER, UNDER, OVER-UNDER and DIAGUNDER table of a wire on M2 to M7 the two
capacitance columns are scaled, 1,845 rows in 191 tables. The RESOVER
tables, which hold resistance alone, the tables of wires on M1 and from M8 up,
the via resistances, the LEF, the GDS and the SRAM views are unchanged.
The coupling of an M1 wire to M2 above it belongs to the M1 tables and is
unchanged too. The script writes what it banned and scaled to
``build/kit/kit_update.txt`` and the banned masters to
``build/kit/banned_cells.txt``.

15. ECO
=======

``flow/eco.tcl`` reads the frozen routed database ``build/flow/9_route.odb``
with the updated Liberty at SS, TT and FF, the SRAM views of the platform
and the scaled layer RC, and writes ``build/eco/10_eco.odb``, its DEF and
its netlist. ``make eco`` runs it through ``scripts/stage.tcl`` like the
other stages, and builds the frozen database only if it is missing. The
RTL, the constraints and the scripts of the frozen flow are unchanged, and
the stage proceeds as follows.

1. The frozen layout is extracted with the updated rules and timed in mode
   flow.
2. Each banned cell becomes the same cell at LVT where that is allowed,
   which takes every SLVT flop and clock gate, and else the next larger
   drive of its family at its own threshold (MAJx2 to MAJx3). A banned
   cell without a larger drive, such as MAJIxp5, stops the stage, because
   it needs a remap by hand.
3. Design rules are repaired, then setup without pin swaps, so that logic
   differs only in sizes and buffers. The indirect read data registers
   keep their splice reserve during this repair (section 17), and the
   spare cells, FIRM and dont_touch, are left as they are. Hold is repaired only if an end at
   SS, TT or FF falls under 5 ps, since the repair would also pad every
   end that meets hold narrowly. The frozen layout read 7.5 ps at FF in
   the flow against 5.5 ps at sign-off.
4. Every cell that kept its place and width is locked during legalization,
   so only new and wider cells move.
5. The nets whose pins changed, or whose cells moved or took other pin
   shapes, lose their wires. The global routes are updated incrementally,
   and the detailed router rewires those nets and any neighbours it must.
6. The rows are filled again, and the layout is extracted, timed in modes
   func and shift at SS, TT and FF, and written.

``scripts/change_list.py`` then compares ``10_eco.def`` with
``9_route.def`` and writes ``build/eco/change_list.txt``. It lists every
cell swapped to another threshold, resized, remapped, added, removed or
moved, and every net rerouted, added or removed, with totals. ``make
eco-before`` times the frozen layout on the updated kit in the same way
and reports the banned instances by master, and ``make eco-gds`` streams
``10_eco.def`` as in section 10.

``scripts/check_eco.py`` holds the ECO layout to the targets of the update.
No banned cell may remain, the macros, ports and outline must equal those
of ``9_route.def``, and SLVT must stay at or under 28% of the cells.
``tests/cases/eco_faults.py`` puts one scan flop back to SLVT and moves an
SRAM and a port, and the check must fail on all three.

The figures of the ECO of the release build, before and after, with the
worst paths and the cause of each change, are recorded in
``runs/eco.rst``, and its change list on the layout of release 1.8 in
``runs/release_1_8_eco_change_list.txt``.

After the ECO the worst setup path at SS ends at the enable of the clock
gate ``u_indirect_access.u_result_gate``, which asks 86 ps of setup time
now that it is LVT. Before it, the worst path at SS was the backward port
output ``bwd_rsp_bei[14]``. The total extracted capacitance of the frozen
layout rose by 10.0% on the updated rules, from 93.16 pF to 102.47 pF, and
its resistance did not change. The stage times are given in the following
table.

============== ============================ ============================ ==========
Stage          Script                       Result                       Time (s)
============== ============================ ============================ ==========
kit            ``scripts/kit_update.py``    ``build/kit/``               25
eco-before     ``flow/eco_before.tcl``      ``build/eco/before/``        53
eco            ``flow/eco.tcl``             ``build/eco/10_eco``         133
eco-gds        ``flow/gds.py``              ``odu_cae_eco.gds``          124
============== ============================ ============================ ==========

The timing and logic groups of sign-off were run on the ECO layout with
``signoff/odu_cae_eco.toml`` and 4 jobs, and every check that they hold
passed: slack, clocks, electrical, parasitics, corners, constraints and
exceptions in 1,788 s, and size, structure, equivalence with the
synthesized netlist, the RTL, crossings and the frozen check in 1,012 s.
The frozen check found the logic, pins, pin order and outline of
``9_route.def`` kept, with 157 cells resized, 4 moved, none added or
removed, and 95 nets rerouted, one fewer than the change list counts from
the DEF's wiring text. The sign-off figures of the ECO layout on the
updated kit are compared with those of the third sign-off run of the
frozen layout on the installed kit in the following table.

=============================== ========================= =========================
Figure                          Frozen, installed kit     ECO, updated kit
=============================== ========================= =========================
Setup slack at SS, TT, FF       +78.0, +178.0, +225.6 ps  +39.0, +171.4, +219.3 ps
Hold slack at SS, TT, FF        +20.2, +13.5, +5.5 ps     +19.3, +12.8, +5.1 ps
Clock skew, clock slew          35.9 ps, 30.2 ps          44.6 ps, 32.3 ps
Port skew                       12.8 ps                   16.4 ps
=============================== ========================= =========================

The clock gates, now LVT, add latency to the gated branches of the tree,
which raises the skew. The layout, deck, function and project groups of
sign-off have not been run on the ECO layout.

16. Spare Cells
===============

The base layers carry a reserve of spare cells, so that a small logic
change can be made in metal alone. The reserve is sized from the first
change that it must serve, counter 10 ``LIST_PEAK`` of metal revision 1
(section 9 of the specification), and placed from the data flow.

The change, synthesized on its own onto the spare kinds, takes 259 gates
and 16 flops. Most of it, 215 gates and the flops, is the peak register,
its two-stage update and the appends and head reads that it builds again
from the event queue's registers. It reads the six word counts, the merge
register and the head registers of the event queue. The decode of counter
index 10 at the indirect access result takes 34 gates, and the ID at the
APB read data 10. The cluster at each of these three units holds its part
twice over, rounded up, and every other main unit has a small cluster for
later changes. The mixes are given in the following table.

=================== ================================================================ ======
Cluster             Cells                                                            Count
=================== ================================================================ ======
Event queue         100 INVx1, 60 NAND2x1, 80 NOR2x1, 24 NAND3x1, 16 NOR3x1,           532
                    88 AOI21x1, 40 OAI21x1, 36 AOI22x1, 30 OAI22x1, 6 XOR2x1,
                    10 XNOR2x1, 10 BUFx4f, 32 SDFHx1
Indirect access     24 INVx1, 12 NAND2x1, 16 NOR2x1, 8 NAND3x1, 4 NOR3x1, 4 AOI21x1,    99
                    16 OAI21x1, 4 AOI22x1, 4 OAI22x1, 4 BUFx4f, 3 SDFHx1
APB slave           4 INVx1, 4 NAND2x1, 8 NOR2x1, 4 NAND3x1, 8 NOR3x1, 2 AOI21x1,       36
                    2 OAI21x1, 1 BUFx4f, 3 SDFHx1 on ``apb_pclk``
Each of 25 others   2 INVx1, NAND2x1, NOR2x1, AOI21x1, OAI21x1, BUFx4f, 3 SDFHx1        10
Tie cells           TIELOx1, one for every eight spares of a cluster                   135
=================== ================================================================ ======

All spares are LVT, and none is of a kind that the kit update bans (XOR2x1
and XNOR2x1 stand above the banned xp5 drives). With the tie cells the
reserve holds 1,052 cells, 2.0% of the routed cells. The starting
utilization is counted before the spares, as the specification defines it,
and stays at 53.35%. Placed, the design reads 55.20% against 54.78% for
release 1.1, inside the 2.5 points that the floorplan check allows.

``flow/spares.tcl`` runs after the first global placement and before scan
stitching. It finds each unit's flops by instance name and takes their
centroid as the cluster's place. The event queue's cluster takes the
centroid of the list word counters instead, which stand with the other
registers that the change reads, because the queue's head fields stand by
the scheduler and the centroid of all its flops falls between the two,
far from both. Each spare goes to the free site nearest
that place, in every other row and two sites clear of its neighbours, so
that a cluster leaves room for the logic around it. Taps, macros with
their halos and placement blockages are kept clear. Every spare is FIRM,
and every gate, tie cell and tie net is dont_touch, so that detailed
placement, resizing, buffering and hold repair leave them alone. The spare
flops stay free for the clock tree builder, which stops on a dont_touch
sink, and are held from the clock tree stage on. Each tie cell drives the
inputs of at most eight spares. Every spare gate's output is left
unloaded, and every spare flop's output drives the next link of its
chain.
``build/flow/reports/spares.rpt`` gives each cluster's place and counts.

Spare flops are SDFHx1. They are on the clock tree and in the scan chains
from the start, with D tied low. A flop that the ECO uses then needs only
its D and its output rewired in metal, and the tree's balance, the hold
repair of its chain and the chain order stay as they were signed off. A
flop added in metal would need a clock wire from a tree leaf and a new
chain link, both of which change timing that the base layers fixed. The
cost is 113 more clock sinks and scan flops in the base design.

16.1 Generic reserve of the wide derivative
-------------------------------------------

The wide derivative ``odu_cae_wide`` has no first change to size its
reserve from, so ``flow/spares.tcl`` computes the reserve from the design
itself, with the share, floor and mix set in the spare cells section of
``flow/odu_cae_wide/settings.tcl``. The tall block keeps the clusters of
release 1.2, listed in ``flow/odu_cae/settings.tcl``, placed again on
each layout of the frozen design.

The reserve holds 2% of the routed cells, tie cells included. The routed
cells are not known when the spares are placed, so they are estimated from
the synthesized cells, which the script counts in its database (every cell
but the macros and taps), by the growth of the tall block at release 1.2:
43,060 synthesized cells became 51,836 routed cells without fill, taps
and macros, a ratio of 1.2038. The estimate is given in the following table.

============================ =================== =================== ===================
Quantity                     Tall block (trial)  Wide, release 1.3   Wide, release 1.4
============================ =================== =================== ===================
Synthesized cells            43,060              43,079              39,197
Routed cells, estimated      51,836              51,859              47,186
Reserve, 2%                  1,037               1,037               944
============================ =================== =================== ===================

A unit is the instance path down to the first ``u_`` component with cells
below it (``u_event_queue``, ``g_tile[2].u_state_port``), found from the
names of the cells. The reset synchronizers are skipped, since each holds
two plain flops and a bypass gate and no logic that a metal change would
take. Combinational cells have flat names, so a unit's logic is measured
from its scan flops: the flops and the cells in the fan-in cones of their
D pins, back to flops, macros and ports, each cell counted once for the
unit. A change to a unit alters the next state of its registers, and the
metal ECO places its cells in the fan-in of those registers (section 17),
so the cones are where its spares are drawn. The cones overlap: of the
30,551 cells in some cone, 5,981 lie in more than one, and such a cell
counts for each unit that it feeds.

Every unit gets at least 20 spares, the smallest part of metal revision 1
(the 10 gates of the ID at the APB read data) held twice over as at
release 1.2. A unit whose share by logic falls under the floor gets the
floor, and the rest is shared again among the others. The script lowers
the spare count until the spares and their tie cells fit the reserve.

Every cluster is built from one mix. It takes one cell of each gate kind
first and shares the rest by weight, and its flops by weight, with at
least two flops on each clock that the unit's flops use. The clock of a
flop is found by tracing its clock pin back through the clock gates and
buffers to ``clk`` or ``apb_pclk``, and further flops follow the unit's
own flops on each clock. The weights follow the 291 spares used by metal
revision 1, with XOR2 and XNOR2 raised because counters, compares and
parity need them and that change took few. The mix is given in the
following table.

========= ====== ============ ===========================================
Kind      Weight Used, rev 1  Purpose
========= ====== ============ ===========================================
INVx1     18     59           polarity, and the splice at a D pin
NAND2x1   12     31           two-input terms
NOR2x1    12     41           two-input terms
NAND3x1   6      15           decodes
NOR3x1    4      9            decodes
AOI21x1   12     44           enables and select terms
OAI21x1   8      24           enables, and the splice at a D pin
AOI22x1   6      15           two-way selects
OAI22x1   6      15           two-way selects
XOR2x1    3      2            counters, compares and parity
XNOR2x1   3      4            counters, compares and parity
BUFx4f    5      16           long patch nets and hold
SDFHx1    5      16           registers, on the clock tree and in the
                              scan chains
========= ====== ============ ===========================================

XOR2 and XNOR2 are taken at x1, since the kit update bans their xp5
drives. All kinds are LVT, and the script stops on any kind that the flow
has made dont_use (a banned cell, a fractional drive or an SLVT flop), and
on a unit with no scan flop. ``make spares-fails`` runs it on a mix with
XOR2xp5 and with the reset synchronizers taken as units, and passes only
if both are refused. Placement, the tie cells (one TIELOx1 to every eight
spares), FIRM status and dont_touch are those of the tall block. The
clusters are named after their units (``spare_state_port2_nand2x1_0``,
tie ``spare_state_port2_tie_0`` on net ``spare_state_port2_low_0``), so
the clock tree stage and the metal ECO find them as before.

The generic reserve was computed and placed on the tall block's first
global placement, with the updated kit, and the following table gives the
report. Logic is in cells and share is the unit's part of all units'
logic, and a row that stands for an array of instances gives the figures
of each. No unit of the tall block has flops on both clocks.

============================ ======= ====== ====== ======== ========= ====
Unit                         Logic   Share  Spares Flops,   Flops,    Ties
                                                   clk      apb_pclk
============================ ======= ====== ====== ======== ========= ====
u_indirect_access            7,977   11.7%  94     5        0         12
u_event_queue                5,103   7.5%   60     3        0         8
u_bank_scheduler             5,015   7.4%   59     3        0         8
u_ho_state                   4,035   5.9%   48     2        0         6
g_lane[0,1].u_sweep_lane     3,348,  4.9%,  40     2        0         5
                             3,427   5.0%
g_mid[0,1].u_mid_port        3,397,  5.0%   40     2        0         5
                             3,409
g_tile[0..3].u_state_port    3,160   4.6%   37 or  2        0         5
                             to      to     38
                             3,223   4.7%
u_backward_port              2,272   3.3%   27     2        0         4
g_tile[0..3].u_prov_port     2,009   2.9%   24     2        0         3
                             to      to
                             2,053   3.0%
u_counter_bank               1,479   2.2%   20     2        0         3
u_sweep_sequencer            1,395   2.0%   20     2        0         3
u_event_merge                1,178   1.7%   20     2        0         3
u_apb_slave                  957     1.4%   20     0        2         3
g_intake[0..3].u_intake_fifo 729     1.1%   20     2        0         3
                             to 733
g_lane[0,1].u_cmd_port       646,    0.9%   20     2        0         3
                             647
u_init_engine                51      0.1%   20     2        0         3
Total                        68,171  100%   914    59       2         123
============================ ======= ====== ====== ======== ========= ====

The reserve holds 1,037 cells, 2.00% of the estimate: 125 INVx1, 95
NAND2x1, 95 NOR2x1, 73 NAND3x1, 45 NOR3x1, 94 AOI21x1, 77 OAI21x1, 58
AOI22x1, 58 OAI22x1, 41 XOR2x1, 41 XNOR2x1, 51 BUFx4f, 61 SDFHx1 and 123
TIELOx1. In the 11 clusters at the floor the first cell of each kind
outweighs the weights, so XOR2 and XNOR2 make up 4.5% of the spares each
in place of 3%. With a scratch database in which a third of the counter
bank's flops were moved to ``apb_pclk``, that cluster took two flops on
each clock.

The trial database was carried on with the tall block's settings through
scan stitching, placement, the clock trees and routing. The 61 spare flops
joined the chains of their clocks and were held after the tree, and the
flow's setup estimate at SS after the tree was +28.5 ps. The kit-update ECO and metal revision 1
then ran on it: the patch took 307 spares in 19 clusters, 58 of them at
the event queue, and missed setup at SS by 1,018.5 ps, since the generic
reserve holds a ninth of the 532 cells that release 1.2 placed at the
event queue for this change.

The wide derivative (section 18) takes the reserve on its own placement.
At release 1.3 that was 1,037 cells in 28 clusters, 913 spares and 124
tie cells, with 59 spare flops on ``clk`` and 2 on ``apb_pclk``, 1.95% of
its 53,294 routed cells. The power patch of release 1.4 cut the
synthesized cells to 39,197, and the reserve was computed again from
them: 944 cells in 28 clusters, 828 spares and 116 tie cells, with 57
spare flops on ``clk`` and 2 on ``apb_pclk``. On the layout of release
1.6, from 40,076 synthesized cells, it is 964 cells in 28 clusters, 845
spares and 119 tie cells, with 57 spare flops on ``clk`` and 2 on
``apb_pclk``, 1.96% of its 49,178 routed cells against the 2.00% of the
estimate. The table of units above is the trial's. The wide derivative's
own, 37 and 38 spares at the lanes and 80 at the indirect access, is
``build/wide/reports/spares.rpt``.
Every cluster stayed FIRM and dont_touch through routing, and the spare
flops stand in the chains that ``make scan-shift-wide`` shifts.

17. Metal ECO
=============

Metal revision 1 is made on the routed database of the kit-update ECO, on
the updated kit. The RTL change is ``eco/rtl.patch``, which ``make
metal-rtl`` applies to a copy of the RTL in ``build/metal/rtl`` together
with the bench and model patches, and the base RTL stays as it is. The
stages proceed as follows.

1. ``make metal-synth`` synthesizes the patched RTL in full. That netlist
   is the reference of the metal level's equivalence check.
2. The difference is written in ``eco/metal_patch.sv`` as one module over
   the base layout's registers, ports, cell outputs and register D pins.
   It instantiates the patched RTL's own ``list_peak`` unit and builds the
   appends, head reads and decodes again from base registers. Its outputs
   drive the D pins of the registers whose next state changes, the
   indirect access read data bits 6:0 and result, and the APB read data
   bit 0. ``eco/metal_patch.tsv`` names the base object behind each port.
   No tool computes this difference, and the sign-off's equivalence checks
   prove the result against the patched RTL.
3. ``make metal-patch`` wraps the module with one port for each base
   object, inverting the registers that synthesis built with an inverted
   output, and synthesizes it with only the spare kinds allowed.
4. ``flow/metal_eco.tcl`` places each patch cell at a site, the median
   of the base objects in its fan-in, so that a cone of logic stays beside
   the registers that it reads. The fan-in stops at the patch flops unless
   it finds nothing before them, and the reset, which every unit reads,
   pulls no site. Each cell then takes, among the free spares of its kind
   within 15 um of its site (further only where none is left), the one at
   which its wires are shortest, found by query. The cells nearest the base
   objects go first, and three more rounds let each cell give its spare
   back and take a better one. The wires to a D pin that the patch takes
   over weigh four times, so that the splice stands beside the pin. A base
   input may be read from any net of its buffer tree, and each reader
   takes the nearest. The timing repair builds such trees of inverters as
   well as buffers, so the tree runs through both and holds only the nets
   of the input's own polarity.
5. The spares' inputs leave their tie nets and join the patch nets. A D pin
   that the patch drives leaves its old net, which becomes an input of the
   patch. A patch load more than 30 um from its driver moves behind a free
   spare buffer within 20 um of that driver, so that a base net sees one
   buffer input in place of a long branch.
6. Only the nets whose pins changed lose their wires. The global routes are
   updated incrementally and the detailed router rewires those nets and any
   neighbours that it must. Antennas would be mended with metal bridges
   alone. The layout is then extracted, and a patch endpoint with less than
   10 ps of hold at any corner takes the free spare buffer nearest its D
   pin, after which the changed nets are routed again. No cell is added,
   moved or resized, fill included.
7. The layout is extracted with the updated rules, timed in modes func and
   shift at SS, TT and FF, and written as ``build/metal/11_metal``.
   ``scripts/metal_change_list.py`` writes ``build/metal/change_list.txt``:
   the spares used with their places, the tie-offs removed, the nets
   rerouted with the layers of their changed wiring, and the count of
   cells added, removed, moved or resized.

The first trial mappings showed where the time goes. Mapped to the spare
nearest the mean of its links, the patch drifted to clusters between the
event queue and the indirect access and missed setup at SS by 1,388 ps.
Taken from the head registers' D pins, the head reads added 400 ps of the
base's own logic to a 25-level path. Built again from the registers and
placed by fan-in sites, the update still took 25 levels of x1 gates, so the
patched RTL updates ``LIST_PEAK`` in two stages (section 5.8 of the
specification), which no pin can tell apart. The splice into the indirect
read data, an inverter and an OAI21 beside each D pin, takes about 35 ps of
a path that the base had closed with 30 to 40 ps to spare. The frozen flow
and the kit-update ECO therefore repair the indirect read data registers
with a setup uncertainty of 124 ps in place of 34, a reserve that any later
change to the indirect read data can use.

17.1 Metal revision 2 of the wide derivative
--------------------------------------------

Metal revision 2 adds force AIS (specification, section 10.1) to
``odu_cae_wide`` and is laid out anew from its own RTL, the wide
derivative's RTL with the patches of ``wide_metal/``, which ``make
wide-metal-rtl`` writes to ``build/wide_metal/source``. The wide block's
stages of section 11 run from synthesis on into ``build/wide_metal``
(``1_floorplan`` to ``9_route``), with the outline, floorplan and
settings of ``flow/odu_cae_wide/``, so the level keeps the wide block's
outline, pins, pin order and macros. ``make wide-metal-synth``, ``make
wide-metal-place``, ``make wide-metal`` and ``make wide-metal-gds`` run
the stages through synthesis, placement, routing and the GDS merge
(``build/wide_metal/odu_cae.gds``), and ``make ci-flow-wide-metal`` runs
the CI flow of section 12. ``make equivalence-revision-2`` checks the
netlist of ``EQ_STAGE`` against the level's own RTL.

The metal-only ECO of this revision (``wide_metal/metal_patch.sv`` and
``metal_patch.tsv``, ``flow/odu_cae_wide/metal_settings.tcl`` and
``scripts/net_functions.py``) is kept outside the build and CI and runs
at commit ``4c5f500`` alone, on the wide derivative's layout of that
commit, because the present routed netlist forms the force LCK terms of
the action from inverted flop outputs in other cells and holds none of
the nets that the patch is bound to.

18. Wide Derivative
===================

``odu_cae_wide`` is the RTL of metal revision 1 laid out anew in a die
twice as wide as it is tall, on the updated kit of section 14 from
synthesis on. ``make wide-synth``, ``make wide-place``, ``make wide`` and
``make wide-gds`` run the stages of section 11 into ``build/wide``. The
block's settings are in ``flow/odu_cae_wide/settings.tcl`` and its
floorplan in ``flow/odu_cae_wide/floorplan.tcl``. Both floorplans take
their common procedures from ``flow/floorplan_lib.tcl``: macros by master
and bank index, macros on the row and track grid, ports by pattern and the
starting utilization. The netlist already holds the ``LIST_PEAK`` logic, so
the splice reserve of section 17 is left out, and the routed stage
extracts with the updated kit's rules.

18.1 Die Size
-------------

The outline was re-sized from the gated synthesis of the power patch
(specification, section 11) for 53% at the start of placement, counted as
in section 2. The spare cells are left out of that count, since they are
placed after the first global placement. At a height over width of 0.5,
the core is 401 rows by 4,050 sites inside the 1.08 um margin, so the die
is 220.86 um by 110.43 um. The sizing is given in the following table.

================================= ==================
Quantity                          Value
================================= ==================
Synthesized cells                 39,836
Scan-mapped cell area             7,408.3 um2
Macro area                        5,169.8 um2
Tap and endcap cells              4,660
Core area                         23,678.6 um2
Die                               220.86 x 110.43 um
Utilization at the start          53.12%
================================= ==================

The scan-mapped cell area includes the tap and endcap cells, as at
release 1.3. This outline replaces that of release 1.3, a core of 406 rows
by 4,100 sites and a die of 223.56 um by 111.78 um, sized from the first
synthesis on the updated kit (43,079 cells, start 52.93%). The first
gated netlist, before the counters' gates, started at 51.75% there in a
trial layout, and the final one would start at about 51.85% (counted with
that outline's 4,888 taps), both further from 53% than the half point that
the floorplan check allows.

At the same aspect, each row added to the core adds ten sites. Counted
with the cells, macros and taps of the table, a core of 402 rows by 4,060
sites (221.40 by 110.70 um) would read 52.86% and one of 400 rows by 4,040
sites (220.32 by 110.16 um) 53.38%, so the chosen outline lies closest to
53%. A neighbouring outline differs by a few dozen taps of 0.029 um2 each,
which moves these figures by less than 0.01 points.

18.2 Bands and Columns
----------------------

The four tiles stand as a block of two columns and two rows, centred in
the core around the scheduler channel, and the other units follow the data
from west to east. An SRAM's pins reach the M4 tracks only when the macro
stands a multiple of 2.16 um (eight rows) above the core edge. The gap
between the tile rows is 9.84 um, so the row pitch of 51.84 um keeps the
north row on that grid once the south row is placed, and the floorplan
stops if the gap comes out otherwise. The bands above and below the tile
block take what the die leaves. They are listed in the following table,
from north to south.

============ =================== ===================================================
Band         y range (um)        Content
============ =================== ===================================================
North edge   102.48 to 110.43    backward port pins and registers
Tile row 0   60.48 to 102.48     tiles 0 and 1, lane 0 and ``u_mid_sram[0]`` to the east
Gap          50.64 to 60.48      wires and cells between west and east
Tile row 1   8.64 to 50.64       tiles 2 and 3, lane 1 and ``u_mid_sram[1]`` to the east
South edge   0 to 8.64           APB slave, crossings, clock and scan ports
============ =================== ===================================================

The channels are whole sites, 19.98 um in a tile (370 sites) and 23.976 um
between the tile columns (444 sites). A macro's edge is not on the site
grid, so each channel comes out within 0.05 um of its size. The columns
are listed in the following table, from west to east.

================= =================== ===================================================
Column            x range (um)        Content
================= =================== ===================================================
West              0 to 53.41          intake FIFOs, merge and event queue
West tiles        53.41 to 98.42      tiles 0 and 2, tile channel 61.77 to 81.70
Scheduler         98.42 to 122.42     bank scheduler, sweep sequencer, HO flops
East tiles        122.42 to 167.50    tiles 1 and 3, tile channel 139.14 to 159.14
Lanes             167.50 to 189.05    sweep lanes
Mid SRAMs         189.05 to 205.77    ``u_mid_sram[0]`` and ``u_mid_sram[1]``
East              205.77 to 220.86    command FIFOs
================= =================== ===================================================

18.3 Macros
-----------

The macros are found and placed on the grid as in section 4, with the same
2 um halo. Each tile keeps its channel between the pin edges of its two
banks, and the east column is the mirror of the west one, so that both
state banks of a row border the scheduler channel and face out into their
tile channels. The event queue stands 40 um from the west core edge, and
the mid SRAMs 14 um from the east core edge, each centred in its half of
the core. The placements are listed in the following table, with the lower
left corner of each macro.

===================== =================== =========== ========== ====================
Instances             Master              Orientation Pins face  Place (um)
===================== =================== =========== ========== ====================
Provisioning bank 0   fakeram7_256x32     MY          east       53.41, 60.48
State bank 0          fakeram_256x64      R0          west       81.70, 60.48
State bank 1          fakeram_256x64      MY          east       122.42, 60.48
Provisioning bank 1   fakeram7_256x32     R0          west       159.14, 60.48
Provisioning bank 2   fakeram7_256x32     MY          east       53.41, 8.64
State bank 2          fakeram_256x64      R0          west       81.70, 8.64
State bank 3          fakeram_256x64      MY          east       122.42, 8.64
Provisioning bank 3   fakeram7_256x32     R0          west       159.14, 8.64
Mid SRAM 0            fakeram7_128x64     R0          west       189.05, 71.28
Mid SRAM 1            fakeram7_128x64     R0          west       189.05, 17.28
Event queue           fakeregfile_64x64   R0          west       41.09, 41.04
===================== =================== =========== ========== ====================

18.4 Pins
---------

Pins are placed on M4 on the west and east edges and on M5 on the north and
south edges, each on a track and at least 0.384 um (eight tracks) from the
next pin of its edge. That leaves seven free tracks in eight for the wires
that fan the intake buses out. Each group is a run centred on its place,
and the scan ports are spread evenly along the south edge in the order of
their chains. The scan ports that fall in or beside the APB run move to its
ends. The clock and the core reset enter on the south edge under the
scheduler channel. The groups are listed in the following table.

============== ======== ====== ====== =================================================
Ports          Edge     Layer  Pins   Span (um)
============== ======== ====== ====== =================================================
``intake*``    west     M4     264    4.72 to 105.71, port 0 at the north end
``cmd0*``      east     M4     34     76.48 to 89.15, north half
``cmd1*``      east     M4     34     21.28 to 33.95, south half
``bwd_*``      north    M5     47     101.58 to 119.24, over the scheduler channel
``apb_*``      south    M5     83     39.47 to 70.96, west half
``scan_*``     south    M5     20     6.54 to 214.33
``clk``        south    M5     1      110.41
``rst_n``      south    M5     1      111.42
============== ======== ====== ====== =================================================

18.5 Power Grid
---------------

The grid is that of section 6, with the same layers, widths, pitches and
offsets, and ``flow/pdn.tcl`` finds the SRAM masters by query for their
macro grids. The M8 and M9 straps keep 2.0 um every 10.08 um. Their M9
straps run 108.3 um across the core in place of 220 um, and the M8 straps
209 um (VDD) and 217 um (VSS) in place of 109 um. The straps of the wide
die were read from ``2_pdn.def``. VSS has 22 M9 straps at
x = 7.08 + 10.08 k um (7.08 to 218.76 um) and VDD 21 straps 3 um east of
the first 21, at x = 10.08 + 10.08 k um (10.08 to 211.68 um), all from
y = 1.071 to 109.359 um. The next VDD strap would stand at 221.76 um,
beyond the east core edge at 219.78 um, so the last VSS strap has no VDD
partner.

The feed points of sign-off stand under two rows of bumps, at a quarter and
three quarters of the die height. Each row holds eight bumps on 16 um pads
at a 25 um pitch, centred on the die (x = 22.93 + 25 k um). The rails
alternate along a row and their order is swapped between the rows, so that
each rail has eight bumps and one near each short edge, and a VDD bump of
one row faces a VSS bump of the other. Each pad feeds its rail at three
points 6 um apart along the rail's M9 strap nearest the pad centre, which
lies at most 4.97 um away and so always under the pad. The bumps and their
straps are listed in the following table.

====== ========= ======================================= =======================================
Net    Row y     Bump centres, x (um)                    Feed strap, x (um)
====== ========= ======================================= =======================================
VDD    27.608    22.93, 72.93, 122.93, 172.93            20.16, 70.56, 120.96, 171.36
VSS    27.608    47.93, 97.93, 147.93, 197.93            47.40, 97.80, 148.20, 198.60
VDD    82.823    47.93, 97.93, 147.93, 197.93            50.40, 100.80, 151.20, 201.60
VSS    82.823    22.93, 72.93, 122.93, 172.93            27.24, 77.64, 117.96, 168.36
====== ========= ======================================= =======================================

The feed points stand at y = 21.608, 27.608 and 33.608 um on the south
row and 76.823, 82.823 and 88.823 um on the north row, in
``signoff/odu_cae_wide.toml``. The straps were to be halved in pitch to
5.04 um if sign-off read more than 1.9% on a rail. The sign-off of the
release layout read 1.81% on VDD and 1.89% on VSS, both at the event
queue, so the pitch stayed at 10.08 um.
