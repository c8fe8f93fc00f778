.. ---------------------------------------------------------------------------
.. drc_m4s2.rst : rules M4.S.2 and M4.W.5 at the SRAM pins
.. ---------------------------------------------------------------------------

==================================================
odu_cae M4.S.2 and M4.W.5 Markers at the SRAM Pins
==================================================

1. Cause
========

In the third whole sign-off run DRC stayed open on rule M4.S.2 alone,
which asks 40 nm between facing vertical M4 edges. Its 22 marker edges
lay at SRAM pins. The SRAMs are the kit's fakeram macros, placed as LEF
abstracts with no layout. In the ``fakeram_256x64``, ``fakeram7_256x32``
and ``fakeram7_128x64`` abstracts each M4 signal pin is a 24 nm square
at the macro edge, and the M4 supply bars begin 48 nm in from that edge.
Where a pin lies in line with a bar, the two are 24 nm apart. The
sign-off's drc check draws the pins of a black box as metal before it
runs the deck, so the deck reports that gap. The ``fakeregfile_64x64``
abstract begins its bars 96 nm in and leaves 72 nm.

The gap lies between two shapes of one abstract. The wire on each such
pin ends flush with the inner edge of the pin, so the pin-side marker
edge is also the end of that wire, but no routed shape enters a gap. The
deck's expression for the rule, run for this record over the whole die
with KLayout on the merged M4 of ``odu_cae.gds``, gave 568 marker edges
at 284 gaps. It gave the same 568 edges on the abstracts' M4 alone and
none on the routed M4 alone. No pin access of the router can clear the
markers, and only another view of the macros can. The markers are
therefore a fault of the check at the kit's black boxes, which every
block that uses these macros breaks.

2. Markers
==========

The gaps of each SRAM are given in the following table. Each gap is 24 nm
wide from the x given and gives two marker edges, one on the pin and one
on the bar. The last column counts the gaps that the sign-off runs of
section 3 reported.

================================ ================= ========== ====== ======
Instance                         Master            x (um)     Gaps   Seen
================================ ================= ========== ====== ======
``g_tile[0].u_prov_bank``        fakeram7_256x32   9.392      19     14
``g_tile[1].u_prov_bank``        fakeram7_256x32   81.374     19     2
``g_tile[2].u_prov_bank``        fakeram7_256x32   9.392      19     12
``g_tile[3].u_prov_bank``        fakeram7_256x32   81.374     19     6
``g_tile[0].u_state_bank``       fakeram_256x64    21.462     35     11
``g_tile[1].u_state_bank``       fakeram_256x64    93.444     35     0
``g_tile[2].u_state_bank``       fakeram_256x64    21.462     35     20
``g_tile[3].u_state_bank``       fakeram_256x64    93.444     35     0
``g_mid[0].u_mid_sram``          fakeram7_128x64   47.274     34     19
``g_mid[1].u_mid_sram``          fakeram7_128x64   47.274     34     0
``u_event_queue.u_sram``         fakeregfile_64x64 none       0      0
Total                                                         284    84
================================ ================= ========== ====== ======

Every instance of a master has its gaps at the same pins, which are
listed in the following table. Each pin faces either a VDD or a VSS bar.

================= ===========================================================
Master            Pins in line with a supply bar
================= ===========================================================
fakeram7_256x32   ``rd_out`` and ``wd_in`` bits 0, 5, 8, 13, 16, 21, 24 and
                  29, ``addr_in[0]``, ``addr_in[5]``, ``we_in``
fakeram_256x64    ``rd_out`` bits 0 to 60 in steps of 4, ``wd_in`` bits 3
                  to 63 in steps of 4, ``addr_in[1]``, ``addr_in[5]``,
                  ``we_in``
fakeram7_128x64   ``rd_out`` bits 0, 5, 8, 13, 16, 21, 24, 29, 32, 37, 40,
                  45, 48, 53, 56 and 61, ``wd_in`` bits 4, 7, 12, 15, 20,
                  23, 28, 31, 36, 39, 44, 47, 52, 55, 60 and 63,
                  ``addr_in[3]``, ``addr_in[6]``
================= ===========================================================

3. Sign-off Runs
================

The sign-off's drc check was run alone on the routed layout of the third
whole run, copied unchanged, by ``signoff run signoff/odu_cae.toml --only
drc --seed N -j 3`` with its own output folder for each seed. The die has
276 windows of 9.27 x 9.67 um, and each run checks 56 of them. The runs
are given in the following table. The windows of each run were read back
from the window files that it wrote, and its M4.S.2 edges are exactly
those of the whole-die list that lie in them.

====== ========= =================== =========== ========== ==========
Seed   Windows   Windows with a gap  M4.S.2      Matches    Time (s)
                                     edges       the list
====== ========= =================== =========== ========== ==========
1      56        3                   24          yes        1,837
2      56        8                   84          yes        1,935
3      56        6                   40          yes        1,747
4      56        3                   36          yes        1,480
5      56        6                   46          yes        1,432
====== ========= =================== =========== ========== ==========

Together the runs checked 157 of the 276 windows and 17 of the 46
windows that hold a gap. The draw favours windows with many wires, and
some windows over the SRAMs and at the die edge hold almost none. An
estimate from the wire counts of the windows puts a cover of the whole
die at several hundred seeds of about 30 minutes each, so it was not
attempted. The whole-die figures of this record rest on the KLayout run
of section 1 and on the check of section 4.

The run with seed 3, the first to read the new row of
``signoff/pending``, ended as follows.

::

    OPEN  drc          3 of 4 items passed, 1743 s
            fail rule/M4.S.2: 40 of 'Min. horizontal spacing between M4 : 40nm' at (9.42, 176.46) in odu_cae, ...
            note: the deck ran on 56 of the die's 276 windows; --seed draws others
            note: 40209 markers lie in 14 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL odu_cae (not signed off): 0 passed; open: drc; not run: lock, design, ...

4. Stand-in Check
=================

``make check-sram-spacing`` holds every routed M4 shape to the M4 shapes
of each SRAM abstract at 40 nm over the whole die, judging a route only
outside the abstract shapes that it touches. On the same GDS it passed in
23 s, and its ``--gaps`` list names the 284 gaps of section 2.

::

    check_sram_spacing: 11 SRAMs (2 fakeram7_128x64, 4 fakeram7_256x32, 4 fakeram_256x64, 1 fakeregfile_64x64), 2,369 abstract M4 shapes, 6,077 routed M4 shapes touch them
    check_sram_spacing: 284 gaps under 40 nm lie inside the abstracts and are not judged
    check_sram_spacing: no routed M4 within 40 nm of an SRAM abstract, PASS

``make check-sram-spacing-fails`` moves the wire on ``rd_out[4]`` of
``g_tile[3].u_state_bank`` 12 nm into the macro in a copy of the GDS. The
check failed on that wire alone, and the target passed in 32 s.

::

    check_sram_spacing: FAIL g_tile[3].u_state_bank.u_macro rd_out[4]: routed M4 12 nm from M4 shape (93.468, 44.352; 110.092, 44.448) at (93.462, 44.412)
    check_sram_spacing: 1 violation of 40 nm, FAIL
    check_sram_spacing failed on the moved wire alone, as expected

5. Result
=========

The row of ``signoff/pending`` is given a reason that begins with
``tool:``, and its key ``odu_cae*:drc:rule/M4.S.2`` also covers the
configuration of the ECO. The state before and after is given in the
following table.

================================ ======================= =======================
Item                             Before                  After
================================ ======================= =======================
Sign-off drc, M4.S.2             open, 22 edges          open, as a fault of
                                                         the check
Gaps judged over the whole die   none                    284 found, none with a
                                                         routed shape
Routed M4 near an SRAM, 40 nm    unchecked               0 violations
================================ ======================= =======================

The check covers M4.S.2 at the SRAMs only. The other rules stay with the
sign-off deck in the windows that it draws, and 119 windows of the die
were not checked by any run of this record.

6. Rule M4.W.5
==============

A later whole sign-off run failed the drc check on rule M4.W.5, which
asks 44 nm of M4 between facing vertical edges. Its 12 marker edges lay
at x 23.058 and 23.082 um, from y 101.33 to 101.83 um, on the west edge
of ``u_event_queue.u_sram``. Every signal pin of the four abstracts is an
M4 square of 24 nm. A pin that a route covers merges with the wire, and
the result is as wide as the wire. A pin that no route covers stays a
bare 24 nm square, and the deck reports its two vertical edges.

The ``odu_cae.gds`` of that run was examined with KLayout. Of the 1,340
abstract pins under 44 nm, 1,334 are fully covered by a routed M4 shape
of the top cell. The 6 bare pins are ``rdata_out[42]`` to
``rdata_out[47]`` of the ``fakeregfile_64x64``, at x 23.058 to 23.082 um
and y 101.328 to 101.832 um, whose nets have no load. They give exactly
the 12 marker edges. In the fakeram macros every pin is covered. No
routed M4 shape near an SRAM, merged with the pins that it touches, is
under 44 nm wide, and the narrowest wire landing on a pin spans 84 nm.
The markers are therefore a fault of the check at the kit's black box,
like those of M4.S.2.

``check-sram-spacing`` now also holds the routed M4 at each SRAM to the
44 nm width and lists the bare pins with ``--gaps``. On the same GDS it
passed in 25 s.

::

    check_sram_spacing: 284 gaps under 40 nm lie inside the abstracts and are not judged
    check_sram_spacing: 6 abstract pins under 44 nm wide carry no route and are not judged
    check_sram_spacing: no routed M4 within 40 nm of an SRAM abstract or under 44 nm wide at one, PASS

The faulty copy of ``check-sram-spacing-fails`` also cuts the upper half
of the wire on ``wdata_in[1]`` of the event queue twice for 40 nm,
leaving a full-height stretch of 24 nm joined to the pin, 60 nm west of
it. The check failed on the two planted faults alone, and the target
passed in 40 s.

::

    check_sram_spacing: FAIL g_tile[3].u_state_bank.u_macro rd_out[4]: routed M4 12 nm from M4 shape (93.468, 44.352; 110.092, 44.448) at (93.462, 44.412)
    check_sram_spacing: FAIL u_event_queue.u_sram.u_macro wdata_in[1]: routed M4 24 nm wide at (22.986, 104.706)
    check_sram_spacing: 1 violation of 40 nm spacing, 1 violation of 44 nm width, FAIL

The row ``odu_cae*:drc:rule/M4.W.5`` of ``signoff/pending`` is given a
reason that begins with ``tool:``. The sign-off's drc check was not run
again for this record, so the reading of the row by a run is unchecked.
The state before and after is given in the following table.

================================ ======================= =======================
Item                             Before                  After
================================ ======================= =======================
Sign-off drc, M4.W.5             open, 12 edges          open, as a fault of
                                                         the check
Bare pins over the whole die     unknown                 6, in one SRAM
Routed M4 at an SRAM, 44 nm      unchecked               0 violations
================================ ======================= =======================

7. Release 1.1
==============

The event queue of release 1.1 keeps only the decoded fields of an event
in its head registers, so five more read data pins of the
``fakeregfile_64x64`` have no load: ``rdata_out[58]``, ``rdata_out[59]``
and ``rdata_out[61]`` to ``rdata_out[63]``, besides ``rdata_out[42]`` to
``rdata_out[47]``. On the GDS of the release 1.1 run ``check-sram-spacing``
found 11 bare pins and passed. The sign-off's drc check of that run drew
56 of the die's 276 windows at each level, with 20 M4.S.2 markers in the
fakeram gaps and nothing under the M4.W.5 row, which stands for the bare
pins as before.

::

    check_sram_spacing: 284 gaps under 40 nm lie inside the abstracts and are not judged
    check_sram_spacing: 11 abstract pins under 44 nm wide carry no route and are not judged
    check_sram_spacing: no routed M4 within 40 nm of an SRAM abstract or under 44 nm wide at one, PASS

8. Wide Derivative
==================

``odu_cae_wide`` places the same 11 macros in a wide die (section 18 of
the layout flow document), so the same abstracts give the same gaps. On
the GDS of its trial 2 (``runs/wide_derivative.rst``) ``make
check-sram-spacing-wide`` found the same 284 gaps in 10 of the 11 SRAMs
and the same 11 bare pins of the event queue, and passed.

::

    check_sram_spacing: 284 gaps under 40 nm lie inside the abstracts and are not judged
    check_sram_spacing: 11 abstract pins under 44 nm wide carry no route and are not judged
    check_sram_spacing: no routed M4 within 40 nm of an SRAM abstract or under 44 nm wide at one, PASS

The sign-off's drc check of that run drew 56 of the die's 276 windows and
142 M4.S.2 marker edges. Each edge was compared with the ``--gaps`` list
of the same GDS, and all 142 lie on 71 of the 284 gaps, at the pin or the
bar. No M4.W.5 marker was drawn, and the check noted that nothing failed
under that row.

Both rows of ``signoff/pending`` match ``odu_cae*`` and so the wide level
too. Their text was rewritten in release 1.3 to state what holds at all
four levels, and no longer quotes the tall layout alone. The M4.W.5 row
stays although the default windows miss the bare pins at every level,
because the pins are not mended and another draw of windows can reach
them.
