Run 025: SRAM reads repaired at the scaled slow corner
======================================================

The layout constraints of the speed grade gained a late derate of 1.533
(1.46 times the cells' 5%) on the SRAM arcs, inside the layout branch of
``fast/flow/constraints/mds_func.sdc``, so that placement, tree and routed
repair time the SRAM reads as they might be at the real slow corner.
Sign-off keeps the specification's 10%. The flow ran at 4 threads in its own
folder, beside run 024's sign-off.

The SRAM reads closed: at the scaled corner they had +26.3 ps and the writes
+31.2 ps, and every register class kept at least +21.3 ps. The flow check
failed once::

   check: FAIL  flow_setup_func: slow corner WNS -145.4 ps

The path runs from ``u_stats.low_stage2_count[0]`` (at 250, 89 um) to
``scan_out[7]`` (at 43, 0 um) through a chain of weak RVT inverters. In
layout the chain ports are timed only against the phase clocks, with 4 ns,
so nothing held the functional launch into the port, which the functional
mode bounds by one core period. Run 024 had met it by +8.0 ps by chance.

A first fix, a maximum delay from clk to ``scan_out`` in the layout branch,
was stopped after the tree: the layout tool counted the phase clocks' output
delay of 1,800 ps into it and read -1,559 ps. A second, an output delay of 0
against clk in ``mds_func.sdc``, was wiped by the phase clocks' output delays
that the layout constraints set later without ``-add_delay``. Run 026 puts it
at the end of the speed grade's own layout constraints
(``fast/flow/constraints/mds_flow.sdc``, release 1.0's with that line added),
where a trial timing of this layout read the path at -169.7 ps against the
period less the uncertainty and kept the shift checks of the port.
