..
   --------------------------------------------------------------------------
   rtl_freeze.rst : RTL freeze of odu_cae
   --------------------------------------------------------------------------

=====================
odu_cae RTL Freeze
=====================

1. Frozen Design
================

The RTL is frozen at commit ``f60c3ab``, the last commit that changed
``rtl/``. The second whole sign-off run (commit ``5ac386d``) built this
RTL from a clean checkout. All eleven testbench runs, the gate-level runs
on the synthesized and routed netlists, coverage (99.2% of lines and
98.9% of branches) and the mutant check (29 of 30) passed on it. The
frozen values are listed in the following table.

============================ =======================
Item                         Value
============================ =======================
RTL commit                   ``f60c3ab``
``INTAKE_FIFO_DEPTH``        16
Die width                    111.24 um
Die height                   222.48 um
Die area                     24,748.7 um2
Core area                    24,032.5 um2
Starting utilization         52.91%
============================ =======================

2. Rules After Freeze
=====================

From this commit on, an RTL change needs a reason from a report, a review
or a failing test, and the commit that makes it names that reason. The
outline stays as above, and the die area is the bound for a goal on
``die_area_um2`` in the specification's limits. The BEI consumption rule
of design review R5 is such a change in waiting.

The consume added logic that raised the starting utilization to 54.85%
in this outline, so ``INTAKE_FIFO_DEPTH`` was then lowered from 16 to 12
(the sizing run record, section 4). The outline did not change.
