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
   2,048 cycles after the last of them is accepted (section 5.2 of the
   specification).
4. Software rewrites the provisioning of every ODU, first all HO ODUs, then
   MO, then LO, so that no ODU is put in service before its parent.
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
Receive monitors             At most W / 8 + 16 events in any W cycles over ``intakeN_ready`` falls, and the
                             the four ports, and W / 32 + 16 on one port,   monitors hold their events until it
                             for no backpressure (16 is the intake FIFO     rises.
                             depth).
Transmit overhead processor  At most 128 backward requests in any 1,024     Responses keep their 5 cycles, but a
                             cycles, in any burst.                          sweep may overrun (counted in
                                                                            ``SWEEP_OVERRUNS``).
Transmit overhead processor  Requests for one ODU at least 8 cycles apart,  A count may be returned twice or not
                             and no requests for two MO or LO ODUs of one   at all (counted in
                             SRAM in consecutive cycles.                    ``BACKWARD_CONFLICTS``).
ODU multiplexers             Each command port holds ``cmdN_ready`` low for A sweep may overrun.
                             at most 8 cycles in any 1,024 cycles.
============================ ============================================== ====================================

The frames of the engine are counted by its own timer and cannot be seen at
the pins, so the limit on ``cmdN_ready`` is kept over any 1,024 consecutive
cycles.

4.2 Backward port
-----------------

A request in cycle c is answered in cycle c + 5 at any load, and neither
side has a ready. The port takes a request in every cycle, so the transmit
overhead processor must accept a response in every cycle and can plan its
frame timing on the fixed 5 cycles.

Each response without an error removes the BEI counts that it returns, so
the processor must send every count that it receives, because no later
response returns it again. LO ODU i is held in SRAM i mod 4 and MO ODU j in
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

Every port is registered at its pins. The external delay covers the path
outside the block, from the launching edge of the neighbour to an input pin,
and from an output pin to the capturing register of the neighbour,
including its setup. The delay of the scan ports applies in shift mode. The
block is timed with each input driven by a ``BUFx2_ASAP7_75t_R`` and each
output driving 5 fF, so a larger load needs a buffer next to the pin. The
time left inside the block is given in section 7.2 of the specification.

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

The supply is carried by a mesh on M8 and M9, and the supply pins are on
M9. The limit for static IR drop inside the
block is 2% per rail, measured from its M9 pins. The drop of the chip grid
up to those pins adds to it, and the chip budget must leave room for both.

7. Hand-off views
=================

The Makefile builds the views that the chip needs, listed in the following
table. The README describes their targets once they are built.

========== ============================================================
View       Content
========== ============================================================
GDS        layout of the block with the SRAM macros merged
LEF        abstract with the signal pins, the M9 supply pins and the
           blockages
Liberty    timing model of the ports
Netlist    routed Verilog netlist with the scan chains
SPEF       parasitics of the routed block
SDC        constraints of the function and shift modes
========== ============================================================
