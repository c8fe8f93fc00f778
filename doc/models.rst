..
   --------------------------------------------------------------------------
   models.rst : protocol models, credit proof and handshake proof
   --------------------------------------------------------------------------

==============================================
odu_cae Protocol Models
==============================================

1. Design
=========

Four Murphi models check the ordering protocols of odu_cae before their
RTL is relied on. The first is the read-modify-write pipeline of a bank port
(sections 5.2 and 5.5 of the specification), stepped cycle by cycle. The
second follows the BEI counts through the same pipeline, with the consumes
of backward reads (section 5.4), at the cycle timing of the RTL. The third
feeds two bank ports from the per-SRAM event lists of sections 5.1 and
5.2, with the held words, the window and the consume of section 5.5, at
the cycle timing of the specification. The fourth is the four-phase
handshake of the indirect access (sections 4.2 and 5.7), at message level.
The second follows the pipeline of the bank port as designed, and the
others follow the specification. Rumur 2025.02.02 generates each checker,
which is compiled with ``cc -O2 -mcx16``.

The models and their runs are listed in the following table, from the run
of ``make -C formal`` in which the issue model was added. The runs used
four pinned threads on a machine busy with other builds. Over the runs so
far the first bank model has taken between 37 s and 56 s, the BEI model
between 84 s and 117 s and the issue model between 59 s and 65 s.

============= ====================== ============= ========= ========== ======
Model         File                   Kind          States    Rules      Time
                                                             fired
============= ====================== ============= ========= ========== ======
bank_rmw      formal/bank_rmw.m      cycle level   1,280,060 5,920,256  40 s
bank_bei      formal/bank_bei.m      cycle level   4,244,733 16,150,853 91 s
bank_issue    formal/bank_issue.m    cycle level   3,783,521 8,309,689  59 s
apb_handshake formal/apb_handshake.m message level 15,391    48,265     < 1 s
============= ====================== ============= ========= ========== ======

Each model has fault versions, five for the first and the fourth, four
for the BEI model and three for the issue model, each of which removes one
rule and must fail. Section 7 lists them with their counterexamples.

A property proof on the RTL (section 8) shows that a lane never offers a
command to its command FIFO while the FIFO's 8 entries are full, so that
``push_ready`` has no effect in the engine. A second proof (section 9)
shows that two survivors of the mutant check in the indirect access
handshake change no output of its two sides, one of them only while the
APB master keeps to APB3.

2. Bank read-modify-write model
===============================

2.1 Contents
------------

The model is one bank port, with one lane, one event source, one backward
reader and one indirect writer. One rule is one clock cycle. In each cycle
the checker chooses a backward request, an event and its word, an indirect
write and its word, a lane pause and the result of the lane's compare stage.
The port then grants one access in the order init, backward read, sweep
read, write-back, event read, indirect write.

The sizes of the model are listed in the following table, against those of
the specification.

================================ ============================ ==================
Item                             Model                        Specification
================================ ============================ ==================
Bank words, all in one level     5                            256
Write-back buffer                4 entries, oldest first      4 entries
Free entries for an event read   2                            2
Lookahead window                 8 words                      8 words
Event queue                      2 entries                    64 entries
Read grant to buffer entry       2 cycles                     not stated
Init                             one word a cycle             256 cycles
First sweep                      cycle after init ends        cycle after init
Gap after a sweep                8 cycles                     32 cycles or more
Traffic in one frame             1 event, 1 backward read,    section 5.6
                                 1 indirect write, 1 pause
================================ ============================ ==================

A frame runs from one sweep start to the next. A pause stands for a lane
cycle lost to the other bank of the lane or to a command port. Five words
is the smallest bank at which the full-buffer stall decides anything. At
most one read-modify-write is in flight per word, so four write-backs in
the buffer or in flight need four busy words and a fifth for the lane.

Data are not modelled. Each word has a ghost count of the updates counted
for it and not yet stored (an event at its read, a lane change at its
compare). Each read in flight counts the writes that reached its word after
the read, and each event counts the older events of its word still
outstanding. In correct operation these counts are fixed, so they add no
states.

2.2 Checks
----------

The properties are listed in the following table.

=================================================== ==========================
Property                                            Checked
=================================================== ==========================
At most one read-modify-write in flight per word    invariant over the lane
                                                    and event stages and the
                                                    buffer
No update lost or applied twice                     invariant on the ghost
                                                    counts, and each
                                                    write-back is computed
                                                    from the stored word
Events of one word stored in arrival order          at each event write-back
Backward read never blocked                         at each backward request
Lane waits only for events that held the word       at each lane stall
when the level began
No overflow of the write-back buffer                at each buffer entry
Lane loses at most 4 cycles a sweep, besides        at each lane stall
backward reads
Event at the head of the queue waits at most 16     each cycle
cycles
Indirect write served before the second sweep       at each sweep start
start after it arrives
=================================================== ==========================

Each bound was tightened until the model failed one below it. The event
bound covers an event accepted during init, which waits through init and
the first sweep. The indirect bound agrees with the 2,048 cycles (two
frames) of section 5.7.

Thirteen cover statements show that each stall rule of section 5.5 decides
a grant in the run. The lane waits on a word held by an event and on a full
buffer. Events and indirect writes wait on held words and in the lane's
window, and events also for two free entries. Write-backs wait behind sweep
reads. A cover that is not hit fails the run. With one backward read a
frame, at most three write-backs wait in the buffer, and the fourth entry is
only ever reserved for a read in flight.

2.3 Omissions
-------------

The model leaves out the second lane, the other banks, the HO flops, the
command ports (beyond the pause), ECC and uncorrectable words, word
contents, event kinds, backward response data, the level barrier and a
core reset after the first init. An indirect read is an event read without
a write-back and is not modelled. The window covers the whole level of five
words, so the model does not show that 8 words are enough at full size.
Backward traffic is one request a frame, below a burst of 128.

3. BEI count model
==================

3.1 Contents
------------

The model is one bank port of the state words with one lane, one event
source, one backward reader and one indirect writer, as the first model,
but with the read pipeline of the RTL. A read granted in cycle g has its
data decoded in cycle g + 3, its owner computes in g + 4 and its result
reaches the port in g + 5. Each word carries one BEI count and one other
field, which defect updates and lane changes toggle. A BIP-8 event adds 1
or 2 to the count. An indirect write stores a count of 1 and clears the
other field.

The port grants one access a cycle in the order of section 5.5 of the
specification: backward read, consume write, sweep read, write-back, event
read, indirect write. The rules of the consume that the model carries are
those of the RTL:

* The consume takes the cycle g + 3, or g + 4 when a backward read takes
  g + 3, and writes the word as read with the returned count removed.
* A lane or event read granted within two cycles before or after the
  backward read of its word is marked consumed, and its result takes the
  returned count out.
* A slot that holds the word when the backward read is granted is frozen.
  If its result waits in the slot at g + 3, the consume removes the count
  from that result and writes it in place of the slot's write-back.
* Indirect writes wait while a consume of the port is pending.

The sizes of the model are listed in the following table.

================================ ============================ ==================
Item                             Model                        Specification
================================ ============================ ==================
Bank words, all in one level     2                            256
Write-back slots                 2                            4
Free slots for an event read     2                            2
BEI count                        one level, saturating at 2   four levels, at 15
Event queue                      1 entry                      64 entries
Requests for one word            4 cycles apart or more       8 cycles
Requests of one SRAM             not in consecutive cycles    the same
Gap after a sweep                2 cycles                     32 cycles or more
Traffic in one frame             1 event, 2 backward reads,   section 5.6
                                 1 indirect write
================================ ============================ ==================

Data are modelled, at one count and one bit. A ghost per word holds the
counts added, less those that saturation dropped, less those returned. A
second ghost holds the last value that an update gave the other field.

3.2 Checks
----------

The properties are listed in the following table. A word is settled when no
slot holds it, no owner read of it is in the pipeline and no consume of it
is pending.

=================================================== ==========================
Property                                            Checked
=================================================== ==========================
No count returned twice                             the ghost count never
                                                    goes below zero, at each
                                                    backward read
No count lost                                       a settled word holds
                                                    exactly the ghost count
Other fields kept                                   a settled word holds the
                                                    last update of the field
At most one read-modify-write in flight per word    invariant over the slots
A slot is frozen only while its consume is pending  invariant over the slots
Merged result holds at least the returned count     at each merge
Lane stalls only for backward reads, consumes and   at each lane stall
held words
Consume cycles never meet inside the request rules  at each consume
No hang                                             deadlock detection
=================================================== ==========================

Eleven cover statements show that each rule decides a case. The four links
between an owner read and a backward read (one or two cycles before or
after) each mark an owner. The lane waits on a frozen slot and for a consume
cycle, a result waits in a frozen slot, an indirect write waits for a
consume, a consume is written one cycle late, a consume is merged into a
waiting result, and a backward read finds its word in a slot.

3.3 Omissions
-------------

The model leaves out the second lane, the other banks, the HO flops and
their consume, ECC, the four levels and the counts up to 15, the map words
of a mid SRAM, the level barrier and a core reset after the first init.
Requests that break the rules of section 5.4 are not made, so their outcome
is not checked. The order of events of one word is the first model's
check. The waits of events and indirect writes are not bounded here. With
a gap of 2 cycles, backward reads and their consumes can keep the lowest
requesters waiting from frame to frame, which the idle time of a real frame
excludes, and the first model bounds those waits.

4. Per-SRAM issue model
=======================

4.1 Contents
------------

The model holds two SRAMs of one word each, with their bank ports, one
lane, the event queue and scheduler of sections 5.1 and 5.2, one event
source and one backward reader. One rule is one clock cycle. After init
the lane reads SRAM 0 in the first level and SRAM 1 in the second, so that
each SRAM is held while the other is free, as a mid SRAM is in the MO
level and a state bank in the LO level. A level ends when the result of
its last read has reached the port, and the next sweep starts two cycles
after the second level ends. In each cycle the checker chooses an event
arrival with its SRAM and kind, a backward read and its SRAM, and, when a
lane result reaches the port, whether the lane found a change.

The event queue keeps one list per SRAM in a store of two words, with a
link for each word, a first and a last pointer for each list and a head
register for each list. An arrival takes the lowest free word and is
appended to its list. In each cycle the queue reads the first word of one
list whose head register was empty at the start of the cycle, the lists
taking turns. In the next cycle the event moves into the head register and
its word becomes free, and an arrival of that cycle may take it. The
scheduler loads its request register with one list whose head register
will hold an event in the next cycle and whose port is open in this one,
in turn, whether or not the last request was granted. A port is open when
no write-back waits and both of its buffer entries are free.

Each port grants one access a cycle, in the order init, backward read,
consume write, sweep read, write-back, event read. A read that starts a
read-modify-write takes a buffer entry, which holds its word. Its result
reaches the port five cycles after the read, waits in the entry and drains
in a later free cycle, and a lane result without a change frees the entry
at once. An event read waits while its word is held, or is in the lane's
window, which covers the word of an SRAM from the start of its level until
the lane reads it.

A backward read returns the stored count up to 2 and freezes the entry
that holds its word. Its consume takes the port two cycles later, the
cycle that ends at edge n + 4 of section 5.4. A lane or event read of the
word in the two cycles before the backward read, or in the cycle after it,
takes the returned count out of its own result. A result that waits in the
frozen entry, or that reaches the port in the consume cycle, loses the
count and is written by the consume in place of its write-back. Otherwise
the consume writes the word as read, less the count, when the count was
not zero.

The sizes of the model are listed in the following table, against those of
the specification.

================================ ============================ ==================
Item                             Model                        Specification
================================ ============================ ==================
SRAMs with an event list         2                            6
Words of each SRAM               1                            256 or 128
Queue words shared by the lists  2                            64
Head registers                   one a list                   one a list
Write-back buffer                2 entries                    4 entries
Free entries for an event read   2                            2
Lookahead window                 the SRAM's one word          8 words
Read to result at the port       5 cycles                     5 cycles
Backward read to consume         2 cycles                     2 cycles
Reads that absorb a consume      2 cycles either side         2 cycles either
                                                              side
BEI count                        one level, 0 to 3            four levels, 0 to
                                                              15
Count returned by one response   at most 2                    at most 8
Count added by a BIP-8 event     2                            0 to 15
Init                             one cycle                    256 cycles
Gap after a sweep                2 cycles                     32 cycles or more
Traffic                          3 events and 1 backward      sections 5.1 and
                                 read in the whole run        5.6
================================ ============================ ==================

A read two cycles after a backward read is not possible, because the
consume takes that cycle. A cap of 2 on counts up to 3 keeps the case in
which a response leaves part of a count stored, as a cap of 8 on counts up
to 15 does at full size. The events may come at any cycle, and the
backward read at any cycle after init.

Each word carries one defect bit, one BEI count and one bit of the lane's
action. A defect update sets or clears the bit, a BIP-8 event adds 2 to
the count and saturates at 3, and a lane change sets the action bit. Ghosts
hold for each word the events outstanding, the counts added less those
returned, and the values that the last defect update to arrive and the
last lane change gave. Each event carries the number of older events of
its word still outstanding, which is fixed by the other state and adds no
states.

The model is new rather than an extension of the first two. Those hold one
port of five and two words with 1.3 and 4.2 million states, and a second
port with its lists would multiply them past the limit of five minutes.
With one word an SRAM, every collision that the issue rules decide still
occurs (an event on the lane's word, in its window, behind an event of its
own word and beside a backward read), and the consume keeps the timing of
the specification.

4.2 Checks
----------

The properties are listed in the following table. A word is settled when
no event of it is outstanding, no entry holds it and no consume of it is
pending.

=================================================== ==========================
Property                                            Checked
=================================================== ==========================
At most one read-modify-write in flight per word    invariant over the entries
                                                    of both ports
No event lost or applied twice                      invariant: the events of
                                                    each word in the lists,
                                                    the read stage, the head
                                                    registers and the entries
                                                    equal those outstanding
Events of one word applied in arrival order         at each write of an
                                                    event's result
Final value of the in-order application             a settled word holds the
                                                    defect of its last event
                                                    and the last lane action
Each count returned by exactly one response         the ghost count never
                                                    goes below zero, and a
                                                    settled word holds it
A head register holds an event of its own list      invariant
An entry is frozen only while the consume of its    invariant
word is pending
Lane waits only for events that held the word when  at each lane stall
its level began
An event for a free SRAM is not held back by the    each cycle
other SRAM's events: at most 2 consecutive cycles
in which its port is open and idle and its word
neither held nor in the window
Oldest event of an SRAM issues before the third     at each sweep start
sweep start after it became the oldest
No hang                                             deadlock detection
=================================================== ==========================

Each bound was tightened until the model failed one below it. Two idle
cycles follow when a port opens, because the scheduler sees the open port
one cycle later, and may then give its turn to the other list, whose
request the port refuses for a held word. The in-order queue of release
1.0 leaves the port idle for the whole hold of the other SRAM (fault 1).
An event behind another of its word can see two sweep starts before it
issues, because the read-modify-write of the first event and the next hold
of their SRAM fill a frame of the model, which is about 14 cycles.

Twenty-one cover statements show that each rule decides a case. Event
requests are refused for a held word, in the window and for a higher
access, events wait while their port is not open, both lists ask in one
cycle, and an event issues while an event of the other SRAM waits. Both
queue words are taken, an arrival takes the word freed in its cycle, and
an event arrives behind another of its word. The lane waits on a word held
by an event and for a consume. Lane and event reads absorb a consume from
before and after the backward read. The consume merges into a waiting
result, into a result that reaches the port in its cycle and into an
event's result. A backward read finds its word in an entry, a response
leaves part of the count stored, and an event's count saturates.

4.3 Omissions
-------------

The model leaves out the other lane, the other four SRAMs, the HO flops
and their events, the merge register, the intake FIFOs, invalid events,
indirect accesses, ECC, the four levels of counts, backward requests in
init and a core reset after the first init. With one word an SRAM the
window never covers more than the lane's next word, the lane does not
alternate between two banks as in the LO level, and no backward read can
take the cycle of another's consume (the BEI model covers that case). The
write-back buffer cannot overflow here, which the first model checks. A
full queue holds back arrivals, so the rate rule of section 5.1 and the
bound of 1,536 cycles of section 5.2 are not checked, and the stall bound
holds at the model's two lists only.

The traffic is limited over the whole run rather than per frame. With one
event and one backward read a frame, the model passed 20 million states in
five minutes without finishing.

5. Handshake model
==================

5.1 Contents
------------

The model holds the APB side (idle, waiting for the acknowledge, released),
the core side (ignoring after reset, idle, busy, acknowledging), a reset of
each domain and the four crossings. A synchronized signal is a copy that
the receiving side refreshes at a time the checker chooses, so its delay is
free and a short pulse can be missed. The bank grant of a captured access
may take any number of steps. Up to three resets of each domain fall at any
point. Three access identities stand for the operation, address and data in
the holding registers, and a message that a state does not expect is an
error.

The crossings are listed in the following table.

=============== ======== ===================== ==============================
Signal          Driven   Synchronized view     APB reset value of the view
=============== ======== ===================== ==============================
request         APB side ``core_req_sync``     (core domain)
acknowledge     core     ``apb_ack_sync``      0
core-busy       core     ``apb_busy_sync``     1
``core_ready``  core     ``apb_ready_sync``    0
=============== ======== ===================== ==============================

Free delays alone allow orders that the clocks exclude. The model therefore
keeps the three timing facts listed in the following table.

=============================================== ==============================
Assumption                                      Basis
=============================================== ==============================
The core sees each level of the request, and    four core cycles (4.56 ns)
captures at a rise, before the APB side         against one APB cycle (5.0
changes the request or its holding registers    ns), and a reset lasts two
again                                           cycles of its clock
The APB side sees each low of ``core_ready``    reset and init hold it low for
                                                256 core cycles or more
Init ends only after the core has sampled the   256 core cycles against about
request and the APB side has seen               three APB cycles of
``core_ready`` low                              synchronizer delay
=============================================== ==============================

5.2 Checks
----------

The properties are listed in the following table.

=================================================== ==========================
Property                                            Checked
=================================================== ==========================
Each captured access applied once                   at completion, and in the
                                                    busy and acknowledge
                                                    states
An acknowledge answers only its own request, which  when the APB side takes
was applied once                                    the acknowledge
A request raised in core reset or init ends with    when the APB side takes
NOT_READY                                           the acknowledge
Unexpected messages (request rising at a busy or    at each sampled change
acknowledging core, acknowledge falling while the
APB side waits, a capture with no access held)
No hang                                             deadlock detection and two
                                                    liveness properties
=================================================== ==========================

Seven cover statements show an APB reset while the core works on an
access, a core reset while the APB side waits, an acknowledge left over from
before an APB reset, an access completed after its request was withdrawn,
NOT_READY for an access the core had applied, a request raised in reset or
init, and an acknowledged access.

5.3 Omissions
-------------

The model leaves out data, operations, spaces and results other than OK and
NOT_READY (REFUSED and the ECC results cross as OK does). A start that ends
at once with NOT_READY changes no state and is not modelled, nor is a write
of ``IND_CMD`` while busy. The APB transfer, ``apb_pready`` and scan mode
are outside the model.

6. Decisions
============

The rules that the specification left open, and the choices the models
made, are listed in the following table. The rules marked "state" are
stated in the specification.

==== ====================== ============================================ =======
ID   Rule                   Choice                                       Action
==== ====================== ============================================ =======
D1   Free buffer entries    4 less the entries less the reads in flight  state
                            that may still write back (fault 4 counts
                            entries only and overflows)
D2   Lane stall             The lane waits while its next word is held   change
                            by any read-modify-write, its own included.
                            Waiting only on events lets it read a word
                            whose last write-back is still in the buffer
                            (fault 5). At full size the lane returns to
                            a word a level later, so this is not seen.
D3   Buffer order           Oldest first
D4   Read pipeline          A write-back enters the buffer two cycles
                            after its read grant. A read that finds no
                            change frees its word in the same stage.
D5   Indirect write         Written at its own grant, with no buffer
                            entry and no hold
D6   Request timing         The core reacts to each level of the request state
                            within one APB cycle (fault 5 hangs). This
                            holds with 0.44 ns to spare and fails if the
                            APB period drops below four core cycles.
D7   APB reset values       The synchronized core-busy resets to 1, so   state
                            a new access waits for a fresh sample
                            (fault 3)
D8   Core-busy              From the capture until the acknowledge
                            falls
D9   Core after its reset   Ignores the request until a sample shows it  state
                            low. Samples in init count, a rise seen
                            before init ends returns it to ignoring, and
                            it captures only while ``core_ready`` is
                            high (fault 1).
D10  Result registers       Not reset by a core reset, because the APB   state
                            side may take an acknowledge sampled just
                            before it
D11  NOT_READY              An access started in the first APB cycles    state
                            after an APB reset ends with NOT_READY
                            until core-busy has been sampled. Section
                            5.7 names only core reset and init.
D12  Consume cycle          The cycle that decodes the backward read's   state
                            data, or the next one when a backward read
                            takes it. A consume needs no buffer entry,
                            so a backward read never waits for one
                            (fault 4 drops the consume of the later
                            cycle).
D13  Owner reads near a     A lane or event read of the word within two  state
     backward read          cycles before or after the backward read
                            takes the returned count out of its own
                            result (fault 2).
D14  Result already waiting The consume removes the count from it and    state
                            writes it in place of the slot's write-back.
                            The slot is frozen from the backward read
                            until then (faults 1 and 3).
D15  Request spacing        Requests for one word 4 cycles apart pass,
                            and 3 cycles apart fail, because the second
                            read takes the cycle of the first one's
                            consume and returns the count again. The
                            specified 8 cycles leave room.
D16  Saturation             An event saturates against the count that it state
                            read, also when a consume removes that count
                            before the event's write-back.
D17  Indirect writes        Wait while any consume of the port is
                            pending, not only one of their own word.
D18  Scheduler inputs       The choice for the next cycle takes each
                            port's status at the start of the cycle and
                            the head registers as they will be, so a
                            head register filled in the cycle counts
                            and one granted in it does not.
D19  Queue word reuse       A head register is taken from the read of
                            its list's first word until its event is
                            granted, so a list passes one event every
                            three cycles. The word is freed in the cycle
                            in which its event moves into the head
                            register, and an arrival of that cycle may
                            take it (fault 2 frees it in the read cycle
                            and loses the event).
D20  Result in the consume  A result that reaches the port in the
     cycle                  consume cycle, from a read three cycles
                            before the backward read, is merged as one
                            that waits. Merging only results that waited
                            stores the count again (fault 3).
D21  Frozen lane result     A lane result without a change frees its
                            entry while the entry is frozen, and the
                            consume then writes the word as read, less
                            the count.
==== ====================== ============================================ =======

7. Fault versions
=================

Each fault version is its model with ``FAULT`` set, and ``make -C formal
faults`` passes only if each breaks its expected property. The
counterexamples are kept in ``tests/cases`` under the version's name, one
line per step with the rule, the inputs chosen and the variables changed.
The versions are listed in the following table.

==================== ============================================= ============================= ===== =======
Version              Fix removed                                   Fails on                      Steps States
==================== ============================================= ============================= ===== =======
bank_rmw_fault1      lane reads entered in the in-flight table     one read-modify-write a word  7     2,326
bank_rmw_fault2      sweep reads outrank write-backs               lane loss within 4 cycles     16    768,609
bank_rmw_fault3      lookahead window                              lane waits for a new event    7     2,099
bank_rmw_fault4      reads in flight counted as used entries       buffer overflow               12    463,128
bank_rmw_fault5      lane waits on any held word                   one read-modify-write a word  17    407
bank_bei_fault1      merge into a result waiting in the slot       settled count                 15    260,014
bank_bei_fault2      owner reads near a backward read absorb it    settled count                 13    95,140
bank_bei_fault3      slot frozen until its consume                 settled other field           14    185,405
bank_bei_fault4      consume pushed on by a backward read          settled count                 13    118,888
bank_issue_fault1    per-SRAM event lists                          free SRAM's event held back   6     14,045
bank_issue_fault2    queue word kept until the head register loads event lost or applied twice   2     11
bank_issue_fault3    merge into a result reaching the port         settled count                 17    897,111
apb_handshake_fault1 core ignores the request after its reset      busy core not yet applied     6     177
apb_handshake_fault2 NOT_READY when ``core_ready`` falls           deadlock                      7     83
apb_handshake_fault3 synchronized core-busy resets to 1            request raised at busy core   8     405
apb_handshake_fault4 ``core_ready`` checked before raising         raised in init, ended OK      9     1,034
apb_handshake_fault5 core sees each request level in one APB cycle deadlock                      10    338
==================== ============================================= ============================= ===== =======

Fault versions 2 and 5 of the handshake run with fewer resets, because a
reset ends any wait. Fault version 5 of the bank runs with a gap of one
cycle and without events or indirect writes. Each case is described below
with the testbench run that it calls for.

**bank_rmw_fault1.** The lane reads word 0 in the first cycle of the level
and pauses in the next. The event queued for word 0 during init takes the
free cycle and reads the word while the lane's copy is in its compare
stage. This is the lost update of finding O1 of the design review. In the
testbench, an event for the ODU that the lane reads next is timed to reach
the bank in the free cycle after the lane's read, with all words written
back. After the sweep the state word holds both the event's defects and the
sweep's action.

**bank_rmw_fault2.** Write-backs take the lane's slots from cycle 9 on, and
the lane loses a fifth cycle in one sweep (finding O2). The testbench run
writes all words back under a burst of 128 backward requests on one lane's
banks, and ``SWEEP_MAX`` stays within 1,024 cycles.

**bank_rmw_fault3.** In the first cycle of the level the lane pauses, and
the event queued for word 0 takes the word. The lane then waits for an
event that arrived just ahead of it (finding R1). The testbench run aims
events at the first words of each level just before the level starts, and
``SWEEP_MAX`` stays within the budget of section 5.6.

**bank_rmw_fault4.** The lane reads five words in a row, all written back.
Its sweep reads keep the write-backs from draining, and a backward read
takes the cycle after the last read, so the fifth write-back finds four
entries. The testbench run uses the MO level, where the lane takes each
cycle of a mid SRAM, with all words written back and a backward request
for that SRAM right after five lane reads in a row. Each state word then
holds its new action, and the bank port asserts that no write-back enters
a full buffer.

**bank_rmw_fault5.** Two sweeps one cycle apart let the lane read word 3
while its write-back of word 3 from the first sweep still waits. Sweeps are
a frame apart, so no testbench run reaches this. The bank port asserts that
no lane read is granted for a held word.

**bank_bei_fault1.** An indirect write stores a count of 1 in word 0. A
defect update reads the word, and a backward read of the word follows three
cycles later. When its consume comes, the update's result waits in its
slot. The consume writes the word as read with the count removed, and the
slot then drains the update's result, which still holds the count, so the
count is returned again by the next read. In the testbench, backward requests for an
ODU follow its events by three to ten cycles, on the MO level where
write-backs wait longest, and the counts returned over the run equal the
counts added.

**bank_bei_fault2.** An event reads word 0, which holds a count of 1, and a
backward read of the word follows one cycle later. The consume writes the
word with no count, and the event's write-back then restores the count that
the read returned. The testbench run makes backward requests for ODUs whose
events or lane visits fall within a few cycles of them, with the same
check of returned against added counts.

**bank_bei_fault3.** The backward read finds the word held by a defect
update whose result has not yet come. Without the freeze the result drains
as soon as it comes, and the consume, which then finds no waiting result,
writes the word as read over the update. The testbench run of fault 1
covers it, and every defect update must be seen in the commands of the
next sweep.

**bank_bei_fault4.** Backward reads of words 1 and 0 are granted three
cycles apart, which the request rules allow. The second read takes the
cycle of the first one's consume, and without the push to the next cycle
the consume is lost and its count returned twice. The testbench run makes
backward requests on one SRAM three cycles apart, inside the rules.

**bank_issue_fault1.** An event for SRAM 0 arrives during init, and an
event for SRAM 1 arrives behind it in the first cycle of the sweep. With
one list for both SRAMs the first event waits while the lane holds the
word of SRAM 0, and the second waits behind it while the port of SRAM 1
stays open and idle for three cycles. This is the wait of findings D1 and D2 of the design
review, at the scale of the model. The testbench run aims events at a mid
SRAM just as the MO level starts and follows them with LO events, which
must be applied while the MO level still holds the mid SRAM.

**bank_issue_fault2.** An event for SRAM 0 arrives during init and takes
queue word 0. In the next cycle its list reads the word and frees it, and
an event for SRAM 1 that arrives in the same cycle takes word 0, so that
the head register of list 0 would load the event for SRAM 1 and the first
event is lost. The invariant fails in that cycle. In the testbench, events
for two SRAMs arrive back to back while one queue word is free, and every
event is applied once to its own ODU.

**bank_issue_fault3.** A BIP-8 event stores a count of 2 in SRAM 1 before
its level. The lane reads the word in the second level, and a backward
read follows three cycles later and returns the count. The lane's result
reaches the port in the consume cycle, so it neither absorbed the count
nor waited in its entry. The consume writes the word without the count,
and the result, which still holds it, drains next and stores it again for
the next response to return. Section 5.5 of the specification does not
say which rule covers this result (decision D20). The testbench run makes
backward requests three cycles after the lane's or an event's read of the
same ODU, and the counts returned over the run equal the counts added.

**apb_handshake_fault1.** The core applies access 1 and raises the
acknowledge, and a core reset falls before the APB side samples it. The
core leaves reset armed, sees the request still high during init and
captures access 1 again (finding L3). In the testbench, ``rst_n`` falls in
the core cycles after an indirect write of a provisioning word lands. After
init the word reads zero, and the access ended with NOT_READY or its own
result.

**apb_handshake_fault2.** A core reset falls while the APB side waits. The
APB side sees ``core_ready`` fall but keeps waiting, and the core ignores
the request, which stays high. The testbench run resets the core during a
long indirect access. The access ends with NOT_READY a few APB cycles after
``core_ready`` falls, and an access after init completes.

**apb_handshake_fault3.** The core captures access 1 and waits for its
grant. An APB reset clears the APB side, whose synchronized core-busy
resets to idle, and the next ``IND_CMD`` raises the request while the core
is still busy. The acknowledge of access 1 would answer it (finding L3). In
the testbench an event burst on the same word holds an indirect write back,
``apb_presetn`` falls, and an indirect read starts in the first cycle after
the reset. The read ends with NOT_READY or its own data, and the write is
applied once.

**apb_handshake_fault4.** With no check of ``core_ready`` when raising, a
request raised during init is sampled after init and served, so it ends OK.
This is the check added for finding R3. In the testbench an ``IND_CMD`` written during init ends at
once with NOT_READY.

**apb_handshake_fault5.** A core reset leaves the core ignoring a request
that is still high. An APB reset drops the request, and the next request
rises before the core has sampled the low, so the core sees one long high
and ignores it. At the specified clocks this is excluded by timing, so no
testbench run reaches it. The timing requirement of D6 goes into the
specification and the constraints of the request crossing.

8. Command credit proof
=======================

8.1 Property
------------

A lane holds 8 command credits, one for each entry of its command FIFO
(section 5.9 of the specification). The proof shows that ``push_valid`` of
the lane implies ``push_ready`` of its ``cmd_port`` in every cycle from the
first reset on, reset cycles included. The mutant of the sign-off's
mutant check that ties ``push_ready`` of ``g_lane[1].u_cmd_port`` high
therefore changes no push, and because ``push_ready`` is otherwise left
unconnected, it changes nothing at the ports of odu_cae. The mutant check
draws its mutants in its own flattened top, so it still lists this mutant
as a survivor.

8.2 Level
---------

The wrapper ``formal/credit_check.sv`` holds ``sweep_sequencer``,
``sweep_lane`` and ``cmd_port``, read unchanged from ``rtl/`` and connected
as in ``odu_cae`` on one clock and one reset. Every other input is free.
The inputs are listed in the following table.

================================== ===========================================
Input                              In the proof
================================== ===========================================
``reset``                          high in the first cycle, free after it
``init_active``                    free
``level_done`` of the other lane   free
Bank grants and read words         free in every cycle
ECC flags and slots                free in every cycle
HO words and parent results        free
``cmd_ready``                      free
Results into the sequencer         low, since the lane reads free parent
                                   results
================================== ===========================================

The lane and the FIFO alone do not hold the property. A bounded check of
the two with ``level`` and ``level_start`` free found a push into the full
FIFO at step 15. The level turned to MO while the lane stood on an odd
position, where an ODU reads its state word without taking a credit. That
run is not kept as a target. The sequencer changes the level only while
the lane is done, which is the least context that holds.

8.3 Proof
---------

The property is proved by k-induction at a depth of 4 with SymbiYosys 0.68,
Yosys 0.69 with its slang front end, and Yices 2.7.0. Plain induction on
the property fails at a depth of 20, because it can start from a state
that reset never reaches, such as a FIFO count of 15 with credits left,
which runs into a refused push only after more than 20 cycles. The proof therefore asserts four lemmas,
listed in the following table, which are proved together with the property.
No assumption other than the first reset is made.

======================= ======================================================
Lemma                   Statement
======================= ======================================================
``credits_held``        ``credits`` plus the credits held equals 8. An ODU
                        holds a credit as a state-word tag in the read
                        pipeline, as an MO ODU whose map word has been read
                        while the lane stands on its state word, in the
                        fetch stage, as a waiting push, and as an entry of
                        the FIFO.
``idle_between_levels`` ``level_done`` of the lane is high while the
                        sequencer is not running or ``level_start`` is high
``even_when_idle``      ``position`` is even while the lane is not issuing
``no_tags_in_ho``       no read tag is in flight in the HO level
======================= ======================================================

With the credit lemma alone, induction still fails at a depth of 20, on
states in which the sequencer starts a level while the lane is busy. With
all four lemmas a depth of 2 suffices. Three cover statements show that the
proof is not vacuous, each reached from reset with ``cmd_ready`` low. The
results are given in the following table, from ``make -C formal credits``
with 2 pinned threads.

============================= ============================== ========= ======
Task                          Result                         Depth or  Time
                                                             step
============================= ============================== ========= ======
lane0                         proved by k-induction          4         3 s
lane1                         proved by k-induction          4         4 s
reach, ``out_of_credits``     lane waits with no credit      19        37 s
reach, ``last_entry_pushed``  push into the eighth entry     23
reach, ``entries_full``       all 8 entries in use           24
============================= ============================== ========= ======

8.4 Omissions
-------------

The proof covers one lane and its FIFO. The other lane, the bank ports,
the scheduler and the HO state are replaced by free inputs, so the proof
holds for any behaviour of them but says nothing about them. The
commands' contents and order are not checked, which is the work of the unit
testbench of the command FIFO. The proof is on the RTL, and the netlists
are left to the equivalence check. Cycles before the first reset are not
covered.

8.5 Fault version
-----------------

``tests/cases/credit_fault.py`` writes a copy of ``sweep_lane.sv`` whose
lane holds 9 credits after reset, and ``make -C formal credits-fault``
passes only if the property fails on it with a counterexample. The credit
lemma fails at once, and the run goes on until the property fails at step
25. The lane pushes a command for each of its 8 HO ODUs with ``cmd_ready``
low. Two of them move into the output stage and return their credits, so
three credits are left for the MO level. The first two MO commands fill
the entries, and the third is offered while all 8 are in use. The trace is kept
in ``tests/cases/credits_fault.trace``, one line per cycle with the inputs
and registers that changed. No testbench run of the top can reach this
with the design as it is.

9. Handshake mutant proof
=========================

9.1 Property
------------

Survivors C and K of the mutant check (odu_cae Mutant Check on Seeded
Draws, section 3) lie in the indirect access handshake. Survivor C loads
``answer_result`` of ``apb_bridge`` in every cycle instead of at the
acknowledge. Survivor K sets ``armed`` of ``indirect_access`` in IDLE
whenever ``core_ready`` is high, so that the core would take a request
that stayed high through its reset and init. Only the unit testbench of
the two sides catches them (odu_cae Top-Level Testbench, section 8).

For each survivor, a miter holds the two sides of the handshake and a copy
with the survivor in it. The proof shows that both give the same value on
every output at every solver step, from power-up on. Survivor C holds with
the APB pins free. Survivor K holds while the APB master keeps to APB3 as
section 5.1 of the interface document gives it. Whether it can show with
the pins free is undecided (section 9.5).

9.2 Level
---------

The wrapper ``formal/handshake_pair.sv`` holds ``apb_slave``, which
contains ``apb_bridge`` and its synchronizer of the core's status,
``init_engine`` and ``indirect_access`` with its request synchronizer. All
are read unchanged from ``rtl/`` and connected as in ``odu_cae``. The miter
``formal/handshake_miter.sv`` holds the wrapper twice. The second copy is
made by ``make`` from the RTL copy that ``tests/cases/mutant_faults.py``
writes for the survivor, the same copy that the unit testbench fails on,
with its modules renamed so that both copies can be read into one design.

In ``odu_cae`` the signals of the handshake (the request and its held
words, the acknowledge, core-busy, ``core_ready``, ``ind_rdata`` and
``ind_result``) run only between ``apb_slave`` and ``indirect_access``.
``apb_prdata`` and ``apb_pslverr`` drive ports directly, and ``apb_pready``
is the inverted APB reset. The outputs of the core side go to the bank
ports, the HO state and the counter bank, and ``init_active`` comes from
``init_engine``, which sees only the core reset. The wrapper's outputs are
therefore every path by which a change in the two sides can reach a port.
Because every other input is free, equal outputs of the two copies give
equal ports for any behaviour of the rest of ``odu_cae``.

The wrapper holds ``apb_slave`` and not ``apb_bridge`` alone, so that the
slave's refusal of a write of ``IND_CMD`` while busy is part of the proof.
On the RTL of commit ``4c5f500``, ``apb_bridge`` alone with its ``start``
free showed survivor K. A free ``start`` raised a new request in the APB
cycle after a one-cycle APB reset, while the core still worked on the
request that the reset dropped, and a bounded run of the bridge-level
miter found the difference at step 25. ``apb_slave`` refuses that write
with ``apb_pslverr``, since in its setup cycle the access was still busy.
In the present RTL the APB side's copies of the acknowledge and core-busy
reset to one (specification, section 5.7), so a ``start`` after an APB
reset raises no request until the core is seen idle. The bridge-level run
is not kept as a target and has not been run on the present RTL.

The inputs of the wrapper are listed in the following table.

======================================= ======================================
Input                                   In the proof
======================================= ======================================
``clk``                                 turns at every solver step
``apb_pclk``                            rises after 4 or 5 rises of ``clk``,
                                        which covers 1.140 ns against 5.0 ns
                                        at any phase; the first period may be
                                        shorter
Core reset, after its synchronizer      high until the second rise of
                                        ``apb_pclk``, free after it
APB reset, after its synchronizer       high until the third rise of
                                        ``apb_pclk``, free after it
APB pins                                free for C; for K an access cycle
                                        with the same address, direction and
                                        data follows each setup cycle and is
                                        held while ``apb_pready`` is low
``scan_en``                             low, as in function mode
Bank grants, read words and ECC flags   free in every step
HO words, ``ho_busy``, HO event writes  free in every step
Counter value                           free in every step
======================================= ======================================

Both copies power up in the same state, which is otherwise free. Each step
of the solver is half a period of ``clk``. ``formal/clock_ratio.v``, in
plain Verilog because only the Yosys reader gives a global clock, counts
the rises of ``clk`` in each period of ``apb_pclk``. The resets are the
outputs of the synchronizers, free in every cycle after the first, which
covers ``scan_mode`` passing the reset pins directly.

9.3 Proof
---------

Both survivors are proved by k-induction at a depth of 24 steps, 12 cycles
of ``clk``, with SymbiYosys 0.68, Yosys 0.69 with its slang front end in
multiclock mode, and Yices 2.7.0. With the register match alone, induction
fails at that depth for both survivors, on states that reset never
reaches. The proof therefore asserts the lemmas listed in the following
table, which are proved together with the property. They are stated for
the original copy and hold for the mutated copy through the register
match. The lemmas of the handshake and of init hold from the third rise of
``apb_pclk`` on, and the reset lemmas before it.

========================== ===================================================
Lemma                      Statement
========================== ===================================================
``registers_match``        every register of the two copies is equal, but
                           ``answer_result`` under survivor C
``answer_match`` (K)       ``answer_result`` is equal as well
``reset_apb_side``,        while the first resets are held, the APB side is
``reset_core_side``,       idle, the core is in IDLE within 12 cycles of init,
``reset_core_sync``,       and from the second rise of ``apb_pclk`` the
``reset_apb_sync``         request synchronizer holds zero and the first
                           stage of the APB side's copies holds one
                           (acknowledge and core-busy) and zero
                           (``core_ready``)
``acknowledge_in_respond`` the acknowledge is high exactly in RESPOND
``busy_outside_idle``      core-busy is high exactly outside IDLE
``capture_unseen``         a busy core that the APB side has not yet sampled
                           as busy took its request 3 or more rises of
                           ``clk`` after the last rise of ``apb_pclk``
``ready_no_pulse``         the APB side never samples ``core_ready`` low once
                           between two highs
``ready_while_busy``       a busy core is ready, and both stages on the APB
                           side have seen it ready
``request_while_busy``     the request is high only while the APB side is busy
``request_fresh``,         the request synchronizer lags the request only
``request_moving``         until the first rise of ``clk`` after a rise of
                           ``apb_pclk``, and its two stages differ only until
                           the second
``capture_due``            an armed and ready core in IDLE sees the request
                           high only 2 rises of ``clk`` after it rose, and
                           takes it at the next rise
``waiting_falls``,         while the APB side waits for the acknowledge to
``waiting_unarmed``        fall, the request synchronizer only falls, and an
                           armed core in IDLE sees it low in both stages
``idle_in_init``,          during init the core is in IDLE and not ready, and
``address_rests``          ``init_address`` is 0 outside init
``ready_low_first`` to     during init the APB side sees ``core_ready`` low,
``armed_in_init``          drops the request, and the core sees it low and
                           arms, each within a number of rises of ``clk``
                           set by 5 rises for each period of ``apb_pclk``
``armed_after_init``       in the cycle after init both sides are idle, both
                           synchronizers are low and the core is armed
``unarmed_idle`` (K)       a ready core in IDLE that is not armed sees the
                           request low in both stages
``answer_loaded`` (C)      while the APB side waits, the copies'
                           ``answer_result`` differs only while the
                           acknowledge is still seen
``answer_held`` (C)        while the acknowledge is still seen, the core is
                           not executing and both copies' ``answer_result``
                           equal ``ind_result``
========================== ===================================================

The lemma ``unarmed_idle`` is the reason survivor K changes nothing: the
mutated line differs from the original only in that state. Survivor C
changes ``answer_result`` in most cycles, but the APB side reads it only
after the acknowledge has fallen, and by then the copies agree.

The results are given in the following table, from ``make -C formal
handshake-miter``, ``handshake-miter-free`` and ``handshake-miter-fault``.
The rows of the two proofs and the fault version come from runs on 4
pinned threads at the same time, on the RTL before the APB side's status
copies took their reset. ``handshake-miter`` proved both survivors again
on the present RTL (commit ``151105a``), the armed task in 4 min 20 s on
2 threads, beside the layout runs of the release.

=================== ============= ========================== ======== ========
Task                APB pins      Result                     Depth or Time
                                                             step
=================== ============= ========================== ======== ========
answer (C)          free          proved by k-induction      24       197 s
armed (K)           APB3          proved by k-induction      24       157 s
armed_free (K)      free          no difference found        34       1,800 s
fault               APB3          ``apb_prdata`` differs     9        57 s
=================== ============= ========================== ======== ========

The base case takes almost all of each proof's time, and the induction step
took 9 s for C and 13 s for K. The row of ``armed_free`` comes from a run
of its own on the RTL of commit ``c7f35ab`` (section 9.5), whose search
reached step 34 without a difference before the limit of 1,800 s stopped
it.

9.4 Omissions
-------------

The proof covers the two sides of the handshake, and the bank ports, the HO
state and the counter bank are replaced by free inputs. Only the ratio of
4 to 5 rises of ``clk`` in a period of ``apb_pclk`` is checked. The two
copies start in the same state, so power-up states that differ between the
copies are not covered. The proof is on the RTL, and the netlists are left
to the equivalence check. No cover statement is reached from reset, since
every access waits for 256 cycles of init. The fault version shows
instead that the same miter, clocks and assumptions let an observable
mutant fail.

``scan_en`` is held low. In shift mode it holds the result gate of
``indirect_access`` open, so ``ind_result`` changes while the APB side
waits for the acknowledge to fall, and survivor C then loads another
result. This is a reading of the RTL that was not run. Function mode holds
``scan_en`` low (section 4.1 of the specification), and the scan chains
exist only in the netlist.

9.5 Survivor K with free APB pins
---------------------------------

``make -C formal handshake-miter-free`` runs the miter of survivor K from a
state that reset reaches, with init done and both sides idle, and with the
APB pins free. It passes only if the outputs of the two copies differ. A
run on the RTL of commit ``c7f35ab``, on 4 threads, found no difference up
to step 34 within the limit of 1,800 s, so the target fails, and whether
survivor K can show with free APB pins is undecided.

The trace kept in ``tests/cases/handshake_free.trace`` is the
counterexample found on the RTL of commit ``4c5f500``, where the outputs
differed at step 25. It gives one line per step with the inputs and
registers that changed. Its events are listed in the following table.

==== ========================================================================
Step Event
==== ========================================================================
2    a write of ``IND_CMD`` is taken at a rise of ``apb_pclk``, and the
     request rises
7    the core takes the request, a bank read, and goes to EXECUTE
9    the next rise of ``apb_pclk`` takes a one-cycle APB reset, which drops
     the request and busy. The pins show an access cycle that reads
     ``IND_CMD``, so ``apb_pslverr`` stays low
15   the bank grants the read, and the core waits for the data
17   the next rise takes a write of ``IND_CMD`` with no setup cycle of its
     own. The second stage of the APB side's synchronizer still holds
     core-busy as sampled at step 2, before the core took the request, so
     the request rises again while the core is busy
21   the core ends the read while it still sees the low of the request
     between steps 9 and 17, and goes to IDLE unarmed with the new request
     on its way
23   the original waits for a low of the request, and the mutated copy arms
25   the mutated copy loads the held words of the request, and
     ``port_decoded`` differs. The solver also put a core reset in this
     cycle, which the held words do not take
==== ========================================================================

An APB master that keeps to APB3 cannot make this write. Its setup cycle
would end at step 9, where busy is still high before the reset, so
``apb_pslverr`` is set and the write is refused. Step 17 needs the second
stage of the APB side's synchronizer to hold core-busy as sampled before
the one-cycle APB reset. The copies of the acknowledge and core-busy
reset to one in both stages (specification, section 5.7), so the present
RTL cannot take that step. Survivor K can show at the ports of
``odu_cae`` only to a master that breaks APB3.

9.6 Fault version
-----------------

``tests/cases/mutant_faults.py`` writes, as ``read_data_always``, a copy
of the RTL whose APB side loads ``read_data`` from the core in every cycle,
the same change as survivor C on the read data. ``make -C formal
handshake-miter-fault`` runs its miter from the idle state with the APB
master of survivor K and passes only if ``apb_prdata`` differs. It does at
step 9. The APB side has loaded the core's read data left from power-up,
and ``apb_prdata``, which follows the address in every cycle, shows it
while the pins address ``IND_RDATA1``. The trace is kept in
``tests/cases/handshake_fault.trace``. A run of the unit testbench on the
same copy, through the fault macro of ``scripts/checks.mk``, failed with
``read data fedcba9876543210, expected 0123456789abcdef as held at the
acknowledge``.

10. Running
===========

The targets of ``formal/Makefile`` are listed in the following table.

======================================== =====================================
Command                                  Action
======================================== =====================================
``make -C formal``                       checks the four models, the credit
                                         proof and the handshake proof, which
                                         must pass
``make -C formal faults``                checks the 18 fault versions and the
                                         fault versions of both proofs, which
                                         must fail
``make -C formal credits``               proves the credit property for both
                                         lanes
``make -C formal credits-fault``         checks the credit fault version
``make -C formal handshake-miter``       proves that survivors C and K change
                                         no output of the handshake
``make -C formal handshake-miter-fault`` checks the handshake fault version
``make -C formal handshake-miter-free``  searches for survivor K with free
                                         APB pins and passes only if the
                                         outputs differ (it fails on the
                                         present RTL, section 9.5)
``make -C formal cases``                 rewrites the traces in
                                         ``tests/cases``, and stops at
                                         ``handshake-miter-free`` on the
                                         present RTL
``make -C formal install``               installs Rumur from the Debian
                                         archive
======================================== =====================================

``THREADS`` (4) sets the threads of the models, pinned to ``CPUS`` (0 to
``THREADS`` - 1). Fault versions run on one thread, so that the search is
breadth first and each trace is the shortest. A run longer than ``LIMIT``
(300 s) fails. Generated C, checkers, logs and traces go to
``build/formal``. ``make model`` at the top, which runs ``make -C formal``
and the fault versions, took 7 min 46 s in the run that added the issue
model. The credit proof runs its tasks as up to ``THREADS`` solver
processes, and ``credits`` and ``credits-fault`` together took 65 s on 2
threads. The handshake targets run their tasks as one solver process each
(two for a proof), stop after ``HANDSHAKE_LIMIT`` (1,800 s), and write to
``handshake_*`` in the build folder. ``handshake-miter`` took 3 min 17 s on 4
threads.
