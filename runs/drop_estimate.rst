.. ---------------------------------------------------------------------------
.. drop_estimate.rst : the routed stage's supply drop estimate, removed
.. ---------------------------------------------------------------------------

=============================
odu_cae Supply Drop Estimate
=============================

1. Cause
========

The routed stage analysed both rails at SS and 0.63 V, with the power of
the timer's default activity. It read 3.17% on VDD in the third whole
sign-off run (commit ``2aad8af``) and 6.45% in the release 1.1 run (commit
``4eb987d``), while sign-off read 1.81% both times. The route script, the
grid script, the setup, the die and the drop settings are the same in both
commits. Commit ``2aad8af`` was rebuilt from its own tree with ``make
route`` and 4 threads, and its routed stage printed 3.17% and 2.98% again.
The release 1.1 figures came back from the routed database of that run.

Both estimates find their worst drop on an M1 rail in the logic between
the SRAMs, not at an SRAM. The default activity of release 1.1 gives its
logic far more power, although it has fewer cells (51,339 routed against
55,689). The two
routed databases are compared in the following table, both at SS with the
default activity.

=================================== ================ ================
Figure                              2aad8af          4eb987d
=================================== ================ ================
Total power                         81.8 mW          111 mW
Logic, flops and clock tree         51.9 mW          81.4 mW
Combinational part of it            33.1 mW          59.7 mW
Cells over 20 uW                    138              486
Densest 5 um square                 1.06 mW          1.81 mW
Worst VDD drop                      20.0 mV          40.6 mV
Worst point                         (49.06, 55.89)   (40.77, 135.27)
Estimate, VDD and VSS               3.17%, 2.98%     6.45%, 6.27%
Logic power set to 0, VDD and VSS   1.52%, 2.02%     1.53%, 2.03%
=================================== ================ ================

With the logic's power taken out, the two layouts give the same figure,
so the doubling is the logic's default-activity power and nothing in the
grid. Under the workload the logic draws 10.8 mW at TT, and sign-off puts
its worst drop at the event queue SRAM (27.24, 111.12), which draws
5.65 mW with the specification's 0.8 mW added.

2. Conditions
=============

Each condition of sign-off was given to the estimate on the release 1.1
routed database, one at a time, and then all together. Sign-off's
instance powers were taken from its power check of the same run. The
results are given in the following table.

============================================================ ======= =======
Estimate on the release 1.1 routed database                  VDD     VSS
============================================================ ======= =======
Route stage as it was                                        6.45%   6.27%
Bumps of 70 um every 140 um, one in three                    6.45%   6.27%
Supply 0.7 V                                                 5.22%   5.08%
Sign-off's 24 feed points per rail                           7.66%   7.41%
M8 and M9 at 0.401 ohm per square                            6.48%   6.32%
Sign-off's instance powers (53.0 mW)                         1.80%   2.38%
Sign-off's powers, feed points and 0.7 V                     1.88%   2.27%
The same with sign-off's layer resistances                   1.96%   2.33%
The same with the logic at 0, SRAMs only (42.2 mW)           1.81%   2.20%
Sign-off's grid analysis on the DEF, same inputs             1.80%   1.69%
Sign-off, release 1.1 run                                    1.81%   1.69%
============================================================ ======= =======

The bump settings change nothing, because the solver feeds each net over
all of its M9 pins, which are the whole straps. Sign-off's feed points
raise the drop, and the supply and the M8 and M9 resistance move it
little. With every input of sign-off, the router's solver reads 0.16
points more on VDD and 0.64 points more on VSS than sign-off's. Node by
node the two solvers agree within 1.2 mV, except at the event queue SRAM's
VSS node, where the router reads 16.3 mV against 11.8 mV.

3. Fix
======

The estimate was removed from the routed stage, with its bump settings.
It could not be made to predict sign-off within 0.3 points. The router's
solver stays 0.58 to 0.64 points high on VSS with sign-off's own inputs,
and the workload's activity is not known at the routed stage. The flow document
says why in its power grid section. Sign-off's ir check stays the only
drop figure. The figures before and after, on the routed database of the
release 1.1 run, are given in the following table.

=================================== ================ ================
Figure                              Before           After
=================================== ================ ================
Route stage, VDD and VSS            6.45%, 6.27%     not estimated
Sign-off ir check, VDD and VSS      1.81%, 1.69%     1.81%, 1.69%
=================================== ================ ================

4. Not Checked
==============

The make rule of the routed stage lost its grep for the drop lines in the
same change that removed the estimate, so neither the Makefile nor the
flow looks for them. The route script was first run alone with 4 threads
on the global-route database of the release 1.1 run, not through ``make
route``, and its route summary equalled that of the release 1.1 run. The
whole ``make signoff`` of release 1.2 (commit ``a3351e0``) then ran the
routed stage through make at 8 threads and ended without error. The cause
of the solvers' difference at the event queue SRAM was not found, and no
layout other than release 1.1 was compared under sign-off's conditions.
