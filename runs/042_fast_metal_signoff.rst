Run 042: the speed grade's base and revision 1 signed off in the checkout
=========================================================================

The review of the speed grade's plan (Design review, Release 1.4) found that
the taps of run 041 stood 12 to 16 um from their registers, because one-input
gates were mapped after the others had filled the groups beside them. With the
taps mapped first, the revision was routed again (round 2 closed after round 1
left violations at seven spares of two groups):

===================================  ================  ================
Figure (metal stage, extracted)      Run 041           This run
===================================  ================  ================
taps from their pins' centre         7.9 to 15.6 um    4.5 to 11.5 um
new paths, functional setup          +103.5 ps         +134.7 ps
new paths, functional hold           +60.1 ps          +59.3 ps
new paths, shift setup               +3,400.4 ps       +3,422.5 ps
new paths, shift hold                +42.4 ps          +45.9 ps
``SKIPPED``'s endpoints, setup       +41.4 ps          +43.4 ps
whole layout, functional             +20.5 / +11.4 ps  +20.5 / +11.4 ps
nets rerouted                        143               144
longest new wire                     73.0 um           75.8 um
DEF                                  ``af8e5e02``      ``d7ca7f22``
===================================  ================  ================

``SKIPPED``'s figure is its endpoints' worst setup (+72.9 ps in the base),
read by a timing of both layouts outside the flow (run 041's figure is the
review's); the loss of 29.5 ps comes
from the taps' own loads on the event registers and leaves those endpoints
22.9 ps above the layout's worst path. The mask check passed with the revision
held to its 11 masks (instances that differ: V2 1,530, V3 1,094, V1 719, V4 41,
V5 2), and ``make fast-check-masks-bad`` failed on the layers below M1.

Sign-off
--------

``signoff run ... --release`` on the spare base passed every check but
``record``, because ``runs/signoff.csv`` had no row for the configuration; the
command refuses ``--record`` with ``--release``. Both configurations were then
run with ``--record`` side by side at four threads each (65 and 87 minutes):

=================================  ==================  ==================  ==================
Figure                             Release 1.2 (027)   Spare base          Revision 1
=================================  ==================  ==================  ==================
verdict                            SIGNOFF PASS        SIGNOFF PASS, 29    28 pass, goals 9
                                                       checks              of 10
setup, functional, SS              +30.5 ps            +30.5 ps            +30.3 ps
hold, functional, FF               +11.1 ps            +11.1 ps            +11.1 ps
setup, shift, SS                   +275.4 ps           +275.4 ps           +275.4 ps
hold, shift, FF                    +11.1 ps            +11.1 ps            +11.1 ps
functional power                   122.6 mW            122.6 mW            122.6 mW
functional drop, VDD / VSS         2.12% / 1.84%       2.12% / 1.84%       2.12% / 1.84%
``clk`` port skew, SS              not read            7.0 ps              7.0 ps
spare cells added, area            none                2,440 with a pin,   0 (cells_added
                                                       257.97 um2          reads 5)
nets rerouted                      none                (not a goal)        144 of at most 150
=================================  ==================  ==================  ==================

The revision's frozen table passed 10 of 10 (ports, pins, pin order, outline,
placement, ``base_layers``, V7 to M9), and so did equiv, rtl, bench (20 of 20),
gatesim (24 of 24), lvs, drc and slack. Its one failing goal is
``cells_added``: 5 against 0, the five free tie cells of the base that it
connects (four for ``REVISION`` and the read mux's bit 6), as in runs 035 and
038 for the 1.2 GHz revision. The 'tool:' row of that figure now covers both
revisions (``mds-*metal:goals:cells_added``), and ``make fast-check-masks``
stands in.

The project's own checks passed on both layouts (``make fast-spare-checks``,
``make fast-metal-checks``: floorplan, flow, clocks, scan clocks, the chain
description equal to release 1.2's, shift simulation of all 24 chains, the
four-state check of the revision, views and their check), and ``make
fast-metal-ci-flow`` passed in 264 s on the built layouts. The shift
configurations' power and IR and the hand-off sets were not run here; the
release run makes them.
