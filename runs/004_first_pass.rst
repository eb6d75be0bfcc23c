Run 004: first full pass
========================

The repository's top level, with the LLR macro paths renamed in a build copy
as in run 003, in the 317.09 x 196.56 um core, from synthesis to the final
database and GDS in 3 min 49 s on four threads.

=================  =======  ===============================================
Stage              Time     Result
=================  =======  ===============================================
synthesis          25 s     69,491 cells, 17,658 registers, 31,600 um2
floorplan to grid  3 s      28 bumps, 28 VDD and 26 VSS feed points
placement          38 s     34,154 um2, 55%, 24 chains of 735 to 736
clock tree         58 s     clk 273.6 to 293.8 ps, rc_clk 234.1 to 237.1 ps
routing            84 s     no violation, 902,247 um of wire
final and GDS      21 s     design area 34,856 um2 as the router reports it
=================  =======  ===============================================

Timing at SS for setup and FF for hold, with scan flip-flops, clock gates,
5% OCV and uncertainty, from each mode's own constraints::

   timing: 3_place func slow setup wns 31.0 ps tns 0.0 ps, hold wns 29.6 ps tns 0.0 ps
   timing: 3_place shift slow setup wns 230.3 ps tns 0.0 ps, hold wns 29.6 ps tns 0.0 ps
   timing: 4_cts func slow setup wns 20.8 ps tns 0.0 ps, hold wns 12.4 ps tns 0.0 ps
   timing: 4_cts func fast setup wns 177.8 ps tns 0.0 ps, hold wns 5.6 ps tns 0.0 ps
   timing: 5_route func slow setup wns 87.4 ps tns 0.0 ps, hold wns 31.6 ps tns 0.0 ps
   timing: 5_route func fast setup wns 229.6 ps tns 0.0 ps, hold wns 13.0 ps tns 0.0 ps
   timing: 5_route shift slow setup wns 156.8 ps tns 0.0 ps, hold wns 31.6 ps tns 0.0 ps
   timing: 5_route shift fast setup wns 505.8 ps tns 0.0 ps, hold wns 13.0 ps tns 0.0 ps

The placement figures use ideal clocks; the routed ones the router's own
extraction. The closest placed paths, grouped by the instances at their ends::

    30.1     21  u_runs -> u_runs
    36.4     48  u_stats -> u_stats
    50.9     11  u_stats -> u_cfg
    56.9     48  u_merge -> u_merge

The floorplan check passed on every item, and the early sign-off run on the
placed DEF gave SIGNOFF PARTIAL with lock, placement, sdc, exceptions and
constrained passed.

Not checked in this run: the sign-off command's own timing, extraction, power
and IR, DRC and LVS; the hold-buffer share of cell area; the shift simulation
through the chains. Hold repair added 886 buffers at the clock tree and about
5,250 in routing, 2,680 of them for the 10 ps margin of the routed repair.
The macros have typical views only, so every figure that depends on them is
an estimate.
