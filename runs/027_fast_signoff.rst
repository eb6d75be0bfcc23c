Run 027: SRAM setup scaled in layout, and the speed grade's sign-off
====================================================================

The layout branch of ``fast/flow/constraints/mds_func.sdc`` gained a late
check derate of 1.46 on the SRAMs, so that layout also times their setup as it
might be at the real slow corner (run 026 left one SRAM write 8.4 ps short
there). ``make fast-layout`` at 4 threads built the layout in ``build/fast``,
byte for byte the trial build of the same settings. This layout is release
1.2's.

At the scaled slow corner (estimate, ``fast/plan/classes.tcl`` with
``PLAN_SRAM_SCALE=1.46``) the SRAM writes kept +22.6 ps and the reads
+25.8 ps, and no endpoint failed. The flow check read +20.5 ps of setup at SS
and +11.4 ps of hold at FF, against +14.6 ps and +11.9 ps in run 026.

The whole sign-off of ``mds-fast`` with ``--record`` passed, and its figures
replaced run 026's in ``runs/signoff.csv``::

   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   figures: bench_codeword_cycles=4738 bench_lanes=64 synth_cells=69592 ... power_mw=122.64 period_ns=0.75 setup_slack_ns=0.030516 hold_slack_ns=0.011079
   SIGNOFF PASS mds-fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

The shift configuration's power and IR run passed (34.07 mW, 0.31% drop on
both rails). Every own check passed on the layout: floorplan at placement and
on the final layout, flow, clocks, scan clocks, chain description, shift
simulation of all 24 chains, the four-state check, the view check, the
drop-in check of the abstract, the comparison assertion, and the equivalence
job in both of its parts, each with its bad input refused. The floorplan
check's trace of the scan enable first failed on four registers behind a
``CKINVDCx20`` inverter that repair had put into that tree; the trace now
follows that inverter too, and the parity was found even.

Margins of release 1.1 (run 021, sign-off) against the speed grade (run 027,
sign-off; clocks, hold buffers and SLVT by the project's checks):

===============================  ====================  ====================
Figure                           Release 1.1           Speed grade
===============================  ====================  ====================
clk period                       833.3 ps              750.0 ps
setup, func, SS                  +50.6 ps              +30.5 ps
hold, func, FF                   +11.4 ps              +11.1 ps
setup, shift, SS                 +285.5 ps             +275.4 ps
hold, shift, FF                  +11.4 ps              +11.1 ps
clk insertion and skew, SS       304.4 / 38.9 ps       314.0 / 35.4 ps
clk insertion and skew, FF       197.2 / 24.0 ps       197.2 / 23.0 ps
rc_clk insertion and skew, SS    223.4 / 4.5 ps        219.9 / 6.5 ps
rc_clk insertion and skew, FF    147.2 / 4.1 ps        142.5 / 4.9 ps
mean clk arrival, port regs, SS  272.8 ps              279.5 ps
mean clk arrival, port regs, FF  175.1 ps              176.1 ps
hold buffers                     3.70% (6,283)         3.23% (5,499)
SLVT, final layout               6.2% (5,207)          6.6% (5,511)
cells, final layout              84,260                83,733
drop, func, VDD / VSS            1.93% / 1.70%         2.12% / 1.84%
power, func                      112.0 mW              122.6 mW
drop, shift, VDD / VSS           0.28% / 0.33%         0.31% / 0.31%
power, shift                     33.3 mW               34.1 mW
codeword, workload run           4,737 cycles          4,738 cycles
===============================  ====================  ====================

The worst functional setup path at SS runs in the statistics unit, from
``u_stats.low_stage1_flags[8]`` to ``low_stage2_count[5]``, the class that was
worst on release 1.1's layout at 750 ps (run 023). The east-edge ports,
which failed there by 2.0 ps, have +32.5 ps at SS in the class timing of this
layout (on the layout tool's extraction), and the outputs +73.6 ps at
sign-off.
The workload run takes one cycle more at 750 ps than at 833 ps, because the
read channel's words arrive at another phase of the core clock.

Utilization at placement is 56.09% (12,570 um2 of cells and taps), as in
release 1.0; the tree, repair and hold buffers raised the cells and taps to
13,237 um2 (+5.3%) on the final layout.

The SLVT share. Run 014 and release 1.0's README gave 13.6% for release 1.0's
final layout, and run 021 gave 6.1% (5,081 of 83,954 cells). The second is
right. The floorplan check counts SLVT cells among the placed cells without
fill and decap cells, and release 1.0's final layout has 5,081 such SLVT
cells. The fill step places decap and filler cells in each threshold, 6,359
of them SLVT, and 13.6% is 11,440 / 83,954, which counts those fill cells in
the numerator but not in the denominator. Counted with fill on both sides the
share is 4.6%.

Not checked: antennas (the kit has no rules), and the SRAMs at any corner but
the typical view and its scaled estimate.
