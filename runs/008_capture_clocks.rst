Run 008: root multiplexers on scan_en
=====================================

The root clock multiplexers that the scan insertion places at the clock entry
switched on ``test_mode``. Capture runs with ``scan_en`` at 0 and ``test_mode``
at 1, so it ran on the shift clocks, while the specification has capture on the
functional clocks. The multiplexers now switch on ``scan_en``, and every stage
that adds cells connects their supply pins before it saves the database, so
the placed DEF that the early sign-off run reads has no open supply pin. The
run went from placement to the final database and through the CI checks on
four threads.

=====================  ==========================  ==========================
Figure                 run 007                     run 008
=====================  ==========================  ==========================
placed setup WNS       31.5 ps (run 006)           29.4 ps
final setup, func SS   29.9 ps                     30.9 ps
final hold, func FF    12.4 ps                     13.0 ps
final setup, shift SS  72.9 ps                     100.7 ps
utilization            54.9%                       54.9%
router violations      0                           0
=====================  ==========================  ==========================

The flow check, the floorplan check, the equivalence jobs and the early
sign-off run all passed::

   check: pass  scan_balance: chains of 741 to 742 flip-flops, limit 2%
   check: pass  flow_supply: every supply pin connected, VDD and VSS grids whole
   check: pass  flow_setup_func: slow corner WNS 30.9 ps
   check: pass  flow_hold_func: fast corner WNS 13.0 ps
   Verdict: EQUIVALENT (exit 0)
   SIGNOFF PARTIAL mds (not signed off): 5 passed

The early run failed once in this pass because the shift constraints were
edited while it ran, so its audit read two versions of the file; run again on
the same placed DEF it passed lock, placement, exceptions, sdc and constrained.

Not checked in this run: the sign-off command's own timing on extracted
parasitics, the insertion delay and skew over register and SRAM clock pins,
the hold-buffer share, IR drop, DRC and LVS.
