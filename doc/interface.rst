..
   --------------------------------------------------------------------------
   interface.rst : odu_cae behaviour at the ports and registers
   --------------------------------------------------------------------------

==============================================
odu_cae Interface
==============================================

1. Design
=========

odu_cae is reached through seven ports in the ``clk`` domain and one in the
``apb_pclk`` domain. Receive monitors write events into the four intake
ports, the ODU multiplexers take commands from the two command ports, the
transmit overhead processor reads BDI and BEI on the backward port, and
software provisions the engine through the APB slave. The pins are listed in
section 2 of the specification, the formats in section 3 and the register
map in section 5.7. The revisions are those of section 9 of the
specification. The wide derivative ``odu_cae_wide`` behaves as metal
revision 1, and ``odu_cae_wide_metal`` is metal revision 2.

Every port is sampled and driven on the rising edge of its clock. Cycles are
numbered so that edge k ends cycle k. A value driven in cycle k is sampled at
edge k, and a register loaded at edge k drives its output in cycle k + 1. A
transfer on a valid/ready port takes place at each edge at which valid and
ready are both high.

2. Intake ports
===============

Each intake port takes one event (section 3.2 of the specification) at
each edge at which ``intakeN_valid`` and ``intakeN_ready`` are both high,
and nothing at other edges. ``intakeN_ready`` comes from a register and does
not depend on ``intakeN_valid`` in the same cycle. The engine places no rule
on how the source changes ``intakeN_valid`` or ``intakeN_data`` between
transfers.

``intakeN_ready`` falls when the skid FIFO of the port fills, and in reset
(section 6.1). While the four ports together carry at most W / 12 + D
events in any W consecutive cycles (D is ``INTAKE_FIFO_DEPTH``, 8 by
default), it stays high outside reset, at every load of the backward and
command ports that the specification allows (section 5.1 of the specification). An event with an invalid kind or reference is accepted
like any other, then dropped and counted in ``EVENTS_INVALID``.

Events of one ODU are applied in the order of their transfers. Events of
different ODUs are applied in no fixed order, even on one port, because the
engine issues the events of each SRAM in order and those of different SRAMs
independently. An accepted event is applied within 1,536 cycles (section
5.2 of the specification), and from then on it is seen by the backward port
and by the next visit of the sweep.

3. Command ports
================

Each command port offers one command (section 3.3 of the specification) at
a time, from registers. Once ``cmdN_valid`` is high it stays high, with
``cmdN_data`` unchanged, up to the edge at which ``cmdN_ready`` is also high,
which is the transfer. A core reset is the only exception, and it drops the
command on offer (section 6.1). ``cmdN_ready`` may change in any cycle.

The port of an ODU is that of the lane that owns it (section 5.3 of the
specification). A port carries the commands of its lane in the order in
which they were pushed, which is the sweep order: HO, then MO, then LO ODUs,
each level in ascending index, sweep after sweep. An ODU gets at most one
command in a sweep, and its commands leave on one port in sweep order. The
order between the two ports is free.

A command is pushed when the action chosen in a visit differs from the last
action stored for the ODU. Its BDI, SSF and TSF fields are the values
computed in the same visit. When an event changes the action of an ODU in
service, the command enters its command FIFO within 4,096 cycles of the
acceptance of the event, at the rates of sections 5.1 and 5.6 of the
specification. The bound is 1,536 cycles to apply the event, up to 1,024
cycles to the next frame tick and 1,024 cycles for that sweep, 3,584 in
all, which is rounded up to 4,096. The command then reaches the
pins behind the commands ahead of it, as ``cmdN_ready`` allows.

When an indirect write of a provisioning or map word changes the action
of an ODU in service, the command enters its command FIFO at most 2,048
cycles after the first read of ``IND_STATUS`` that shows the write done,
at the same rates. The write has reached the word by then, the next frame
tick comes within 1,024 cycles, and that sweep ends within 1,024 more.

4. Backward port
================

A request is a cycle in which ``bwd_req_valid`` is high, with the ODU
reference on ``bwd_req_odu``. The port takes a request in any cycle and has
no ready. A request in cycle c is answered in cycle c + 5 with
``bwd_rsp_valid`` high, ``bwd_rsp_odu`` equal to the reference of the
request, and the BDI, BEI and error of that ODU. This holds for each request
sampled outside reset (section 6.1), at any request rate, whatever the
sweep, the events and the indirect accesses are doing. There is one response
per request, in request order. While ``bwd_rsp_valid`` is low the other
response outputs carry no meaning.

The following table shows three requests on the pins, in consecutive
cycles, to two MO or LO ODUs A and B and an invalid reference X.

======= ============= ================= ======================================
Cycle   Request pins  Response pins     Inside
======= ============= ================= ======================================
c       A             none              A is sampled at edge c
c + 1   B             none              B is sampled
c + 2   X             none              the SRAM captures the address of A at
                                        the end of the cycle
c + 3   none          none              the SRAM captures the address of B
c + 4   none          none              X reads no SRAM
c + 5   none          A, data
c + 6   none          B, data
c + 7   none          X, error
======= ============= ================= ======================================

``bwd_rsp_bdi`` and ``bwd_rsp_bei`` are bits 40:37 and 36:21 of the state
word as stored at the edge at which the SRAM captures the address (edge
c + 2), corrected if the word holds a single error. A write at an earlier
edge is seen and a write at a later edge is not. A write-back that is still
waiting in its buffer at that edge is not seen. HO ODUs are answered from
the flops through a delay line of the same length.

``bwd_rsp_err`` is set, with BDI and BEI zero, for an invalid reference (no
SRAM is read), for an uncorrectable word, during init, and for a request
that breaks a spacing rule (no SRAM is read). Every such
response is counted in ``BACKWARD_ERRORS``. An uncorrectable word is also
counted in ``ECC_UNCORRECTABLE`` and recorded in ``ECC_FIRST``. A corrected
single error is counted in ``ECC_CORRECTED``. The stored word keeps the
error unless the response returns counts, whose consume writes the
corrected word with a fresh code.

A BIP-8 event adds its counts to the stored BEI counts, saturating at 15,
and each response without an error removes the counts that it returned
(section 5.4 of the specification). Seen from the pins, for each ODU and
level, the counts returned so far plus the stored count equal the counts of
the events applied so far, less what saturation dropped. An event adds to
the count that its read-modify-write read, and saturates against it even
when a response returns and removes that count while the event is in
flight. Seen from the pins, no count is dropped while, for each ODU and
level, the counts accepted and not yet returned plus those of the ODU's
last response stay below 16, since at most one response can meet an event
in flight. A response returns each level's stored count up to 8, the
largest value that one BEI field of ITU-T G.709 carries, and removes
exactly what it returned. A stored count of 9 to 15 therefore returns 8,
and the rest stays stored for the responses of later frames. A response
takes its counts from the events applied before the edge at which the SRAM
captured the read's address (for an HO ODU, before the flops were sampled),
and from no event applied after it. The count of an event whose
read-modify-write was in flight at that edge is returned by a later
response. When no event is in flight and the stored count is 8 or less, a
response therefore returns exactly the counts applied since the previous
response for the ODU.

The rules on the request pattern in section 5.4 of the specification keep
each count to one response. Requests for one ODU are at least 8 cycles
apart, requests for two MO or LO ODUs of one SRAM are not made in
consecutive cycles, and at most 64 requests in any 1,024 cycles go to one
SRAM. A request breaks one of the first two rules when a request of the 7
cycles before it had the same reference, or when it and the request of the
cycle before are MO or LO ODUs of one SRAM, counting earlier requests that
broke a rule too. Such a request is answered in 5 cycles with
``bwd_rsp_err`` and zero BDI and BEI, reads nothing, makes no consume and is
counted in ``BACKWARD_CONFLICTS``. It changes no other request's response
or consume. The same holds for HO ODUs, whose requests follow the first
rule.

Above 128 requests in any 1,024 cycles the responses keep their 5 cycles
and a sweep may overrun (section 5.6 of the specification).

5. APB port
===========

5.1 Transfers
-------------

The APB slave follows APB3 with no wait states. A transfer has a setup
cycle, with ``apb_psel`` high and ``apb_penable`` low, followed by an access
cycle with both high. Outside reset ``apb_pready`` is high in every cycle,
so a transfer completes at the edge that ends its access cycle. A write
takes effect at that edge. A read drives ``apb_prdata`` in the access cycle
with the register as it stood at the start of that cycle. Transfers may
follow each other with no idle cycle.

``apb_pslverr`` is driven in the access cycle. It is set for an unmapped
address, for a write to a read-only register and for a write of ``IND_CMD``,
``IND_WDATA0`` or ``IND_WDATA1`` while an indirect access is busy. Such a
transfer changes nothing, and an unmapped read returns zero.

The following table shows a write of ``IND_CMD`` followed at once by a read
of ``IND_STATUS``.

======= ========= =========== ========== ========== ============================
Cycle   psel      penable     pwrite     pready     Effect
======= ========= =========== ========== ========== ============================
t       1         0           1          1          setup of the write
t + 1   1         1           1          1          the write takes effect at
                                                    edge t + 1
t + 2   1         0           0          1          setup of the read
t + 3   1         1           0          1          ``apb_prdata`` holds
                                                    ``IND_STATUS``, already
                                                    changed by the write
======= ========= =========== ========== ========== ============================

``apb_pready`` is low while the APB domain is in reset (section 6.2). A
transfer whose access cycle falls in that time waits until ``apb_pready``
rises and then completes normally, with the register values after reset.

5.2 Indirect access
-------------------

Software reaches the SRAM words, the HO flops and the counters through an
indirect access. The steps are listed in the following table.

===== ====================== ================================================
Step  Transfer               Content
===== ====================== ================================================
1     write ``IND_WDATA0``   data bits 31:0, for a write
2     write ``IND_WDATA1``   data bits 63:32, for a write of a word wider
                             than 32 bits
3     write ``IND_CMD``      operation, space and target
4     read ``IND_STATUS``    repeated until busy reads 0, then the result
5     read ``IND_RDATA0``    data bits 31:0, for a read
6     read ``IND_RDATA1``    data bits 63:32, for a read of a wider word
===== ====================== ================================================

Data bit k of a word is bit k of ``IND_WDATA0`` or ``IND_RDATA0`` for k
below 32, and bit k - 32 of ``IND_WDATA1`` or ``IND_RDATA1`` from 32 up. A
raw access moves the whole code word. A counter is read in ``IND_RDATA0``
and cleared by any write. Counter 10, ``LIST_PEAK``, exists in every
revision but the base revision, which refuses index 10. Software tells
the revisions apart by ID, as listed in the following table (section 9
of the specification).

=========================================== ============ ==================
Revision                                    ID           Bit 23 (section
                                                         5.3)
=========================================== ============ ==================
Base revision                               0x0CAE0100   reserved
Metal revision 1, and ``odu_cae_wide``      0x0CAE0101   reserved
Metal revision 2, ``odu_cae_wide_metal``    0x0CAE0102   force AIS
=========================================== ============ ==================

The write of ``IND_CMD`` either starts the access or ends it at once with
NOT_READY, and ``IND_STATUS`` shows which from the edge that completes the
write. A started access sets busy, so the first read of ``IND_STATUS`` after
the write shows busy or the NOT_READY result, never the result of an earlier
access. When the access ends, busy falls, done is set and the result field
holds one of the codes of section 5.7 of the specification. After a read
that ends with OK, CORRECTED or UNCORRECTABLE, ``IND_RDATA0`` and
``IND_RDATA1`` hold the data. After a write that ends with OK and after any
access that ends with REFUSED they read zero. After NOT_READY they keep
their content, except in the case of a core reset given in section 5.7 of
the specification.

An access that ends with REFUSED changes nothing. An access that ends with
NOT_READY changes nothing, unless a core reset cancelled it after the core
had captured it, and init then clears what it wrote. Either can be repeated.
NOT_READY followed by a read of 1 in ``STATUS.core_ready`` means a core
reset that has since ended, or a core side that had not yet returned to idle
from an earlier access. A repeat then succeeds.

A write of ``IND_CMD`` while busy is refused with ``apb_pslverr``. A write
of ``IND_WDATA0`` or ``IND_WDATA1`` while busy sets ``apb_pslverr`` and
leaves the register as it was.

An indirect access waits for free cycles of its bank port and for held
words as an event does (section 5.5 of the specification), so software
polls for its end.

5.3 Forced actions
------------------

Software forces the action of an ODU through bits 21 to 23 of its
provisioning word (section 3.4 of the specification), which it writes in
space 0, 2 or 4. The bits are listed in the following table.

===== ========== ============================ ===================================
Bit   Name       Action                       Revisions
===== ========== ============================ ===================================
21    force LCK  LCK                          every revision
22    force OCI  OCI, unless LCK is forced    every revision
23    force AIS  AIS, unless LCK or OCI is    metal revision 2, at every level
                 forced                       (reserved and stored as written in
                                              the others)
25:24 reserved   none, stored as written      every revision
===== ========== ============================ ===================================

Without a force the action is AIS while TSF is set and none otherwise. A
force changes the action field of the command alone. BDI, SSF and TSF are
those that the defects give, so a command of metal revision 2 can carry
AIS with TSF zero, and force AIS puts none of the ODU's children in AIS.
An ODU out of service, or one whose provisioning or map word is
uncorrectable, pushes no command whatever its forces. A change of a force
pushes a command only when it changes the action.

A change of a force takes effect in the first visit of the ODU that reads
the word after the write has reached it (case 7 of section 7). That visit
belongs to the running sweep or to the next one, and its command enters
the FIFO within the bound of section 3. A core reset clears every force
with the rest of the provisioning (section 6.1), and an APB reset leaves
them as they are.

6. Reset and init
=================

6.1 Core reset
--------------

``rst_n`` is asynchronous and active low. Let edge a be the first edge of
``clk`` at which ``rst_n`` is sampled low, and edge r the first edge at which
it is sampled high again. The reset synchronizer asserts the internal reset
after edge a + 1 and releases it after edge r + 1. The registers of the core
take the reset at edges a + 2 to r + 1, and ``intakeN_ready``,
``cmdN_valid`` and ``bwd_rsp_valid`` are held low in cycles a + 2 to r + 1.
Init then takes 256 cycles, r + 2 to r + 257. In silicon a change of
``rst_n`` inside the setup or hold window of an edge can move a or r one edge
later. ``clk`` must run throughout.

The behaviour of each port in these phases is listed in the following table.

=================== ====================== ================== ======================= =====================
Port                Cycles to a + 1        Reset, a + 2 to    Init, r + 2 to r + 257  After init
                                           r + 1
=================== ====================== ================== ======================= =====================
Intake              transfers take place,  ready low          ready high while the    normal
                    events not yet applied                    FIFO has room, events
                    are lost                                  wait in the queue
Command             transfers take place   valid low, queued  no command              first commands when
                                           commands lost                              ODUs are in service
Backward            requests of cycles up  no response        ``bwd_rsp_err`` in      normal
                    to a - 4 answered,                        cycle c + 5
                    later ones not
Indirect access     normal                 NOT_READY          NOT_READY at once       normal
``core_ready``      unchanged              0                  0                       1
=================== ====================== ================== ======================= =====================

A backward request needs edges c to c + 4 out of reset and its response
cycle c + 5 ungated, so requests sampled at edges a - 3 to r + 1 get no
response. ``STATUS.core_ready`` follows the core through a two-flop
synchronizer in ``apb_pclk``, so it reads 0 a few APB cycles after the
reset reaches the core and reads 1 a few APB cycles after init ends.

Init leaves every ODU out of service, and the sweep pushes no command for an
ODU out of service. The first commands therefore come from the first sweep
after software puts an ODU in service (section 4.2 of the specification).

6.2 APB reset
-------------

Let edge p be the first edge of ``apb_pclk`` at which ``apb_presetn`` is
sampled low, and edge q the first at which it is sampled high again. The
APB registers and the APB side of the indirect access take the reset at
edges p + 2 to q + 1, and ``apb_pready`` is low in cycles p + 2 to q + 1. A
transfer that completes at edge p + 1 or earlier takes effect and is then
reset. A transfer whose access cycle lies in p + 2 to q + 1 completes at
edge q + 2 or later. ``apb_pclk`` must run throughout.

After an APB reset the indirect-access registers read zero. The core goes
on sweeping, and the intake, command and backward ports are not affected.

7. Ordering
===========

The following table lists each place where two requests can meet on one
word or resource, with the outcome at the pins and the sections of the
specification it follows from. Where the order is free, either order can
occur and a checker accepts both.

==== ============================ ================================================== ========
Case Requests                     Outcome                                            Sections
==== ============================ ================================================== ========
1    An event and the sweep on    The two are applied one after the other and do not 5.5
     one MO or LO state word      overlap. The visit uses the word before or after
                                  the event, and both the bits 36:0 of the event and
                                  the bits 45:37 of the sweep are kept. The order is
                                  free. An event that misses the visit is seen by
                                  the next sweep.
2    An event and the sweep on    The event writes its fields of the flops and the   5.2, 5.3
     one HO ODU                   sweep reads them before or after. Both results are
                                  kept. The order is free.
3    A backward read and a write  The read is not delayed. The response holds the    5.4, 5.5
     of that word (event          word as stored at the edge at which the SRAM
     read-modify-write, sweep     captured its address, so it shows the word before
     write-back or indirect       or after the write, never a mix. Seen from the
     write)                       pins the order is free. The write is not lost.
4    An indirect access and an    The two are applied one after the other. The word  5.5, 5.7
     event on one word            ends as if they were applied in one order or the
                                  other, and the order is free. An indirect write
                                  that comes second replaces the fields that the
                                  event set. An indirect read returns the word
                                  before or after the event.
5    Two events of one ODU on one Applied in arrival order. A field set by both      5.1, 5.2
     intake port                  holds the value of the later event.
6    Two events of one ODU on two The order is free, so a field set by both may end  5.1
     intake ports                 with either value. Monitors must not send events
                                  of one ODU on two ports.
7    An indirect provisioning or  The write waits while the owning lane holds the    5.5
     map write during a sweep     word or will read it within its next 8 words of
                                  the level. The sweep sees either the whole old
                                  word or the whole new word, and the next sweep
                                  sees the new word. The order is free.
8    An indirect read and the     The read waits while the lane holds the word, and  5.5, 5.7
     sweep on one word            returns it before or after the write-back of the
                                  visit. The order is free.
9    Init and the intake ports    Events are accepted while ``intakeN_ready`` is     4.2
                                  high, wait in the queue and are applied after
                                  init.
10   Init and the command ports   No command is offered.                             4.2
11   Init and the backward port   Every request sampled in init gets ``bwd_rsp_err`` 4.2, 5.4
                                  with zero BDI and BEI in cycle c + 5, counted in
                                  ``BACKWARD_ERRORS``.
12   Init and an indirect access  The write of ``IND_CMD`` ends at once with         4.2, 5.7
                                  NOT_READY. APB transfers complete normally, and
                                  ``STATUS.core_ready`` reads 0.
13   An indirect access and a     The core cancels its side, and the APB side ends   4.2, 5.7
     core reset                   the access with NOT_READY when it sees core-ready
                                  fall. If the acknowledge reached the APB side
                                  first, the access ends with its own result.
                                  Whatever it wrote is cleared by init. After init
                                  the core ignores a request that is still high
                                  until it has seen it low.
14   An indirect access and an    The APB registers and the APB side are reset, and  4.2, 5.7
     APB reset                    ``IND_STATUS`` reads zero. An access that the core
                                  had captured is completed once and its result is
                                  not reported. An access that the core had not
                                  captured is not performed.
15   A write of ``IND_CMD`` while Ends at once with NOT_READY and does nothing. This 5.7
     the core side has not        can follow an APB reset, or a write made before
     returned to idle             the acknowledge of the previous access has fallen.
16   A write of ``IND_CMD`` while ``apb_pslverr`` is set and nothing changes. The    5.7
     busy                         running access goes on.
17   An APB transfer during an    ``apb_pready`` stays low until the reset is        4.2
     APB reset                    released, then the transfer completes normally.
18   Two backward requests for    The second breaks a rule of section 5.4 of the     5.4
     one MO or LO SRAM in         specification. The first is answered as usual and
     consecutive cycles           makes its consume. The second is answered with
                                  ``bwd_rsp_err`` and zero BDI and BEI, reads
                                  nothing and is counted in ``BACKWARD_CONFLICTS``.
19   Two backward requests for    The second breaks a rule, and is answered and      5.4
     one ODU, HO included, within counted as in case 18. The first response and its
     8 cycles                     consume are as they would be without the second.
20   A counter read and its       The read returns the value before or after the     5.8
     increment in the same cycle  increment, and the order is free. The increment is
                                  not lost.
21   A counter clear and its      The order is free, so the counter holds zero or    5.8
     increment in the same cycle  the new count.
22   A frame tick and a sweep     The tick is counted in ``SWEEP_OVERRUNS``, and the 5.6
     still running                next sweep starts at the first tick after the
                                  running sweep ends.
23   A backward read and a BIP-8  The response holds the counts of the event only if 5.4, 5.5
     event on one MO or LO word   the event's write-back reached the SRAM before the
                                  read. An event whose read-modify-write is in
                                  flight then ends with its count stored, the
                                  returned counts removed, and the count returned
                                  by a later read. Two accesses never meet in one
                                  cycle of a bank, so the same cycle adds no case.
24   A backward read and a BIP-8  An event that writes the flops in the cycle in     5.2, 5.4
     event on one HO ODU in the   which the read samples them is not in the
     same cycle                   response. The flops end with the event's count
                                  added and the returned count removed.
25   A backward read and the      The sweep writes bits 45:37 and never changes a    5.3, 5.4
     sweep on one word            count, so a consume is kept whatever the order of
                                  the visit and the read.
26   A backward read and an       The indirect write waits while the consume holds   5.5, 5.7
     indirect write of one state  the word, so the written counts stand after it. A
     word                         write applied before the read is returned by it.
                                  An indirect read returns the word before or after
                                  the consume.
27   A backward read and a core   A read sampled in reset gets no response and makes 4.2, 5.4
     reset                        no consume. A read sampled in init gets
                                  ``bwd_rsp_err`` and makes no consume. A consume
                                  in flight at the reset is dropped, and init clears
                                  every count. The first read after init returns
                                  the counts applied since.
28   Two events of different ODUs Applied in either order, on one port or two. With  5.1, 5.2
                                  ``INTAKE_FIFO_DEPTH`` of 12 or less, an event for
                                  a free SRAM does not wait for an older event
                                  whose SRAM is held.
29   A clear of ``LIST_PEAK`` and Every revision but the base revision. The core     5.8
     an append to a bank list in  cycle of the clear is not seen at the pins, so the
     the same cycle               counter holds zero or the count that the append
                                  gave its list, and a read returns the value before
                                  or after the append. Once appends stop, every read
                                  returns the same value.
==== ============================ ================================================== ========

8. Test ports
=============

In function mode ``scan_en`` and ``scan_mode`` are held low, and
``scan_in`` is ignored. In shift mode both are high, and each of the nine
chains shifts one bit at each edge of its clock from its ``scan_in`` bit to
its ``scan_out`` bit (section 8 of the specification). ``scan_mode``
replaces the output of each reset synchronizer with its reset pin, so
``rst_n`` and ``apb_presetn`` then reset their domains at the next edge of
their clocks. The chains are inserted after placement, and the RTL ties
``scan_out`` low, so ``scan_out`` reads low in RTL simulation.
