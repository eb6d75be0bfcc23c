Run 047: release 1.5, hand-off of the speed grade from the wrong layout
=======================================================================

``make signoff`` ran on a clean clone of commit ``d9f0f58`` outside the
project's checkout, with empty build and home folders and nothing else on the
machine. Commit ``d9f0f58`` differs from ``284e641`` only in documents,
pictures, run records and the repair bench's cases, none of which the target
reads. It took 95 minutes (01:17 to 02:53) and ended with exit 0 and
``signoff: every run and check passed``. The verdicts::

   SIGNOFF PASS mds: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS mds-fast: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PARTIAL mds-shift (not signed off): 2 passed (power and ir only)
   SIGNOFF PARTIAL mds-fast-shift (not signed off): 2 passed (power and ir only)
   handoff: 21 files in build/spare/handoff
   handoff: 21 files in build/fast_spare/handoff

Both routed DEFs equal those of the record runs of run 045
(``build/spare/6_final.def`` sha256 ``fd2b7568...``,
``build/fast_spare/6_final.def`` ``02c14d36...``). Used memory peaked at
40.4 GiB of 47 GiB while both sign-off runs ran side by side at six threads.

The speed grade's hand-off set is not that of the signed-off layout
-------------------------------------------------------------------

The speed grade's line log shows synthesis and every layout stage running
again inside ``build/fast_spare`` during ``make fast-spare-handoff``, after both
of the grade's sign-off runs had passed on the layout with spares. The final
DEF there was then ``f08c35d0...``, that of ``build/fast/6_final.def``, the
grade's layout before its spare stage, and the hand-off netlist held no spare
cell (``grep -c spare``: 0 against 6,309 in the 1.2 GHz grade's). The 1.2 GHz
line built nothing again.

Cause: ``make handoff`` starts makes of its own for the views and the chain
description, and make passes no ``-o`` option to them. In the 1.2 GHz line
they run with ``BUILD`` equal to the spare folder, so the spare stage's rules
stand down. In the speed grade's line ``SPARE_BUILD`` was not passed and kept
the 1.2 GHz folder, so the spare stage's rule for its start, with
``SPARE_START`` defaulting to ``$(BUILD)/6_final.odb``, made the final
database of ``build/fast_spare`` depend on its GDS, which the flow's own rules
build from synthesis.

Fix (commit ``20bdf2b``): the speed grade's make for its spare folder names
that folder as ``SPARE_BUILD``. ``make handoff`` records the checksums of the
final DEF, GDS and netlist before its makes and fails when they moved. In this
clone, with the spare layout restored by ``make fast-spare-layout``, the
hand-off with the old rule failed as it must::

   build/fast_spare/6_final.def: FAILED
   handoff: FAIL  the layout in build/fast_spare changed while its set was built

and with the new rule it passed, building nothing again: the DEF stayed
``02c14d36...``, the netlist held the spare cells, and the check of the set
and of its abstract passed.

The flows of releases 1.1 to 1.4 (``flow/fast_spare.mk``) pass no
``SPARE_BUILD`` either; whether release 1.4's hand-off set of the speed
grade's spare base was built from the right layout was not checked.

Figures of this run
-------------------

The same as run 045's record runs for timing, power and spares, and, first
measured on these layouts:

==============================  ======================  ======================
Figure                          1.2 GHz                 1.333 GHz
==============================  ======================  ======================
IR drop, functional, VDD / VSS  1.92% / 1.67%           2.12% / 1.84%
IR drop, shift, VDD / VSS       0.29% / 0.33%           0.37% / 0.30%
Power, shift workload           33.4 mW                 34.6 mW
==============================  ======================  ======================

The own checks passed 184 items with one pending (``utilization``) on the
1.2 GHz line and 191 on the speed grade's; the four-state check, the shift
simulation of all 24 chains and the speed grade's comparison passed. The clone
stood outside the project's checkout, so the lock check had no lock to compare
(not applicable). Because the speed grade's hand-off set is wrong, this run is
not the release run; run 048 repeats it at ``20bdf2b``.
