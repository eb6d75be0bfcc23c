Run 022: release 1.1
====================

``make signoff`` ran on a clean clone of commit ``60180cd`` in a checkout
beside the lock, with an empty build folder, and ended with exit 0 in 77
minutes::

   eco-start: build/mds/6_final.def is release 1.0's routed layout
   SIGNOFF PASS mds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mds-eco: 31 passed; not applicable: antenna, levels, faults
   handoff: 21 files in build/handoff
   signoff: every run and check passed

It rebuilt release 1.0's routed DEF byte for byte (the checksum of
``eco/release_1_0.sha256``), gave release 1.0's layout SIGNOFF PASS with its
record check at 18 of 18, and ran its shift-mode power and IR run, which
passed (0.28% VDD, 0.33% VSS at 33.1 mW). The ECO stage then produced a DEF
equal byte for byte to that of run 021. The ECO configuration's run held the
release bars and passed with nothing open: 31 checks, goals 8 of 8
(``cells_added`` 315, ``cells_removed`` 9, ``nets_rerouted`` 498, setup
+50.6 ps at SS, hold +11.4 ps at FF in both modes), frozen 7 of 7, record 18
of 18 against run 021. Its shift-mode power and IR run passed (0.28% VDD,
0.33% VSS at 33.3 mW). Every own check passed on the ECO's layout: floorplan
(utilization reported, target held at release 1.0's placement, 56.09%), flow,
clocks (clk 304.4 ps and 38.9 ps at SS), scan clocks, the chain description
against ``views/``, the shift simulation of all 24 chains, the four-state
check and the view check. The hand-off set was built from the ECO's database
with its manifest naming commit ``60180cd``, and its check passed. Every
figure of the ECO's run equals run 021's but the bench's run time.

``make ci`` passed on another clean clone of ``60180cd`` with an empty home
folder, through ``.ci/run``, beside the run above::

   ci: generated pass in 13 s
   ci: ci-function pass in 527 s
   ci: eco-xcheck pass in 2 s
   ci: xcheck-bad pass in 0 s
   ci: eco-saturation pass in 3 s
   ci: saturation-bad pass in 1 s
   ci: eco-ci-flow pass in 1157 s
   ci: 7 passed, 0 failed

The steps on the RTL and those on the layout ran side by side, so the run
took about 20 minutes. ``make release`` was not run on its own, since the
ECO's run in ``make signoff`` is that release run.
