Run 018: the ECO method on a draft patch
========================================

The ECO stage (``flow/eco.tcl``, ``flow/eco.mk``) was first written and run
on a draft of the RTL patch that the design review later withdrew. In that
draft a track that came round was split, which changed the detector's state
register and ``track_pad`` and added 19 registers. The runs decided how the
stage places, repairs and stitches. Their layouts are not the release's, and
their figures are those of the layout tool's own extraction unless a line
says otherwise.

The best draft run added 432 copied gates, 19 registers and 271 repair cells
(259 rebuffers, 9 hold buffers, 3 rebuilt gates), removed 105 dead gates,
moved no start cell and routed 1,170 nets again with 0 router violations.
Setup moved from +38.3 ps to +40.9 ps in the layout tool's timer, and the
sign-off command's slack check read +47.0 ps at SS and +12.3 ps of hold at FF.
The skew of ``clk`` rose from 29.3 ps to 53.5 ps, because seven new registers
hung on an unbuffered clone of their clock gate. The ECO netlist was proved
equal to the draft's RTL.

What failed on the way, and the fix that followed:

* Sizing alone left the new cones 155 ps short, since a synthesized cone has
  14 to 20 logic levels. Repair before routing now uses timing-driven
  placement of the new cells and may buffer and rebuild them.
* ``dont_touch`` on the start cells did not stop repair from moving 48 of
  them. They are now locked as well, and every stage stops if a start cell
  moved or changed.
* Hold repair to a margin of 12 ps padded 2,085 start endpoints that just met
  it. Only the ends that miss the margin are repaired now.
* New registers at the centre of their data pins lay 90 um from their clock's
  other sinks, with 101 ps of skew and 376 ps of insertion. They now sit among
  the other sinks of their clock net.
* A second repair round after routing, a higher area price for repair and
  fixed sizes for the new registers each made setup worse, and none was kept.
