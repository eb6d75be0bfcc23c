Run 034: metal revision 1's timing
==================================

Run 030's layout failed functional setup at SS by 381.9 ps. Its worst path ran
from ``read_address[11]`` at the band's west end through five spares (96 um on
M4 from an AND2x2) to the clear, and then through the mask into the adder's
whole carry and saturation chain (about 480 ps) to ``skipped[0]``. Two register
outputs also drove about 100 um each, over the slew limit. The mapping was
rebuilt in steps, each timed by the stage's own timing on extracted wires:

======================================================  ==============================
Change                                                  Functional setup (flow, SS)
======================================================  ==============================
run 030's mapping                                       -381.9 ps (sign-off)
low bits through a multiplexer at D, west bits          -670.0 ps, a slow reset net
decoded in the west                                     (1.05 ns of slew)
inverse reset from the nearest net below M5 and the     -100.3 ps
reset from a spare inverter
decode of bits 6:0 (RTL too), bit 6 through a buffer    -44.5 ps at the low bits' D
at its source and one halfway
low bits' events through their scan multiplexers        -25.9 ps, the clear's chain
clear as one AND4 of bit 6, the select and the low      +39.5 ps, the base's own worst
bits; reset or clear from an OR, not an inverter        path
======================================================  ==============================

The multiplexer at the low bits' data input cost 45 to 85 ps, because that
input ends the counter's carry chain, which had about 45 ps of slack in the
base; through the scan multiplexer the events load without touching it. The
final mapping uses 59 spares and moves 72 pins. The router left violations at
the pins of some crowded spares (at most six cells of a group go to the change
now), and the next round mapped the change without the spares within 2 um of
them; the second round closed. REVISION's tie nets were then routed on M2 and
M3 alone::

   metal patch: and2 8, and3 6, and4 7, ao21 10, buf 2, inv 4, nand2 2, nor2 6, or2 6, tiehi 1, tielo 4, xor2 3
   metal route: 14 router violations on the revision's nets
   metal route: 0 router violations on the revision's nets
   metal route: wiring of 124 nets spliced into the layout
   metal route: wiring of 4 nets spliced into the layout
   metal: timing func setup 39.5 ps at the slow corner, hold 12.0 ps at the fast corner
   metal: timing shift setup 288.9 ps at the slow corner, hold 12.0 ps at the fast corner

Sign-off's slack, electrical, frozen, routing, equiv and rtl checks passed on
this layout (functional setup +50.7 ps at SS, hold +11.4 ps at FF). The
rerouted nets total 128 (59 new), with 429.9 um of wire on M2, 1,078.5 um on
M3 and 1,492.3 um on M4; the longest new wire is the repeated address bit 6,
95.3 um on M2 to M4. The tie nets of REVISION use M2 and M3 only. The mask
check lists M1 to M7 and V1 to V6 as remade, as in runs 030 to 033, since
thirteen of the changed nets reached above M4 in the base.

The floorplan check's chain trace, the chain description and the scan-clock
check were extended to pass the OR on a low bit's SE and the AND-OR on its SI,
where ``scan_en`` is the OR's A input and the AND-OR's A1; the floorplan check,
the shift simulation of all 24 chains and the four-state check then passed on
the revision.
