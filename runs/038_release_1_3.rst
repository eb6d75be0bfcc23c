Run 038: release 1.3
====================

``make signoff`` ran on a clean clone of commit ``8da8792`` with an empty
build folder and an empty home folder. It took 195 minutes and ended with
exit 2, because one run failed: metal revision 1 under the release bars, on
the one goal that stands open as a fault of the sign-off command (signoff
1.6d). Every other run and check passed. The summary that the target
printed, with the failing run's goals from its log::

   eco-start: build/mds/6_final.def is release 1.0's routed layout
   SIGNOFF PASS mds-eco: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS mds-fast: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS mds-spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF FAIL mds-metal (not signed off): 28 passed; failed: goals; not applicable: lock, antenna, rebuilt, levels, faults
     FAIL  goals        9 of 10 items passed
             fail cells_added: 5 (at most 0) [open: tool: the figure counts a cell with no pin on a net as fill, ...]
   SIGNOFF PARTIAL mds-eco-shift (not signed off): 2 passed; ...      (power and ir only)
   SIGNOFF PARTIAL mds-fast-shift (not signed off): 2 passed; ...
   SIGNOFF PARTIAL mds-spare-shift (not signed off): 2 passed; ...
   SIGNOFF PARTIAL mds-metal-shift (not signed off): 2 passed; ...
   handoff: 21 files in build/handoff
   handoff: 21 files in build/fast/handoff
   handoff: 21 files in build/spare/handoff
   handoff: 22 files in build/metal/handoff
   signoff: failed: mds-metal

The functional runs held the release bars, under which nothing may be open.
The shift configurations run power and IR only (``--only power,ir``), as in
runs 022 and 028; their timing is part of each functional configuration,
which times both modes.

What the run built and compared
-------------------------------

Every layout was built from the committed files and each routed DEF equals
the one recorded before, byte for byte:

======================  ====================  ==========================================
Layout                  SHA-256 of the DEF    compared with
======================  ====================  ==========================================
release 1.0             ``ceb1b77f...``       ``eco/release_1_0.sha256`` (by the target)
release 1.1 (ECO)       ``b1fb2e14...``       ``eco/release_1_1.sha256`` (by the spare stage)
speed grade             ``7b95f416...``       run 027
spare base              ``2e4ec25a...``       runs 029, 036 and 037
metal revision 1        ``036f5792...``       runs 034, 035 and 036
======================  ====================  ==========================================

Release 1.0 was not signed off again: its SIGNOFF PASS stands in runs 017
and 022, and the ECO of release 1.1 starts from it only when its DEF matches
the committed checksum. The clone stood outside the project's checkout, so
the lock check had no lock to compare in any run (not applicable); in the
checkout, ``signoff run ... --only lock`` passed for ``mds``, ``mds-eco``,
``mds-fast``, ``mds-spare`` and ``mds-metal``.

The project's own checks on each layout passed (floorplan, flow, clock trees,
scan clocks, chain description, shift simulation of all 24 chains, four-state
check, views and their check), so did the mask check, and the mask check on a
copy with one moved cell failed, as it must. Each hand-off set passed its
check, and the abstracts of the spare base and of metal revision 1 equal
release 1.1's (size, 151 pins, 137,117 pin shapes, 16 layers, 15 blockage
shapes, 19 vias).

Metal revision 1
----------------

28 checks passed: frozen 10 of 10 (ports, pins, pin order, outline,
placement, ``base_layers``, and V7 to M9 unchanged), equiv, rtl, bench (20 of
20), coverage, mutants, gatesim (24 of 24), drc, lvs, slack, record (18 of
18) and the rest. Of the ten goals, nine passed (cells removed 0, resized 0,
nets rerouted 128 of at most 150, the four margins, the cycle count and the
die area) and one failed: ``cells_added`` reads 5, the five free tie cells of
the base that the revision connects. It is the pending row
``mds-metal:goals:cells_added`` (reason 'tool:'), which the release bars do
not allow. The same command, run again on the checkout's layout with
``--only frozen,goals`` before this run, gave the same 5 with ``base_layers``
passing. ``make check-masks`` stands in: it passed, and lists the masks that
the revision remakes::

   M1 to M7 and V1 to V6 remade; every layer below M1, and V7 to M9, equal to the base's
   instances that differ: VIA_VIA23 1647, VIA_VIA34 1217, VIA_VIA12 643, VIA_VIA45 69, VIA_VIA67 28, VIA_VIA56 20

The plan's target of M1 to M4 and V1 to V3 stays missed (pending row
``metal:masks``, runs 030 to 033).

Margins
-------

All figures are from this run's reports.

==============================  ======================  ======================  ======================
Figure                          release 1.1             spare base              metal revision 1
==============================  ======================  ======================  ======================
setup func SS                   +50.6 ps                +50.7 ps                +50.7 ps
hold func FF                    +11.4 ps                +11.4 ps                +11.4 ps
setup shift SS                  +285.5 ps               +285.2 ps               +285.2 ps
hold shift FF                   +11.4 ps                +11.4 ps                +11.4 ps
functional power                111.98 mW               111.98 mW               111.99 mW
functional drop VDD / VSS       1.93% / 1.70%           1.93% / 1.70%           1.93% / 1.70%
shift power                     33.29 mW                33.29 mW                33.31 mW
shift drop VDD / VSS            0.28% / 0.33%           0.28% / 0.33%           0.28% / 0.33%
clk port skew at SS             12.5 ps                 12.5 ps                 12.5 ps
codeword cycles at 64 lanes     4,737                   4,737                   4,737
record check                    18 of 18                19 of 19                18 of 18
verdict, release bars           SIGNOFF PASS            SIGNOFF PASS            FAIL on cells_added
==============================  ======================  ======================  ======================

The speed grade's run repeated run 027's figures (setup +30.5 ps, hold
+11.1 ps, 122.6 mW, drop 2.12% / 1.84%; shift 34.1 mW, 0.31% / 0.31%).

Found in the summary
--------------------

Two lines of the target's own summary were wrong, with no effect on any
result: the output of the last step (metal revision 1's hand-off set and its
checks) went to the terminal rather than to the layouts log, because its
redirect applied to the failure marker alone, and the mask check's bad-input
run printed its expected ``check: FAIL  masks: ...`` line, which the summary
showed among failing checks. Both are fixed in the commit after this run
(the hand-off set's 22 files and its passing checks were read from the
terminal's log).

CI
--

``.ci/run`` (``make ci``) with an empty home folder passed 13 of 13 steps on
clean clones of ``fa5c9cf`` (about 22 minutes) and ``532d5ae`` (about 20
minutes), the commits after the release commit that add ``make
metal-base-answer`` to CI, correct the summary and add this record.
