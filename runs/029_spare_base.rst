Run 029: the spare base on release 1.1's routed layout
======================================================

The spare stage (``flow/spare_plan.py``, ``flow/spare.tcl``) ran on release
1.1's routed database, whose DEF matched ``eco/release_1_1.sha256``. The plan
split the logic's 84,260 standard cells into 96 equal parts, found 745 cells
farther than 30 um from the nearest group (89.2 um at worst, in the clock entry,
the pin channels and at the core's edges) and added 16 groups for them, and 3
more in the configuration unit's region, where the east cluster of registers
then held 9 groups and the west cluster 4::

   groups      115: 96 over the logic, 3 added in the configuration region, 16 for reach ...
   pass  spare area  243.1 um2, 1.87% of 13011.1 um2 of standard cells ..., target 1.0% to 2.0%
   pass  reach       29.5 um from _111450_ to g018, mean 6.7 um, target at most 30 um
   spares placed           2645 in 115 groups
   displacement            largest 3.48 um (spare_g018_sdfh_0), mean 0.93 um from the group centre
   router violations       0
   other nets rerouted     187, names in spare_rerouted.txt
   start cells moved       0

The chain trace first stopped on the 115 tied spare flip-flops (``200 chains
hold 17839 of 17954 scan flip-flops``), and the floorplan and scan-clock checks
failed on them. The three scripts now take a scan flip-flop clocked by a tie
cell for a spare outside the chains; the chain description then equals the
committed one of release 1.1.

The whole sign-off of ``mds-spare`` with ``--record`` passed every check but
one goal, whose bound counted all 2,645 spares while the figure counts cells
with a pin on a net (the 345 free tie cells have none)::

   PASS  frozen       8 of 8 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   FAIL  goals        13 of 14 items passed
           fail cells_added/min: 2300 (at least 2645)
   figures: ... cell_area_um2=13254 ... power_mw=111.98 ... setup_slack_ns=0.050687 hold_slack_ns=0.011354 ... spare_area_um2=243.13

The goal was set to 2,300 with the reason; the area goal (243.1 um2 against
130.1 to 260.2) and every other item passed, and runs/signoff.csv holds the
recorded figures. The shift configuration's power and IR run passed.

===============================  ======================  ======================
Figure                           release 1.1 (run 022)   spare base
===============================  ======================  ======================
setup func SS                    +50.6 ps                +50.7 ps
hold func FF                     +11.4 ps                +11.4 ps
setup shift SS                   +285.5 ps               +285.2 ps
hold shift FF                    +11.4 ps                +11.4 ps
functional drop VDD / VSS        1.93% / 1.70%           1.93% / 1.70%
functional power                 112.0 mW                112.0 mW
shift drop VDD / VSS             0.28% / 0.33%           0.28% / 0.33%
shift power                      33.3 mW                 33.3 mW
clk insertion / skew at SS       304.4 / 38.9 ps         304.4 / 38.9 ps
hold buffers                     3.70%                   3.63% (of a larger area)
chains                           741 to 749              741 to 749
===============================  ======================  ======================

The base's equivalence with release 1.1's patched RTL passed in sign-off (equiv
and rtl) and in the project's own job.
