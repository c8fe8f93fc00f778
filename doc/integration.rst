..
   --------------------------------------------------------------------------
   integration.rst : odu_cae integration notes for the chip
   --------------------------------------------------------------------------

==============================================
odu_cae Integration Notes
==============================================

1. Design
=========

odu_cae is one flat ASAP7 block with 11 SRAM macros, clocked at 1.140 ns.
It connects to five neighbours: the receive monitors on four intake ports,
the ODU multiplexers on two command ports, the transmit overhead processor
on the backward port, the host processor on APB and the tester on the scan
ports. The ports are listed in section 2 of the specification, and their
behaviour at the pins is given in the interface document.

2. Clocks and resets
====================

2.1 Clocks
----------

The block has two clocks, listed in the following table.

============ ====================== ============ ============================================
Clock        Function mode          Shift mode   Drives
============ ====================== ============ ============================================
``clk``      1.140 ns (876.9 MHz)   10.0 ns      intake, command and backward ports, the core
                                                 and eight scan chains
``apb_pclk`` 5.0 ns (200 MHz)       10.0 ns      APB slave, APB side of the indirect access
                                                 and one scan chain
============ ====================== ============ ============================================

The two clocks are asynchronous. Every crossing between them is
synchronized inside the block, so the chip needs no phase relation between
them. Both clocks must run while their resets are asserted, because every
register takes its reset at a clock edge.

2.2 Resets
----------

``rst_n`` resets the ``clk`` domain and ``apb_presetn`` the ``apb_pclk``
domain. Both are active low and may be asserted and released at any time,
with no relation to either clock. Each passes a two-flop synchronizer in its
own domain that synchronizes the assertion as well as the release, so the
domain enters reset two clock edges after the pin falls and leaves it two
edges after the pin rises. Section 6 of the interface document gives the
cycles at the ports. A reset that is held low for less than two cycles of
its clock can be missed.

Either reset may be applied alone. What each one does is listed in the
following table.

================== ====================================== ======================================
Part               Core reset alone                       APB reset alone
================== ====================================== ======================================
Sweep and state    Sweep stopped. Init then clears every  Not affected, the sweep goes on.
                   word, so every ODU is out of service
                   with its last action unknown.
Intake ports       FIFOs and event queue emptied,         Not affected.
                   ``intakeN_ready`` low in reset. Events
                   are accepted again during init.
Command ports      FIFOs emptied, ``cmdN_valid`` low in   Not affected.
                   reset. No command until ODUs are put
                   in service again.
Backward port      No response to requests around and in  Not affected.
                   reset, error responses during init.
APB registers      Keep their values.                     Reset.
                   ``STATUS.core_ready`` reads 0 until
                   init ends.
Indirect access    Core side cancelled, the access ends   APB side reset. An access that the
                   with NOT_READY.                        core had captured completes once and
                                                          its result is not reported.
Duration           The reset, then 256 cycles of init.    The reset only.
================== ====================================== ======================================

A core reset requires the recovery of section 3. An APB reset requires none,
but an indirect access that it interrupted has to be repeated or read back.

2.3 Entry points
----------------

The clocks and resets enter the block at the pins listed in the following
table, with the cells that each pin drives first. Positions are the centres
of the pin shapes, from the lower left corner of the die.

=============== ====== ===== ============== ===================================================
Pin             Side   Layer Position (um)  Drives first
=============== ====== ===== ============== ===================================================
``clk``         east   M4    y = 111.23     ``clkbuf_0_clk`` (``BUFx16f_ASAP7_75t_L``), the
                                            root of the core tree, which drives one more
                                            ``BUFx16f`` and then four branch buffers
``apb_pclk``    south  M5    x = 66.54      ``clkbuf_0_apb_pclk`` (``BUFx16f_ASAP7_75t_L``),
                                            the root of the APB tree, which drives one more
                                            ``BUFx16f`` and then 12 leaf buffers
``rst_n``       east   M4    y = 110.22     an input buffer (``BUFx2_ASAP7_75t_R``) that
                                            drives the first flop of ``u_core_reset_sync``
                                            through an inverter and the gates of the
                                            ``scan_mode`` bypass
``apb_presetn`` south  M5    x = 77.48      an input buffer (``BUFx2_ASAP7_75t_R``) that
                                            drives the first flop of ``u_apb_reset_sync``
                                            through an inverter and the ``scan_mode`` bypass
``scan_en``     south  M5    x = 41.77      an input buffer that starts the ``scan_en`` tree
``scan_mode``   south  M5    x = 79.31      the reset bypass gates of both synchronizers
=============== ====== ===== ============== ===================================================

The clock pins carry one buffer load each, so the chip sees the input
capacitance of a ``BUFx16f``. The Liberty models give the insertion delay
of each tree as their clock tree paths, from an ideal edge at the pin to
the earliest and the latest clock pin inside the block. They are listed in
the following table.

============== ============== ============== ==============
Clock          SS (ps)        TT (ps)        FF (ps)
============== ============== ============== ==============
``clk``        203 to 301     149 to 226     119 to 184
``apb_pclk``   75 to 82       57 to 63       46 to 51
============== ============== ============== ==============

The chip balances its clock to the block against these delays, as the port
budgets of section 7.3 assume.

3. Recovery after a core reset
==============================

Init leaves every ODU out of service with its last action unknown, while
the multiplexers keep the actions that they last received. Service is
restored in the following order (section 4.2 of the specification).

1. ``rst_n`` is released, and software polls ``STATUS.core_ready`` until it
   reads 1.
2. The monitors resend the current defects of every ODU at every level.
   They are stored for ODUs out of service too. Events sent during init are
   queued and kept, so the resend can start as soon as ``rst_n`` is
   released.
3. Software waits until the resent events are applied, which takes at most
   1,536 cycles after the last of them is accepted (section 5.2 of the
   specification). Every ODU is out of service then, so the sweep writes
   nothing back and holds no SRAM for long.
4. Software rewrites the provisioning of every ODU, first all HO ODUs, then
   MO, then LO, so that no ODU is put in service before its parent. Init
   has cleared every forced action, so software writes again each force
   that it means to keep.
5. The first sweep after an ODU is put in service pushes a command for it,
   because its last action is unknown. The multiplexer then holds an action
   derived from the current defects.

The block has no pin that asks the monitors to resend, so the chip must
provide that path, from software or from the reset controller. During
recovery the backward port answers with an error during init, and with zero
BDI for an ODU until the first sweep after it is put in service.

4. Ports
========

4.1 Rates
---------

The neighbours keep the rules and rates listed in the following table. The
event order and the sweep bound of the specification (sections 5.2 and 5.6)
hold only within them.

============================ ============================================== ====================================
Neighbour                    Rule                                           Beyond the rule
============================ ============================================== ====================================
Receive monitors             Events of one ODU on one intake port only,     The order across ports is free, so a
                             which holds because each port serves three     defect can end in the wrong state.
                             fixed OTU4 lines.
Receive monitors             At most W / 12 + D events in any W cycles over ``intakeN_ready`` falls, and the
                             the four ports, for no backpressure (D is      monitors hold their events until it
                             ``INTAKE_FIFO_DEPTH``, 8 by default).          rises.
Transmit overhead processor  At most 128 backward requests in any 1,024     Responses keep their 5 cycles, but a
                             cycles, in any burst.                          sweep may overrun (counted in
                                                                            ``SWEEP_OVERRUNS``).
Transmit overhead processor  Requests for one ODU at least 8 cycles apart,  The breaking request gets
                             and no requests for two MO or LO ODUs of one   ``bwd_rsp_err`` and no counts, and is
                             SRAM in consecutive cycles.                    counted in ``BACKWARD_CONFLICTS``.
ODU multiplexers             Each command port holds ``cmdN_ready`` low for A sweep may overrun.
                             at most 8 cycles in any 1,024 cycles.
============================ ============================================== ====================================

The frames of the engine are counted by its own timer and cannot be seen at
the pins, so the limit on ``cmdN_ready`` is kept over any 1,024 consecutive
cycles.

The intake rule holds under every load of the backward and command ports
inside their rules, with every word written back, because the engine
issues the events of each SRAM in order and those of other SRAMs
independently (sections 5.1 and 5.2 of the specification). Every accepted
event is then applied within 1,536 cycles.

4.2 Backward port
-----------------

A request in cycle c is answered in cycle c + 5 at any load, and neither
side has a ready. The port takes a request in every cycle, so the transmit
overhead processor must accept a response in every cycle and can plan its
frame timing on the fixed 5 cycles.

Each response without an error removes the BEI counts that it returns, so
the processor must send every count that it receives, because no later
response returns it again. A response returns at most 8 per level, which
one G.709 BEI field carries as it is, and a larger stored count is returned
over the following frames. A response with ``bwd_rsp_err`` carries no BDI
and no counts, and the processor sends the ODU's previous BDI and a BEI of
zero for that frame. LO ODU i is held in SRAM i mod 4 and MO ODU j in
mid SRAM j mod 2, which the rule on consecutive requests follows.

4.3 Pins and budgets
--------------------

The pins are placed by interface, as listed in the following table with the
external delay that each interface leaves to the chip.

============ ================ ================== ====================== ==============================
Interface    Pins             Side               Clock                  External delay, in and out
============ ================ ================== ====================== ==============================
Intake       ``intakeN_*``    west               ``clk``                515 ps
Commands     ``cmdN_*``       east               ``clk``                570 ps
Backward     ``bwd_*``        north              ``clk``                741 ps
APB          ``apb_*``        south              ``apb_pclk``           2.0 ns
Scan         ``scan_*``       south              ``clk``, ``apb_pclk``  40% of the shift period
Core clock   ``clk``          east, mid-height
============ ================ ================== ====================== ==============================

Every port is registered at its pins. ``intakeN_ready``, ``cmdN_valid``
and ``bwd_rsp_valid`` are also gated low by the core reset after their
registers, so their latest paths start at the core reset synchronizer. The
external delay covers the path
outside the block, from the launching edge of the neighbour to an input pin,
and from an output pin to the capturing register of the neighbour,
including its setup. The delay of the scan ports applies in shift mode. The
block is timed with each input driven by a ``BUFx2_ASAP7_75t_R`` and each
output driving 5 fF, so a larger load needs a buffer next to the pin. The
time left inside the block is given in section 7.2 of the specification.

4.4 Pin placement
-----------------

Signal pins sit on M4 on the west and east edges and on M5 on the north
and south edges. Their numbers per side are listed in the following table,
counted from the abstract of the frozen design.

====== ===== ===== ===================================================
Side   Layer Pins  Ports
====== ===== ===== ===================================================
West   M4    264   ``intake0_*`` to ``intake3_*``
East   M4    70    ``cmd0_*``, ``cmd1_*``, ``clk``, ``rst_n``
North  M5    47    ``bwd_req_*``, ``bwd_rsp_*``
South  M5    103   ``apb_*`` (83 pins) and ``scan_*`` (20 pins)
Total        484
====== ===== ===== ===================================================

The pins of an interface are gathered near the middle of their edge, as
listed in the following table. Spans are the positions of the first and
last pin along the edge.

=============== ====== ======================
Ports           Side   Span (um)
=============== ====== ======================
``intakeN_*``   west   y = 92.06 to 130.46
``cmdN_*``      east   y = 95.14 to 129.79
``bwd_*``       north  x = 53.66 to 80.54
``apb_*``       south  x = 58.75 to 77.47
``scan_in``     south  x = 0.77 to 110.40
``scan_out``    south  x = 94.56 to 95.62
=============== ====== ======================

The die is 111.24 x 222.48 um. The pin report of each build
(``build/views/LEVEL/pins.rpt``) lists every port with its side, layer and
span.

5. Scan
=======

Full scan uses nine chains, eight in ``clk`` and one in ``apb_pclk``, so no
chain crosses a clock. In shift mode ``scan_en`` and ``scan_mode`` are high
and both clocks run at 10.0 ns. ``scan_mode`` also replaces the output of
each reset synchronizer with its reset pin, so the tester controls both
resets directly. Clock gates are ICG cells with their test enable on
``scan_en``. The reset synchronizers and the first flop of each ``sync_2ff``
are left out of the chains. The chains are stitched after placement, so the
RTL ties ``scan_out`` low and the chains exist only in the netlist. In
function mode the chip holds ``scan_en`` and ``scan_mode`` low.

6. Power
========

6.1 Supply pins
---------------

The supply is carried by a mesh on M8 and M9, and the supply pins are the
M9 straps of that mesh. They are listed in the following table.

====== ====== ===== ====== ========== ========== ===================== =================
Net    Use    Layer Straps Width (um) Pitch (um) Centres, x (um)       Extent, y (um)
====== ====== ===== ====== ========== ========== ===================== =================
VDD    power  M9    10     2          10.08      10.08 to 100.80       1.071 to 221.409
VSS    ground M9    11     2          10.08      7.08 to 107.88        1.071 to 221.409
====== ====== ===== ====== ========== ========== ===================== =================

The straps run the full height of the die and alternate, VSS then VDD,
with their centres 3 um apart within a pair. Every cell and SRAM of the
netlist with supply pins reaches both nets.

The limit for static IR drop inside the block is 2% per rail, measured from
its M9 pins. The drop of the chip grid up to those pins adds to it, and the
chip budget must leave room for both.

6.2 Bump plan
-------------

The static IR figures of the sign-off runs (1.81% on VDD and 1.70% on VSS
in the third sign-off run) assume a bump array that the chip must confirm. Each rail has its bumps 50 um apart in a column, and there are two
columns 40.32 um apart, over the strap pairs at x = 27.24 and 30.24 um and
at x = 67.56 and 70.56 um. The two rails alternate every 25 um along a
column, and the columns are offset by 25 um, so that a VDD bump of one
column faces a VSS bump of the other. Each bump sits on a 16 um pad over a
VSS and VDD strap pair and feeds its rail at three points 6 um apart along
its strap. The bump centres are listed in the following table.

====== ========== ==============================================
Net    x (um)     y (um) of the bump centres
====== ========== ==============================================
VDD    30.24      30, 80, 130, 180
VDD    70.56      55, 105, 155, 205
VSS    27.24      55, 105, 155, 205
VSS    67.56      30, 80, 130, 180
====== ========== ==============================================

A chip that feeds the block differently must rerun the IR analysis with
its own feed points.

7. Hand-off views
=================

7.1 Views
---------

``make views`` builds the views of the frozen design in
``build/views/frozen``, those of the ECO database in ``build/views/eco``,
those of metal revision 1 in ``build/views/metal``, those of the wide
derivative in ``build/views/wide`` and those of its metal revision 2 in
``build/views/wide_metal``. ``make views-frozen``, ``make views-eco``,
``make views-metal``, ``make views-wide`` or ``make views-wide-metal``
builds one level. The frozen level is taken from the routed database and
its GDS with the installed kit. The other levels are taken from their
databases and GDS with the updated kit (Liberty and extraction rules) in
``build/kit``, and metal revision 2 from its own routed database
``9_route.odb`` and ``odu_cae.gds`` in ``build/wide_metal``. A level stops
with a list of the missing inputs while any of them is missing, and no
level rebuilds the layout.

A chip with the tall slot takes the views of metal revision 1, whose
pins, outline and timing arcs are those of the ECO level, with ID
0x0CAE0101 and counter 10 ``LIST_PEAK`` added (specification, section 9).
A chip with the wide slot takes those of metal revision 2, whose pins and
outline are those of the wide derivative, with force AIS added and ID
0x0CAE0102 (section 8). The views of a level are listed in the following
table.

======================== ===========================================================
File                     Content
======================== ===========================================================
``odu_cae.gds``          copy of the streamed GDS, with the kit's cells merged. The
                         SRAMs stay abstracts (pins and blockages), since the kit has
                         no layout of them.
``odu_cae.lef``          abstract of class BLOCK, 111.24 x 222.48 um (220.86 x
                         110.43 um at the wide levels), with the 484 signal pins,
                         the VDD and VSS pins on M9, and every layer that the
                         block uses blocked over the whole outline
``odu_cae_ss.lib``,      timing model of the functional mode at SS, TT and FF, each
``odu_cae_tt.lib``,      written in a session with only that corner's Liberty and
``odu_cae_ff.lib``       the routed parasitics
``odu_cae.v``            routed netlist without supply pins, for timing, simulation
                         and equivalence
``odu_cae_pg.v``         routed netlist with VDD and VSS on every cell and SRAM, for
                         LVS and power
``odu_cae_ss.spef``,     parasitics of the routed block, one file per corner
``odu_cae_tt.spef``,
``odu_cae_ff.spef``
``odu_cae_func.sdc``,    constraints of the func and shift modes
``odu_cae_shift.sdc``
``pins.rpt``             pins by side and layer, entry points, supply straps
``port_timing.rpt``      port times of the models against the budgets (section 7.3)
======================== ===========================================================

Both netlists leave out taps and fillers, which carry no signal, as the
routed netlist of the flow does.

The models are written from the constraints without their
``set_driving_cell`` line, because the writer would otherwise count the
input driver into every arc. The timing constraints are otherwise those of
the block. The models carry the setup and hold checks of every input with
the 5% OCV derate included, but their clock-to-output arcs carry no
derate, so the chip must apply its own 5% cell derate to the block, as it
does to every cell. Without it the latest intake output reads 697.3 ps in
the SS model against 732.1 ps in the block, 5% short, and the earliest
outputs read 5% late, which hides hold misses. With the derate set on the
model's cell, the timer gave 732.6 ps under the one-block top. Only the
functional mode has models.

The kit's extraction rules hold a single corner, so the three SPEF files
carry the same parasitics (100.57 pF of net capacitance on 49,161 nets)
and differ only in the order of their nodes. The file per corner lets a
kit with more corners drop in.

The SDC files are those that the router writes after reading the block's
constraints with ``SIGNOFF_MODE`` set to func or shift. Their times are in
ps and their loads in fF, the units of the kit's Liberty, and they carry no
units line. Their port delays name a register clock pin inside the block
as reference, so they apply to the block's netlist and not to a top.

7.2 Read-back
-------------

Each view is read back by the tool that takes it, and the build fails if a
read-back exits with an error, prints an error or warning line, or finds a
view empty. The read-backs and their results on the frozen design are
listed in the following table.

============== =============================================== ==================================
View           Read-back                                       Result
============== =============================================== ==================================
LEF            router, with the kit's technology LEF and the   484 signal pins equal to the
               SS model, linked under a top that instantiates  model's and the top's, 15
               the block                                       blockages, VDD 10 and VSS 11
                                                               shapes
Liberty        timer, each corner linked under that top        284 setup, 283 hold and 180
                                                               output timing groups on ``clk``
                                                               and 49, 48 and 70 on
                                                               ``apb_pclk``, at each corner
Netlist        router, linked with the kit's and SRAMs'        49,952 instances, 51,426 nets
               Liberty and LEF
Netlist (pg)   same                                            49,952 instances, each on VDD and
                                                               VSS
SPEF           router, each corner on the netlist              432 drivers without parasitics,
                                                               none of them with a load
SDC            router, each mode on the netlist                clocks of 1,140 and 5,000 ps
                                                               (func), 10,000 ps (shift)
GDS            KLayout                                         one top cell ``odu_cae``,
                                                               111.24 x 222.48 um
============== =============================================== ==================================

The drivers without parasitics are unused outputs of adder cells and six
unused read data bits of the event queue SRAM. ``make views-fails`` plants
a fault in six views of a copy (a lost LEF pin, the FF model cut short, a
lost VDD connection, a renamed SPEF net, a wrong SDC port and a renamed GDS
top cell) and passes only if exactly those six read-backs fail.

7.3 Port timing of the models
-----------------------------

The budgets of the specification (section 7.2, Port budgets) count from the
mean clock arrival at the block's registers, while the models count from
the clock pin. The constraints measure the budgets from the register
nearest that mean, whose clock arrival is listed for each corner in the
following table.

====== =========================== ===========================
Corner ``clk`` early, late (ps)    ``apb_pclk`` early, late (ps)
====== =========================== ===========================
SS     215.0, 251.6                72.5, 85.5
TT     161.7, 186.7                55.3, 64.8
FF     130.2, 151.0                45.4, 52.9
====== =========================== ===========================

The time that an interface uses inside the block is then the model's input
setup plus the late arrival, and the output delay less the early arrival.
For outputs the block's own derated arrivals are taken, which the models
give under the chip's derate. The hold margins are the early arrival less
the input hold and the hold uncertainty, and the earliest output less the
late arrival and the hold uncertainty. The figures are listed in the
following table, read at ideal transitions and a 5 fF output load.

========= ====== ======= ======= ========= ======== ======== ======= ======= =======
Interface Corner Setup   Hold    Output    Used in  Used out Inside  Hold    Hold
                 (ps)    (ps)    late,                       budget  margin  margin
                                 early                               in      out
========= ====== ======= ======= ========= ======== ======== ======= ======= =======
Intake    SS     0.9     154.7   707, 406  249.5    531.4    591.0   48.7    134.0
Commands  SS     71.3    158.3   562, 341  319.9    378.5    536.0   45.1    67.3
Backward  SS     -65.8   153.2   493, 347  182.8    307.0    365.0   50.2    75.0
APB       SS     620.0   26.0    348, 197  704.1    294.4    2,850   37.9    95.8
Intake    TT     -10.2   124.4   492, 290  173.3    358.8    591.0   25.1    87.0
Commands  TT     44.6    121.8   394, 244  228.1    256.1    536.0   27.8    40.0
Backward  TT     -61.5   123.2   347, 250  122.0    208.1    365.0   26.4    47.1
APB       TT     406.7   28.0    240, 140  470.0    197.5    2,850   18.3    62.2
Intake    FF     -13.7   108.3   370, 222  133.5    262.2    591.0   10.4    58.9
Commands  FF     32.4    100.4   300, 188  179.6    188.8    536.0   18.3    23.8
Backward  FF     -55.6   103.5   265, 194  91.5     151.9    365.0   15.2    30.0
APB       FF     291.1   27.4    178, 107  342.4    142.5    2,850   8.9     42.2
========= ====== ======= ======= ========= ======== ======== ======= ======= =======

Setup and hold are the worst over the interface's inputs, and the output
times the latest and earliest over its outputs. Every interface stays
within its budget at every corner. The tightest are the backward outputs at
SS (307.0 of 365 ps), the APB input hold at FF (8.9 ps), the intake input
hold at FF (10.4 ps) and the command output hold at FF (23.8 ps). The
models' own output delays, without the chip's derate, lie up to 35.4 ps
below the block's derated arrivals (intake outputs at SS).

The figures come from ``make views-frozen`` in the ``make signoff`` run of
release 1.1, on the routed database and GDS that a clean checkout of
commit ``4eb987d`` builds, and stand in
``build/views/frozen/port_timing.rpt``. ``make views-eco`` writes and reads
back the same views of the ECO database on the updated kit. The models
have been read under a one-block top only, and neither the ``_pg``
netlist nor the GDS has been through a chip LVS.

8. Revisions
============

8.1 Levels
----------

The block has five levels, listed in the following table with the ID
that software reads at offset 0x000 (specification, section 9).
``odu_cae_wide_metal`` is laid out anew in every layer, but keeps the
outline, pins and macros of ``odu_cae_wide``, so a chip with the wide slot
takes either level, each with its own views (section 7.1).

====================== ================ ============ ===================== =====
Level                  Function         ID           Provisioning bit 23   Slot
====================== ================ ============ ===================== =====
``odu_cae``            base revision    0x0CAE0100   reserved              tall
``odu_cae_eco``        base revision    0x0CAE0100   reserved              tall
``odu_cae_metal``      metal revision 1 0x0CAE0101   reserved              tall
``odu_cae_wide``       metal revision 1 0x0CAE0101   reserved              wide
``odu_cae_wide_metal`` metal revision 2 0x0CAE0102   force AIS             wide
====================== ================ ============ ===================== =====

8.2 Force AIS
-------------

In metal revision 2, bit 23 of the provisioning word forces AIS on the
ODU at every level (specification, sections 3.4 and 5.3). At the other
levels the bit is reserved and stored as written, so software written for
them may have stored ones there, and on ``odu_cae_wide_metal`` each such
word forces AIS on its ODU. Software must write bit 23 as 0 in every HO
provisioning word, MO map word and LO provisioning word unless it means
to force AIS, and must clear it in any word that it reads back and writes
again. Software that serves several levels reads ID before it writes any
provisioning and sets bit 23 only when ID reads 0x0CAE0102. Bits 25:24
stay reserved at every level.

A forced AIS changes the action of the command alone. BDI, SSF and TSF
keep the values that the defects give, so a command can carry AIS with
TSF zero, and the multiplexers must take the replacement signal from the
action field. The children of a forced ODU are not forced. A change of
force AIS takes effect in the first sweep visit of the ODU that reads its
word after the indirect write has reached it, and the interface document
(sections 3 and 5.3) bounds the time to its command.
