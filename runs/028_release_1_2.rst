Run 028: release 1.2
====================

``make signoff`` ran on a clean clone of commit ``04d3c1d`` with an empty
build folder, and ended with exit 0 in about 126 minutes::

   eco-start: build/mds/6_final.def is release 1.0's routed layout
   SIGNOFF PASS mds: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mds-eco: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS mds-fast: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   handoff: 21 files in build/handoff
   handoff: 21 files in build/fast/handoff
   signoff: every run and check passed

The clone stood outside the project's checkout, so the lock check had no lock
to compare and reported not applicable in all three runs; in the project's
checkout, ``signoff run signoff/mds_fast.toml --only lock`` passed (3 of 3
items), as did those of ``signoff/mds.toml`` (3 of 3) and
``signoff/mds_eco.toml`` (2 of 2).

Release 1.0's routed DEF was rebuilt byte for byte (the checksum of
``eco/release_1_0.sha256``), and its layout passed sign-off with its record
check at 18 of 18. The ECO's run held the release bars and passed with
nothing open: setup +50.6 ps at SS, hold +11.4 ps at FF, 315 cells added, 9
removed, 498 nets rerouted, record 18 of 18 against run 021.

The speed grade was built again from synthesis in ``build/fast``. Its routed
DEF equals run 027's byte for byte (SHA-256 ``7b95f416...``), and its run held
the release bars and passed with nothing open, record 18 of 18 against run
027:

===========================  =====================  =====================
Figure                       Release 1.1 (run 028)  Speed grade (run 028)
===========================  =====================  =====================
setup, func, SS              +50.6 ps               +30.5 ps
hold, func, FF               +11.4 ps               +11.1 ps
setup, shift, SS             +285.5 ps              +275.4 ps
hold, shift, FF              +11.4 ps               +11.1 ps
codeword cycles at 64 lanes  4,737                  4,738
lines, branches              99.31%, 97.64%         99.31%, 97.64%
mutants, all and control     96.7%, 90.0%           96.7%, 90.0%
placed cells                 84,260                 83,733
power, func                  112.0 mW               122.6 mW
drop, func, worse rail       1.93%                  2.12%
power, shift                 33.3 mW                34.1 mW
drop, shift, worse rail      0.33%                  0.31%
router violations            0                      0
===========================  =====================  =====================

The three shift-mode power and IR runs (release 1.0, the ECO and the speed
grade, ``--only power,ir``) passed their two checks each; the command marks
such runs partial, since they judge power and IR alone.

Every own check on the ECO's and the speed grade's layouts passed (25 check
reports with no failure): floorplan, flow, clocks, scan clocks, chain
description, shift simulation of all 24 chains, four-state check after reset,
views, and for the speed grade the floorplan check of its final layout, the
drop-in check of its abstract against release 1.1's (pins, layers, shapes,
blockages and vias equal) and the comparison assertion on the run detector.
Both hand-off sets were built with their manifests naming commit ``04d3c1d``,
and both passed their checks. The own checks' runs on bad inputs are part of
``make ci``, which passed 10 of 10 on a clean clone of ``04d3c1d`` through
``.ci/run`` in 16 minutes.
