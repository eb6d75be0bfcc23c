Run 014: the frozen outline
===========================

The outline was frozen with the RTL at 1.6:1 and 56%, and the specification's
limits now bound the die at 63,400 um2. Runs 001 to 013 used a core of 728
rows at 54.9%. Run 014 builds the core of 720 rows that Floorplan derives
from the areas placed in run 011 (34,209 um2 at 56% needs 61,087 um2):

=====  ======================  ======================
Item   Run 013                 Run 014
=====  ======================  ======================
die    321.41 x 200.88 um      317.95 x 198.72 um
area   64,565 um2              63,183 um2
core   317.09 x 196.56 um      313.63 x 194.40 um
rows   728 of 5,872 sites      720 of 5,808 sites
=====  ======================  ======================

The north row is centred again (30.51 um of core west of it, 30.48 um east),
the south row and the run memories follow the core's new width, and the logic
band between the rows is 68.4 um high instead of 70.56 um. The channels, the
clock entry, the soft blockages and the pin plan are those of run 011, because
no report of this run pointed at them. The die takes six columns of bumps
instead of seven, 12 on each rail with 176 feed points each.

The whole flow ran from the floorplan with ``make finish FLOW_THREADS=8``, and
the reports of each stage were read before the next one was judged.

Placement and global route
--------------------------

At placement the design held 34,199 um2 of cells, taps and macros, 56.09% of
the core (``make check-floorplan``). The flow's worst setup estimate was
+29.9 ps, at ``u_stats.par_stage2_count[6]``, and no hold or design-rule
repair was pending. After the clock tree it was +26.4 ps for setup, at a lane
register, and +5.1 ps for hold.

Global route had no overflow on any layer. The congestion report of the
global route that draws the map::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1449239        354245           24.44%             0 /  0 /  0
   M3             1925296        510343           26.51%             0 /  0 /  0
   M4             1483080        343389           23.15%             0 /  0 /  0
   M5             1780346        190299           10.69%             0 /  0 /  0
   M6             1519640        118283            7.78%             0 /  0 /  0
   M7             1539503         19099            1.24%             0 /  0 /  0
   Total          9697104       1535658           15.84%             0 /  0 /  0

The map (``doc/congestion.png``) is warmest where it was in run 011, just south
of the posterior banks and under the clock entry, where the rotator meets the
lanes, and between the south register files. No cell of it overflows, so the
2.16 um that the band lost called for no change of channel, blockage or
density. On the global-route wires the setup estimate was +10.0 ps before
repair and +34.6 ps after it, and hold repair cleared 9 misses of up to
-10.1 ps (the first stage of a read-channel synchronizer) with 2,466 buffers.

Detailed routing
----------------

The router went from 7,012 violations in its first pass to 0 in its ninth, and
the repair on extracted wires that follows left 0. The flow's own estimate at
the end was +37.8 ps setup and +12.6 ps hold. The routed layout is
``doc/layout.png``.

Margins
-------

Timing is the sign-off command's (``--only slack,electrical``) on extracted
parasitics with 5% OCV. The clock figures are the project's ``make
check-clocks`` over every register and SRAM clock pin. The drop is the sign-off
command's in each workload (``--only power,ir``), at the workload's own power.
Run 011 made the figures in the middle column, on the layout that runs 012 and
013 repeated byte for byte.

===============================  ====================  ====================
Figure                           Run 011               Run 014
===============================  ====================  ====================
setup, func, SS                  +41.3 ps              +50.1 ps
hold, func, FF                   +12.0 ps              +12.1 ps
hold, func, SS                   +29.8 ps              +27.8 ps
setup, shift, SS                 +94.4 ps              +285.3 ps
hold, shift, FF                  +12.0 ps              +12.1 ps
clk insertion and skew, SS       302.6 / 40.8 ps       304.3 / 29.3 ps
clk insertion and skew, FF       193.3 / 23.3 ps       197.2 / 20.5 ps
rc_clk insertion and skew, SS    219.5 / 2.7 ps        223.4 / 4.5 ps
rc_clk insertion and skew, FF    144.8 / 3.0 ps        147.2 / 4.1 ps
hold buffers                     3.83% (6,448)         3.70% (6,271)
SLVT, placed                     4.1% (3,148)          2.6% (1,981)
SLVT, final                      12.1%                 13.6%
drop, func, VDD / VSS            1.96% / 1.79%         1.93% / 1.70%
power, func                      112.1 mW              111.9 mW
drop, shift, VDD / VSS           0.34% / 0.27%         0.28% / 0.33%
power, shift                     32.9 mW               33.1 mW
===============================  ====================  ====================

Where the figures moved:

* Functional setup at SS gained 8.8 ps. In run 011 the worst path ran from
  ``bm_ready`` to ``u_merge.out_count[1]``. That port path counts from the mean
  clock arrival at the port registers to the capturing register's own arrival,
  and the clk tree of run 014 has 11.5 ps less skew, so the path now has
  +79.9 ps. The worst path is now inside the statistics unit
  (``u_stats.low_stage1_flags[14]`` to ``u_stats.low_stage2_count[5]``).
* Shift setup at SS gained 191 ps. In run 011 the worst shift path ran from
  ``u_llr.read_row[0][1]``, clocked by ``scan_clk0``, to the address of
  ``u_llr.u_mem2``, whose clock gate stood in phase group 1, a quarter period
  later. The phase groups are slices of equal register count, and in the
  narrower core both ends fall in one group, where the path has +3.16 ns. The
  worst shift path is now a lane register into ``u_dec.u_v2c.u_mem4``.
* Both functional clocks moved by 1.7 to 3.9 ps of insertion on the new
  placement. The tree builder balanced clk more closely (skew 29.3 ps against
  40.8 ps), and rc_clk's skew over its 238 registers rose by 1.8 ps. All stay
  far inside 380 ps and 60 ps.
* Hold repair after global route needed 160 fewer buffers.
* SLVT fell at placement and rose at the end. The repair after global route
  sizes all cells together, mostly on paths that met, and swapped 1,407 cells
  to a faster threshold, against 967 in run 011.
* The drop fell slightly in both rails of the functional workload although each
  rail has two bumps fewer. The worst points are still over the
  variable-to-check register files in the south row, now 41.9 um (VDD) and
  49.1 um (VSS) from the nearest bump of their rail, as in run 011 (41.7 and
  49.4 um), and the power fell by 0.2 mW. In shift the worst point of VSS is
  now a cell near the south row and that of VDD a clock buffer in the west,
  both far below the limit.

No margin was lost to the smaller die. The only figures that fell (functional
hold at SS by 2.0 ps, rc_clk skew by 1.8 ps) are far from their limits, and
the bars that bind, setup at SS and hold at FF, held or improved.

Own checks
----------

On this layout ``make check-floorplan`` (utilization 56.09%, outline 1.600:1),
``check-flow``, ``check-clocks``, ``check-scan-clocks``, ``scan-chains``,
``shift-sim`` (24 chains) and ``equiv`` passed, and ``check-floorplan-bad``
failed, as it must, on a core widened into the margins (55.33%).
