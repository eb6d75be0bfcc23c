Run 001: first placement and clock tree
=======================================

The first pass through the clock tree, before the top level was in the
repository. The units were connected by their port names under a temporary
top, with the LLR buffer's macros at the interface's paths, and the core was
the plan's 306.72 x 190.08 um.

Synthesis gave 70,783 cells, 18,058 of them registers. Placement met setup at
the slow corner with the scan flip-flops, clock gates, 5% OCV and uncertainty
in::

   Design area 34515 um^2 59% utilization.
   worst slack max 41.95
   tns max 0.00

The clock tree on RVT buffers missed the insertion limit of 380 ps::

   [INFO CTS-0901]  Latency 375.1 - 401.7 ps, skew 26.6 ps, largest slew at a register 42.0 ps, wire 45687 um

The expanded clock path showed two buffers before the root multiplexer, four
buffer levels to the clock gates and two behind them, at 30 to 60 ps a stage
at SS. The tree is deep because 17,860 sinks sit behind about 700 gates.

Fix: the tree is built from SLVT buffers with a BUFx16f root, and the larger
clock gates (ICGx2 to ICGx4) are free for sizing in layout. The tree's cells
count into the SLVT share, which stays far under 25%.

===========================  ====================  ====================
Figure                       Run 001 (RVT tree)    Run 002 (SLVT tree)
===========================  ====================  ====================
clk insertion delay          375.1 to 401.7 ps     297.2 to 318.0 ps
clk skew (tree)              26.6 ps               20.8 ps
===========================  ====================  ====================

The RTL changed between the two runs (70,783 and 70,631 cells), so the
comparison holds for the tree, not for every path. Nothing after the clock
tree was run.
