Run 035: sign-off of metal revision 1
=====================================

The whole sign-off of ``mds-metal`` ran with ``--record`` on run 034's layout.
Every check passed but one goal::

   PASS  frozen       10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  goals        9 of 10 items passed, 0 s
           fail cells_added: 5 (at most 0)
   figures: ... synth_cells=69660 ... cell_area_um2=13254 ... power_mw=111.99 ... setup_slack_ns=0.050656 hold_slack_ns=0.011354 ...

The five cells are the free tie cells of the base that the revision connects:
the four of ``REVISION``'s bits and the one that holds the read mux's address
bit 6 at 0. In the base they have no pin on a net, and the command counts such
a cell as fill, as it left the 345 free tie cells out of the spare base's count
in run 029. The frozen item ``base_layers`` (the same cells in the same places,
fill too) passed, and so did the metal stage's own comparison of every cell's
master, place and orientation with the base. The goal stays at 0 and the item
stands in ``signoff/pending`` as a fault of the command, with the mask check
(which fails on any base layer that differs) in its place.

The shift configuration's power and IR run passed at 33.3 mW. The project's
own checks passed on the revision's layout: floorplan (chains of 741 to 749,
every scan register on ``scan_en``), flow, clock trees, scan clocks, chain
description, shift simulation of all 24 chains, four-state check, views, and
the abstract against release 1.1's (size, 151 pins, 137,117 pin shapes,
layers, blockages). The hand-off set passed its check.

===============================  ======================  ======================  ======================
Figure                           release 1.1 (run 022)   spare base (run 029)    metal revision 1
===============================  ======================  ======================  ======================
setup func SS                    +50.6 ps                +50.7 ps                +50.7 ps
hold func FF                     +11.4 ps                +11.4 ps                +11.4 ps
setup shift SS                   +285.5 ps               +285.2 ps               +285.2 ps
hold shift FF                    +11.4 ps                +11.4 ps                +11.4 ps
functional drop VDD / VSS        1.93% / 1.70%           1.93% / 1.70%           1.93% / 1.70%
functional power                 112.0 mW                112.0 mW                112.0 mW
shift drop VDD / VSS             0.28% / 0.33%           0.28% / 0.33%           0.28% / 0.33%
shift power                      33.3 mW                 33.3 mW                 33.3 mW
lines, branches                  99.31%, 97.64%          release 1.1's           99.31%, 97.65%
mutants                          29 of 30, 18 of 20      release 1.1's           29 of 30, 18 of 20
nets rerouted                    498 (ECO)               187 beside the ties     128 (59 new)
masks remade                     full set                full set                M1 to M7, V1 to V6
===============================  ======================  ======================  ======================

The worst paths of every mode are those of the base, and in the stage's own
timing the revision's worst setup at SS (+39.5 ps) equals the spare base's, so
no path of the change is the worst. The survivors
of the mutant draw are 22, 92 and 97, as in release 1.1.
