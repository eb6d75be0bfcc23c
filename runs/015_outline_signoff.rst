Run 015: sign-off at the frozen outline
=======================================

The layout of run 014 went through the whole sign-off command with
``--record``, on commit ``9a8be23`` (the views and pictures of run 014
committed, the pending list empty). It ran in 39 minutes with 8 threads and
passed::

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  placement    4 of 4 items passed, 56 s
   PASS  bench        18 of 18 items passed, 451 s
   PASS  slack        36 of 36 items passed, 1050 s
   PASS  ir           2 of 2 items passed, 1631 s
   PASS  drc          3 of 3 items passed, 2202 s
   PASS  mutants      2 of 2 items passed, 2337 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mds: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goal on the die area passed (63,183 um2, at most 63,400), and the row that
stood for it in the pending list was removed before the run. The committed
views (LEF, four timing models) equalled the ones built from this layout. The
new ``runs/signoff.csv`` holds the run's figures:

=====================  =====================  =====================
Figure                 Run 013                Run 015
=====================  =====================  =====================
die area               64,564.4 um2           63,183.4 um2
core area              62,326.8 um2           60,970.1 um2
cell area              13,001.1 um2           12,971.4 um2
setup slack            +41.3 ps               +50.1 ps
hold slack             +12.0 ps               +12.1 ps
power, func            112.1 mW               111.9 mW
wire length            869,469 um             881,738 um
synthesized cells      69,383                 69,383
=====================  =====================  =====================

Coverage (99.01% of lines, 97.35% of branches) and mutants (29 of 30 and 18 of
20) are those of run 013, since the RTL and the bench did not change. The
shift workload's power and IR were not part of this run; run 014 gave 0.28% on
VDD and 0.33% on VSS at 33.1 mW on the same layout. The project's own checks
ran on this layout in run 014. Wire length grew by 1.4% although the die
shrank; its cause was not looked into.
