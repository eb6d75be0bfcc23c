Run 021: the ECO of release 1.1 and its sign-off
================================================

The patch with registered comparisons adds 37 registers. The stage copied 390
gates, the netlist update kept 78 of them and 41 of its own, and setup repair
aimed the rewired registers at 35 ps in the layout tool's timer. That timer
read release 1.0's worst path at +38.3 ps where sign-off reads +50.1 ps. At a
margin of 20 ps the new paths were left at +18.3 ps, and at 35 ps they ended
at +63.6 ps, with the whole design at +39.5 ps against +38.3 ps at the start.
The 35 ps build is the release's and is repeated byte for byte by ``make
eco-layout``.

The stage reported::

   cells added            872 (315 logic and registers, 557 fill)
   cells removed          435 (9 logic, 426 fill)
   start cells moved      0
   nets rerouted          472 (313 of them new), and 7 nets of removed gates gone
   router check, layout   0 violations
   chains after           741 to 749

The whole sign-off of the ECO configuration with ``--record`` passed::

   PASS  frozen       7 of 7 items passed, 194 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mds-eco: 30 passed; not applicable: antenna, levels, faults, record
   figures: cells_added=315 cells_removed=9 cells_resized=0 cells_moved=0 nets_rerouted=498

The shift-mode configuration's power and IR run passed as well, and every own
check passed on the ECO's layout: floorplan (utilization only reported, as on
any final layout), flow, clocks, scan clocks, chain description, shift
simulation of all 24 chains, the four-state check and the view check. The
project's equivalence job proved the ECO netlist equal to the patched RTL in
both of its jobs.

Margins of release 1.0 (run 015, and run 017 for the shift workload) against
the ECO (run 021), all at sign-off but the clock figures, which are the clock
check's, and the SLVT share, which the floorplan check counted on both final
layouts:

===============================  ====================  ====================
Figure                           Release 1.0           Run 021
===============================  ====================  ====================
setup, func, SS                  +50.1 ps              +50.6 ps
hold, func, FF                   +12.1 ps              +11.4 ps
setup, shift, SS                 +285.3 ps             +285.5 ps
hold, shift, FF                  +12.1 ps              +11.4 ps
clk insertion and skew, SS       304.3 / 29.3 ps       304.4 / 38.9 ps
clk insertion and skew, FF       197.2 / 20.5 ps       197.2 / 24.0 ps
rc_clk insertion and skew, SS    223.4 / 4.5 ps        223.4 / 4.5 ps
rc_clk insertion and skew, FF    147.2 / 4.1 ps        147.2 / 4.1 ps
hold buffers                     3.70% (6,271)         3.70% (6,283)
SLVT, final layout               6.1% (5,081)          6.2% (5,207)
drop, func, VDD / VSS            1.93% / 1.70%         1.93% / 1.70%
power, func                      111.9 mW              112.0 mW
drop, shift, VDD / VSS           0.28% / 0.33%         0.28% / 0.33%
power, shift                     33.1 mW               33.3 mW
===============================  ====================  ====================

The clk skew moved by more than 2 ps, and hold moved most among the slacks:

* The skew of ``clk`` rose by 9.6 ps at SS and 3.5 ps at FF. The two new
  registers that hold the comparisons take the ungated clock and sit on a leaf
  of the run detector's area that arrives at 265.5 ps at SS, earlier than any
  register of release 1.0. The latest arrival did not move, and the skew stays
  far inside 60 ps.
* Hold at FF fell by 0.8 ps in both modes, less than 2 ps. The worst hold
  path is now the scan path from ``u_merge.g_queue[3].stored[36]`` into
  ``u_runs.track_next_position[3]``, whose clock net behind the gate of
  ``track_next_position`` took the 35 new registers as sinks, so its clock
  arrives later.

The worst setup path is still release 1.0's, inside the statistics unit
(``u_stats.low_stage1_flags[14]`` to ``u_stats.low_stage2_count[5]``), and
it moved by 0.5 ps. Nothing was left
unchecked that release 1.0 checked. Antennas are not judged, because the kit
has no antenna rules.
