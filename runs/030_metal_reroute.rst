Run 030: metal revision 1, the change's nets routed anew
========================================================

The first mapping wrote the change as 44 gates: the clear decoded from all 14
bits of the read address, the high bits of each counter cleared through their
reset pins, and the low bits masked at the adder's inputs. Each gate took the
nearest free spare of its kind. The 104 nets that gained or lost a pin were
routed on M2 to M4 in a scratch layout in which every other net stood as
special wiring, and spliced back::

   metal: 44 nets made, 213 pins connected, 104 nets to route
   metal route: 0 router violations on the revision's nets
   metal: no cell added, removed, resized or moved

The equivalence of the revision's netlist with the patched RTL passed in
sign-off. The mask check found the base layers unchanged, and M5 to M7 and V4
to V6 changed with M1 to M4 and V1 to V3::

   check: FAIL  masks: held layers differ: M5 M6 M7 V4 V5 V6; remade: M1 M2 M3 M4 V1 V2 V3

Nine of the change's nets had wires above M4 in the base (the reset tree's
leaf nets, four read-address outputs, the request-kind net and a counter bit),
and routing them anew on M2 to M4 removed those wires.

Timed by sign-off (slack only) this layout failed functional setup at SS by
381.9 ps on 48 endpoints: the clear came from a decode across the band into
the adder's inputs (review finding M1). Runs 031 to 033 tried to keep the held
layers on this mapping; run 034 rebuilt the mapping for timing.
