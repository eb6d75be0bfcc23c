Speed grade: 1.333 GHz
======================

The speed grade is release 1.1's function with the core clock at 1.333 GHz
(750 ps at SS, 0.63 V, 100 C). It raises the decoding rate from 4.67 to 5.19
Gb/s and so leaves the decoder idle for a larger share of each codeword's
arrival, which a drive with faster media can spend. The read channel, its clock
of 900 MHz and its port budget are those of the specification, so a faster read
channel is outside this grade and would need new limits. The grade is a
drop-in for the 1.2 GHz block in its slot: outline, pins, pin order, bumps and
the M8 and M9 grid are those of release 1.1, and every other limit of the
specification keeps its value in absolute terms, the port budgets of 390 ps
and 415 ps included. Release 1.1 stays the 1.2 GHz product, and releases 1.0
and 1.1 rebuild from the tree as before.

The layout is built again from synthesis, so the clock trees, the scan chains
and the timing models are the grade's own. The chip balances its trees to the
grade's published clock arrival and loads the grade's chain description,
timing models and constraints (Integration, Speed grades).

The speed grade's sources are release 1.1's (the RTL and bench of release 1.0
with the patches of the ECO), copied to ``build/fast/src`` by ``make
fast-src``. Its layout runs the flow of release 1.0 from synthesis to GDS in
``build/fast``, with the scripts of ``fast/flow``. Every script there is a link
to release 1.0's, so the Tcl of both grades is one text, except the functional
constraints, which differ only in the core clock. The sign-off configurations
are ``signoff/mds_fast.toml`` and ``signoff/mds_fast_shift.toml``, with the
limits of the speed grade.

Budget at 750 ps
----------------

The speed grade's limits change the core clock alone. Everything that counts
from the period is derived again below; the rest is as in the specification.

======================================  ==================  ==================
Item                                    1.2 GHz             1.333 GHz
======================================  ==================  ==================
``clk`` period at SS                    833.3 ps            750.0 ps
setup uncertainty (3%)                  25.0 ps             22.5 ps
hold uncertainty                        8 ps                8 ps
OCV derate, cells and nets              5% late and early   5% late and early
OCV derate, SRAMs (typical views)       10%                 10%
clock insertion, ``clk``, ``rc_clk``    at most 380 ps      at most 380 ps
clock skew, ``clk``, ``rc_clk``         at most 60 ps       at most 60 ps
register to register, before OCV        808.3 ps            727.5 ps
======================================  ==================  ==================

The insertion bound of 380 ps is now half the period. Under 5% OCV each path
also pays 10% of the clock path that its two ends do not share, and paths
between phase groups share almost none, since each group has its own root
multiplexer. At release 1.1's latest arrival of 304 ps that is about 30 ps, and
at the bound 38 ps. The sign-off timing counts that OCV on every path, so it
needs no budget of its own, but it grows with the tree: the grade's latest
arrival is 314.0 ps at SS, 9.6 ps later than release 1.1's, and its slack
absorbs that.

Port budgets
~~~~~~~~~~~~

The part of a period left inside the block is the period less the outside
delay and the setup uncertainty. Only the east edge runs on ``clk``, so only
its share moves, by 80.8 ps.

==========================  ===========  =======  ========  ===========  ==========  ==========
Ports                       Clock        Period   Outside   Uncertainty  Inside      At 1.2 GHz
==========================  ===========  =======  ========  ===========  ==========  ==========
``rc_valid``, ``rc_data``   ``rc_clk``   1111 ps  390 ps    33 ps        688 ps      688 ps
``bm_ready``                ``clk``      750 ps   415 ps    22.5 ps      312.5 ps    393 ps
``bm_valid``, ``bm_data``   ``clk``      750 ps   415 ps    22.5 ps      312.5 ps    393 ps
``scan_in``, ``scan_out``   phase clock  4000 ps  1800 ps   120 ps       2080 ps     2080 ps
==========================  ===========  =======  ========  ===========  ==========  ==========

The inside share counts from the mean clock arrival at the port registers, so
each share must also cover the distance of a port register from that mean
(12.5 ps at most in run 021), the setup of the capturing register or the clock
to output of the launching one, and the input or output buffer.
``bm_ready`` drives the load enable of the link's output register and the
link's output count (``u_merge.out_count``), whose next value is chosen by
it. On release 1.1's layout that count was the worst load, at -2.0 ps, and
sizing alone cannot shorten its logic, so the grade relies on synthesis at the
new clock for it. The outputs leave registers next to the east edge.

SRAMs at SS
~~~~~~~~~~~

The kit gives the four SRAM types a typical view only, with flat tables, so the
figures below and every slack that contains them are estimates. The
constraints derate the SRAM arcs by 10% late and early, twice the cells'
derate.

====================================  ============  =================
Figure (all four types)               Typical view  Late, 10% derate
====================================  ============  =================
clock to ``rd_out``, ``rdata_out``    218 ps        240 ps
setup of address, data, enables       50 ps         50 ps
hold of address, data, enables        50 ps         50 ps
====================================  ============  =================

A read leaves 750 - 22.5 - 240 = 487.5 ps, from which the capturing
register's setup (about 25 ps for the scan flip-flop at SS) and the offset
between the SRAM's clock pin and the register's (up to 30 ps, since the SRAM
pins sit in the middle of the skew window) still come off, so about 430 ps
remain for logic and wires. A write leaves 750 - 22.5 - 50 = 677.5 ps less the
launching register's clock to output (70 to 125 ps at SS) and the same offset,
so about 520 to 580 ps.

The typical views give no slow corner. The kit's own flip-flops slow by 1.46
from TT to SS, and the SRAMs' real arcs at SS may well do the same, which the
10% derate of the specification does not cover: scaled that way, with the 5%
of the cells on top, a read takes 335 ps from the clock and a setup 73 ps. The
grade's layout therefore times the SRAM arcs 1.46 times slower (1.533 with
the cells' derate) and their setup 1.46 times longer, and the scaled reads and
writes are reported beside the sign-off figures as estimates. Sign-off keeps
the specification's 10%.

Release 1.1 at 750 ps
---------------------

Release 1.1's routed layout was timed once with the speed grade's functional
constraints (``fast/plan/classes.tcl``, run 023): setup at SS on the
parasitics of release 1.1's sign-off run, every endpoint once with its worst
path. Of 39,367 endpoints, 11 fail, by 118.7 ps in total and 29.6 ps at worst.
The classes are those of the plan. Registers are grouped by the unit of the
capturing register, and the other classes take precedence in the order of the
table.

===============================================  =========  =======  ===========
Class                                            Endpoints  Failing  Worst slack
===============================================  =========  =======  ===========
register to register, statistics (``u_stats``)   4,699      5        -29.6 ps
register to register, run detector (``u_runs``)  942        3        -14.5 ps
register to register, configuration (``u_cfg``)  1,355      1        -8.8 ps
register to register, lanes                      9,337      1        -2.5 ps
east-edge ports (``bm_ready``, ``bm_*``)         71         1        -2.0 ps
SRAM writes                                      2,810      0        +3.6 ps
rotator                                          3,668      0        +9.2 ps
register to register, merger (``u_merge``)       2,571      0        +9.6 ps
clock-gate enables                               829        0        +17.9 ps
register to register, schedule                   252        0        +18.1 ps
running-minimum loop                             1,792      0        +20.6 ps
register to register, posterior unit             2,452      0        +26.9 ps
register to register, check-state unit           445        0        +29.3 ps
SRAM reads                                       1,111      0        +34.8 ps
register to register, LLR buffer                 3,258      0        +38.6 ps
register to register, read-channel capture       551        0        +41.9 ps
every other class, west-edge ports included      3,224      0        +45.3 ps or more
===============================================  =========  =======  ===========

The failing paths are:

========  ===========================================================  ============================
Slack     Path                                                         Logic
========  ===========================================================  ============================
-29.6 ps  ``u_stats.low_stage1_flags[14]`` to ``low_stage2_count[5]``  population count of 64 flags
-14.8 ps  ``u_stats.par_stage1_bits[9]`` to ``par_stage2_count[6]``    population count of parities
-14.5 ps  ``u_runs.codeword_index[3]`` to ``base_position[23]``        index times 72, 24 bits
-8.8 ps   ``u_cfg.decoded[0]`` to ``decoded[31]``                      32-bit counter
-2.5 ps   ``g_lane[16].u_lane.r_old_sign`` to ``m[1]``                 sign and magnitude of q
-2.0 ps   ``bm_ready`` to ``u_merge.out_count[1]``                     port to output count
========  ===========================================================  ============================

Every failing path is an adder or a counter that synthesis mapped for 833 ps,
and all classes that the architecture names as tight (SRAM reads and writes,
the rotator, the running-minimum loop, the clock-gate enables) meet 750 ps on
release 1.1's layout without a change.

Planned fixes
~~~~~~~~~~~~~

=============================  ================================================================
Class                          Fix
=============================  ================================================================
statistics, run detector,      synthesis at 750 ps, which maps the adders and counters for the
configuration                  new clock; then the flow's repair at each stage
lanes, east-edge ports         sizing and threshold in the flow's repair; ``bm_ready`` keeps
                               its place at the east edge
SRAM writes, rotator, merger   none beyond synthesis and repair at the new clock; they are
                               watched, because their margins are under 10 ps
other classes                  none
=============================  ================================================================

The threshold mix stays free within the specification's bound (SLVT at most
25% of cells, LVT free). The floorplan, the macro placement and the RTL stay
as in release 1.1. An RTL change is planned only for a class that the layout
cannot close after three attempts, and none is expected, since the worst
failing path is 29.6 ps short on a layout that was built for 833 ps. Such a
change would keep both fixed latencies. The running-minimum update takes no
register stage, and the posterior loop takes stages only in pairs, from 37 to
39 cycles (at most 41, and odd so that a read and a write never meet in one
bank), with the schedule's bubbles generated again. A stage costs up to two
cycles at each of the 160 layer boundaries of a codeword where a column is
shared, so it is accepted only with a workload run of at most 4,800 cycles.

Throughput and latencies
------------------------

With the RTL unchanged, the cycle counts are those of release 1.1: 4,737
cycles a codeword at 64 lanes in the workload run at 833 ps against the limit
of 4,800, so 63 cycles of headroom (4,738 at 750 ps, where the read channel's
words meet another phase of the core clock, so 62), a posterior written back 37 cycles after its read
(at most 41), and each lane's running minimum updated in one cycle. The
decoding rate rises with the clock.

===================================  =================  =================
Figure                               1.2 GHz            1.333 GHz
===================================  =================  =================
codeword at 64 lanes                 4,737 cycles       4,738 cycles
decoding rate, 18,432 bits           4.67 Gb/s          5.19 Gb/s
one codeword's arrival at full rate  6,144 core cycles  6,827 core cycles
decoder busy at full input rate      77%                69%
===================================  =================  =================

The buffer manager may hold ``bm_ready`` low for 5,400 core cycles within the
window after a track ends (Grading, Back-pressure). The window is fixed in
time by the read channel, so it grows in core cycles: one codeword's arrival
is 6,827 cycles, the copy loses at most 29 cycles, and the window is at least
6,827 + 3 - 29 - 72 = 6,729 cycles. Less the merge of 522 cycles and 18 of
queue and latency, the longest low time is 6,189 cycles. The grade keeps the
guarantee of 5,400 cycles, which is 4.05 us at 1.333 GHz; a buffer manager
built to 4.5 us holds ``bm_ready`` low for 6,000 cycles, which is still inside
the derived 6,189. ``make backpressure`` runs the guarantee at both clock
periods: the longest stall without a skip was 5,561 cycles at 1.2 GHz and
6,245 at 1.333 GHz (Verification, Back-pressure guarantee).

Power and IR drop
-----------------

An SRAM's energy per access is fixed, so the specification's 3 mW for an SRAM
accessed every cycle at 1.2 GHz becomes 3.33 mW at 1.333 GHz, and the 0.3 mW
of an SRAM with its chip enable held off in the shift workload becomes
0.33 mW. The sign-off configurations of the speed grade give these figures.
The logic's dynamic power scales with the clock in the functional workload and
stays in shift, whose clocks do not change. Drop is linear in current, so
release 1.1's figures give the estimates below against the limit of 2.4%.

==========================  ===================  =========================
Workload                    Release 1.1          Speed grade, estimated
==========================  ===================  =========================
functional power            112.0 mW             124 mW
functional drop, VDD / VSS  1.93% / 1.70%        2.15% / 1.89%
shift power                 33.3 mW              34.1 mW
shift drop, VDD / VSS       0.28% / 0.33%        0.29% / 0.34%
==========================  ===================  =========================

The functional drop keeps 0.25 points below the limit, so the grid of release
1.1 serves without change. Scaling every part with the clock is pessimistic,
because leakage does not scale. The speed grade's shift-mode sign-off
configuration counts every SRAM at 0.33 mW, the shift figure of 0.3 mW scaled
with the core clock like the functional one, although an SRAM with its chip
enable held off makes no access. The rule is pessimistic by 0.81 mW and 0.01
points of drop.

Hold
----

The shift clocks and their constraints are those of release 1.1, but the
functional trees that they run through, the phase groups, the clock-gate
clones, the chains and the lockup latch are all built again. A chain
neighbour's path from Q to SI can be as short as the scan flip-flop's clock to
output at FF (about 33 ps), so hold is repaired again in the functional mode
and in each shift phase, as in release 1.0: the layout times the shift clocks
in the same session, and the routed repair works on extracted wires with a
10 ps margin. The hold buffers are held to 7% of the standard-cell area.

Results
-------

Four layouts were built (runs 024 to 027). The first ran release 1.0's
scripts with the constraints at 750 ps and met them, but its SRAM reads missed
at the scaled slow corner. The second timed the SRAM arcs 1.46 times slower in
layout and closed them, but left the functional launch into ``scan_out``
unheld. The third held it with an output delay against clk in the grade's own
layout constraints, and the fourth also scaled the SRAMs' setup. The fourth is
release 1.2's, and its whole sign-off passed in both modes (run 027). The
release run (run 028, ``make signoff`` on a clean clone of the release commit)
rebuilt it byte for byte and passed it with the release bars, with all 18
recorded figures matching run 027's.

=================================  =====================  =====================
Figure                             Release 1.1 (run 021)  Speed grade (run 027)
=================================  =====================  =====================
setup, func, SS                    +50.6 ps               +30.5 ps
hold, func, FF                     +11.4 ps               +11.1 ps
setup, shift, SS                   +285.5 ps              +275.4 ps
hold, shift, FF                    +11.4 ps               +11.1 ps
SRAM reads, writes at 1.46 (est.)  not timed              +25.8 ps, +22.6 ps
clk insertion and skew, SS         304.4 / 38.9 ps        314.0 / 35.4 ps
hold buffers                       3.70%                  3.23%
SLVT, final layout                 6.2%                   6.6%
drop, func, VDD / VSS              1.93% / 1.70%          2.12% / 1.84%
power, func                        112.0 mW               122.6 mW
drop, shift, VDD / VSS             0.28% / 0.33%          0.31% / 0.31%
=================================  =====================  =====================

Every class of run 023 closed through synthesis at the new clock and the
flow's repair. No RTL change, no change of floorplan or macro placement and
no setting of release 1.0's scripts was needed; the grade's layout differs
from release 1.0's only in its constraints. Utilization at placement is
56.09%, as in release 1.0, and the tree, repair and hold buffers add 5.3% to
the area of cells and taps. The measured drop of 2.12% is 0.03 points under
the estimate above and 0.28 points under the limit.
