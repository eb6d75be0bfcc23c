Run 003: timing on extracted wires
==================================

The first run on the repository's top level, in the new outline, with the LLR
buffer's macros renamed in a build copy of its RTL to the interface's paths
(``u_llr/u_mem0..2``), since the RTL still names them ``g_mem[m].u_mem``.
Synthesis gave 69,491 cells, 17,658 of them registers. Placement met setup by
30.99 ps, the clock tree gave 273.6 to 293.8 ps with 20.2 ps of skew, and
detailed routing ended with no violation.

Timed on the extraction after routing, the fast corner showed hold misses in
both modes::

   timing: 5_route func fast setup wns 241.8 ps tns 0.0 ps, hold wns -25.6 ps tns -7191.2 ps
   timing: 5_route shift fast setup wns 662.9 ps tns 0.0 ps, hold wns -16.3 ps tns -2558.2 ps

Two causes were found. The report read the extraction into the slow corner
only, so the fast corner was timed on other wire values; read as a SPEF into
each corner, functional hold met. The shift misses that then remained (-28.5
ps) were all at the first register of a chain, from ``scan_in``: the
functional constraints bound the chain ports by a maximum delay without a hold
check, and the layout read those lines too, so repair never saw these paths.

Fixes: the routed stage repairs hold and setup on the extraction (a hook of
the router, with 10 ps of hold margin), the mode report reads the SPEF into
each corner, and the functional constraints leave the chain-port bounds out
of the layout's session.

=================================  ===========  ===========
Figure (fast corner, extracted)    Run 003      Run 004
=================================  ===========  ===========
func hold WNS                      -25.6 ps     13.0 ps
shift hold WNS                     -16.3 ps     13.0 ps
=================================  ===========  ===========

The run 003 figures mix the two causes, so they are not a measure of the
repair alone.
