Run 013: the faulty-macro BIST run and make signoff again
=========================================================

Mutants 12 and 15 survived because the bench could not make a macro fail.
The SRAM models now take an optional stuck data bit (``+macro_fault``), and
the bench has the run ``test=bist_fault``, which runs the memory BIST with
bit 0 of word 1 stuck at 1 in three named macros and expects exactly their
bits in BIST_FAIL_HIGH. The verification document gives the details, and why
mutant 22 stays unseen.

``make signoff SIGNOFF_THREADS=8 FLOW_THREADS=4`` then ran on a fresh clone
of commit ``0b25061``. The layout is byte for byte that of runs 011 and 012,
and the sign-off command passed::

   PASS  bench        18 of 18 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=====================  =====================  =====================
Figure                 Run 012                Run 013
=====================  =====================  =====================
bench runs             9                      10
mutants, all           27 of 30               29 of 30 (96.7%)
mutants, control       18 of 20               18 of 20 (90%)
coverage, lines        98.66%                 99.01% (1,700 of 1,717)
coverage, branches     96.95%                 97.35% (734 of 754)
setup, hold            +41.3 ps, +12.0 ps     +41.3 ps, +12.0 ps
IR func VDD / VSS      1.96% / 1.79%          1.96% / 1.79%
=====================  =====================  =====================

The shift configuration's power and IR run followed in the same make run
(0.336% on VDD and 0.270% on VSS at 32.92 mW), then the project's own checks,
each of which printed ``check: 0 failed`` (floorplan, flow in three parts,
clocks in three parts, scan clocks, scan chains, shift simulation, views),
the four-state runs, the views and the IR maps. The make run ended with exit
0, 70 minutes after it started. The same commit passed ``make ci`` on a clean clone, 7 of 7 steps in
28 minutes, with 29 of 30 and 18 of 20 mutants caught.
