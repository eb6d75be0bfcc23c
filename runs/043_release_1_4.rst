Run 043: release 1.4
====================

``make signoff`` ran on a clean clone of commit ``1726ff0`` with an empty
build folder and an empty home folder. It took 158 minutes (9,507 s) and ended
with exit 2, because both metal revisions failed. The summary that the target
printed, with the failing items from the logs::

   SIGNOFF PASS mds-spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS mds-fast-spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF FAIL mds-metal (not signed off): 27 passed; failed: gatesim, goals; ...
   SIGNOFF FAIL mds-fast-metal (not signed off): 27 passed; failed: gatesim, goals; ...
     FAIL  gatesim      23 of 24 items passed
             fail final/test=revolutions,case=rev_header_change,...: fails from seed3, ones: no verdict after 20 minutes
     FAIL  goals        9 of 10 items passed
             fail cells_added: 5 (at most 0) [open: tool: ...]
   SIGNOFF PARTIAL mds-spare-shift, mds-fast-spare-shift, mds-metal-shift, mds-fast-metal-shift (power and ir only)
   eco-start: build/mds/6_final.def is release 1.0's routed layout
   spare-start: build/eco/6_final.def matches eco/release_1_1.sha256
   spare-start: build/fast/6_final.def matches eco/release_1_2.sha256
   handoff: 21 files in build/spare/handoff
   handoff: 21 files in build/fast_spare/handoff
   handoff: 22 files in build/metal/handoff
   handoff: 22 files in build/fast_metal/handoff
   signoff: failed: mds-fast-metal mds-metal

The two spare bases hold the release bars. Each revision fails two items. The
goal ``cells_added`` is the command's count of the five free tie cells that
the revision connects, the 'tool:' row ``mds-*metal:goals:cells_added``, with
the mask checks standing in; they passed. The second is one gate-level run of
each revision, the long list of revolution cases started from all ones, which
gave no verdict within the command's 20 minutes. Its runs take about 15 minutes
on a quiet machine (run 042, where both passed 24 of 24), and here they ran
while CI was started beside the sign-off pair at 06:10, 20 minutes before the
end, with the checks line also running, at a load of 17 on 15 cores. That was
an error in running the release, not a fault of the design; CI was stopped at
06:24. The gate-level check of both revisions was then run again alone in the
same clone::

   signoff run signoff/mds_metal.toml -j 7 --only gatesim       PASS  gatesim  24 of 24 items passed, 2555 s
   signoff run signoff/mds_fast_metal.toml -j 7 --only gatesim  PASS  gatesim  24 of 24 items passed, 2688 s

The long revolution lists took 1,061 to 1,073 s of one core on the 1.2 GHz
revision and 1,119 to 1,122 s on the speed grade's, against the limit of
1,200 s.

The run is therefore not the clean release run that the release bars ask for:
the gate-level item of both revisions passed only in that second run. A make
signoff that leaves the machine to itself was not repeated for lack of time.
The revisions' gate-level runs stand within a few minutes of the command's
limit, which is listed as open.

What the run built and compared
-------------------------------

Every routed DEF equals the one recorded before, byte for byte:

======================  ====================  ==========================================
Layout                  SHA-256 of the DEF    compared with
======================  ====================  ==========================================
release 1.0             ``ceb1b77f...``       ``eco/release_1_0.sha256`` (by the target)
release 1.1             ``b1fb2e14...``       ``eco/release_1_1.sha256`` (by the stage)
release 1.2             ``7b95f416...``       ``eco/release_1_2.sha256`` (by the stage)
1.2 GHz spare base      ``2e4ec25a...``       run 038
1.2 GHz revision 1      ``036f5792...``       run 038
1.333 GHz spare base    ``7ce1c4cb...``       runs 041 and 042
1.333 GHz revision 1    ``d7ca7f22...``       run 042
======================  ====================  ==========================================

Releases 1.0, 1.1 and 1.2 were not signed off again; their SIGNOFF PASS stands
in runs 017 and 022, 022 and 038, and 027, 028 and 038. The clone stood
outside the project's checkout, so the lock check had no lock to compare (not
applicable). Every project check passed: 53 check groups with 640 passing
items on the four layouts (floorplan, flow, clock trees, scan clocks, chain
description, shift simulation of all 24 chains, the revisions' four-state
check, views and their check), both mask checks and both bad-input mask
checks, and all four hand-off sets with their checks. The abstracts of both
1.333 GHz layouts equal release 1.2's (size, 151 pins, 137,117 pin shapes, 16
layers, 15 blockage shapes, 19 vias), and those of the 1.2 GHz layouts
release 1.1's. The revisions' hand-off sets hold ``masks.txt``::

   1.2 GHz:   M1 to M7 and V1 to V6 remade; V2 1647, V3 1217, V1 643, V4 69, V6 28, V5 20 instances differ
   1.333 GHz: M1 to M6 and V1 to V5 remade; V2 1530, V3 1094, V1 719, V4 41, V5 2 instances differ

Margins
-------

All figures are from this run's reports. Release 1.2's are from run 027.

==============================  ==================  ==================  ==================
Figure                          release 1.2         1.333 GHz base      1.333 GHz rev. 1
==============================  ==================  ==================  ==================
setup func SS                   +30.5 ps            +30.5 ps            +30.3 ps
hold func FF                    +11.1 ps            +11.1 ps            +11.1 ps
setup shift SS                  +275.4 ps           +275.4 ps           +275.4 ps
hold shift FF                   +11.1 ps            +11.1 ps            +11.1 ps
functional power                122.6 mW            122.6 mW            122.6 mW
functional drop VDD / VSS       2.12% / 1.84%       2.12% / 1.84%       2.12% / 1.84%
shift power                     34.1 mW             34.1 mW             34.1 mW
shift drop VDD / VSS            0.31% / 0.31%       0.31% / 0.31%       0.31% / 0.31%
``clk`` insertion / skew, SS    314.0 / 35.4 ps     314.0 / 35.4 ps     314.0 / 35.4 ps
scan chains                     743 to 744          743 to 744          743 to 744
codeword cycles at 64 lanes     4,738               4,738               4,738
spares, area                    none                2,806, 258.0 um2    77 used
nets rerouted                   none                189 (stage)         144 of 150
==============================  ==================  ==================  ==================

Release 1.2's clock figures are run 027's (Integration, Speed grades). The
1.2 GHz layouts repeat run 038's figures: setup +50.7 ps, hold +11.4 ps,
shift +285.2 / +11.4 ps, 112.0 mW at 1.93% / 1.70%, shift 33.3 mW at 0.28% /
0.33%, for the base and for revision 1.

CI
--

A CI run on a clean clone of ``59423be`` was started at 06:10 beside the
release run and stopped at 06:24, when the time-outs above were seen; its
function line had passed (11 steps, the back-pressure runs among them) and its
layout lines had not finished. On a clean clone of ``e71e84c``, the commit
with this record, ``.ci/run`` with an empty home folder passed 16 of 16 steps
in 24 minutes (1,457 s). Its longest line is the speed grade's, whose layout
flow took 797 s and whose spare base and revision 657 s.
