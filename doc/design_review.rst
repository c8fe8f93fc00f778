..
   --------------------------------------------------------------------------
   design_review.rst : design review findings, fixes and coverage
   --------------------------------------------------------------------------

==============================================
odu_cae Design Review
==============================================

1. Method
=========

The architecture plan of odu_cae was reviewed before design work began,
with the requirements and the plan as the only input. Concrete cases were worked through the plan step by step, in
three kinds: ordinary operation (O), limits, errors and mode changes (L),
and budgets (B). The budgets were recomputed, and a finding was kept only
where its failing case could be shown. A second review of the same plan,
made in the same way, added six cases (R1 to R6).

The plan was fixed for each finding, and no requirement was eased. The
fixes are now rules of the specification. Each finding is covered by a
testbench run, selected by ``+test=NAME``, or by a flow or sign-off run.

2. Findings
===========

The findings are listed in the following table. The sections named in it
are those of the specification.

====== ========================================== ======== ========================================== ====================
ID     Failing case                               Severity Fix or reason for none                     Covered by
====== ========================================== ======== ========================================== ====================
O1     The lane reads a state word and an event   high     Each word that the lane reads is held      races; bank pipeline
       read-modify-write takes the same word in a          until its write-back leaves the buffer or  model
       free bank cycle before the lane writes              no change is found, and events and
       back. The lane then stores its old copy             indirect writes wait for a held word. HO
       over the event, so a defect change is               flops are written field by field (section
       lost, or in the other order an action is            5.5).
       lost and sent again.
O2/B4  With every word written back each bank is  high     Sweep reads outrank write-backs, which     worst
       fully used. A backward read that displaces          wait in a 4-entry buffer per bank port and
       a lane read was followed by a write-back            drain into free cycles. The lane stalls
       that outranked the next lane read, so each          only on a full buffer, so a backward read
       backward read cost two cycles and a legal           costs it at most one cycle (sections 5.5
       burst of 128 stretched the sweep to about           and 5.6).
       1,150 to 1,250 cycles.
O3     The barrier after each level makes the     medium   The bound is derived per sweep, and each   backpressure
       sweep the sum of the slower lane per                command port may hold ready low at most 64
       level, so the spare cycles are shared.              cycles a frame, which the budget carries
       Command backpressure on cmd0 in the MO              as 128 cycles (section 5.6).
       level and on cmd1 with backward reads in
       the LO level gave 1,064 cycles.
O4/L1b Init clears every word, so a zero parent   medium   An in-service bit in each provisioning     hierarchy
       reference made each unused ODU a child of           word, map word and HO provisioning is
       HO 0. A failure of line 0 then caused AIS           clear after init. An ODU out of service is
       commands and write-backs for 760 unused             skipped, pushes no command and passes no
       ODUs.                                               fail (section 5.3).
O5     Events of one ODU on two ports can leave   medium   Each intake port serves three fixed lines, races
       the merge out of order, for example a set           so all events of one ODU use one port. The
       queued behind older entries on one port             order across ports is free and is stated
       and the clear taken at once from an idle            in the interface document.
       port, so the defect stays set.
L1a    After a core reset alone the multiplexers  high     Init sets the last action to unknown (7),  reset_core
       still insert AIS while the engine records           so the first sweep after an ODU is put in
       no action. When the defect clears no                service pushes a command. The recovery
       command is sent, and AIS stays on good              order is in section 4.2 and in the
       traffic.                                            integration notes.
L1c    The kit models of two macro types OR each  high     The project writes plain-write models of   reset_core in
       write into the old word and drive X while           all four macro types and uses them in the  four-state
       not enabled. Cleared words keep X in                testbench, the four-state simulation and   simulation
       four-state simulation, and X reaches                sign-off (section 6).
       ``cmdN_valid``.
L2     A double error in a state word was given a high     An uncorrectable word is not written back. ecc
       fresh code by the next event or                     The event is dropped, the sweep keeps the
       write-back, which turned a detected error           last action and pushes nothing, the
       into a silent false AIS. In a provisioning          backward port answers with an error and an
       word it could force LCK in every frame.             indirect read returns UNCORRECTABLE.
                                                           Counters and ``ECC_FIRST`` record it, and
                                                           only init or a full-word indirect write
                                                           replaces it.
L3     An APB reset alone during a slow indirect  high     The access crosses by a four-phase         reset_core,
       write let the old acknowledge answer the            handshake on levels. The core captures the reset_apb; handshake
       next read with stale data, and the write            access at the synchronized request rise,   model
       could land at the new address. A core               completes it once, acknowledges only while
       reset alone after a read missed the short           the request is high and after its own
       acknowledge and replayed the access after           reset waits to see the request low. The
       init, so a write was applied twice.                 APB side never waits on the core (section
                                                           5.7).
L4     References were not range-checked. A       medium   References follow the validity rule of     invalid
       backward request for MO 200 read the map            section 3.1. Invalid events are dropped
       word of MO 72, an HO index of 20 read X,            and counted, invalid backward requests get
       and an LO ODU with parent MO 200 carried X          an error without an SRAM read, invalid
       into SSF and ``cmd0_valid``.                        parents are refused on indirect writes and
                                                           lookups are range-checked.
L5     ``rst_n`` falling just after an edge       medium   Ready and valid outputs are gated after    reset_core
       during an intake transfer let the source            their registers by the synchronized reset
       retire an event that the FIFO then                  (made fully synchronous by R2). Requests
       cleared, so the port took a transfer in             in reset get no response and those in init
       reset. Backward requests in init lost the           get an error at the usual time (section
       SRAM to init.                                       4.2).
B1     The planned backward pipeline had six      high     Five stages, with decode and select at the every bench run,
       register stages, so the response came 6             bank port feeding the response register at overrun; frozen
       cycles after the request instead of 5.              the north edge directly (section 5.4).     sign-off setup slack
B2     The ECO costs a path about 18 ps when an   high     The frozen design is repaired to 25 ps of  frozen sign-off
       SLVT flop becomes LVT and about 7 ps of             setup slack at SS, and flops are LVT       setup slack; ECO run
       added wire capacitance on a long route. A           unless repair needs SLVT. Banning the
       frozen design closed with 0 to 20 ps of             cells of the update from the start was not
       slack then fails, and a lower SLVT count            taken, because the frozen design closes on
       does not help.                                      the installed kit and the ECO takes the
                                                           update.
B3     The grid had straps on M5, M6, M8 and M9   medium   M7 straps join M6 to M8, taking about 6%   sign-off grid and ir
       but none on M7, so the M8 and M9 mesh and           of the M7 tracks, at the via pitches of
       the supply pins on M9 did not reach the             the kit.
       lower grid.
B5     Counting 53% on the first netlist, before  medium   53% is counted on the scan-mapped cells,   floorplan target
       the scan flop swap and the taps, started            the taps and the macros. The FIFO depth is script
       placement near 56% (near 59.5% at a FIFO            set at the first synthesis and the middle
       depth of 16), and the middle band was               band sized for it, and the outline is
       about 61% full before the clock tree and            frozen with the RTL. The depth may step
                                                           down inside 4 to 16 at the fixed outline
                                                           when the floorplan target needs it (D4).
       repair.
R1     Monitors resending defects keep events     high     An event or indirect write waits while its races
       just ahead of a lane, so the lane finds             word is one of the next 8 words that the
       each word held by an event and waits. Each          owning lane reads, so the lane does not
       bank then serves four accesses in four              wait for it (section 5.5).
       cycles, the lane runs at half speed and
       the sweep takes about 1,184 cycles.
R2     Resets were asserted asynchronously into   high     Each reset synchronizer synchronizes the   reset_core,
       registers with synchronous resets. An APB           assertion as well as the release, and the  reset_apb
       reset near an edge could leave the request          port handshakes are gated by the
       set and part of the address and data                synchronized reset (section 4.2).
       cleared, so the core wrote a wrong word
       with a valid code, and a core reset near
       an edge could change ``intakeN_ready`` and
       ``cmdN_valid`` inside the setup window of
       the neighbours.
R3     An indirect access started during a core   high     The APB side raises a request only when    reset_core;
       reset raised the request, since                     the synchronized core-ready is high and    handshake model
       acknowledge and busy were low. The core             otherwise ends the access at once with
       left reset with the request high and                NOT_READY. Core-ready is low through reset
       ignored it, the APB side waited for an              and init (section 5.7).
       acknowledge or a fall of core-ready, which
       was already low, and all later accesses
       hung until an APB reset.
R4     After a core reset, an ODU put in service  high     Recovery follows the order of section 4.2. reset_core
       before the monitors resend its defects is           The monitors resend all defects first,
       found healthy by its first sweep, and the           which are stored for ODUs out of service
       command for no action removes AIS from a            too, and software then puts parents in
       failed signal. A child put in service               service before their children.
       before its failed parent does the same,
       because a parent out of service passes no
       fail.
R5     No rule said when a BEI count is consumed. medium   A BIP-8 count adds to the stored count,    bei; races; BEI count
       An event delayed in the queue past the              saturating at 15, and each response        model
       read of its frame loses its count, and              without an error removes what it returned
       with monitors that report only errored              by a consume that is ordered with every
       frames a count stays stored and is sent in          event on the word. Requests that break the
       every later frame.                                  spacing rules are counted (sections 3.2,
                                                           5.4 and 5.5).
R6     An APB reset released just before a write  medium   ``apb_pready`` is held low while the APB   reset_apb
       starts lets the write complete at the               domain is in reset, so an early transfer
       second edge while the registers still see           waits and then completes normally
       the reset. The write is dropped while the           (sections 4.2 and 5.7).
       master sees ``apb_pready`` high and no
       error.
====== ========================================== ======== ========================================== ====================

3. Findings of the Layout and the ECO
=====================================

Later work on the layout, the sign-off and the kit update found the
cases in the following table. They change no architecture, and each was
fixed at its cause or is listed with its reason.

====== ========================================== ======== ========================================== ======================
ID     Failing case                               Severity Fix or reason for none                     Covered by
====== ========================================== ======== ========================================== ======================
F1     Hold repair added 11,117 buffers, 28% of   medium   The chains are cut again from whole leaf   make hold-report;
       the synthesized cells. 6,595 sat on scan            groups once the tree stands, each SRAM is  runs/hold_buffers.rst
       links stitched before the tree across two           clocked one buffer ahead of its leaf, and
       leaf buffers, and about 3,700 at SRAM               the SRAM hold uncertainty in repair is the
       inputs, where repair assumed a 50 ps loss           measured loss (26 ps in place of 58).
       from estimate to extraction that the                3,613 buffers remain, 802 of them in the
       extracted figures did not show.                     intake FIFOs between two clock-gate
                                                           subtrees.
F2     The drc check reports rule M4.S.2 at       low      Every marker lies between two shapes of    check-sram-spacing;
       fakeram pins, where the kit's abstract              one SRAM abstract, and no routed shape     runs/drc_m4s2.rst
       puts an M4 pin 24 nm from its own M4                enters a gap. The row in the pending list
       supply bar against 40 nm.                           starts with 'tool:', and an own check
                                                           holds the routed M4 against every
                                                           abstract's M4 at 40 nm over the die.
F3     The locked limits planned 96,000 cells,    low      The limits now plan 40,000 cells, the      size check
       twice the first estimate of 48,000, which           synthesized count of that time at the
       sizing then put at about 39,400.                    largest accepted FIFO depth.
F4     A mutant of the command FIFO (push ready   low      None needed in the design. A proof by      make -C formal
       stuck high) survives, because no port can           induction shows that the lane's 8 credits  credits; cmd_port unit
       show it.                                            never let it push into a full FIFO, and a  bench
                                                           unit bench catches the mutant at the FIFO.
F5     The kit update moves the clock gates from  medium   The frozen design keeps setup slack for    ECO sign-off
       SLVT to LVT, whose enable asks about 86 ps          the swap, and the ECO repairs setup at SS
       of setup, and adds 10% of wire                      with the updated kit before routing.
       capacitance, so setup at SS falls by some
       30 ps in the ECO.
F6     In the ECO the router's hold repair pads   low      The ECO repairs hold only where an end     ECO run record
       every end that meets hold by less than its          misses its margin.
       own coupling allowance, 925 buffers on a
       layout with no hold miss.
F7     The router's timing models leave the 5%    medium   The integration notes tell the chip to     make views;
       derate off clock-to-output arcs, so an              derate the model's output arcs by 5%.      Integration Notes
       earliest output comes out late and hides
       hold at the chip.
F8     Synthesis built the scan bypass of a reset high     The bypass is built from kit cells (two    crossings; slack
       synchronizer as an OA222 with a consensus           inverters and an AO22) in the synchronizer
       term on the reset pin. No case analysis on          wrapper and kept through synthesis, so
       scan_mode closes that term, so in func              case analysis closes the reset pin in func
       mode sign-off timed rst_n to bwd_rsp_valid          mode.
       (-18 ps) and found rst_n reaching 2,102
       core registers as unlisted crossings.
====== ========================================== ======== ========================================== ======================

4. Review of the BEI Consume
============================

The consume of BEI counts by backward reads changed the bank ports'
arbitration, so it was reviewed in the same way, apart from its design,
with the requirements, the plan and the specification as the only input.
The findings are listed in the following table.

====== ========================================== ======== ========================================== ======================
ID     Failing case                               Severity Fix or reason for none                     Covered by
====== ========================================== ======== ========================================== ======================
B6     With 128 backward requests on one state    high     At most 64 of the 128 requests in any      review arithmetic;
       bank, their consumes, every word written            1,024 cycles go to one SRAM (sections 5.4  worst (64 a bank);
       back and events at W/8 to the same bank,            and 5.6), which leaves a bank 928 accesses hold (the intake rule
       the bank needs about 1,056 accesses in              and the free cycles that the events need.  aimed at one bank for
       1,024 cycles. Events then fall behind by            Section 5.1 now derives the intake rule    six frames)
       about 32 a frame, and intakeN_ready falls           from the longest hold (section 6).
       within the rates of section 5.1.
B7     The worst run never loaded the binding     medium   With the rule of B6 the binding case is 64 worst
       case of the sweep budget: its bursts put            reads and consumes on each of a lane's two
       64 reads on each bank.                              banks, which the worst run's rule-abiding
                                                           bursts load (855 cycles).
R7     Section 5.5 named only reads within two    medium   Every entry that holds the word when the   BEI count model; races
       cycles of a backward read and entries               backward read is granted is frozen until
       whose result already waits, so an event             the consume, as the RTL and the model
       read 3 to 5 cycles before it, built as              already do; the 5-cycle read-to-result
       written, loses the event or returns a               latency is stated (section 5.5).
       count twice.
R8     A request that breaks the SRAM spacing     medium   Fixed in release 1.1. A request that       bei (a breaking
       rule can drop the consume of the ODU of             breaks a rule reads nothing, makes no      request 3 cycles
       that SRAM requested 3 cycles before, whose          consume and is answered with bwd_rsp_err,  after a rule-abiding
       own request broke no rule.                          so it changes no other response or         one, chains, repeats,
                                                           consume (section 5.4). The bench's         HO), with every
                                                           allowance after a conflict is removed.     response checked
R9     The interface document bounded saturation  low      The bound is restated per ODU and level as bei (saturation phase)
       by a sum that has no meaning at the pins.           the counts accepted and not returned plus
                                                           those of the last response.
R10    Two requests for one HO ODU within 8       low      The ordering table now says that they are  bei
       cycles are counted in BACKWARD_CONFLICTS,           counted and that no count is returned
       while the ordering table described them as          twice.
       a normal case.
R11    A late event and a missed read can push a  low      Fixed in release 1.1. A response returns   bei (counts above 8
       level past 15 at legal rates, and a                 at most 8 a level and removes exactly      carried over frames
       response can return 9 to 15, which one              that, and the rest stays stored for later  on HO, MO and LO
       G.709 BEI field does not carry.                     frames (sections 3.2 and 5.4).             ODUs)
====== ========================================== ======== ========================================== ======================

5. Review of the Intake FIFO Depth
==================================

The intake FIFO depth was lowered from 16 to 12 after the RTL freeze, to
hold the starting utilization at 53% in the frozen outline. The change was
reviewed in the same way, with the requirements, the plan, the
specification and the sizing record as the only input. The findings are
listed in the following table.

====== ========================================== ======== ========================================== ======================
ID     Failing case                               Severity Fix or reason for none                     Covered by
====== ========================================== ======== ========================================== ======================
D1     With every word written back, state bank   high     Fixed in release 1.1. Events issue in      hold (six frames, no
       0 is held for about 640 cycles by the               order per SRAM from seven lists, and the   ready low, largest
       sweep, 64 backward reads and their                  intake rule is derived from the longest    wait 623 cycles);
       consumes. Ports 1 to 3 fill the 69 places           hold with no condition on the engine's     bench-old-scheduler
       behind the FIFOs by cycle 464, and port 0           own waits (sections 5.1 and 5.2, and       -fails (ready low on
       then lowers ``intake0_ready`` near cycle            section 6 below).                          release 1.0); bank
       554, inside the rule of section 5.1. An MO                                                     issue model
       event at the head when the MO level starts
       and LO events behind it give the same with
       no backward reads (about 720 cycles).
D2     The waits of D1 repeated every frame (MO   high     Fixed in release 1.1 with D1. Every        hold (the worst case
       level, then LO level, with the backward             accepted event is applied within 1,536     repeated for six
       rate on those SRAMs) leave the scheduler            cycles in every frame (section 5.2).       frames)
       about 30 events a frame, so an accepted
       event waits about 4,000 cycles against
       the 2,048 of section 5.2.
D3     The testbench kept a depth of 16, and its  low      The bench takes the depth of 12, and the   bei (full allowance);
       delayed-event phase sent 16 events back to          burst allowance of the rule is loaded in   bench-intake-fails
       back on one port, outside the rule at               a run.
       depth 12. No run used the + depth part of
       the rule.
D4     The records still gave the depth-16        medium   The whole sign-off of both levels was run  closure sign-off
       figures, and no bench, sign-off or ECO run          again on the new RTL and recorded in       (runs/closure_signoff
       at depth 12 existed.                                runs/, with a new ECO change list.         .rst)
D5     The design review still said that the      low      B5 and F3 are restated.                    none needed
       depth is frozen with the outline, and F3
       gave a reason that no longer holds.
D6     The documents did not say from when the    low      Section 5.1 now counts the windows from    none needed
       rate rule's windows count, nor when the             the last core reset and restores the
       guarantee holds again after a burst                 guarantee once the events accepted until
       outside the rule.                                   then are applied.
====== ========================================== ======== ========================================== ======================

Cases worked that passed: a wait of the LO level alone (about 517 cycles)
at the full rate, the scheduler's rate over a frame, the single-frame
bound to apply an event, the sweep time of section 5.6 (no term depends on
the depth), init with events queued, bursts of 16 events at depth 12 on a
draining engine, the middle band (42.5 um) and the starting utilization
(53.04%), and the FIFO's pointers and ready limit at depth 12.

6. Review of Per-SRAM Event Issue
=================================

Design review D1 and D2 were fixed by issuing events in order per SRAM,
from seven lists in the event queue's register file. The change was
reviewed before its RTL in the same way as the plan, with the
requirements, the plan, the specification and the records as the only
input, and with the D1 and D2 cases first. The findings are listed in the
following table.

====== ========================================== ======== ========================================== ======================
ID     Failing case                               Severity Fix or reason for none                     Covered by
====== ========================================== ======== ========================================== ======================
N1     Round robin over the lists gave a list     medium   Lists with 16 or more words are asked      hold; bank issue
       that a hold had filled only every other             first (section 5.2), so a filled list is   model
       request when a bank-1 event sat refused             asked whenever its head can take an event.
       through a backward burst. Two holds 256             The bound of section 5.2 is derived again
       cycles apart (an MO level stretched by              over a window with two holds 256 cycles
       backward reads, then a LO level with its            apart, and the false claims of 384 free
       reads after the first window) then left             cycles and one ask in three are removed.
       12 events in the list at the next hold.
N2     The specification gave a depth of 8 while  medium   The depth is stated once, with the         runs/sizing.rst
       the records and the sign-off ran at 12,             synthesis and utilization figures of the
       and section 5.1 still spoke of 12 events            revision in the sizing record, and the
       of the burst term.                                  burst term restated.
N3     At a depth of 16 a held list can reach     low      Section 5.1 states that a list holds at    hold (queue_free_min)
       all 64 words inside the rule, and an event          most 53.3 + D events inside the rule, so
       for a free SRAM then waits in the merge             at the depth of 8 no list fills the
       register behind it.                                 register file, and that a depth above 12
                                                           gives this up.
N4     Section 5.5 decided a consume's merge by   medium   Section 5.5 decides by the age of the      BEI count model; bei
       whether the entry's result had arrived,             entry's read, as the bank port and the
       so a consume pushed by a second backward            BEI count model already do. The text was
       read would remove an event's counts twice.          wrong, not the design.
N5     A rule-breaking request was said to change low      It changes no other request's read,        bei
       no other response, but it counts as an              response or consume, and counts as an
       earlier request for the rules.                      earlier request (section 5.4).
N6     The counters of a rule-breaking response   low      Both BACKWARD_CONFLICTS and                bei
       and the request history across a reset              BACKWARD_ERRORS count it, and a core reset
       were not stated.                                    clears the history (section 5.4).
N7     Wording: the hold table summed accesses    low      Section 5.1 explains the 768-cycle level,  none needed
       while a hold is defined by grants, init             the mid list bound counts init (48.7 + D),
       was left out of the mid list bound, the             the capacity in init is 72 places, and
       capacity in init was ambiguous, and the             the 2,048-cycle figures of the interface
       interface document and integration notes            document and integration notes became
       still gave 2,048 cycles.                            1,536.
====== ========================================== ======== ========================================== ======================

Cases worked that passed: ``intakeN_ready`` in the D1 case with the
allowance aimed at one bank, at banks 0 and 2 together, and at a mid SRAM
and then a bank; command holds (about 8 cycles) and the drain at the end
of a level (about 6); init with events queued (mid list at most
48.7 + D); a core reset alone and the first sweep after init; the wait
bound at one ask in six; the order of one ODU's events under O1 and R1;
rule-breaking requests 3 cycles after a rule-abiding one, in chains, in
init and on HO ODUs; a count of 13 returning 8 with a racing event; and
deadlock and starvation of the lists.

7. Review of the Spare Cells and LIST_PEAK
==========================================

The spare-cell reserve of release 1.2 and the metal ECO that adds
``LIST_PEAK`` and the new ID in metal revision 1 were reviewed before the
patch and the spare script, in the same way as the plan, with the
requirements, the plan, the specification, the interface document, the
layout flow and the run records as the only input. The findings are listed
in the following table.

====== ========================================== ======== ========================================== ======================
ID     Failing case                               Severity Fix or reason for none                     Covered by
====== ========================================== ======== ========================================== ======================
S1     The reserve was not sized per site. Read   high     The event queue's site alone holds every   metal (first run
       as twice the mix over three sites, the              kind of the synthesized patch twice over   -1,388 ps, then the
       event queue's site was short of gates,              (section 16 of the layout flow). Spares    release run);
       and mapping by kind could take a cell at            are chosen by the wire length of their     runs/release_1_2.rst
       the APB site, 100 um away, on a 15 to 20            nets, and far patch loads move behind a
       level path, about -170 ps at SS.                    spare buffer beside their driver. The
                                                           first trial mapping by nearest spare
                                                           missed by 1,388 ps, as predicted.
S2     Each base register that the patch reads    medium   A base net whose patch loads lie over      metal; sign-off of
       gains a branch of 20 to 40 um, about 28             30 um from its driver reads them through   odu_cae_metal (setup
       ps on an SDFHx1 output, against +11.6 ps            a spare buffer where one stands within     at SS)
       of setup at SS on the kit-update ECO.               20 um, and the metal level is signed off
                                                           on all paths, not only the patch's.
S3     Spare flops have no reset pin, and the     high     The patch may read an instance's output    metal; equiv and rtl
       synchronized reset after the scan bypass            pin, and reads the reset at the output of  of odu_cae_metal;
       is a combinational net that the plan did            the bypass cell, or at the nearest buffer  crossings
       not allow as an input. The APB read data            of its tree. The APB read data registers
       bit 0 was said to need the APB reset.               have no reset (section 5.7), so bit 0
                                                           needs none.
S4     Placed utilization was feared over the     high     The floorplan check allows 2.5 points      check-floorplan
       placed check's limit with 1,260 spare               over the start, 55.85%. The reserve holds
       gates.                                              986 cells, and the placed design reads
                                                           55.20% (section 16 of the layout flow).
S5     Clusters at the flop centroids of the      medium   No change before a measurement. The        signoff of odu_cae,
       bank and mid ports could cost the worst             release build keeps +32.7 ps of setup at   setup at SS
       consume-write paths the 25 ps of design             SS on the frozen design, above the 25 ps
       review B2.                                          of design review B2.
S6     The edge at which a word count falls was   medium   Section 5.8 gives the edge of the read,    bench (metal
       open, so two appends back to back gave              one edge before the head register loads,   revision)
       LIST_PEAK 1 or 2.                                   with this case as its example.
S7     A clear meeting an append was ambiguous    medium   Section 5.8 states one rule: a clear       bench (metal
       (raising the list's count, or raising it            gives 0, or the count of an append in its  revision); interface
       above LIST_PEAK), and the interface                 cycle that raises its list's count. The    document, case 29
       document named neither LIST_PEAK nor the            interface document gives the pin view and
       IDs.                                                both IDs.
S8     LIST_PEAK bounds one list, while section   medium   Section 5.8 states that LIST_PEAK checks   none needed
       5.1's free-word property rests on all               the bound per list of section 5.1, and
       seven lists, and "at most LIST_PEAK + 2             gives the + 2 rule only from a reset or a
       events" failed after a clear with a full            clear with the lists empty.
       list.
S9     The HO list was left out because its       low      The reason now given is that it holds      none needed
       longest hold is one cycle, but it is held           fewer events than a bank list inside the
       through init.                                       rule, at most 256 / 12 + D.
S10    The spares are not in the RTL, so the      medium   The CI equivalence of the stitched         CI equivalence;
       equivalence checks might fail on them, and          netlist passed with the spares. The metal  signoff of all three
       the metal level had no configuration.               level has its own configuration with a     levels
                                                           [frozen] table on the kit-update ECO's
                                                           layout.
S11    Drive x1 does not exist for buffers and    low      The spare masters are listed by name in    metal-patch
       some other kinds, so the trial count                the flow settings, and the patch is
       rested on an undefined cell list.                   synthesized with only those allowed.
====== ========================================== ======== ========================================== ======================

Cases worked that passed: a used spare flop keeps its chain link, so the
chain order and the scan shift check stay as they are, and its new loads
only add hold margin on the link. Spare flops settle at the first edge with
D tied low, so the four-state run sees no unknown from them. No spare kind
is banned by the kit update, and the kit-update ECO leaves FIRM and
dont_touch cells alone. The metal ECO needs no new cell, no moved fill, no
removed tie cell, no clock edit and no antenna diode. The ID change is bit
0 of the APB read data register alone. A core reset in mid-traffic empties
the lists and gives ``LIST_PEAK`` 0, and an indirect access in the first
cycle after the reset ends with NOT_READY during init. The starting
utilization is counted before the spares and stays at 53.35%.

8. Review of the Wide Derivative's Floorplan
============================================

The floorplan plan of ``odu_cae_wide`` (specification, sections 7.3 and 10)
was reviewed before any layout of the derivative, with the requirements,
the specification and the layout flow as the only input, and the kit's own
data for the process figures. The review worked the intake pins on the
short edge, wire length and delay at SS on the updated kit's capacitance,
the drop per rail under the specification's macro powers, and the
utilization with the spare reserve. Its figures are hand and grid-model
estimates, not tool runs. The findings are listed in the following table.

====== ========================================== ======== ========================================== ======================
ID     Failing case                               Severity Fix or reason for none                     Covered by
====== ========================================== ======== ========================================== ======================
W1     Section 10 promised every port on the      high     Section 10 now keeps intake, commands,     check-floorplan-wide
       sides of section 7.1, which puts ``clk``            backward port and APB on those sides and   (pin sides)
       and ``rst_n`` on the east edge, while the           lets clock, reset and scan enter where
       plan's pin table put them on the south              the data flow puts them. They stay at the
       edge, so the documents disagreed on a               middle of the south edge, 56 um from the
       port side.                                          tiles' centre, against 112 um from the
                                                           east edge.
W2     Bumps in two rows of four for each rail,   high     Each row holds eight bumps on a 25 um      ir of odu_cae_wide
       both rails on one 50 um pitch, leave one            pitch with the rails' order swapped
       rail 36 to 61 um short of a short edge,             between the rows, so each rail has a bump
       where current runs 223 um along M8: 2.0%            within 25 um of each short edge (model
       to 2.4% by a grid model, against 2%.                1.6%). Halving the M8 and M9 pitch to
       The straps' rationale also rested on the            5.04 um stands ready if the sign-off
       SRAMs' share of the power, which the                reads over 1.9%.
       specification's macro powers do not give.
W3     A 12 um tile channel holds 8 x 42 = 336    high     Tile channels of 19.98 um (672 um2), with  slack of odu_cae_wide;
       um2 of rows, against about 390 to 500 um2           the queue 40 um from the west edge and     check-floorplan-wide
       for a state and a provisioning port with            the mid SRAMs 14 um from the east edge to
       their hold buffers. The tall die's                  make the room.
       channels held 40% of their ports, the
       rest lying in the wide bands at their
       ends, which the wide die does not have.
W4     A lane's farther bank port, in the west    low      No change before a measurement: about      slack of odu_cae_wide
       column, lies about 110 um away (81 um in            +14 ps of wire against 25 to 39 ps of
       the tall die), and the lane's nets over             margin. The first placement's paths and
       the east column take about 95% of M6.               congestion map are read for it.
W5     The backward port's farthest source is     low      Section 7.3 names mid SRAM 1 as the bound  slack of odu_cae_wide
       mid SRAM 1, about 158 um from the                   and gives the mid SRAMs' places.
       response register, not a south tile.
       That cycle takes about 740 ps of 1,140.
W6     The farthest intake bus runs about 92 um   low      Section 7.3 gives 92 um, about 60 ps.      slack of odu_cae_wide
       to the merge, not 55 um.
W7     Macro places must lie on a 2.16 um grid    low      Gap of 9.84 um (row pitch 51.84 um),       check-floorplan-wide
       to put the SRAM pins on M4 tracks, so a             channels of whole sites.
       7 um gap between tile rows is not
       legal, and 12 um is not a whole number
       of sites.
W8     The scheduler channel would be about 67%   low      The HO flops may spill into the bands      slack and congestion
       full against a 53% mean.                            above and below the channel.               of the first placement
W9     The placed design may read 55.1% to        low      The expected figure is in section 7.3,     check-floorplan-wide
       55.4%, close to the floorplan check's               and the outline of 406 rows by 4,100
       limit of 2.5 points over the start.                 sites starts nearer 52.9%.
====== ========================================== ======== ========================================== ======================

Cases worked that passed: the 264 intake pins at 0.384 um on M4 span
about 101 um of the west edge, leave seven tracks in eight free and keep
the 591 ps inside budget. The command, APB, scan and backward pins fit
their edges, with pin to register about 90 ps and register to pin about
120 ps against 365 ps. The scheduler reaches the farthest state bank over
74 to 86 um of wire, about 470 ps of 1,140 ps. The tile block, queue and
mid SRAMs clear each other's halos, every SRAM's pins face open rows, and
about two hold buffers an SRAM input are needed at the fast corner.

The findings were closed by the runs of the derivative's layout
(``runs/wide_derivative.rst``), as given in the following table. The
figures are those of the release run of commit ``cbca37f``.

====== ====================== ==============================================
ID     Covering run           Result
====== ====================== ==============================================
W1     check-floorplan-wide   pin sides pass, with ``clk`` at 0.50 of the
                              width on the south edge
W2     ir of odu_cae_wide     1.81% on VDD and 1.89% on VSS, under the 1.9%
                              that calls for the halved pitch
W3     slack of odu_cae_wide; setup +42.2 ps at SS, placed utilization
       check-floorplan-wide   55.02%, every global route edge over its
                              adjusted capacity with tracks free, no
                              violation after detailed routing
W4     slack of odu_cae_wide  sweep lane endpoints +105.1 ps at SS; the
                              worst path is the consume write of state
                              bank 0 (+42.2 ps)
W5     slack of odu_cae_wide  backward port output setup +93.9 ps at SS,
                              response 5 cycles in every bench run
W6     slack of odu_cae_wide  event merge endpoints +174.2 ps at SS
W7     check-floorplan-wide   tile rows 9.84 um apart, every SRAM pin on an
                              M4 track (routing 0 violations)
W8     slack of odu_cae_wide  bank scheduler endpoints +146.3 ps at SS
W9     check-floorplan-wide   start 52.93%, placed 55.02%, inside 2.5 points
====== ====================== ==============================================

9. Review of the Wide Derivative's Power Recovery
=================================================

The plan of the power recovery (specification, section 11) was reviewed
before the RTL changed, with the requirements, the specification and the
layout flow as the only input. The review worked a late gate enable at SS
on a state bank's consume write and on the backward port's read, read
data used while a macro's clock is stopped, an APB indirect access meeting
an event read-modify-write on one bank, scan shift and capture through
gated macros and registers, a core reset in mid-traffic with gates closed,
hold at FF on the gated branches, and the power saved against the budget.
Its figures are hand estimates from the documents, not tool runs. The
findings are listed in the following table.

====== ========================================== ======== ========================================== ======================
ID     Failing case                               Severity Fix or reason for none                     Covered by
====== ========================================== ======== ========================================== ======================
P1     The plan said both that the tree builder   high     Section 11.4 now takes the SRAM gates off  slack and clocks of
       takes every gate as a sink and that each            the clock before the tree, as the SRAM     odu_cae_wide; clock
       SRAM gate hangs where the SRAM hung at              pins were, and hangs each one buffer above arrival by class in
       1.3, which no longer exists in a new                the net that feeds the nearest leaf. It    the power record
       tree. Registers behind a gate balanced              states that register gates are balanced
       as a flop would clock a gate delay late,            by their delay and subtree's, and the
       about -5 ps of hold at FF, and lose                 record gives clock arrival at SS and FF
       40 ps of setup at SS.                               for ungated and gated registers and SRAM
                                                           pins.
P2     The logic estimate of 8.8 mW omitted the   high     Section 11.7 gives the corrected figure    power of odu_cae_wide;
       new gates' clock pins (0.23 mW), the                and names the routed sign-off power,       power breakdown
       lanes' enable duty of about 0.6 and the             broken down by class, unit and gate, as
       APB clock, and comes to about 9.2 mW                the measure, with gates chosen by the
       against 9.0.                                        workload's activity as the next measure.
                                                           The spare flops stay on the tree for a
                                                           metal change (section 11.6).
P3     An inferred gate whose test enable the     high     A structural check of the routed netlist:  check-gates-wide and
       scan step fails to join to ``scan_en``              every gate's test enable on ``scan_en``,   its faulty inputs
       drops shift edges where its enable is               every SRAM clock pin behind its gate, and
       low. Equivalence runs with ``scan_en``              the bank gates enabled from registers,
       at 0, and a flush pattern can pass.                 with a faulty copy for each.
P4     The plan took the gate's setup at SS as    medium   Section 11.2 now counts 86 ps of setup     slack of odu_cae_wide
       under 40 ps. The LVT gate asks 86 ps, and           and the gate's earlier clock: the event
       the gate's clock leads the macro's, so              queue's read enable keeps about 266 ps.
       the claimed 370 ps is about 266 ps at the           Synthesis leaves an enable that is late
       event queue's read gate. Inferred gates             against the gate's setup on its
       on late enables are the real risk.                  multiplexer.
P5     The plan did not show that a consume's     medium   Section 11.2 now states it: the chip       check-gates-wide
       chip enable is registered. Qualified by             enable is set from a register in every     (bank gates from
       the decode of the read word, it would               kept consume cycle, and only the write     registers); slack of
       reach the gate about 125 ps late at SS.             data and flag carry the decode.            odu_cae_wide
====== ========================================== ======== ========================================== ======================

Cases worked that passed: the backward read's chip enable, loaded in the
grant cycle, reaches its gate about 560 ps early at SS, and the event
queue's gates keep about 266 ps and 460 ps. A read whose data is used
later is not disturbed, because a gate removes only edges in which the
macro already held its output. An indirect access and an event
read-modify-write on one bank meet ahead of the chip enable register,
which the gate follows. In shift ``scan_en`` opens every gate, and in
capture the gates follow their functional enables. The total of 28 to
29 mW keeps about 9 mW of margin against 38 mW.

The review's working of a core reset in mid-traffic with gates closed
was cut short before it reached a finding, so that case was not worked
to the end. The four-state runs of the RTL and routed netlist through a
core reset (``four-state-wide``) are the runs that bear on it.

The runs that bear on the findings are those of trial 5 of the wide
derivative (record of the power recovery, sections 2 to 7). P1: the tree
stage takes the SRAM gates off the clock and hangs them above the leaf;
the SRAM pins arrive at 250.8 ps at SS and 125.1 ps at FF on average
against 252.4 and 129.6 ps at release 1.3, registers behind gates within
10 ps of the ungated ones, and hold at FF is +9.0 ps. P2: the sign-off
power is 27.70 mW, 8.28 mW of it logic, against 38.0 and 9.0. P3:
``check-gates-wide`` passed on the routed netlist with 136 RTL, 12 SRAM
and 413 inferred gates, and fails on its four faulty netlists. P4: the
event queue's read gate keeps 381.1 ps of enable slack at SS and every
inferred gate at least 100.1 ps. P5: ``check-gates-wide`` found every bank
gate enabled from a register, and setup at SS is +55.4 ps. The release's
clean-checkout run of commit ``4379458`` rebuilt the same layout, with
the same sign-off figures, the same gate counts from ``check-gates-wide``
and 3,334 hold buffers, and ended OPEN on DRC alone (Sign-off of Four
Levels, 1.4, sections 3 and 4). The counter gates' power-only fault of
the default mutant draw is caught by ``make counter-gate-bench``.

10. Review of Metal Revision 2
==============================

The plan of metal revision 2 (specification, sections 3.4, 5.3 and 10.1)
was reviewed before its metal-only ECO, which ran until commit
``4c5f500`` and has since been replaced by a layout of the revision from
its own RTL (layout flow document, section 17.1), with the requirements,
the specification with the change, the layout flow document and its
section on the spare reserve as the only input, and the wide block's
routed database of release 1.4 as the base to work the cases on. The
review worked force AIS on an HO ODU, with force LCK and force OCI, with
TSF already set and cleared under TSF, a corrected and an uncorrectable
word holding bit 23, an APB write in the cycle of the lane's read, a core
reset in mid-sweep, scan through a used spare flop, setup at SS and hold
at FF with the spares where they stand, and the reserve's kinds and counts
near each lane. Its timing figures come from its own trials on a scratch
copy of the routed database. The findings are listed in the following
table.

====== ========================================== ======== ========================================== ======================
ID     Failing case                               Severity Fix or reason for none                     Covered by
====== ========================================== ======== ========================================== ======================
A1     No path leads from bit 23 to a lane.       serious  The patch builds bit 23 of the fetched     equivalence of the ECO
       Synthesis removed each lane's fetched               word again in each lane: a spare flop      netlist; the bench's
       bit 23 as unused, and kept the 16 HO                loaded under the enable of the lane's      force AIS sequence
       flops of bit 23 and the corrected bit               fetch clock gates, fed from the lane's     (hierarchy run) at
       of each port only for indirect reads.               HO fetch selects and the ports' corrected  HO, MO and LO in both
       The flow document had no section for                bits. The base nets are found by function  lanes; the net check
       the change.                                         and checked by the patch stage (flow       of the patch stage
                                                           document, section 17.1).
A2     Every splice after the lane's late SSF     serious  Force AIS enters on the force LCK inputs   slack of
       choice costs 54 to 97 ps against 78 to              of the three cells that form action bit 0  odu_cae_wide_metal
       91 ps of slack at the lanes' credits,               (Y = A1 & A2 | B), which settle early, and
       code and push endpoints. An XOR at a                on no TSF net or code D pin. An OR on the
       code D pin fails by about 18 ps.                    TSF nets lost 126 ps in trial 1.
A3     The reserve near the lanes and the HO      serious  The change takes the form without XOR      spare table of the
       flops holds fewer gates of the needed               (67 cells), and draws on the clusters of   metal revision 2
       kinds than a splice at every endpoint               the HO state, counter bank, mid port 1     record
       would take. Lane 0's action cells have              and others. The spare table gives each
       no lane 0 spare within 15 um.                       spare's cluster and distance. A lane
                                                           cluster's 38 spares are fewer than a lane
                                                           change can take, which is a finding about
                                                           the reserve, recorded with the figures.
A4     With force AIS on and a stored AIS, a      minor    None needed. The patch changes action bit  equivalence of the ECO
       patch on base nets would write the word             0 inside the base's action cells, ahead    netlist against the
       back on every visit.                                of its field compare, so the compare sees  patched RTL
                                                           the forced action and the write-back rule
                                                           of section 5.3 holds exactly.
A5     The flow document and the specification   minor    Both now give the reserve of release 1.4:  spares report of the
       gave the reserve of release 1.3 (1,037              944 cells, 828 spares, 116 tie cells, 57   wide block
       cells, 59 + 2 flops).                               spare flops on ``clk`` and 2 on
                                                           ``apb_pclk``.
A6     The flow document said every spare         minor    Section 16 now says that a spare flop      scan-shift-wide-metal;
       output is unloaded, but every spare flop            drives its chain link. The ECO joins the   hold of
       drives its chain link, two of them                  patch loads to the flop's output net,      odu_cae_wide_metal
       through hold buffers.                               ahead of the hold buffer that lane 1's
                                                           flop drives on its link.
A7     The corrected bit 23 of mid port 0 has     minor    The patch reads it at its driver, and the  slack of
       no spare buffer within 20 um, and an                routed result is timed with the rest.      odu_cae_wide_metal
       unbuffered branch costs about 19 ps on
       ``tag_valid[0]``.
====== ========================================== ======== ========================================== ======================

Cases worked that passed: force LCK and force OCI take precedence over
force AIS in sections 3.4, 5.3 and 10.1 alike. With TSF already giving
AIS, setting or clearing force AIS changes no action and pushes nothing.
Data bit 23 lies at code position 29 in both codes, and the base still
computes its corrected value at all six ports. An uncorrectable word
holds the lane's evaluate low, which stops the push, the write-back and
the command. An APB write meets the lane's read on the same terms as bits
21 and 22, since the new flop loads on the same edge and enable. A core
reset clears the HO flops and init clears every word, and the unreset
spare flop is read only behind evaluate. Scan shift through the used
spare flops is that of the base chains, and capture through the load
multiplexer gives what the gated base flops give.

The runs that bear on the findings are those of the release build of
commit ``4d35a0f`` (Sign-off of Five Levels, 1.5, and the record of metal
revision 2). A1: the ECO netlist is EQUIVALENT to the patched RTL, the
patch stage's net check finds 36 of 36 bound nets carrying their
functions, and the hierarchy run's force AIS sequence passes at every
level in both lanes and fails on the two wrong designs. A2: setup at SS is
+49.2 ps and the lanes' own endpoints keep more than 320 ps in the flow's
timing. A3: the spare table gives 92 spares from 15 clusters, 7 of them
the lanes'. A4: covered by the equivalence. A6: the scan shift of the
level passes its 9 chains, and hold is +9.0 ps at FF. A7: slack and
electrical checks pass.
