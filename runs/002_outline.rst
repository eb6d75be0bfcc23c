Run 002: route and the outline
==============================

The same temporary top, with the SLVT clock tree of run 001's fix, taken to
the final database and GDS in the plan's core of 306.72 x 190.08 um.
Synthesis gave 70,631 cells, 18,314 of them registers.

The layout routed clean and met timing, but the placed design filled the core
beyond the specification's 56%::

   Design area 34503 um^2 59% utilization.
   [INFO CTS-0901]  Latency 297.2 - 318.0 ps, skew 20.8 ps, largest slew at a register 45.8 ps, wire 44037 um
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 17.47
   worst slack min 7.49

The plan sized the core for 11,000 um2 of cells. The placed design holds
about 12,500 um2 of cells and taps, after the scan flip-flops (0.36 um2
against 0.29 um2 each) and placement repair.

Fix: the core grows to 728 rows (196.56 um) and 317.09 um, the next size that
keeps the die at 1.6:1 and the north macros on the M4 track pitch, and leaves
56% with some room for the RTL to grow. The floorplan document derives it.

================  ====================  ====================
Figure            Run 002               Run 003
================  ====================  ====================
core              306.72 x 190.08 um    317.09 x 196.56 um
utilization       59%                   55% (54.8% by check)
placed WNS        28.63 ps              30.99 ps
================  ====================  ====================

The slack after routing rests on global-route estimates; no extraction was
read in this run.
