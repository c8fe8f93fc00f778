.. ---------------------------------------------------------------------------
.. release_1_6.rst : two RTL mends carried into the five levels
.. ---------------------------------------------------------------------------

==========================================
odu_cae Release 1.6, Two RTL Mends
==========================================

1. Faults
=========

Two faults lay in units that every level shares.

A list of 16 or more words is asked first by the event scheduler, and the
scheduler judged it only by its port's room in the cycle before. When the
head of such a list lay in the window of a lane that its command port had
stopped, the port refused the head in every cycle and the scheduler asked
that list in every cycle, so no other list was asked. An MO event then
waited as long as ``cmd0_ready`` stayed low, against the rule of the
interface document, section 7, case 28, and of the specification,
sections 5.1 and 5.2. Each bank port now reports from a register whether
its head word was held or in the window in the cycle before, and the
scheduler leaves such a head out of both classes of its choice. A head
loaded in the cycle before counts as free, since its port's report is of
the event before it. The other arbiters were read for the same cause: the
bank port's lower ranking (write-back, event, indirect access), the merge
of the intake FIFOs, the queue's head refill, the HO list and the
backward port. None of them keeps precedence for a refused request.

The APB side's copies of the acknowledge and core-busy passed a
``sync_2ff`` without reset. After a one-cycle APB reset an access could
raise its request while the core still executed the access before the
reset, take that access's acknowledge and report its result. The two
copies now reset to one in both flops, as the specification, section 5.7,
states. The core-ready copy and the core's copy of the request keep no
reset, since the specification gives them none.

2. Tests Before and After
=========================

The tests are listed in the following table. Each ran on the mended RTL
and on the RTL of commit ``4c5f500``, before the mends.

============================== =========================== ===========================================
Test                           Mended RTL                  RTL of ``4c5f500``
============================== =========================== ===========================================
``make stalled-list-bench``,   PASS, 98,785 cycles, 99     fails first on the MO event: BEI 0000 416
run ``stalled_list`` of        events applied of 99        cycles after the event, expected 0001; the
``tb/stalled_list.patch``      accepted                    bank 2 event fails next
``make handshake-bench``,      PASS                        fails first at 362.9 ns: the access after
patch                                                      the APB reset does not end NOT_READY, and
``tb/handshake_reset.patch``                               is then reported with the earlier access's
                                                           result
============================== =========================== ===========================================

The failing runs are the targets ``stalled-list-bench-fails`` and
``handshake-bench-reset-fails``, which pass only if the run fails first
on the aimed check. The top-level bench and model files and the locked
``tb/handshake_tb.sv`` are unchanged, so both tests are patches applied
to copies. The stalled-list run does not check the commands of the
stalled sweep and of the one that its overrun skips, claims no rates,
runs one seed and shows only that the MO event was applied within 400
cycles.

The sign-off's mutant draw on the mended RTL left one new survivor at
every level, the APB reset of the handshake register block of
``apb_bridge`` stuck at 0. The handshake bench now checks busy, done and
result at zero and the request low after an APB reset, and
``handshake-bench-fails`` shows it failing first there on that mutant.

``make -C formal handshake-miter`` proves survivors C and K again, with
the reset lemma of the status copies stating the new values.
``handshake-miter-free``, which must find survivor K at the outputs with
free APB pins, found no difference up to step 34 within 1,800 s on the
RTL of commit ``c7f35ab`` and fails. Its old counterexample used the
stale core-busy copy that the mend removes (models document, section
9.5).

3. Layouts
==========

Every level was built again from the mended RTL.

* ``odu_cae`` was laid out anew, and ``odu_cae_eco`` is the kit-update ECO
  on it, by the same scripts. The ECO swapped 295 cells, resized 40 and
  moved 24 (``runs/release_1_6_eco_change_list.txt``).
* ``odu_cae_metal`` is metal revision 1 by the metal ECO on that database.
  Its first run missed setup at SS by 73.5 ps in the sign-off (flow timing
  -95.9 ps), with 0.44 ns of slew on the core reset, because the patch's
  four reset loads hung on the synchronizer's bypass gate (an AO22x1):
  the timing repair had built the reset tree of inverters, and the ECO's
  tree search followed buffers alone. With the tree taken through
  inverters (layout flow document, section 17), the flow timing at SS is
  +1.8 ps on a path of the base, no slew exceeds its limit, and the patch
  used 288 spares (``runs/release_1_6_metal_change_list.txt``). 25 base
  nets that the patch reads have no spare buffer within 20 um of their
  driver.
* ``odu_cae_wide`` was laid out anew.
* ``odu_cae_wide_metal`` could not be made by its metal ECO again. The
  wide derivative's new routed netlist forms the force LCK terms of the
  action from inverted flop outputs in AO33 and AO221 cells and holds
  none of the 36 nets that the patch was bound to, and the patch stage
  stopped on the first missing one. The revision is now laid out from its
  own RTL by the wide block's stages, in the wide outline, floorplan,
  pins and macros (layout flow document, section 17.1). The flow's timing
  after routing was +31.0 ps setup at SS and +10.1 ps hold at FF. The
  metal ECO of release 1.5 stays in the tree outside the build and runs
  at commit ``4c5f500``.

The layout of ``odu_cae_wide_metal`` is shown below, drawn by
``scripts/picture.py`` from ``build/wide_metal/9_route.def`` with the
arguments of ``make picture``, and the README shows the frozen design's.

.. image:: odu_cae_wide_metal_layout.png
   :width: 480px

4. Sign-off
===========

``make -j2 signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of
commit ``9fd0e40`` with 8 threads and exit status 0. Its layouts had been
built in the same folder from the same inputs by runs of commits
``c7f35ab`` and ``c8d234b``, and the make kept every stage whose inputs
were unchanged. Each level ends SIGNOFF OPEN on DRC M4.S.2 alone, the
'tool:' row of every level (``runs/drc_m4s2.rst``). The figures are
given in the following table.

========================= ============== ============== ============== ============== ==================
Figure                    odu_cae        odu_cae_eco    odu_cae_metal  odu_cae_wide   odu_cae_wide_metal
========================= ============== ============== ============== ============== ==================
Setup at SS               +31.9 ps       +18.9 ps       +18.8 ps       +43.7 ps       +44.1 ps
Hold at SS, FF            +26.8, +8.9 ps +29.8, +9.5 ps +29.9, +9.5 ps +29.9, +8.7 ps +21.4, +9.6 ps
Power at TT (estimate)    53.41 mW       53.41 mW       53.41 mW       27.79 mW       27.86 mW
Logic power (estimate)                                                 8.37 mW        8.43 mW
Static IR drop (estimate) 1.80%          1.80%          1.80%          0.95%          1.02%
SLVT share                6.3%           5.8%           5.8%           4.3%           5.3%
Synthesized cells         41,918         41,918         42,203         40,076         40,180
Sweep, backward response  983, 5         983, 5         983, 5         983, 5         983, 5
Coverage, lines, branches 99.8, 99.6%    99.8, 99.6%    99.8, 99.6%    99.8, 99.6%    99.8, 99.6%
Mutants, all, control     28/30, 20/20   28/30, 20/20   28/30, 20/20   27/30, 20/20   27/30, 20/20
========================= ============== ============== ============== ============== ==================

The survivors are the APB reset of ``apb_bridge`` (section 2) and the
command FIFO's ``push_ready`` at every level, and counter 8's gate enable
at the wide levels. Each is caught by its unit bench. The project's own
checks of every level ran in the same build and passed: floorplan, scan
shift, four-state runs, targets, SRAM spacing, the ECO and gate checks,
and the views, each read back with no port budget exceeded.

5. Release Runs and Faulty Inputs
=================================

Each level's ``signoff run ... --release`` then ran on the same build and
ended SIGNOFF FAIL on DRC alone, with record and goals passing::

    SIGNOFF FAIL odu_cae (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL odu_cae_eco (not signed off): 29 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL odu_cae_metal (not signed off): 29 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL odu_cae_wide (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL odu_cae_wide_metal (not signed off): 29 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults

Every faulty-input target then ran on the build with the default 8
threads and failed as aimed, ``checks-wide-metal-fails`` with
``check-floorplan-fails-wide-metal`` among them (checks document, section
12). No target rewrote a routed DEF of the five levels: their file times
stayed those of the layout runs, and their checksums, taken after the
targets, were the same after the --release runs.

The landing checks (``.ci/run``, with an empty ``HOME``) passed 39 of 39
steps in 621 s on a clean clone of commit ``96de9af``. On ``make gds`` of
the same commit, ``signoff run signoff/odu_cae.toml --only drc`` (signoff
1.6d) was run again for the 'tool:' rows: M4.S.2 still fails, with 28
markers in the 56 windows that it drew, and nothing failed under M4.W.5,
whose pins are not mended, so both rows stand.

6. Failed or Unchecked
======================

No level is signed off, since DRC M4.S.2 stays open on its 'tool:' row.
``make -C formal cases`` stops at ``handshake-miter-free``. The bound of
the specification, section 5.2, at intake depths of 13 to 16 is derived
and was not simulated. The GDS files were not compared with release 1.5's,
since every layout is new.
