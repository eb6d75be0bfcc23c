Run 017: release 1.0
====================

Release 1.0 is commit ``e1c7eb3``. A fresh clone of it ran ``make signoff
SIGNOFF_THREADS=8 FLOW_THREADS=4`` and then ``make release`` with an empty
home folder. The flow rebuilt everything from synthesis, and the routed DEF
equals that of runs 014 to 016 byte for byte.

make signoff
------------

The make run ended with exit 0 after 59 minutes. The sign-off command gave::

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed, 1538 s
   PASS  drc          3 of 3 items passed, 2034 s
   PASS  mutants      2 of 2 items passed, 2147 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mds: 29 passed; not applicable: lock, frozen, antenna, levels, faults

In the clone's first folder the lock check found no locked copy to compare.
The release run below ran from a folder where it did, and passed it. The shift configuration's power and IR run followed (0.278% on
VDD and 0.331% on VSS at 33.06 mW), then every own check printed ``check: 0
failed`` (floorplan, flow in three parts, clocks in three parts, scan clocks,
scan chains, shift simulation through all 24 chains, views), the four-state
runs passed, ``make handoff`` gathered 21 files and the manifest, and ``make
check-handoff`` passed.

make release
------------

The clone was then moved to that folder, and ``make release`` ran the sign-off command with ``--release`` on the same build::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  slack        36 of 36 items passed, 408 s
   PASS  drc          3 of 3 items passed, 2099 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mds: 30 passed; not applicable: frozen, antenna, levels, faults

It ended with exit 0 after 37 minutes. Nothing was open: the pending list is
empty, and the four checks with nothing to judge are the frozen table (no
ECO), antennas (the kit has no antenna rules), levels (one level) and faults
(no project-specific fault is listed).

Figures
-------

=====================================  =====================================
Figure                                 Run 017
=====================================  =====================================
die, core                              317.95 x 198.72 um (63,183 um2), 313.63 x 194.40 um
utilization, placed                    56.09%
setup, func, SS / hold, func, FF       +50.1 ps / +12.1 ps
setup, shift, SS / hold, shift, FF     +285.3 ps / +12.1 ps
clk insertion and skew, SS             304.3 ps, 29.3 ps
rc_clk insertion and skew, SS          223.4 ps, 4.5 ps
hold buffers                           3.70% of cell area (6,271)
SLVT, placed                           2.6% (1,981 of 76,827)
drop, func, VDD / VSS                  1.93% / 1.70% at 111.9 mW
drop, shift, VDD / VSS                 0.28% / 0.33% at 33.1 mW
coverage, lines / branches             99.01% / 97.35%
mutants, all / control                 29 of 30 / 18 of 20
synthesized cells                      69,383
=====================================  =====================================

CI passed on a clean clone of the same commit in run 016, 7 of 7 steps in 23
minutes.
