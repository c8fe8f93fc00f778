..
   --------------------------------------------------------------------------
   sizing.rst : synthesized size against the intake FIFO depth
   --------------------------------------------------------------------------

=====================================
odu_cae Sizing of the Intake FIFOs
=====================================

1. Run
======

The statement of work puts the block at about 48,000 cells and names the
intake FIFO depth as the parameter that moves size most, with 8 entries
planned and 4 to 16 accepted. The RTL of commit ``c6b771a`` was
synthesized at SS with the project's synthesis script at each depth, by
setting ``SYNTH_PARAMETERS=INTAKE_FIFO_DEPTH=N`` for ``make synth``'s
script, with 3 threads per run. The counts are those of the synthesis
report, before scan, taps and layout repair.

2. Results
==========

The synthesized size at each depth is listed in the following table.

====== ======== ========== ============ =================
Depth  Cells    Registers  Area (um2)   Short of 48,000
====== ======== ========== ============ =================
4      33,694   9,646      10,315.1     14,306
8      35,907   10,682     10,721.5     12,093
12     37,573   11,714     11,100.2     10,427
16     39,389   12,742     11,530.5     8,611
====== ======== ========== ============ =================

Each step of four entries adds about 1,000 registers and 1,800 cells over
the four ports. The first synthesis of the complete RTL at the planned
depth of 8 gave 36,872 cells (commit ``cc3f159``).

3. Decision
===========

The depth is set to 16, which comes nearest 48,000 inside the accepted
range. The gap of 8,611 cells (18%) stays. It is not closed by padding or
by adding function, since every cell must serve the function of the
specification. The deeper FIFOs also hold the events that queue up while
every bank is busy in the worst case of the specification's sweep bound.
The outline is sized from this netlist at 53% starting utilization.

4. Depth After the BEI Consume
==============================

The BEI consume of design review R5 added 3,425 synthesized cells after
the RTL freeze, and the floorplan target script then read a starting
utilization of 54.85% in the frozen outline, against 53% (release run of
commit ``a2e47af``). The outline is fixed by the specification's limits,
so the logic must fit it. The depth is the parameter that moves size
most, and the table of section 2 gives about 430 um2 of synthesized area
for each step of four entries. One step, from 16 to 12, was taken.

The change was first laid out on the RTL of commit ``525ce75`` with
``INTAKE_FIFO_DEPTH=12`` given to synthesis. Synthesis then warned that
the 4-bit read pointer has codes with no entry, and the equivalence check
of the placed netlist ended with no proof. The FIFO's read mux was
rewritten over the existing entries only (commit ``5ccd645``), and the
check then proved the placed netlist equal to the RTL. The figures of the
release and of both runs are compared in the following table. The flow
figures are the flow's own, after detailed routing and extraction.

============================== ============ ============ ============
Figure                         Depth 16     Depth 12     Depth 12,
                                                         read mux
============================== ============ ============ ============
Synthesized cells              42,803       41,265       41,119
Registers                      13,025       11,997       11,997
Synthesized area (um2)         11,977.1     11,615.7     11,600.6
Starting utilization           54.85%       53.04%       52.98%
Utilization after placement    56.36%       54.46%       54.55%
Setup WNS at SS, flow, routed  26.0 ps      44.9 ps      29.3 ps
Hold WNS at FF, flow, routed   9.4 ps       8.6 ps       1.5 ps
============================== ============ ============ ============

The placement growth of about 1.5 points stays inside the allowance of
2.5 points. The two depth-12 layouts differ in setup and hold as placement
moves, and the worst FF hold of the second is the scan input of the APB
chain, which routing brought from +10.1 ps at global route to +1.5 ps.
The rate rule of the specification's section 5.1 follows the depth, so the
monitors may now send bursts 4 events shorter without backpressure.

5. Depth After Per-SRAM Event Issue
===================================

Release 1.1 issues events in order per SRAM from seven lists in the event
queue's register file (specification, section 5.1). The link table, the
free mask, the seven head registers and the list pointers added about
1,000 registers and 1,300 synthesized cells, and the first floorplan of the
lists read a starting utilization of 55.09% in the frozen outline. One more
step of four entries, from 12 to 8, brought it back into the band. The
figures are listed in the following table. The first two columns are
sizing runs (``make floorplan`` with ``SYNTH_PARAMETERS``, 4 threads) on the
lists alone, and the last is the flow of the release candidate's RTL,
which adds the error response of rule-breaking backward requests and the
return of at most 8 counts, at 8 threads.

============================== ============ ============ ============ ============
Figure                         Release 1.0, Lists,       Lists,       Release 1.1
                               depth 12     depth 12     depth 8      RTL, depth 8
============================== ============ ============ ============ ============
Synthesized cells              41,119       44,307       42,389       43,071
Registers                      11,997       12,780       11,748       11,749
Synthesized area (um2)         11,600.6     12,050.6     11,663.9     11,710.1
Starting utilization           52.98%       55.09%       53.16%       53.36%
============================== ============ ============ ============ ============

At a depth of 8 the intake rule of section 5.1 allows W / 12 + 8 events in
any W cycles. The rule no longer depends on the FIFOs to ride out a long
hold, since the lists take the rate term, so the shallower FIFOs only
shorten the burst that the monitors may send without backpressure.

6. Spare-Cell Reserve of Release 1.2
====================================

Release 1.2 adds a reserve of spare cells after the first global placement
(flow document, section 16). The RTL and the outline are those of release
1.1, so the starting utilization, which the specification counts on the
scan-mapped netlist, taps and macros before placement, is unchanged. The
reserve is counted in the placed and routed utilization. The figures of the
trial build of commit ``4961ae6`` (8 threads) are compared with release 1.1
in the following table.

============================== ============ ============
Figure                         Release 1.1  Release 1.2
============================== ============ ============
Spare cells                    none         1,052
Spare flops                    none         113
Tie cells of the spares        none         135
Spare cell area (um2)          none         127.1
Starting utilization           53.36%       53.36%
Placed utilization             54.78%       55.25%
Routed utilization             56.54%       56.93%
============================== ============ ============

The reserve takes 0.53 points of the core. The placed design stays inside
the 2.5 points above the start that the floorplan check allows.

7. Outline of the Wide Derivative
=================================

The wide derivative is sized from its first synthesis on the updated kit,
metal revision 1's RTL with the banned cells dont_use (``make
wide-synth``), at the specification's 53% at the start of placement. The
start is counted as for the tall block, on the scan-mapped cells, the taps
and the macros, without the spares. The width is twice the height, and the
core sits inside a 1.08 um margin on whole rows of 0.27 um and whole sites
of 0.054 um. The synthesis figures are compared with the tall block's in
the following table.

================================ ============== ==============
Figure                           Tall, 1.2      Wide
================================ ============== ==============
RTL                              base           metal revision 1
Kit                              installed      updated
Synthesized cells                43,071         43,079
Synthesized area, macros in      11,710.1 um2   11,721.9 um2
Scan-mapped cells and taps       7,653.1 um2    7,676.9 um2
Macros (LEF outlines)            5,169.8 um2    5,169.8 um2
================================ ============== ==============

For a start of 53% the core needs (7,676.9 + 5,169.8) / 0.53 = 24,239 um2,
and with a width of twice the height, (2h + 2.16) h = 24,239 gives a core
height h of 109.5 um, about 405.5 rows. The two row counts on either side
are compared in the following table. The tap count follows the rows, so
each line is the floorplan report of its own outline, except the cell area
of 405 rows, which takes the taps of 406.

====== ========= ================= ================= ========== ======
Rows   Sites     Core (um)         Die (um)          Core area  Start
====== ========= ================= ================= ========== ======
405    4,090     220.86 x 109.35   223.02 x 111.51   24,151.0   53.2%
406    4,100     221.40 x 109.62   223.56 x 111.78   24,269.9   52.93%
====== ========= ================= ================= ========== ======

406 rows by 4,100 sites lie nearer 53% and leave the more room for the
spare reserve and repair, so the die is 223.56 um by 111.78 um (height over
width 0.500), with 4,888 taps. This outline is fixed from here on, in
``flow/odu_cae_wide/settings.tcl`` and in section 7.3 of the specification.
