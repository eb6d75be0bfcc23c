Run 012: make signoff on a clean clone
======================================

``make signoff SIGNOFF_THREADS=6 FLOW_THREADS=4`` ran on a fresh clone of
commit ``bb6af97``, with an empty build folder. It synthesized the RTL, took
it through the flow to the GDS, ran the sign-off command on the functional
configuration and on the shift configuration, then the project's own checks,
the hand-off views and the IR maps. The layout came out identical to run 011
(the final DEF has the same hash), and the make run ended with exit 0 in about
80 minutes.

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  power        6 of 6 items passed, 499 s
   PASS  ir           2 of 2 items passed, 950 s
   SIGNOFF PARTIAL mds-shift (not signed off): 2 passed; not run: lock, design, ...

The record check compared every figure with ``runs/signoff.csv`` from run 011
and found all 18 within 2%. The shift configuration runs only its power and
IR checks, so its verdict is PARTIAL by design; everything else of that mode
(slack, clocks, gatesim of the shift run) is judged in the functional
configuration, which holds both modes.

Every one of the project's own checks that ``make signoff`` runs printed
``check: 0 failed``: ``check-floorplan``, ``check-flow`` (three parts),
``check-clocks`` (three parts), ``check-scan-clocks``, ``scan-chains``,
``shift-sim`` and ``check-views``, with the four-state check ``xcheck``
passing both of its runs.

The five checks without anything to judge are ``frozen`` (nothing frozen yet),
``antenna`` (the ASAP7 kit defines no antenna rules, so nothing on the layout
is checked for antennas), ``rebuilt``, ``levels`` (one level, no hardened
block) and ``faults`` (no project fault listed).
