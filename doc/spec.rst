..
   --------------------------------------------------------------------------
   spec.rst : odu_cae specification, floorplan and clocking
   --------------------------------------------------------------------------

==============================================
odu_cae ODU Consequential-Action Engine
==============================================

1. Design
=========

odu_cae holds the connection state of every ODU of a 1.2 Tb/s OTN
switch-framer and decides, once per OTU4 frame, which replacement signal
each ODU must carry. It serves 12 OTU4 lines with 16 high-order (HO),
128 mid-order (MO) and 1,024 low-order (LO) ODUs of the G.709
multiplexing hierarchy.

Receive monitors report defect changes and per-frame BIP-8 error counts on
four intake ports. A sweep walks the ODU tree once per frame in level
order, derives server and trail signal fail (SSF, TSF) and chooses AIS, OCI
or LCK replacement. Every change of action leaves on one of two command
ports to the ODU multiplexers. The transmit overhead processor reads each
ODU's backward defect indication (BDI) and backward error indication (BEI)
on the backward port, and software provisions the engine over APB.

The block is flat, in ASAP7, with 11 SRAM macros and about 40,000
synthesized cells. The first estimate of 48,000 cells was corrected after
sizing (section 5.1).
The core clock ``clk`` runs at 876.9 MHz (1.140 ns), so one OTU4 frame
lasts 1,024 core cycles.

2. Ports
========

All ports of the ``clk`` domain are sampled and driven on the rising edge
of ``clk``, and all APB ports on the rising edge of ``apb_pclk``. Every
output is driven from a register, and the handshake outputs named in
section 4.2 are also gated by the synchronized reset. The ports are listed
in the following table.

=================== ===== ====== ========== ==================================
Port                Dir   Width  Clock      Function
=================== ===== ====== ========== ==================================
``clk``             in    1                 core clock
``rst_n``           in    1                 core reset, active low
``intakeN_valid``   in    1      clk        event valid, N = 0 to 3
``intakeN_ready``   out   1      clk        event accepted when both high
``intakeN_data``    in    64     clk        event (section 3.2)
``cmdN_valid``      out   1      clk        command valid, N = 0, 1
``cmdN_ready``      in    1      clk        command taken when both high
``cmdN_data``       out   32     clk        command (section 3.3)
``bwd_req_valid``   in    1      clk        backward request
``bwd_req_odu``     in    12     clk        ODU reference of the request
``bwd_rsp_valid``   out   1      clk        response, 5 cycles after request
``bwd_rsp_odu``     out   12     clk        reference of the request answered
``bwd_rsp_bdi``     out   4      clk        BDI per level (section 3.5)
``bwd_rsp_bei``     out   16     clk        BEI per level (section 3.5)
``bwd_rsp_err``     out   1      clk        response carries no data
``apb_pclk``        in    1                 APB clock
``apb_presetn``     in    1                 APB reset, active low
``apb_psel``        in    1      apb_pclk   APB3 select
``apb_penable``     in    1      apb_pclk   APB3 enable
``apb_pwrite``      in    1      apb_pclk   APB3 write
``apb_paddr``       in    12     apb_pclk   byte address
``apb_pwdata``      in    32     apb_pclk   write data
``apb_prdata``      out   32     apb_pclk   read data
``apb_pready``      out   1      apb_pclk   transfer completes
``apb_pslverr``     out   1      apb_pclk   transfer error
``scan_en``         in    1                 scan shift enable
``scan_mode``       in    1                 scan test mode
``scan_in``         in    9                 scan chain inputs
``scan_out``        out   9                 scan chain outputs
=================== ===== ====== ========== ==================================

Each intake port serves three fixed OTU4 lines, so every event of one ODU
arrives on one intake port. Intake port N feeds no particular bank. The
lane that owns an ODU (section 5.3) decides its command port. Each input
is driven by a ``BUFx2_ASAP7_75t_R`` and each output drives 5 fF.

3. Data formats
===============

3.1 ODU reference
-----------------

An ODU reference is 12 bits. Bits 11:10 hold the level (0 HO, 1 MO, 2 LO)
and bits 9:0 the index. A reference is valid when it is level 0 with an
index below 16, level 1 with an index below 128, or level 2. Level 3 is
never valid.

3.2 Event
---------

An intake word carries one event. Its kind is in bits 63:60 and its ODU
reference in bits 59:48. The fields are listed in the following table.

========= ======= =================================================
Bits      Kind    Content
========= ======= =================================================
63:60     all     kind: 0 defect update, 1 BIP-8 count, others invalid
59:48     all     ODU reference
20:0      0       new defect values, aligned with state bits 20:0
41:21     0       update mask, bit 21 + k enables state bit k
15:0      1       BIP-8 violation counts, 4 bits per level
19:16     1       level mask, bit 16 + L enables level L
others    all     ignored
========= ======= =================================================

A defect update sets each masked state bit to its new value and leaves the
others alone. A BIP-8 count adds the given count (0 to 15) to the stored
BEI count of each masked level, and the sum saturates at 15. A backward
response returns at most 8 of a level's count and removes what it returned
(section 5.4). An event of an
invalid kind or with an invalid reference is dropped and counted
(``EVENTS_INVALID``). Events apply to an ODU whether it is in service or
not.

3.3 Command
-----------

A command reports a new action for one ODU. Its fields are listed in the
following table. Bits 31:22 are zero.

========= =================================================
Bits      Content
========= =================================================
11:0      ODU reference
14:12     action: 0 none, 1 AIS, 2 OCI, 3 LCK
15        zero
19:16     BDI per level, as computed in this visit
20        SSF
21        TSF
========= =================================================

3.4 Provisioning word
---------------------

Each ODU has a provisioning word of 26 bits. For an LO ODU it is held in a
provisioning bank, for an MO ODU in bits 25:0 of its map word (bits 56:26
zero), and for an HO ODU in flops. Its fields are listed in the following
table. Level L is 0 for the path (PM) and 1 to 3 for TCM1 to TCM3.

========= =================================================
Bits      Content
========= =================================================
0         in service
12:1      parent reference (ignored for HO)
16:13     terminate per level (1 terminate, 0 monitor)
20:17     TIM consequent action enabled per level
21        force LCK
22        force OCI
23        force AIS in metal revision 2, otherwise reserved
          and stored as written
25:24     reserved, stored as written
========= =================================================

Force AIS exists in metal revision 2 of the wide derivative (section 10.1)
alone, at every level (HO, MO and LO). In the base revision, in metal
revision 1 and in the wide derivative ``odu_cae_wide``, bit 23 stays
reserved like bits 25:24.

3.5 State word
--------------

Each ODU has a state word of 57 bits. An LO ODU's word is held in a state
bank, an MO ODU's in its mid SRAM, and an HO ODU's in flops. Events write
bits 36:0, and the sweep writes bits 45:37. The fields are listed in the
following table.

========= =================================================
Bits      Content
========= =================================================
4:0       PM defects: dAIS, dOCI, dLCK, dLTC, dTIM (bit 0 first)
9:5       TCM1 defects, in the same order
14:10     TCM2 defects
19:15     TCM3 defects
20        server fail (adaptation defect or, for HO, OTU4 line fail)
36:21     BEI count per level, 4 bits each, PM in 24:21
40:37     BDI per level, PM in bit 37
43:41     last action: 0 none, 1 AIS, 2 OCI, 3 LCK, 7 unknown
44        SSF of the last sweep
45        TSF of the last sweep
56:46     zero
========= =================================================

``bwd_rsp_bdi`` returns bits 40:37 and ``bwd_rsp_bei`` bits 36:21 of the
word. dLTC of the PM level is stored but never used.

3.6 Error-correcting codes
--------------------------

SRAM words carry an extended Hamming code. A 57-bit word is stored as a
(64,57) code word and a 26-bit word as a (32,26) code word. Code bit p of
the stored word is code position p. Positions that are powers of two (1,
2, 4, 8, 16 and 32) hold check bits, position 0 holds the overall parity,
and the data bits fill the other positions in ascending order (data bit 0
at position 3, bit 1 at 5, bit 2 at 6, bit 3 at 7, bit 4 at 9). The check
bit at position 2^j is the XOR of every other position whose index has bit
j set. The overall parity makes the XOR of all stored bits zero.

On a read the syndrome is the XOR of the indices of all positions 1 and up
that hold a one, and the parity is the XOR of all stored bits. A zero
syndrome with zero parity is clean. A parity of one is a single error at
the syndrome's position (position 0 for a zero syndrome), which is
corrected. A non-zero syndrome with zero parity is uncorrectable.

The event queue and the HO flops carry no code.

4. Clocks, resets and modes
===========================

4.1 Clocks and modes
--------------------

The block has two asynchronous clocks and two modes. The modes are listed
in the following table.

====== ================================ ================================ ========= ===========
Mode   ``clk``                          ``apb_pclk``                     scan_en   scan_mode
====== ================================ ================================ ========= ===========
func   1.140 ns, 34 ps setup, 8 ps hold 5.0 ns, 150 ps setup, 8 ps hold  0         0
shift  10.0 ns, 34 ps setup, 8 ps hold  10.0 ns, 150 ps setup, 8 ps hold 1         1
====== ================================ ================================ ========= ===========

Every signal that crosses between the clocks passes a two-flop
synchronizer (``sync_2ff``), or is a word held stable while a synchronized
request or acknowledge qualifies it (section 5.7).

4.2 Resets
----------

Each reset is held low for at least two cycles of its clock, with the
clock running. It is synchronized in its own domain by a two-flop synchronizer
(``reset_sync``) that synchronizes both the assertion and the release.
Every register of the domain takes the synchronized reset synchronously,
so no register resets between clock edges. In ``scan_mode`` the
synchronizer output is replaced by the reset port.

The synchronized core reset gates ``intakeN_ready``, ``cmdN_valid`` and
``bwd_rsp_valid`` after their registers, and the synchronized APB reset
holds ``apb_pready`` low. No port therefore accepts or offers a transfer
in a cycle in which the logic behind it is in reset. An APB transfer
started while the APB domain is in reset waits for it to end and then
completes normally.

A core reset alone stops the sweep, empties the intake FIFOs, the event
queue and the command FIFOs, drops backward requests in flight and
cancels the core side of an indirect access. Backward requests sampled in
reset get no response. When the reset ends, the init engine writes every
SRAM word in 256 cycles: every provisioning and map word becomes zero
(out of service) and every state word zero with the last action set to
unknown (7). HO provisioning and state flops take the same values at
reset. Backward requests sampled during init get ``bwd_rsp_err`` at the
usual time. Events are accepted during init and wait in the queue. The
APB registers keep their values, and ``STATUS.core_ready`` reads 0 until
init is done.

An APB reset alone resets the APB registers and the APB side of the
indirect access. The core goes on sweeping. An indirect access that the
core had already captured is completed exactly once, and its result is
not reported (section 5.7).

After a core reset, software restores service in this order. The monitors
resend the current defects of every ODU, which are stored for ODUs out of
service too. Software then rewrites the provisioning, HO first, then MO,
then LO, so that no ODU is put in service before its parent. An ODU
then reports its first action only from a state that holds its defects.

5. Operation
============

5.1 Intake and event queue
--------------------------

Each intake port has a pin register and a skid FIFO of
``INTAKE_FIFO_DEPTH`` entries (D, 8, allowed 4 to 16) with a registered
``ready``. A round-robin merge moves at most one event a cycle from the four
FIFO heads into the merge register, and from there into the event queue.
The merge does not order events across ports, and events of one port keep
their order. The depth sets the burst that each port absorbs, and it was
chosen so that the starting utilization stays at 53% in the outline frozen
with the RTL (the sizing run record gives the figures).

The event queue keeps one list for each place that an event can go to:
each state bank (lists 0 to 3), each mid SRAM (lists 4 and 5) and the HO
flops (list 6). The 64 words of the register file are shared by the seven
lists. A table of 64 links in flops names the next word of each word's list,
and a mask of 64 bits marks the free words. An event with an invalid kind
or reference is dropped as it leaves the merge register, counted in
``EVENTS_INVALID`` one edge later, and joins no list. Any other event takes the lowest free word and is appended
to the list of its destination. Each list has a head register. In every
cycle the queue reads the first word of one list whose head register is
empty, the lists taking turns, and in the next cycle the event moves into
that head register and its word becomes free. An arrival in that cycle may
take the freed word. A head register counts as taken from the read of its
list's word until its event is granted, so a list passes at most one event
every three cycles, and the queue one event a cycle. The
queue takes an event from the merge register whenever a word is free.

The bank scheduler takes events only from the head registers (section
5.2), so an event that waits for a held SRAM holds back only the events
behind it in its own list, as long as a word is free. The places of one
list are the 64 words, its head register and the merge register, 66 in
all. Inside the rule below, a list holds at most 53.3 + D events, so with
D = 8 no list fills the register file and an event for a free SRAM never
waits in the merge register behind one for a held SRAM. A depth above 12
would give up that property.

Each port may present an event every cycle and is held back by
``intakeN_ready``. The engine keeps ``intakeN_ready`` high on every port
while the four ports together carry at most W / 12 + D events in any W
consecutive cycles, in every frame and under every load that sections 5.4
to 5.6 allow. The windows count from the end of the last core reset, and
events are accepted during init. After a burst outside the rule, the
guarantee holds again once the events accepted until then are applied.

The rule follows from the longest hold of one SRAM, the time in which it
grants no event read. The holds are listed in the following table, at the
rates of sections 5.4 and 5.6 with every word written back.

======================== ==================================================== ======
SRAM                     Hold                                                 Cycles
======================== ==================================================== ======
State bank, LO level     256 lane reads, 256 write-backs, 64 backward reads
                         and their 64 consumes                                640
Mid SRAM, MO level       64 ODUs at 3 accesses, 64 backward reads and their
                         64 consumes                                          320
Every SRAM, init         one write a cycle                                    256
HO flops                 a consume of another HO ODU                          1
======================== ==================================================== ======

A lane that waits for its command port leaves its banks free once its
write-backs have drained, so command holds do not lengthen a hold. With
backward reads on both state banks of a lane the LO level lasts up to 768
cycles, but each bank then has a free cycle for each backward read and
consume of the other, and its events use them. In the
worst case every event of a 640-cycle hold goes to the held bank, and
640 / 12 + D = 53.3 + D events arrive. The 66 places of the list take the
rate term and 12 events of the burst term, and the FIFOs the rest. A FIFO
lowers ``ready`` only when it holds D - 1 entries, so the rule holds for
any hold up to 12 x 64 = 768 cycles, 128 more than the longest, provided
that the list is empty when the hold starts. Section 5.2 shows that it is,
and bounds what is left when two long holds come close together. A list
whose SRAM is free passes an event every three cycles, four times the rate
of the rule, so a list that a hold has filled is empty again before the
next hold.

While no event can be applied, as in init, the queue holds 64 events in
its words, one in each head register whose list has events (up to 7) and
one in the merge register, 72 at most, and each port holds D - 1 or D more
in its FIFO. ``intakeN_ready`` then stays low while the port's FIFO holds
D - 1 or more entries.

5.2 Event application
---------------------

The bank scheduler takes the event of each head register in turn. An event
with an invalid kind or reference never reaches it (section 5.1). An HO
event is applied to the HO state flops field by field in the cycle in which
its head register holds it, unless a backward read consumes the flops of
another HO ODU in that cycle (section 5.5). An MO or LO event is applied by
a read-modify-write of the ODU's state word: the word is read, corrected,
updated and written back with a fresh code. A word with an uncorrectable
error is never written back. The event is then dropped and counted as an
uncorrectable error (section 5.8). No event is applied during init.

The scheduler asks one bank port a cycle for an event read, from a
register. It chooses among the head registers of lists 0 to 5 that will
hold an event in that cycle and whose port, in the cycle before, had no
write-back waiting, two free buffer entries and a head word neither held
nor in the lane's window. A head loaded in the cycle before counts as
free of the last condition, because its port's status was of the event
before it. The choice has two turns. The first takes the lists with 16
or more words in the register file, unless a higher-ranked access (init,
a backward read, the cycle kept for its consume, or a sweep read) took
their SRAM in the cycle before. The second takes every list that can be
chosen, long or not. A request comes from the first turn when it has a
list, and from the second when the first has none and in the cycle after
a refused request of the first turn. Each turn asks its lists in order
and moves past the list that it asked, whether or not the request was
granted, and a request of the other turn leaves it where it is. The
choice uses each port's status at the start of the cycle and the head
registers as they will be in the requested cycle, so a head that is
filled in this cycle counts and one that is granted in this cycle does
not. The port grants the read under the rules of section 5.5
in the requested cycle itself (no write-back waiting, two free buffer
entries, a word neither held nor in the lane's window) unless a
higher-ranked access takes the SRAM in that cycle. The scheduler starts
at most one read-modify-write a cycle, and the HO flops take their
events beside it.

The status that the choice uses is two cycles old in the requested
cycle, so a port can refuse a request for a cause that the choice could
not see: a higher-ranked access, a write-back or a held word that came
later. Whatever the cause, a refused request of the first turn is
followed by a request of the second, which asks every list that can be
chosen in order. Refused requests of the first turn therefore take at
most every other cycle, and a list that can be chosen is asked within six
requests of the second turn. A refused list never stops the other lists.
A list that a hold has filled is asked whenever its head can take an
event and the first turn comes to it, except two cycles after a cycle in
which a higher-ranked access took its SRAM, and in the cycle after a
refused request of the first turn.

Events of one ODU are applied in arrival order, because they share one
port and one list. Events of different lists are applied in any order, so
an event can be applied before an older event for another SRAM.

Every accepted event is applied within 1,536 cycles at the rates of
section 5.1 and sections 5.4 to 5.6, in every frame. The bound is derived
for a state bank, whose holds are the longest, as follows.

* A list whose SRAM is free passes an event every three cycles, the time
  that its head register takes to refill. The write-back of each event
  drains in a free cycle between two reads.
* The SRAM is held for at most 640 cycles at a time (section 5.1). Two
  holds of 640 cycles can be as close as 256 cycles, when the first
  follows an MO level that backward reads stretched to 320 cycles and the
  second has its 64 backward reads after the 1,024-cycle window of the
  first has passed. In any 1,536 cycles the SRAM is then free for at least
  256 cycles.
* From an empty list, the events of any window of W cycles that holds
  holds of H cycles in all leave at most W / 12 + D - (W - H) / 3 in the
  list. The largest is 53.3 + D at the end of one hold, and
  1,536 / 12 + D - 256 / 3 = 42.7 + D at the end of two holds 256 cycles
  apart. The list drains one event every four cycles net of the rule's
  arrivals, so it empties before the next hold begins.
* A long list that its port refuses is asked again two cycles later at
  the earliest, after a request of the second turn, and two cycles after
  a cycle in which a higher-ranked access took its SRAM it waits for the
  second turn. Each backward read and consume of its bank therefore costs
  it at most two cycles beyond its own, and the end of a hold two.
* While the list holds more than 48 words no other list is long. With 33
  to 48 words one other list can be, and its request, with a request of
  the second turn after it when it is refused, fits in the two cycles in
  which the head refills. With 17 to 32 words two other lists can be long,
  which costs at most two cycles an event, and with 16 words three, which
  costs four.
* Once in its list, an event has at most 65 events ahead of it, which take
  at most 640 + 3 x 66 + 128 + 256 + 2 + 36 + 8 = 1,268 cycles, counting a
  hold, the backward reads and consumes of the bank (conservatively, since
  the 640 already holds 64 of them), the cycles lost after them and after
  the hold, the requests of other long lists, and 8 cycles for the
  registers of the queue and the scheduler. An
  event that still waits in a FIFO or the merge register enters its list
  within the same time, because at a depth of 12
  or less the register file is never full inside the rule. At a depth of
  13 to 16 it fills with 64 events in its words, one in a head register
  and one more waiting, but the rule allows those 66 events no earlier
  than 12 x (66 - D) cycles into a 640-cycle hold. The held list frees
  words for the D - 11.7 events above 65, at one every four cycles net of
  arrivals, within 4 x (D - 11.7) cycles after the hold ends, so an event
  waits at most 16 x D - 198.7 cycles more (57.3 at D = 16), and the bound
  of 1,536 cycles holds at every depth.

A mid SRAM is held for at most 584 cycles (init, the HO level and an MO
level of 320 cycles in a row), so its list holds at most 48.7 + D events,
which drain in the LO level.

5.3 Sweep
---------

A frame timer starts a sweep every 1,024 cycles. The first sweep
starts in the cycle after init ends. Two lanes walk the tree.
Lane 0 owns HO ODUs with an even index, MO ODUs with an even index, and LO
ODUs whose index modulo 4 is 0 or 1. Lane 1 owns the others. Each lane
walks its HO ODUs, then its MO ODUs, then its LO ODUs, in ascending index.
A level ends when both lanes have finished it, so every parent is visited
before its children. Lane 0 sends its commands on ``cmd0`` and lane 1 on
``cmd1``.

For each ODU the lane reads its provisioning and state words, corrects
them and skips the ODU if it is out of service. An ODU that is skipped
pushes no command, is not written back and passes no fail to its
children. Otherwise the lane computes, for each level L:

* fail(L) = dAIS(L) or dOCI(L) or dLCK(L) or (L > 0 and dLTC(L)) or
  (TIM action(L) and dTIM(L))
* SSF = server fail, or (for MO and LO) the TSF result of its parent
* TSF = SSF, or fail(L) of any level L that is terminated
* BDI(L) = terminate(L) and (SSF or fail(L))
* action = LCK if forced LCK, else OCI if forced OCI, else AIS if forced
  AIS or TSF, else none

The result passed to the children is TSF. A parent reference that is
invalid, or not of a lower level, passes no fail (only a raw write can
store one). A parent that is out of service passes no fail. A parent
whose word was uncorrectable passes the result of its last good visit
(zero after reset). The lane writes bits 45:37 of the state
word back when BDI, action, SSF or TSF changed, or when it corrected an
error in the word. It pushes a command when the action differs from the
last action. It writes back a provisioning or map word in which it
corrected an error. A word with an uncorrectable error keeps its last
action and result, pushes no command and is not written back. An
uncorrectable provisioning or map word leaves the state word unread for
that visit. Single errors in the words of an out-of-service ODU are
counted but not written back.

Because the last action after init is unknown, the first sweep after an
ODU is put in service pushes a command for it.

In the revisions without force AIS (section 3.4) bit 23 never forces,
and only TSF gives AIS. Force AIS changes the action alone, as force LCK
and force OCI do. SSF, TSF, BDI, the result passed to the children and
the other fields of the command keep the values that the defects give,
so force AIS passes no fail to the children, and a command can carry AIS
with TSF zero. The lane reads bit 23 in the same cycle and from the same
word as bits 21 and 22. That word is the HO provisioning flops
as the lane fetches an HO ODU, the corrected map word of an MO ODU and the
corrected provisioning word of an LO ODU. A corrected word is used as
corrected, bit 23 included. An uncorrectable word and an ODU out of
service push no command whatever bit 23 holds, as above. A command is
pushed only when the action differs from the last action, so setting
force AIS pushes nothing on an ODU that TSF already puts in AIS or that is
forced to LCK or OCI, and clearing it pushes nothing while TSF holds.

An indirect write of a provisioning or map word, or of the HO
provisioning flops, is ordered against the sweep as section 5.5 gives, so
a visit reads either the whole word before the write or the whole word
after it. A change of bit 23 takes effect in the first visit of the ODU
whose read of the word comes after the write has reached it, which is the
visit in which a change of force LCK or force OCI made by the same write
takes effect. That is the visit of the running sweep when the write
reaches the word before the owning lane reads it, and otherwise the visit
of the next sweep. Every sweep that starts after the write has reached
the word uses the new value.

A core reset clears force AIS at every level with the rest of the
provisioning. The HO provisioning flops take zero at reset, and init
writes every provisioning and map word zero (section 4.2), so every ODU
leaves init out of service and not forced until software writes its
provisioning again. An APB reset leaves the provisioning as it is, force
AIS included.

5.4 Backward port
-----------------

A request on the pins in cycle c is answered on the pins in cycle c + 5,
whatever else the engine does. The port takes one request a cycle and has
no backpressure. The response carries the request's reference and the
stored BDI and BEI of the ODU, read as stored when the read wins the SRAM.
The pipeline stages are listed in the following table, with edge n the end
of cycle c.

====== ==========================================================
Edge   Stage
====== ==========================================================
n      request register at the north edge
n + 1  request register at the bank port
n + 2  SRAM captures the address, at top priority
n + 3  read data register at the bank port
n + 4  decode, select and carry north into the response register
====== ==========================================================

HO requests read the HO flops through a delay line of the same length.
``bwd_rsp_err`` is set, with zero BDI and BEI, when the reference is
invalid (no SRAM is read), when the word is uncorrectable (counted), or
when init was running in the cycle in which the request was sampled. A
single error is corrected for the response, and in the stored word when the
response makes a consume.

A response without an error returns each level's stored BEI count up to
8, the most that one BEI field of ITU-T G.709 carries, so a stored count
of 9 to 15 returns 8. The engine then removes exactly the returned counts
from the stored ones, and the rest stays stored for the responses of later
frames. This consume is a read-modify-write of the state word (for an
HO ODU, of its flops) that is ordered with every event on the word, so each
count that an event adds is returned by exactly one response. A count that
saturation dropped is never returned. An event saturates against the count
that its own read found, so an event whose read-modify-write is in flight
when a response returns and removes that count can drop part of its count.
A response whose counts are all zero, or that carries ``bwd_rsp_err``, makes
no consume. A core reset discards the consumes in flight, and init then
clears every count.

The consume holds for any request pattern inside two rules. Requests for
one ODU are at least 8 cycles apart, and requests for two MO or LO ODUs of
one SRAM (LO indices equal modulo 4, or MO indices equal modulo 2) are not
made in consecutive cycles. A request with a valid reference breaks a rule
when a request of the 7 cycles before it had the same reference, or when it
and the request of the cycle before are MO or LO ODUs of one SRAM. Requests
that broke a rule themselves count as earlier requests. A request that
breaks a rule reads no SRAM and no flops and makes no consume. It is
answered in 5 cycles with ``bwd_rsp_err`` and zero BDI and BEI, and counted
in ``BACKWARD_CONFLICTS`` and ``BACKWARD_ERRORS``. It changes no other
request's read, response or consume, but it counts as an earlier request
for the rules of the requests after it. A core reset clears the history
of requests, and requests sampled in reset are not in it.

At most 64 of the 128 requests in any 1,024 cycles go to MO or LO ODUs of
one SRAM. Each such request takes two cycles of its SRAM, and section 5.1
counts them in the longest hold. A request sampled in init that breaks a
rule is counted too, and requests sampled in reset are not.

5.5 Bank ports and ordering
---------------------------

Each state bank, provisioning bank and mid SRAM has a bank port. It grants
one access a cycle, in this order: init, backward read, consume write,
sweep read, write-back, event read, indirect access. Write-backs from the
lane and from event read-modify-writes wait in a 4-entry buffer per bank
port and drain into free cycles. Apart from the cycles that backward reads
and their consumes take, the lane stalls only when that buffer has no
entry left for its reads in flight. An event read is issued only when the
buffer has two free entries, counting every read in flight whose
write-back will need one.

At most one read-modify-write is in flight per word. A word is held from
the read that starts its read-modify-write until its write-back leaves the
buffer, or until the lane finds no change. The lane holds every word it
reads. An event or indirect write waits while its word is held, and the
lane stalls while the word it is about to read is held, by an event or by
its own write-back of an earlier sweep.

An event or indirect write also waits while its word is among the next
8 ODUs that the owning lane will read in the current level (4 words on
each of its two LO banks, or the next 8 mid SRAM words in the MO level),
so that the lane never waits for an event that arrived just ahead of it.
The window applies only while the lane is still reading in that level.
The write-back buffer entries serve as the in-flight table, because every
read that starts a read-modify-write takes an entry.

A backward read is never blocked. It returns the word as stored when it
wins the SRAM. An indirect read is treated like an event read. An
indirect write goes to the SRAM at the lowest priority once its word is
neither held nor in the window. An HO indirect write waits while the
sweep is in the HO level and in any cycle in which an event or a consume
writes the HO flops.

The consume of a backward read of a state word (section 5.4) takes the
cycle in which the read's data is decoded, the one that ends at edge n + 4.
The port keeps that cycle for it whether or not a count was returned. When
another backward read takes the cycle, the consume is written in the next
one, which the request rules keep free of backward reads. The write is the
corrected word with the returned counts removed, under a fresh code. A
consume takes no buffer entry and holds no word. Instead, a lane or event
read of the word in the two cycles before or after the backward read takes
the returned counts out of its own result. When the backward read finds its word held by a
read-modify-write whose result already waits in the buffer, the consume
removes the counts from that result and writes it in place of its
write-back. Every entry that holds the word when the backward read is
granted is frozen from then until the consume, so that it neither drains
nor passes a result straight to the SRAM. Whether the consume changes the
entry's result is decided by the age of the entry's read. Every read is
counted from the cycle in which the port grants it (the cycle that ends at
edge n + 1 for a backward read). A result reaches the port 5 cycles after
its read and the consume takes the cycle 3 after the backward read, so an
entry read 3 or more cycles before the backward read has its result in the
buffer before the consume cycle, and the consume removes the counts from
it. No result reaches the port in the consume cycle itself from such an
entry. An entry read in the two cycles before the backward read removes the
counts itself, even when another backward read pushes the consume to a
later cycle in which the entry's result has arrived. A lane result that
holds no change frees its entry even while the entry is frozen, and the
consume then writes the word. Indirect
accesses of a port wait while a consume of that port is pending. The HO
flops give up the counts that a response samples at the edge that ends the
sample, together with any event on that ODU in the same cycle.

5.6 Sweep time
--------------

A full sweep of all 1,168 ODUs completes within 1,024 cycles. The bound is
derived for one lane in the worst case inside the stated rates: every word
written back, 128 backward requests in any 1,024 cycles in any burst, and
at most 64 of them on one SRAM, a consume write for each of them, and each
command port holding ``ready``
low while ``valid`` is high for at most 8 cycles in any 1,024 consecutive
cycles. The budget is listed in the following table.

===================================================== ======
Phase                                                 Cycles
===================================================== ======
HO, 8 ODUs a lane                                     8
MO, 64 ODUs a lane at 3 accesses each on one SRAM     192
LO, 512 ODUs a lane                                   512
Drain at three level barriers                         24
Backward reads, one cycle each                        128
Consume writes, one cycle each                        128
Command backpressure, two ports in different levels   16
Waits at the start of a level for a held word         16
Total, against 1,024                                  1,024
===================================================== ======

With the consume writes in the budget, a command port may hold back its
lane for 8 cycles in a frame. The last row covers
the lane's wait at the start of each level for an event or a consume that
already held a word. Above the stated backward rate the
responses keep their 5 cycles and a sweep may overrun. A frame tick that
finds the sweep still running is counted (``SWEEP_OVERRUNS``), and the
next sweep starts at the next tick after the sweep ends.

``SWEEP_LAST`` and ``SWEEP_MAX`` hold the cycles from a sweep's frame tick
to the cycle after its last write-back enters a buffer and its last
command enters a command FIFO.

5.7 APB registers and indirect access
-------------------------------------

The APB slave is APB3 with no wait states. ``apb_pready`` is high except
while the APB domain is in reset. An access to an unmapped address, or a
write to a read-only register, sets ``apb_pslverr`` and changes nothing.
An unmapped read returns zero. An address whose bits 1:0 are not zero is
unmapped. Every register resets to zero, except ID. The registers are listed in the following
table. Addresses are byte offsets.

======= =============== ==== ============================================
Offset  Name            Type Content
======= =============== ==== ============================================
0x000   ID              RO   0x0CAE0100, 0x0CAE0101 in metal revision 1,
                             0x0CAE0102 in metal revision 2 (section 9)
0x004   STATUS          RO   bit 0 core_ready, bit 1 indirect busy
0x010   IND_CMD         RW   bits 1:0 operation, 6:4 space, 27:16 target,
                             other bits read as zero
0x014   IND_WDATA0      RW   write data bits 31:0
0x018   IND_WDATA1      RW   write data bits 63:32
0x01C   IND_RDATA0      RO   read data bits 31:0
0x020   IND_RDATA1      RO   read data bits 63:32
0x024   IND_STATUS      RO   bit 0 busy, bit 1 done, bits 6:4 result
======= =============== ==== ============================================

A write of ``IND_CMD`` starts an indirect access, unless one is busy, in
which case it sets ``apb_pslverr`` and changes nothing. A write of
``IND_WDATA0`` or ``IND_WDATA1`` while busy does the same. Busy is set from
the write of ``IND_CMD`` until the APB side has seen the acknowledge fall
(or the access ends with NOT_READY). Done and the result are set when busy
falls, and done is cleared by the next write of ``IND_CMD``. The operations are
0 read, 1 write, 2 raw read and 3 raw write. A write encodes the data with
a fresh code. A raw write stores the code word as given (bits 63:0 or
31:0), and a raw read returns the stored code word. The spaces and targets
are listed in the following table.

====== =============== =========================================
Space  Content         Target
====== =============== =========================================
0      LO provisioning LO reference
1      LO state        LO reference
2      MO map          MO reference
3      MO state        MO reference
4      HO provisioning HO reference
5      HO state        HO reference
6      counters        counter index
====== =============== =========================================

The result codes are listed in the following table.

====== ================ ===================================================
Result Name             Meaning
====== ================ ===================================================
0      OK               done
1      CORRECTED        a read corrected a single error (data corrected)
2      UNCORRECTABLE    a read found a double error (raw code word returned)
3      REFUSED          bad space, target, operation or parent
4      NOT_READY        the core was in reset or init, or reset during it
====== ================ ===================================================

A read returns the corrected data bits in ``IND_RDATA`` and writes
nothing back. A write of an LO provisioning word or an MO map word whose
in-service bit is set and whose parent is invalid, or not of a lower
level, is refused. A write of a map word stores zero in bits 56:26, and a
write of an MO or LO state word stores bits 56:46 as given. A target whose level does not match the
space is refused. Raw operations on the HO spaces and the counters are
refused. A raw read returns result OK and is not counted as an error.
``IND_RDATA`` reads zero after a write that ends with OK and after any
access that ends with REFUSED. An access that ends with NOT_READY, at once
or after the request was raised, leaves it as it was. In silicon a core
reset can let the APB side see the acknowledge and the fall of core-ready
in one cycle, and ``IND_RDATA`` then takes the core's answer although the
access ends with NOT_READY. A write of
a counter clears it, whatever the data. HO state words hold bits 45:0,
and bits 56:46 read as zero.

An indirect access crosses into the core by a four-phase handshake on
levels. The APB side raises its request only when the synchronized
acknowledge, the synchronized core-busy status and not-ready status all
allow it, and otherwise ends the access at once with NOT_READY. The APB
side's synchronized copies of the acknowledge and core-busy reset to one,
so that the first access after an APB reset waits until the core is seen
idle (or ends with NOT_READY). The core captures operation, address and
data at the synchronized rise of the request, only while core-ready is
high, completes every captured access exactly once, and raises its
acknowledge only if the request is still high. It lowers the acknowledge
once the request has fallen. After its own reset the core ignores the
request until it has seen it low. Samples taken during init count, and a
rise seen before init ends keeps the core ignoring until the next low.
The APB side ends an access with NOT_READY if the synchronized core-ready
falls while it waits. Neither side resets the other's holding registers,
and a core reset does not clear the core's result registers. Core-ready is
low through reset and init. The core must see every level of the request
within one APB cycle, so the request synchronizer and capture take at most
four core cycles.

An indirect write to a word is ordered against events and the sweep as
an event is (section 5.5). Every indirect access completes in the core
within 2,048 cycles at the rates of section 5.6.

5.8 Counters
------------

The counters are 32-bit, saturating, read and cleared through space 6.
A core reset clears them. A read in the cycle of an increment returns the
value before it, and a clear in that cycle leaves the increment counted.
They are listed in the following table.

====== ======================= ===============================================
Index  Name                    Counts
====== ======================= ===============================================
0      SWEEP_LAST              cycles of the last complete sweep
1      SWEEP_MAX               largest SWEEP_LAST since cleared
2      SWEEP_OVERRUNS          frame ticks that found a sweep running
3      EVENTS_INVALID          events dropped for kind or reference
4      EVENTS_APPLIED          events applied
5      ECC_CORRECTED           single errors corrected, by any reader
6      ECC_UNCORRECTABLE       double errors found, by any reader
7      ECC_FIRST               sticky: bit 31 valid, 19:16 bank, 7:0 word
8      BACKWARD_ERRORS         responses with ``bwd_rsp_err``
9      BACKWARD_CONFLICTS      requests that broke a rule of section 5.4
10     LIST_PEAK               largest word count of a bank list since
                               cleared, not in the base revision
====== ======================= ===============================================

Banks in ``ECC_FIRST`` are numbered 0 to 3 for the state banks, 4 to 7
for the provisioning banks and 8 and 9 for the mid SRAMs. It holds the
first uncorrectable word found since it was cleared.

Metal revision 1 adds counter 10, ``LIST_PEAK`` (section 9). It holds, in
bits 6:0, the largest word count that an append has given one of the bank
lists 0 to 5 since the counter was last cleared. A list's word count is the
number of its events in the register file (section 5.1). It rises by one at
the edge that ends the cycle of an append to the list, and falls by one at
the edge that ends the cycle in which the queue reads the list's first word,
one edge before that event reaches the head register. An append and a read
of the same list in one cycle leave the count as it was. For example, two
events for one idle bank list appended in consecutive cycles give a count
of 1 and then 1 again, because the list's first word is read in the cycle
of the second append, and ``LIST_PEAK`` reads 1.

At every append that raises its list's word count above ``LIST_PEAK``, the
counter takes the new count one edge after the count rises. A clear acts
one edge later in the same way. A core reset gives 0. A clear gives 0,
except that a clear in the cycle of an append that raises its list's word
count gives that count, whatever the value of ``LIST_PEAK`` before. A read
returns the value before the edge, as for the other counters, so a read in
the cycle after an append returns the count before it. A list that holds events when the counter is cleared is counted
again at its next append that raises its word count. From a core reset, or from a clear while every
bank list is empty, a bank list has held at most ``LIST_PEAK`` + 2 events,
its words, its head register and the merge register.

``LIST_PEAK`` measures the bound per list of section 5.1 (53.3 + D events
inside the rule) and not the words of the seven lists together. The HO
list is not counted. The queue keeps no word count for it, and inside the
rule it holds fewer events than a bank list, at most 256 / 12 + D in init,
when no event is applied. In the base revision, index 10 is refused like
any index above it.

5.9 Command FIFO
----------------

Each lane pushes its commands into its own command FIFO (``cmd_port``).
The FIFO has 8 entries and, behind them, an output stage of two commands
that drives ``cmdN_valid`` and ``cmdN_data`` from registers. A command
enters an entry at the edge that pushes it, moves into the output stage at
a later edge, and leaves at the edge at which it is taken on the command
port. The FIFO therefore holds up to 10 commands. The ports of the unit
are listed in the following table.

================= ===== ====== ================================================
Port              Dir   Width  Function
================= ===== ====== ================================================
``clk``           in    1      core clock
``reset``         in    1      synchronized core reset, active high
``push_valid``    in    1      command from the lane
``push_ready``    out   1      low while all 8 entries are in use
``push_data``     in    32     command (section 3.3)
``credit_return`` out   1      the cycle ends in a move out of the entries
``cmd_valid``     out   1      command on offer, drives ``cmdN_valid``
``cmd_ready``     in    1      from ``cmdN_ready``
``cmd_data``      out   32     command on offer, drives ``cmdN_data``
================= ===== ====== ================================================

A push takes place at each edge at which ``push_valid`` and ``push_ready``
are high and ``reset`` is low, and a take at each edge at which
``cmd_valid`` and ``cmd_ready`` are high and ``reset`` is low. Commands
are taken in the order in which they were pushed, and each pushed command
is taken exactly once. Bits 31:22 and 15 of ``push_data`` are not stored,
and the same bits of ``cmd_data`` are zero.

``push_ready`` is low in every cycle in which all 8 entries are in use and
high in every other cycle outside reset. It does not depend on
``push_valid`` or ``cmd_ready``, so a push offered while the entries are
full is refused even at an edge that takes a command, and a refused
command is not stored. The oldest command in the entries moves into the
output stage at each edge at which the output stage holds fewer than two
commands before the edge, and ``credit_return`` is high in exactly the
cycles that end in such a move. ``cmd_valid`` is high exactly in the
cycles in which the output stage holds a command, and ``cmd_data`` is then
the oldest command held. A command pushed into an empty FIFO at edge k is
offered from cycle k + 2, and with ``cmd_ready`` high the FIFO passes one
command a cycle.

The lane holds 8 credits after reset, uses one for each ODU that it
starts, and gets it back when the ODU pushes nothing or when
``credit_return`` is high. In the engine the FIFO is therefore never
offered a push while its entries are full, and ``push_ready`` is left
unconnected.

At each edge at which ``reset`` is high the FIFO drops every command that
it holds, and nothing is pushed, moved or taken. From the cycle after that
edge ``cmd_valid`` is low until a command pushed after the reset reaches
the output stage. In the first cycle of a reset ``cmd_valid`` may still be
high, and the engine gates it before the pin (section 4.2). While
``reset`` is high, ``push_ready`` and ``credit_return`` carry no meaning. A
push offered in the first cycle after the reset ends is taken.

6. Memories
===========

The memories are listed in the following table. All are single-port
except the event queue. LO ODU i is held in bank i mod 4 at word i div 4.
MO ODU j is held in mid SRAM j mod 2, with its map word at address
2 (j div 2) and its state word at 2 (j div 2) + 1.

================= =================== ============ ================ ========
Instances         Macro               Size (um)    Content          Code
================= =================== ============ ================ ========
u_state_bank 0-3  fakeram_256x64      16.72 x 42.0 LO state         (64,57)
u_prov_bank 0-3   fakeram7_256x32     8.36 x 42.0  LO provisioning  (32,26)
u_mid_sram 0-1    fakeram7_128x64     16.72 x 21.6 MO map and state (64,57)
u_event_queue     fakeregfile_64x64   8.36 x 28.0  event queue      none
================= =================== ============ ================ ========

The macro area is 5,170 um2. The kit's simulation models of these macros
do not serve (one is a stub, one has other ports, and two OR each write
into the old word), so the project's own plain-write models stand in the
testbench, in the four-state simulation and in sign-off.

7. Floorplan and timing
=======================

7.1 Floorplan
-------------

The die is a tall 2:1 rectangle sized for 53% utilization at the start of
placement, counted on the scan-mapped cells, the taps and the macros.
Intake sits on the west edge, commands on the east, the backward port on
the north and APB and scan on the south. ``clk`` and ``rst_n`` enter on the east edge
at mid-height. Lane 0 sits in the north half and lane 1 in the south
half. The bands are listed in the following table, from north to south.

============ =========== ====================================================
Band         Height (um) Content
============ =========== ====================================================
North edge   12          backward port pins and registers
Mid row      28          u_mid_sram 0, lane 0 pipeline
Tile row     50          tiles 0 and 1
Middle       40 to 50    intake FIFOs and event queue (west), scheduler and
                         sequencer (centre), command FIFOs (east)
Tile row     50          tiles 2 and 3
Mid row      28          u_mid_sram 1, lane 1 pipeline
South edge   12          APB, crossings and scan ports
============ =========== ====================================================

A tile is a provisioning bank (MY, pins east), a 12 um channel for its
bank port, and a state bank (R0, pins west), so that both pin edges face
the channel. Signals route on M1 to M7, and M8 and M9 carry power.

7.2 Port budgets
----------------

Every ``clk`` port is registered at its pins. The APB inputs are decoded
before their registers, which the 2,850 ps inside the block allows. The
time left inside the block for
each interface is listed in the following table, as the period less the
external delay and the setup uncertainty.

================== ========= ============== ===========
Interface          Period    External delay Inside
================== ========= ============== ===========
Backward           1,140 ps  741 ps         365 ps
Intake             1,140 ps  515 ps         591 ps
Commands           1,140 ps  570 ps         536 ps
APB                5,000 ps  2,000 ps       2,850 ps
================== ========= ============== ===========

7.3 Floorplan of the wide derivative
------------------------------------

The wide derivative (section 10) keeps the intake, command, backward and
APB ports on the sides that section 7.1 gives them, in a die twice as wide
as it is tall. Intake then enters on a short edge and the commands leave
on the other, so the data flows from west to east: intake FIFOs, merge and
event queue, then the bank scheduler, the tiles, the lanes and their mid
SRAMs, and the command FIFOs. The backward port and APB face each other
across the long edges.

The outline is sized for 53% at the start of placement, counted as in
section 7.1 without the spares, from the synthesis with the clock gating
of section 11. The core is 401 rows of 0.27 um (108.27 um) by 4,050 sites
of 0.054 um (218.70 um) inside a 1.08 um margin, so the die is 220.86 um
by 110.43 um (height over width 0.500). It replaces the outline of
release 1.3 (223.56 um by 111.78 um), which the gating left about a point
short of 53%. The flow document (section 18.1) gives the cell areas
behind it, and the outline stays fixed from then on. The spare reserve,
about 2% of the routed cells placed after the first global placement,
adds about 0.7 points, and repair is expected to bring the placed design to
55.1% to 55.4%.

The macro places are listed in the following table, from the core's
south-west corner. A tile keeps the form of section 7.1, a provisioning bank
and a state bank with a channel between their pin edges, and the four
tiles stand as a block of two columns and two rows at the middle of the
die.

=================== ========== =============== =========== ===============================
Macro               Place      Orientation     Pins face   Reason
=================== ========== =============== =========== ===============================
Tiles 0 and 2       west col.  provisioning MY east        their tile channel
                               state R0        west
Tiles 1 and 3       east col.  state MY        east        their tile channel
                               provisioning R0 west
Mid SRAM 0          north-east R0              west        lane 0 and mid port 0
Mid SRAM 1          south-east R0              west        lane 1 and mid port 1
Event queue         west       R0              west        merge and intake FIFOs
=================== ========== =============== =========== ===============================

The sizes of the block are listed in the following table.

=========================== ========== ==========================================
Item                        Size (um)  Reason
=========================== ========== ==========================================
Tile channel                19.98      a state port and a provisioning port with
                                       their hold buffers, about 500 um2
Scheduler channel           23.976     scheduler, sequencer and HO flops
Tile                        45.06      8.36 + 19.98 + 16.72
Tile block width            114.10     two tiles and the scheduler channel
Gap between the tile rows   9.84       row pitch 51.84 um, on the 2.16 um grid
                                       that puts the SRAM pins on M4 tracks
Tile block height           93.84      two rows of 42 um and the gap
Event queue from west edge  40         intake FIFOs and merge west of its pins
Mid SRAMs from east edge    14         command FIFOs east of them
=========================== ========== ==========================================

The positions are derived as follows.

* Scheduler. The bank scheduler, the sweep sequencer and the HO flops take
  the channel between the two tile columns, so that every state bank lies
  one column away. The two state banks of each row face outwards into
  their tile channels, so a request from the middle of the channel runs
  about 29 um across and at most 47 um along the block (74 to 86 um) to the
  farthest bank port. Tiles 0 and 1 (lane 0) form the north row and tiles 2
  and 3 (lane 1) the south row, as in the tall die. The HO flops may spill
  into the bands above and below the channel.

* Backward port. Its pins sit on the north edge over the scheduler
  channel, and its request and response registers below them. The request
  register at the bank port (section 5.4, edge n + 1) is a whole cycle from
  the request register at the pins, and the response carries north in the
  cycle that ends at edge n + 4. The farthest source is mid SRAM 1, about
  160 um from the response register, and that cycle (read data register,
  decode, select and wire) takes about 740 ps of 1,140 ps at SS. The 365 ps
  inside the block (section 7.2) is spent only between the pins and their
  registers.

* Intake. The four intake buses enter along the whole west edge, port 0 in
  the north and port 3 in the south, and converge on the merge register
  beside the event queue. The queue stands 40 um from the west edge at
  mid-height, with its pins to the west, so the farthest bus runs about
  92 um to the merge, and the queue's reads reach the scheduler channel
  over the west tile column, about 70 um away.

* Lanes and commands. Each lane sits between its tile row and its mid SRAM
  in the east part of the die, and its command FIFO at the east edge, so
  that a command moves one way from the lane to the pins. The lane's
  farthest bank port, in the west column, is about 110 um away, against
  81 um in the tall die. The mid SRAMs stand 14 um from the east edge, each
  centred in its half of the die, with their pins to the west.

* SRAM hold. Every SRAM's pins face cells in open rows: the tile channels,
  the queue's strip and the mid SRAMs' lanes. Each input needs about two
  hold buffers at the fast corner, and there is room for five.

* Channels and halos. Every macro keeps a 2 um halo. The gap between the
  tile rows runs from the west region to the east region, and the
  scheduler channel runs north to south, so no signal needs to cross a
  macro below M5. The bands above and below the tile block take what the
  die leaves, 7.95 um in the north and 8.64 um in the south.

The pins are placed as listed in the following table. Horizontal layers
serve the short edges and vertical layers the long ones.

============ ========= ========== ========== ===================================
Pins         Edge      Layer      Pitch      Span
============ ========= ========== ========== ===================================
intake*      west      M4         0.384 um   264 pins over 101.4 um, the whole
                                             edge less the corners
cmd*         east      M4         0.384 um   cmd0 in the north half, cmd1 in
                                             the south half
bwd_*        north     M5         0.384 um   47 pins over the scheduler
                                             channel
apb_*        south     M5         0.384 um   west half, beside the APB slave
scan_*       south     M5         0.384 um   spread over the edge
clk, rst_n   south     M5                    middle of the edge, under the
                                             scheduler channel
============ ========= ========== ========== ===================================

At 0.384 um the intake pins take one M4 track in eight, which leaves seven
free for the wires that fan the buses out to their FIFOs. The clock and
the core reset enter under the middle of the die, 56 um from the centre of
the tiles, where the east edge of section 7.1 would put them 112 um away.

The power grid keeps the tall die's rails and straps, with M8 and M9 at
2.0 um every 10.08 um. The supply points stand under two rows of bumps at a
quarter and three quarters of the die height. Each row holds eight bumps
on a 25 um pitch, centred on the die, with the rails alternating and their
order swapped between the rows, so each rail has eight bumps and one
within about 25 um of each short edge. The drop is judged with the macro
powers of the specification. A grid model put the worst rail at 1.6% with
the bumps so placed, and at 2.0% to 2.4% with both rails' bumps left 36 to
61 um short of the short edges, where the current runs along M8.

8. Test
=======

Full scan uses eight chains in the ``clk`` domain (``scan_in`` and
``scan_out`` bits 7:0) and one in the ``apb_pclk`` domain (bit 8), so no
chain crosses a clock. The RTL ties
``scan_out`` low and the chains are inserted after placement. The reset
synchronizers and the first stage of every ``sync_2ff`` stay out of the
chains. Clock gates are ICG cells with their test enable on ``scan_en``.

9. Revisions
============

The base layers carry a reserve of spare cells, and a metal-only ECO on
them gives metal revision 1. The wide derivative ``odu_cae_wide``
(section 10) has the function of metal revision 1 on base layers of its
own. Metal revision 2 (``odu_cae_wide_metal``, section 10.1) adds force
AIS to the wide derivative and is laid out anew in every layer, in the
derivative's outline and with its pins and macros. The revisions run the
same sweep, intake, backward and APB functions and meet the same targets,
apart from the items listed in the following table.

==================== ========================== ========================== ==========================
Item                 Base revision              Metal revision 1           Metal revision 2
==================== ========================== ========================== ==========================
ID                   0x0CAE0100                 0x0CAE0101                 0x0CAE0102
Counter index 10     refused, like 11 to 4,095  ``LIST_PEAK`` (section     ``LIST_PEAK``
                                                5.8)
Provisioning bit 23  reserved                   reserved                   force AIS (sections 3.4
                                                                           and 5.3)
Layout               release 1.8 base layers    same base layers, new      every layer new, in the
                                                metal                      wide derivative's outline,
                                                                           pins and macros
==================== ========================== ========================== ==========================

Bits 31:16 of ID hold the block code 0x0CAE, bits 15:8 the base layers
revision and bits 7:0 the metal revision. The wide derivative and metal
revision 2 keep base layers revision 1 in ID (section 10). ID tells
software the function, not the layout, so metal revision 2 keeps its name
and ID although none of its layers is that of the wide derivative.

10. Wide derivative
===================

``odu_cae_wide`` is a derivative of the block for a slot twice as wide as it
is tall. It has the function of metal revision 1 (section 9), the same
ports, with intake, commands, backward port and APB on the sides of
section 7.1, the same clocks, modes and port budgets, and the same
targets. The clock, the core reset and scan enter where the data flow puts
them (section 7.3). Its layout is made from synthesis on, on
the updated kit, and the items in which it differs are listed in the
following table.

================ =============================== ===============================
Item             Tall block                      Wide derivative
================ =============================== ===============================
Outline          111.24 x 222.48 um              220.86 x 110.43 um
Height / width   2.0                             0.5
Floorplan        section 7.1                     section 7.3
Clock and reset  east edge, mid-height           south edge, middle
Kit              installed kit, then the update  updated kit from synthesis on
                 by ECO
Spare reserve    by the LIST_PEAK change         about 2% of the cells, by each
                                                 unit's logic
Clock gating     gates of the RTL                also each SRAM and register
                                                 enable (section 11)
ID               0x0CAE0100, metal revision 1    0x0CAE0101
                 0x0CAE0101
================ =============================== ===============================

The derivative keeps the ID of metal revision 1. The ID tells software
which register map and functions it serves (section 5.7), and these are
exactly those of metal revision 1. The slot that holds the block, not the
block itself, tells the two layouts apart, so a new ID would only ask for
an RTL change that no report calls for. This holds for ``odu_cae_wide``.
Its metal revision 2 changes the function, and with it the ID (section
10.1).

10.1 Metal revision 2
---------------------

``odu_cae_wide_metal`` is metal revision 2 of the wide derivative. Its
function is that of metal revision 1 with force AIS added (sections 3.4
and 5.3). It is laid out anew from its own RTL, from synthesis on, in
the outline and floorplan of ``odu_cae_wide`` and with its settings, and
keeps its pins, pin order and macros. Its ports, clocks, modes, port
budgets and targets are those of ``odu_cae_wide``. The items in which
the two differ are listed in the following table.

=================== =============================== ===============================
Item                ``odu_cae_wide``                ``odu_cae_wide_metal``
=================== =============================== ===============================
Layout              laid out from its RTL           laid out anew from its own RTL,
                                                    same outline, floorplan, pins
                                                    and macros
Provisioning bit 23 reserved, stored as written     force AIS at every level
AIS action          on TSF                          on force AIS or TSF, unless LCK
                                                    or OCI is forced
ID                  0x0CAE0101                      0x0CAE0102
=================== =============================== ===============================

A word that software wrote for metal revision 1 may hold a one in bit 23,
which this revision takes as a forced AIS. The new ID lets software tell
the two revisions apart before it writes any provisioning.

11. Power of the wide derivative
================================

11.1 Budget
-----------

The slot of the wide derivative allows 38 mW at TT on the testbench's
workload, of which at most 9 mW may lie outside the SRAM macros. The
power is counted as the sign-off counts it: the cells' and macros'
Liberty power on the routed netlist with extracted parasitics, at the
workload's activity, plus the specification's macro power of section 11.7
for each macro. The logic power is the total less both macro parts.

Both macro parts are estimates, and so is every figure that includes
them. The Liberty part rests on the typical Liberty of the kit's SRAM
abstracts, which charges a fixed energy on every clock edge. The
specification's macro power is a fixed figure for each macro
(section 11.7), which the IR drop analysis uses too. Neither is measured
on a memory. The figures of this section that rest on them are marked as
estimates, and the logic power leaves both out.

Release 1.3 drew an estimated 53.62 mW, of which 11.44 mW was logic. Its
sign-off power by class is listed in the following table.

============================================= ========= ==================================
Part                                          mW        Note
============================================= ========= ==================================
SRAM macros, specification's power (estimate) 12.40     fixed for each instance
SRAM macros, kit's Liberty (estimate)         29.78     2.36 mW of clock in each single-port
                                                        macro, 4.72 mW in the event queue
Flops                                         6.68      about 5,800 flops clocked every
                                                        cycle draw 1.1 uW each
Clock-tree buffers                            3.31      most of it charges the pins and
                                                        wires of the ungated leaves
Other cells                                   1.39      logic, hold and repair buffers
Clock gates                                   0.07      117 gates
Total (estimate)                              53.62
============================================= ========= ==================================

Of an estimated 1.52 mW of leakage the macros hold an estimated 1.42 mW,
so a change of threshold voltage has nothing to recover. The power is
recovered by clocking the macros and registers only in cycles in which
they are used. The function, ports, clocks and every other target of
section 10 stay as they are.

11.2 SRAM clock gates
---------------------

The abstracts' Liberty charges its fixed energy on every clock edge,
whatever the chip enable is (1.345 pJ for fakeram_256x64). In the
workload the chip enable is high in 25 to 26% of cycles at the tile SRAMs,
in 13% at the mid SRAMs, and in 0.8% at each port of the event queue.

Each SRAM wrapper therefore passes the macro's clock through a clock gate
(``clock_gate``, an ICG cell) whose enable is the macro's own access
enable and whose test enable is ``scan_en``. The macro still receives its
enable pins unchanged. The event queue's register file has one gate on
its read clock and one on its write clock, each opened by that port's
enable. The sources of the enables are listed in the following table.

=============== ================ ================================ ============ ============
SRAM            Gate enable      Source                           Known        Slack at the
                                                                               macro pin, SS
=============== ================ ================================ ============ ============
State bank 0-3  chip enable      register ``sram_chip_enable`` of at the clock 714.9 ps
                                 the bank port                    edge         (worst)
Provisioning    chip enable      register ``sram_chip_enable`` of at the clock 728.3 ps
bank 0-3                         the bank port                    edge
Mid SRAM 0-1    chip enable      register ``sram_chip_enable`` of at the clock 709.6 ps
                                 the mid bank port                edge
Event queue     read enable      ``pick`` of the list arbiter,    after the    417.2 ps
read                             from the head and list state     arbiter
                                 registers
Event queue     write enable     ``append`` of the merge, from    after the    611.6 ps
write                            the merge's valid registers      merge
=============== ================ ================================ ============ ============

Every bank enable leaves a register of the bank port, which is loaded
in the cycle before the access, so a bank read or write is decided one
cycle ahead. This holds for the consume write of the state bank and for
the backward port's read, which the bank port issues like every other
access (section 5.5). In a consume the chip enable is set in every cycle
that the bank port keeps, and only the write data and write flag carry
the decode's result, so the late part of the consume never reaches a
gate.

The slacks in the table are those of release 1.3's routed layout at SS
with 5% OCV. The gate times its enable at its own clock pin, which the
tree reaches ahead of the macro's by the gate's delay and the lift of
section 11.4 (about 40 ps and 25 ps at SS), and the LVT gate asks up to
86 ps of setup at SS. The event queue's read enable, the latest, then
keeps about 266 ps, and every bank enable more than 560 ps. The read
paths out of the macros keep their clock arrival within a few ps of
release 1.3, against a worst slack of 697.8 ps there. The backward port keeps its response
of 5 cycles and its 400 ps inside the block, and the bank read path
gains no stage.

The macros' read data hold from one read to the next, so a read whose
data is used in a later cycle is not disturbed by a stopped clock. In
shift, ``scan_en`` opens every gate. In capture, ``scan_en`` is low and a
gate passes the clock only in cycles with an access, as in function.

Because the abstracts' Liberty charges clock energy alone, the saving is
an estimate too. The macros' Liberty part falls to an estimated 7.0 mW (duty times
2.36 mW, plus an estimated 0.13 mW of leakage in each macro).

11.3 Register clock gates
-------------------------

At release 1.3 the intake FIFOs, the high-order state, the bank code
registers, the event heads and the indirect access registers sat behind
117 gates of the RTL, and 6,002 of the 11,765 registers were gated.

Synthesis turns the remaining enables of registers into clock gates
(ICG cells), a gate for each set of registers that share an enable. It
leaves alone a register without an enable, an enable on a timing
exception, an enable that is late against the gate's setup, and the
gates of the RTL. The synthesis writes hints for the equivalence check,
which treats each inferred gate as the enable it replaced. The inferred
gates leave synthesis with their test enable tied low, and the layout's
scan step joins it to ``scan_en``. A structural check of the routed
netlist finds every gate's test enable on ``scan_en``, every SRAM clock
pin behind its gate, and each bank SRAM's gate enabled from a register,
because a gate left out of the join would only corrupt shift, which the
equivalence check (with ``scan_en`` low) does not see.

A gate must save more than it costs. It draws about 0.5 uW and adds a
clock pin of a flop's size to the tree, about 0.6 uW together. Each flop
behind it saves about 1.1 uW of its own and 0.5 uW of its clock pin and
leaf wire, in the share of cycles in which the gate is closed. A set of
n flops with an enable duty d pays if n x 1.6 x (1 - d) > 0.6. The
smallest set is 4 flops, which pays for any duty up to 0.9 and leaves a
margin for the duties, which synthesis does not know.

In a first synthesis of the patched RTL with that smallest set, 439
gates were inferred for 2,315 registers. With the counters' and write
data gates below, synthesis infers 413 gates for 2,171 registers, and
8,973 of the 11,765 registers (76%) are gated. Their units are listed in
the following table. The enable duty of
each gate in the workload is reported for each routed layout by the
power breakdown of the flow document, and the record of the recovery
gives them.

================== ========= ================ ================
Unit               Registers Gated at 1.3     Gated
================== ========= ================ ================
Tiles              3,484     1,536            2,624
Intake FIFOs       2,356     2,304            2,304
Mid                1,272     512              838
High-order state   1,152     1,152            1,152
Event queue        989       351              819
Sweep lanes        988       0                612
Bank scheduler     348       0                0
Counters           321       0                300
APB                274       0                81
Sweep sequencer    192       0                32
Indirect access    157       147              147
Backward port      152       0                0
Event merge        67        0                64
Others             13        0                0
================== ========= ================ ================

The bank scheduler, the backward port and most of the tile and mid
registers load in every cycle and keep their clocks. A smallest set of 8
gated 7,779 registers, so the sets of 4 to 7 bits add 538.

The counters of section 5.8 load their next value in every cycle, and
that value equals the count except in a reset, a clear, an increment or,
for the sweep lengths, the end of a sweep. Each of the nine adding and
sweep counters therefore has a clock gate of the RTL that opens on
exactly these conditions, so that its 32 registers are clocked only when
they can change. The gated register holds the same value as the ungated
one in every cycle, so the equivalence check proves the gated RTL equal
to metal revision 1's with each gate taken as an enable.

The write data register of each bank port (64 registers in a tile's
state port and in a mid port, 32 in a provisioning port) loads only in
initialization, in a consume and when a write waits (a ready slot, a
result or an indirect request), the port's ``data_load``. It has a clock
gate of the RTL opened by ``data_load``, so its registers are clocked
only in those cycles. In the
workload the gate is open in 0.6 to 1.5% of cycles.

11.4 Clock tree
---------------

The tree builder takes each register gate as a sink of the tree and
builds a subtree behind it, so that the buffers behind a gate switch
only in cycles in which it is open. It balances the registers behind a
gate against the ungated ones by the gate's delay and the subtree's, so
that a path between a gated and an ungated register sees the skew of
two leaves. The tree of release 1.3 held 819 buffers and drew 3.31 mW,
of which 2.32 mW charged the nets and 0.99 mW was the buffers' own. The
flow keeps the cluster sizes of release 1.3, and the record gives the
tree's power, its buffer count and the clock arrival at SS and FF of
ungated registers, gated registers and SRAM clock pins.

The SRAM gates are taken off the clock before the tree is built, as the
SRAM clock pins were at release 1.3, so that the tree builder does not
balance them like registers. Once the tree stands, each SRAM's gate is
hung on the net one buffer above the net that feeds the leaf buffer
nearest the SRAM. The gate's delay then takes the place of that buffer's,
and the macro's clock arrives about as early as at release 1.3
(section 11.5).

11.5 Hold at the SRAM inputs
----------------------------

Release 1.3 had 3,107 hold buffers, of which 1,485 were at the SRAM
inputs. The SRAM inputs ask 50 ps of hold, and each SRAM was clocked one
buffer ahead of its leaf registers to give part of it back (flow
document). A gate in front of the macro delays its clock by the gate's
delay, about 15 ps at FF, which would cost hold at every input. Hanging
the gate one buffer higher gives that delay back, so the arrival stays
within a few ps of release 1.3. The count and power of the hold buffers before and after are in the
record of the recovery, and hold at FF must stay at least 0 ps.

11.6 Spare flops
----------------

The spare reserve keeps its 57 flops on ``clk`` and 2 on ``apb_pclk`` on
the tree, free of any gate, so that a metal change can use them. They
draw about 1.6 uW each with their clock pins, about 0.1 mW together.

11.7 Estimate against the budget
--------------------------------

The estimate after the recovery is listed in the following table. The
specification's macro power, an estimate for each macro, is 1.5 mW for
fakeram_256x64, 1.0 mW for fakeram7_256x32 and 0.8 mW each for
fakeram7_128x64 and fakeregfile_64x64. The register and tree figures take
an enable duty of 0.25 for the new gates. The rows marked as estimates
rest on the SRAM models of section 11.1 in both columns.

============================================= ========= ========= ======================
Part                                          1.3 (mW)  Estimate  Basis
============================================= ========= ========= ======================
SRAM macros, specification's power (estimate) 12.40     12.40     fixed
SRAM macros, kit's Liberty (estimate)         29.78     7.0       section 11.2
Flops                                         6.68      4.8       2,315 more flops gated
Clock-tree buffers                            3.31      2.3       their pins and leaves
                                                                  behind gates, SRAM
                                                                  clock pins behind gates
Clock gates                                   0.07      0.3       451 more gates
Other cells                                   1.39      1.4       hold buffers as at 1.3
Total (estimate)                              53.62     28.2      budget 38.0
Logic                                         11.44     8.8       budget 9.0
============================================= ========= ========= ======================

The estimated total keeps 9.8 mW of margin. The logic estimate is not
reliable to 0.2 mW. Each new gate's clock pin charges about 0.5 uW with its wire,
0.23 mW in all, the 612 lane registers load in about 60% of cycles, and
the 81 APB registers run on the slower ``apb_pclk``. With these the
logic comes to about 9.2 mW, while the event queue's and merge's gates,
open in about 1% of cycles, give back 0.2 mW. The duty of the new gates
and the tree's power therefore decide the logic budget, and the routed
layout's sign-off power, broken down by class, unit and gate, is the
measure. Where the logic misses its budget, the next measures are gates
chosen by the workload's activity, which leave sets of high duty on the
clock, and fewer, larger clock buffers behind the gates.
