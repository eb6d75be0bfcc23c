Run 007: first CI flow
======================

The first run of ``make ci-flow`` on the RTL of run 005 at ``LANES = 64``,
on four threads, after a change to the synthesis script. Synthesis, the
clock tree, routing and the final stage were redone, and the floorplan to
placement were taken as they stood (their inputs had not changed). The run
passed every step in 689 s.

===========================  ========  ==========================================
Step                         Time      Result
===========================  ========  ==========================================
flow through finish          156 s     69,410 cells, routed with no violation
check-floorplan, -bad        38 s      every item passed, the mutated copy failed
check-flow                   30 s      every item passed in layout, func, shift
check-flow-bad               14 s      five items failed as intended
equiv                        74 s      equivalent (rtl job 21 s, merge job 49 s)
equiv-bad                    145 s     not equivalent, exit code 1 (job 136 s)
early                        232 s     SIGNOFF PARTIAL, 5 checks passed
===========================  ========  ==========================================

Timing from the flow check, on extracted wires of the final database in each
mode's own constraints::

   check: pass  flow_setup_func: slow corner WNS 29.9 ps
   check: pass  flow_hold_func: fast corner WNS 12.4 ps
   check: pass  flow_setup_shift: slow corner WNS 72.9 ps
   check: pass  flow_hold_shift: fast corner WNS 12.4 ps
   check: pass  flow_unconstrained_func: 0 unconstrained endpoints, 28 bounded by a maximum delay alone

The 28 endpoints in the last line are the 24 chain heads behind ``scan_in``
and the four first stages of the reset synchronizers. The timer lists them
as unconstrained because their ports have no input delay in the functional
mode, but each has a path timed against its ``set_max_delay``, so the check
does not count them.

The netlist held 135 phase clones of clock gates, which the equivalence step
merges back into their originals before the RTL job (see the tools
document). A run from a clean checkout also places the design, which took
about a minute in run 004, so the whole target stays near 13 minutes on this
machine. The early sign-off run takes a third of the time.

Not checked in this run: the global-route overflow, which the router's log
does not report, and the sign-off command's own timing, IR and DRC.
