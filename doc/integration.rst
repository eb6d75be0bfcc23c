Integration
===========

The scanner is delivered as one hard block, ``mds`` (top module ``mds_top``),
built flat with its 27 SRAM macros inside. The read channel abuts the west
edge and the buffer manager the east edge. Clocks and resets enter at the
middle of the north edge, and the scan ports are on the south edge. The block
routes its signals on M1 to M7 and uses M8 and M9 for power only. Its abstract
blocks every layer from M1 to M9 over the whole die, so chip-level wires do not
cross it, and the chip's power reaches it from bumps on M9.

Release 1.1
-----------

Release 1.1 is an ECO of release 1.0 on its routed database (ECO document).
For the chip it changes only the link's behaviour for a cylinder and head
that is read for more than one revolution (Firmware), and it keeps the
outline, the pins and their order, the power grid and the bumps, which the
sign-off command's frozen check holds to release 1.0. The abstract differs
from release 1.0's in its header line only. The ECO added 37 registers and
315 cells, removed 9 gates and routed 498 nets again, all inside the run
detector's area in the east of the die, and left the clock trees as they
were but for the new registers' sinks.

In the sign-off run of the ECO (run 021) the arcs of the timing models moved
by at most 0.5 ps at any port: the mean clock arrival at the ``clk`` port
registers rose by 0.2 ps at SS (272.8 ps) and 0.1 ps at FF (175.1 ps), and
the worst output hold at FF of ``bm_valid`` fell from +55.1 ps to +55.0 ps.
The scan chains changed, since the new registers were stitched into eight of
them. The functional power rose from 111.94 mW to 111.98 mW and the drop is
unchanged. The figures in the tables below are those of release 1.0 (run 015)
unless the table names run 021.

Release 1.3: base layers and metal revisions
--------------------------------------------

Release 1.3 makes the 1.2 GHz block ready for changes in metal alone
(Metal-only changes). Its base layers are release 1.1's layout with 2,645
spare cells in 115 groups added in free sites, inputs tied and outputs open,
and no other cell moved; a tape-out takes these layers. Metal revision 1 of
the base changes the configuration unit with 59 of the spares and new wiring
(Revisions, under Firmware), and adds, removes, resizes and moves no cell.

For the chip both are release 1.1's block: the outline, the pins and their
order, the power grid and the bumps are those of release 1.1, and the
abstracts of both equal release 1.1's in size, pins, layers and shapes
(``make spare-handoff`` and ``make metal-handoff`` check them). The timing
margins of both are release 1.1's (functional setup +50.7 ps at SS, hold
+11.4 ps at FF), the scan chains keep their 24 chains of 741 to 749
flip-flops and their order, and the drop is release 1.1's. The spare
flip-flops are outside the chains and clocked by nothing.

Metal revision 1 remakes the masks of M1 to M7 and V1 to V6; every layer below
M1 and V7 to M9 stay those of the base. ``masks.txt`` in its hand-off set lists
them, as ``make check-masks`` finds them from the two GDS files. The low bits
of its three loss counters take their clear through the scan multiplexer of
their flip-flops, so in shift the chains behave as before.

Release 1.4: the speed grade's base layers and metal revision
-------------------------------------------------------------

Release 1.4 does the same for the 1.333 GHz speed grade. Its base layers are
release 1.2's layout with 2,806 spare cells in 122 groups, and its metal
revision 1 makes the same change of the configuration unit with 77 of them.
For the chip both are release 1.2's block: outline, pins, pin order, power
grid and bumps are release 1.2's, the abstracts of both equal release 1.2's
(``make fast-spare-handoff`` and ``make fast-metal-handoff`` check them), and
the scan chains keep release 1.2's 24 chains of 743 to 744 flip-flops and
their order (``fast/views/mds_scan_chains.txt``). The revision remakes the
masks of M1 to M6 and V1 to V5, which its ``masks.txt`` lists. Both grades
now carry spares, and firmware sees the same revisions on both (Revisions,
under Firmware).

Release 1.5: new layouts of the repaired block
----------------------------------------------

Release 1.5 lays out both grades again from RTL that mends the BIST command
and the descriptor queue (Interface, Commands and Back-pressure), with its own
spare cells in each (109 and 111 groups). For the chip each grade is the
block of release 1.2: outline, pins, pin order, power grid and bumps are the
same, and the abstracts equal release 1.2's. The timing models, the netlists
and the chain descriptions are new (``views/`` and ``fast/views/``), with 24
chains of 748 to 749 flip-flops in each grade. ``REVISION`` reads 2 on both
grades, and the clearing reads are those of metal revision 1 (Revisions,
under Firmware).

Speed grades
------------

Release 1.2 adds a second grade of the same block, with the core clock at
1.333 GHz (750 ps at SS) in place of 1.2 GHz (Speed grade). It is built again
from synthesis with release 1.1's function, so the two grades share the
behaviour, the registers' names, the scan protocol and everything that the
chip sees of the block's outline, and differ in what follows from the layout.

.. list-table:: What the grades share and where they differ
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - 1.2 GHz (release 1.1)
     - 1.333 GHz (release 1.2)
   * - abstract (``mds_top.lef``)
     - ``views/``
     - ``fast/views/``, equal to release 1.1's in size, pins, layers and
       shapes (``make fast-check-lef``)
   * - pins, pin order, bumps, power grid
     - as release 1.0
     - the same
   * - scan protocol, phase groups, chain ports
     - 24 chains of 741 to 749 flip-flops
     - the same protocol, 24 chains of 743 to 744 flip-flops with their own
       order (``fast/views/mds_scan_chains.txt``)
   * - timing models, SDC, netlists, SPEF
     - ``views/`` and the release 1.1 hand-off set
     - the grade's own, in its hand-off set (``build/fast/handoff``)
   * - core clock ``clk``
     - 833.3 ps
     - 750 ps
   * - read-channel clock, port budgets
     - 1111.1 ps; 390 ps west, 415 ps east
     - the same
   * - decoding rate at 4,737 cycles a codeword
     - 4.67 Gb/s
     - 5.19 Gb/s
   * - back-pressure limits (Interface, Back-pressure)
     - 5,400 cycles are 4.5 us
     - 5,400 cycles are 4.05 us

The chip balances its trees to the published arrival of the grade that it
builds with, and reads that grade's timing models, constraints and chain
description. The figures below come from the sign-off runs of each grade
(run 021 for the 1.2 GHz block, run 026 for the speed grade).

.. list-table:: Timing and power of the grades, in ps unless stated
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - 1.2 GHz (run 021)
     - 1.333 GHz (run 027)
   * - mean ``clk`` arrival at the port registers, SS / FF
     - 272.8 / 175.1
     - 279.5 / 176.1
   * - mean ``rc_clk`` arrival at the port registers, SS / FF
     - 206.3 / 136.3
     - 202.6 / 131.5
   * - latest ``clk`` arrival and skew, SS
     - 304.4 / 38.9
     - 314.0 / 35.4
   * - worst output setup slack of ``bm_valid``, ``bm_data``, SS
     - +144.1 (run 015)
     - +73.6
   * - worst output hold slack of ``bm_valid``, ``bm_data``, FF
     - +55.0
     - +57.0
   * - functional power, workload run
     - 112.0 mW
     - 122.6 mW
   * - static drop, functional, VDD / VSS
     - 1.93% / 1.70%
     - 2.12% / 1.84%
   * - shift power and drop, VDD / VSS
     - 33.3 mW, 0.28% / 0.33%
     - 34.1 mW, 0.31% / 0.31%

The SRAMs count at 3 mW each in the functional workload of the 1.2 GHz block
and at 3.33 mW in the speed grade's, whose shift workload counts 0.33 mW for
an idle SRAM in place of 0.3 mW. The timing models of the two grades differ
in every clocked arc, so a chip that changes grade changes its models, SDC
and chain description together.

Hand-off views
--------------

``make handoff`` gathers the hand-off set into ``build/handoff/`` from the
final database and from the last sign-off IR runs of both modes. Its
``MANIFEST`` gives the size, SHA-256 and generator of every file and the
commit that the set was built from, with a note when the work tree had
uncommitted changes. ``make check-handoff`` compares the set with the RTL and
the routed DEF. The LEF size must equal the die and the box of the GDS top
cell, the pins of the LEF, both netlists and the four models must agree, and
each mode's constraints must read on the netlist with no object that matches
nothing. ``make check-views`` runs the same check on ``build/views/``. The LEF,
the four timing models and the scan chain and phase description are also
committed in ``views/``, and the sign-off command requires them to equal the
ones just built. ``make views-commit`` refreshes them from the final database.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - File
     - Contents
     - Generator
   * - ``mds_top.gds``
     - merged layout of the cells, macros and routing
     - ``flow/merge_gds.py``
   * - ``mds_top.lef``
     - abstract of the 317.952 x 198.72 um die with the 149 signal pins where
       the layout placed them (M4 on the west and east edges, M5 on the north
       and south edges), VDD and VSS as supply pins up to the M9 straps, and
       an obstruction over the whole die on every layer from M1 to M9
     - ``flow/views.tcl``
   * - ``mds_top_func_ss.lib``, ``mds_top_func_ff.lib``
     - timing model of ``func`` at SS (0.63 V, 100 C) and FF (0.77 V, 0 C):
       setup and hold of ``rc_valid`` and ``rc_data`` against ``rc_clk`` and
       of ``bm_ready`` against ``clk``, clock-to-output of ``bm_valid`` and
       ``bm_data`` from ``clk``, and the insertion delay of both clocks
     - ``flow/views.tcl``
   * - ``mds_top_shift_ss.lib``, ``mds_top_shift_ff.lib``
     - the same for ``shift``, with ``scan_in`` and ``scan_out`` bit b timed
       against ``scan_clk`` b / 6
     - ``flow/views.tcl``
   * - ``mds_top.v``
     - final netlist with the scan chains and root clock multiplexers
     - ``flow/finish.tcl``
   * - ``mds_top_pg.v``
     - the same netlist with VDD and VSS as ports and connected to every
       cell, for the chip's LVS
     - ``flow/views.tcl``
   * - ``mds_top_ss.spef``, ``mds_top_ff.spef``
     - parasitics of every signal net, extracted with the platform's rules
     - ``flow/views.tcl``
   * - ``mds_top_func.sdc``, ``mds_top_shift.sdc``
     - the mode's clocks, case analysis, port loads and the exceptions on
       ports, as the timer held them when the models were written
     - ``flow/views.tcl``
   * - ``mds_scan_chains.txt``
     - the 24 chains with their group, shift clock, ports, length, parity and
       register order, and the lockup latch of group 0
     - ``flow/scan_chains.tcl``
   * - ``mds_top_ir_MODE_NET.png`` and ``.csv``
     - static drop of VDD and VSS in ``func`` and ``shift``, each at the
       workload's own power
     - ``flow/ir_map.py``

The two SDC files are written by the timer from the mode's constraints and
keep only the commands on ports, clocks and the design. The model has no inner
pins, and its arcs already hold the port budgets, which count from the mean
clock arrival at the port registers (Port budgets), and the exceptions inside
the block. The full constraints are ``flow/constraints/mds_func.sdc`` and
``flow/constraints/mds_shift.sdc``.

Each timing model is written from the routed layout with extracted wires, in
a session that loads only its own corner, from the mode's constraints without
their driving cell, so that the top's own drivers set the input slews. Its
arcs already contain the block's 5% derate and the 10% derate of the SRAMs,
so the top must not derate the ``mds_top`` cell again. The four files name the
same cell, and an analysis loads the one model of its mode and corner. The
model's area is the die's. The platform's extraction rules hold one process
model, so the two SPEF files carry the same values.

The scan chain and phase description is plain text, traced from the final
database by ``flow/scan_chains.tcl``, and ``make scan-chains`` fails when the
committed copy differs from the trace. Lines that begin with ``#`` are
comments, and the first of them names the generator. A short block gives the
design and the number of chains, registers and lockup latches. Each chain then
has a header of one key and value per line (``chain``, ``group``, ``clock``,
``scan_in``, ``scan_out``, ``length``, ``parity``), its elements from
``scan_in`` onwards, and a closing ``end`` line. Each element line gives the
position (1 next to ``scan_in``, or ``lockup`` for the latch, which takes no
shift cycle), the inversion, the capture clock (``clk`` or ``rc_clk``), the
instance name as in the final netlist without the Verilog escape, and the
cell. An inversion of 1 means that the bit at the register's SI is the
complement of the bit that entered at ``scan_in``. A parity of ``inverted``
means that ``scan_out`` gives the complement of the bit that entered
``length`` shift cycles earlier.

Each IR map is drawn from a sign-off IR run by ``make ir-maps IR_DIR=DIR
MODE=MODE``. The picture shows the worst drop in each 1 um bin, with a scale in
mV and in percent of the 0.70 V supply of the IR analysis, and marks the worst
pin and the 2.4% limit. On VSS the drop is the rise above 0 V. The CSV gives,
for each 5 um bin, the number of supply pins, the worst drop in mV and in
percent, and the largest current in a grid segment whose middle lies in the
bin. A macro reports its supply at one point, so its interior is grey in the
picture and empty in the CSV.

A figure in these views that depends on SRAM timing or power is an estimate,
because the kit has only a typical view of each macro.

Outline and pins
----------------

The abstract (``mds_top.lef``) gives the outline and the exact place of every
pin. In run 015 the die measured 317.952 x 198.72 um. Every signal pin lies on
the die edge, 0.24 um deep and 0.024 um wide, on a routing track of its layer.
The pins of a group stand at an even pitch in the order below, and Floorplan
derives their places.

.. list-table::
   :header-rows: 1
   :widths: 8 6 7 9 45 25

   * - Edge
     - Pins
     - Layer
     - Pitch
     - Order
     - Place
   * - west
     - 25
     - M4
     - 1.92 um
     - ``rc_valid``, ``rc_data[0]`` to ``rc_data[23]``, south to north
     - centred on the logic band between the two macro rows
   * - east
     - 66
     - M4
     - 0.96 um
     - ``bm_valid``, ``bm_data[0]`` to ``bm_data[63]``, ``bm_ready``, south
       to north
     - centred on the logic band
   * - north
     - 8
     - M5
     - 1.92 um
     - ``rst_n``, ``scan_clk0``, ``scan_clk1``, ``clk``, ``rc_clk``,
       ``scan_clk2``, ``scan_clk3``, ``rc_rst_n``, west to east
     - centred on the clock entry between posterior banks A and B
   * - south
     - 25
     - M5
     - 1.92 um
     - ``scan_en``, then ``scan_in[k]`` and ``scan_out[k]`` for k = 0 to 11,
       west to east
     - starting about 12 um from the west end of the edge
   * - south
     - 25
     - M5
     - 0.72 um
     - ``test_mode``, then ``scan_in[k]`` and ``scan_out[k]`` for k = 12 to
       23, west to east
     - within the last 21 um of the edge at its east end

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

The abstract carries an obstruction over the whole die on every layer from M1
to M9, and on the threshold-voltage layers. The chip can route no wire across
the block, and the block has no feedthrough. Signals reach the block only at the
pins above, from outside its outline. Inside, signal wires stay on M1 to M7
(none above M7 in run 015), and M8 and M9 carry only the VDD and VSS meshes.
VDD and VSS are pins of the abstract on the straps of the power grid, and the
chip connects them only through the bumps on M9 that Power describes. Layers
above M9 are not blocked.

Clocks
------

``clk`` and ``rc_clk`` are asynchronous to each other, and no phase relation
between them is needed. In shift mode the chip supplies the four shift clocks
instead, and in functional mode it holds them low.

==================  =========  ===============================================  ======
Clock               Period     Edges                                            Mode
==================  =========  ===============================================  ======
``clk``             0.8333 ns                                                   func
``rc_clk``          1.1111 ns                                                   func
``scan_clk0..3``    4 ns       ``scan_clk`` *g* rises at g ns and is high 2 ns  shift
==================  =========  ===============================================  ======

Each clock tree starts at a root multiplexer at the clock entry, which passes
``clk`` or ``rc_clk`` while ``scan_en`` is 0 and the shift clock of its phase
group while ``scan_en`` is 1 (Test).

Insertion delay
~~~~~~~~~~~~~~~

The read channel and the buffer manager balance their trees to the mean
arrival of the clock at this block's port registers, because every port budget
counts from it. There are 25 port registers on ``rc_clk`` and 69 on ``clk``.
The arrivals are measured from the clock port with the driver and the derates
of the functional constraints. The specification limits the insertion delay to
380 ps and the skew to 60 ps over every register and SRAM clock pin, and the
last two rows give those figures. The timing models already contain the trees
in their port arcs.

.. list-table:: Clock arrival in ps, run 021
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Figure
     - ``clk`` SS
     - ``clk`` FF
     - ``rc_clk`` SS
     - ``rc_clk`` FF
   * - mean arrival at the port registers
     - 272.8
     - 175.1
     - 206.3
     - 136.3
   * - largest distance of a port register from that mean
     - 12.5
     - 9.3
     - 2.5
     - 2.3
   * - latest arrival at any register or SRAM clock pin
     - 304.4
     - 197.2
     - 223.4
     - 147.2
   * - skew over those pins
     - 38.9
     - 24.0
     - 4.5
     - 4.1

The skew of ``clk`` rose in release 1.1 because the two new registers that
hold the detector's comparisons take the ungated clock from a leaf that
arrives early (265.5 ps at SS against 304.4 ps at the latest pin).

Port budgets
------------

Each port's path is shared between this block and its neighbour from the mean
clock arrival at the port registers. The neighbour's share is the
specification's, and the block keeps the rest of the period less the setup
uncertainty of 3%. The minimum outside delay is 0 on every port, so an input
may change at the clock's mean arrival and an output does not change before
it. The hold uncertainty is 8 ps. The slacks below are the worst of each group,
setup at SS and hold at FF, from the sign-off timing on extracted parasitics
with 5% OCV. No port path passes through an SRAM.

.. list-table:: Port budgets and slack, run 015
   :header-rows: 1
   :widths: 22 13 19 12 17 17

   * - Ports
     - Clock
     - Neighbour's share
     - Block's share
     - Setup slack, SS
     - Hold slack, FF
   * - ``rc_valid``, ``rc_data``
     - ``rc_clk``
     - 390 ps to the west pins
     - 688 ps
     - +496.9 ps
     - +15.7 ps
   * - ``bm_ready``
     - ``clk``
     - 415 ps to the east pin
     - 393 ps
     - +79.9 ps
     - +25.6 ps
   * - ``bm_valid``, ``bm_data``
     - ``clk``
     - 415 ps from the east pins
     - 393 ps
     - +144.1 ps
     - +55.1 ps
   * - ``scan_in``
     - ``scan_clk`` *g*
     - 1.8 ns to the south pins
     - 2.08 ns
     - +1,741.2 ps
     - +16.7 ps
   * - ``scan_out``
     - ``scan_clk`` *g*
     - 1.8 ns from the south pins
     - 2.08 ns
     - +1,669.4 ps
     - +74.8 ps

Scan port bit ``b`` belongs to ``scan_clk`` *g*, where g is b / 6 rounded
down. Every input is timed as driven by ``BUFx4_ASAP7_75t_R``. The outputs
``bm_valid``, ``bm_data`` and ``scan_out`` are timed with a 10 fF load. The
path from ``bm_ready`` to the link's output register is the tightest port
path, with +79.9 ps at SS in run 015.

Buffer-manager link
~~~~~~~~~~~~~~~~~~~

``bm_ready`` may change in any cycle. It drives the load enable of the link's
output register directly, and no path runs from it to ``bm_valid`` or
``bm_data``, so the buffer manager may derive ``bm_ready`` from ``bm_valid``
without forming a loop. A record is taken in every cycle in which both are 1,
and a record that is not taken is held. While ``bm_ready`` is low, records and
responses wait. How long ``bm_ready`` may stay low, and the bound on changes of
track under which that holds, are given in Interface, Back-pressure. Packets
that find the response queue full are counted in ``RESPONSE_OVERFLOW``.

Resets
------

``rst_n`` resets the core and ``rc_rst_n`` the read-channel capture. Both are
active low and may be asserted and released at any time and in any order. Each
is synchronized, for assertion and release alike, through two flip-flops in
each of the two clock domains, because either reset clears both sides of the
read-channel FIFO. A reset must therefore be held for at least 8 cycles of its own clock with both
clocks running. At power-up both resets are applied. While ``test_mode`` is 1
the block ignores both.

A domain enters reset two or three rising edges of its clock after a reset
input falls, and leaves it two or three rising edges after the last reset
input that reaches it rises. The synchronized resets gate ``bm_valid`` and the
write enable of the read-channel FIFO directly, so no transfer completes while
the logic behind a port is in reset. The cycles below are those of Interface,
counted in rising edges of the named clock after the input changes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Cycle
   * - ``bm_valid`` forced to 0
     - from the third ``clk`` edge after ``rst_n`` falls, until the core has
       left reset
   * - read-channel words refused
     - from the third ``rc_clk`` edge after either reset falls
   * - first read-channel word
     - driven after the third ``rc_clk`` edge that follows the release of
       both resets, and taken at the next edge
   * - first record offered on the link
     - after the third ``clk`` edge that follows the release of ``rst_n``
   * - first register read answered after a core reset
     - once the histogram clear has ended, 256 ``clk`` cycles after release

A word sent on the read channel while a reset is in effect is lost. A word
that is inside the FIFO when a reset falls may be taken or lost, depending on
timing. ``bm_ready`` may take any value during a reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Cleared
     - Kept
   * - ``rst_n`` alone
     - the whole core (registers to their reset values, counters, the
       response queue, records not yet sent, run and track state, the parser
       and the LLR buffer) and both sides of the read-channel FIFO. The
       histograms are cleared in the 256 cycles after release.
     - nothing
   * - ``rc_rst_n`` alone
     - the read-channel capture, both sides of the FIFO and the parser. A
       partial codeword is dropped and the LLR buffer freed. A codeword whose
       last word was taken before the reset is decoded.
     - registers, counters, statistics, runs, histograms, the response queue
       and the link, which keeps sending
   * - both
     - as ``rst_n`` alone, and the block leaves reset after the later release
     - nothing

After any reset the parser drops LLR words until a sector header arrives, and
takes complete configuration packets at once, so firmware can configure the
block before the first sector. Reads sent during the histogram clear wait for
its end.

Power
-----

The block takes VDD and VSS only from bumps that stand over it on M9. The
bumps form an array centred on the die at a 50 um pitch in both directions,
with as many columns and rows as fit a 20 um pad inside the die, and VDD and
VSS alternate in a checkerboard. The bump at the south-west corner of the array
is VDD. The chip's bump array must place a bump of the right net on every one of
these sites.

Under the bumps, M8 and M9 carry meshes of 2 um straps, one VDD and one VSS
strap in every 6 um (Floorplan). A bump feeds each M9 strap of its net under its
pad at four points 5 um apart along the strap, and these points are the only
sources of the block's IR analysis.

.. list-table:: Bumps, run 014
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - array
     - 6 columns by 4 rows, 12 VDD and 12 VSS bumps
   * - centres, from the die's south-west corner
     - x = 33.976 + 50 i um (i = 0 to 5), y = 24.36 + 50 j um (j = 0 to 3),
       VDD where i + j is even
   * - feed points
     - 176 on VDD and 176 on VSS, listed in ``signoff/bumps.toml``

The specification allows a static drop of 3% per rail at 1.25 times the power
of each workload. Because the drop is linear in the current, the block is held
to 2.4% at the workload's own power, from its bumps to its cells. The chip's
own drop in the package, the bumps and its redistribution adds to these
figures.

The power below is that of the testbench run at TT, and the drop is solved at
the 0.70 V supply of the IR analysis. Each SRAM is counted at the
specification's 3 mW in the functional workload and 0.3 mW in the shift
workload, together with the pin power that its view keeps. Both figures are
therefore estimates.

.. list-table:: Power and static drop at TT, release 1.5's release run (run 048), estimates
   :header-rows: 1
   :widths: 24 10 11 13 13 29

   * - Workload
     - Grade
     - Power
     - Drop VDD
     - Drop VSS
     - Worst points (um)
   * - functional, back-to-back low-SNR codewords at full input rate
       (``test=workload``)
     - 1.2 GHz
     - 112.9 mW
     - 1.92%, 13.5 mV
     - 1.67%, 11.7 mV
     - VDD at ``u_dec.u_v2c.u_mem2`` (192.04, 16.08), VSS at
       ``u_dec.u_v2c.u_mem5`` (233.12, 16.08)
   * - the same
     - 1.333 GHz
     - 123.8 mW
     - 2.12%, 14.8 mV
     - 1.84%, 12.9 mV
     - the same macros
   * - shift, random data through all chains in the four phases
       (``test=shift``)
     - 1.2 GHz
     - 33.4 mW
     - 0.29%, 2.02 mV
     - 0.33%, 2.32 mV
     - VDD at a clock buffer (139.54, 69.93), VSS at a clock buffer
       (31.00, 114.48)
   * - the same
     - 1.333 GHz
     - 34.6 mW
     - 0.37%, 2.59 mV
     - 0.30%, 2.10 mV
     - VDD at a cell (27.57, 196.29), VSS at a clock buffer
       (31.00, 190.62)

Because the drop is linear in the current, 1.25 times the functional power
gives 2.40% on VDD and 2.09% on VSS at 1.2 GHz, and 2.65% and 2.30% at
1.333 GHz (figures scaled from the table, not runs of their own). That leaves
0.60% and 0.35% of the 3% on VDD for the chip if it applies the same limit
from its supplies.

The maps ``doc/ir_func_VDD.png``, ``doc/ir_func_VSS.png``,
``doc/ir_shift_VDD.png`` and ``doc/ir_shift_VSS.png`` show where the drop
falls on the 1.2 GHz layout (run 048). The worst functional drop lies over the
variable-to-check register files of the south row. The CSV maps of the hand-off give the drop in
5 um bins.

Firmware
--------

Firmware controls the block only through configuration packets in the
read-channel stream, and must keep to the rules below.

* Configure the decoding and statistics registers after reset and before the
  first sector. Each codeword uses the registers as they were at its first LLR
  word.
* Change ``PAD`` only between tracks.
* Send ``END_OF_SCAN`` at the end of every scan. The last track has no
  following header, and its regions are sent only then.
* Read the histograms with ``HISTOGRAM_CLEAR`` at intervals shorter than 172 s
  of full-rate scanning, the shortest time in which a bin can reach its
  saturation value of 65,535.
* Read the histograms before ``BIST_START``, because the test leaves all macros
  at zero.
* Keep at most 8 packets unanswered, the depth of the response queue.
* Change ``SECTORS_PER_WEDGE`` only between tracks. A change inside a track
  moves the positions that follow, and later codewords of the track can then
  be discarded.
* End the track before a skipped sector is read again, with ``END_OF_SCAN``
  or with a header of another cylinder or head.
* At 32 lanes only, set ``LANE_PARITY`` for each revolution.

``SKIPPED``, ``RUN_OVERFLOW`` and ``RESPONSE_OVERFLOW`` show whether anything
was lost during a scan. They count from the core reset and hold at 65,535. On
the base layers only a core reset restarts them, and it also returns every
setting to its reset value and clears the histograms. Metal revision 1 adds a
clearing read of each counter, so that every scan can be read on its own
(Revisions below).

Release 1.1 changes what the link reports for a cylinder and head that is
read for more than one revolution. Such a visit, up to a header of another
cylinder or head or to ``END_OF_SCAN``, still gives one TRACK record, and it
grades one revolution counted from its first stored codeword, so its REGION
records ascend. A codeword that lies outside that revolution, or behind the
last codeword stored before it, is discarded by the rule in Interface. It is
decoded and counts in ``DECODED`` and in the histograms, but it adds no
region, no SKIP record and no count in ``SKIPPED``, so nothing on the link
shows it. A SKIP record that is pending is sent before a discarded codeword.
The next track is joined with the whole stored revolution, as before.

A skipped sector that is read again later in the same visit is discarded once
a codeword after it has been stored, because it then lies behind the last
stored codeword. Only a sector read again before that, for example at once,
is graded in the same visit, so firmware ends the track before a retry. At 32
lanes the second revolution of a visit lies outside the first. A visit then
grades the codewords of the parity that ``LANE_PARITY`` selected in its first
revolution, and of the other parity at most the one codeword just below its
first stored codeword, so grading the other parity takes a second visit. The
block is verified at 64 lanes only.

Revisions
~~~~~~~~~

Each grade of release 1.5 is one layout with the mended function, which maps
the clearing reads ``SKIPPED_CLEAR``, ``RESPONSE_OVERFLOW_CLEAR`` and
``RUN_OVERFLOW_CLEAR`` (0x0062 to 0x0064) and ``REVISION`` (0x0065), which
Interface specifies. Earlier chips may carry the layouts of releases 1.3 and
1.4: base layers with spare cells and the function of release 1.1, and metal
revision 1 of those base layers, which maps the same four addresses. Besides
these addresses, firmware sees the mended BIST command and descriptor queue of
release 1.5 (Interface, Commands and Back-pressure).

.. list-table:: What firmware sees of each layout
   :header-rows: 1
   :widths: 40 30 30

   * - Layout
     - ``REVISION`` read
     - Loss counters restart at
   * - base layers of either grade (releases 1.3 and 1.4), release 1.1, and
       release 1.2
     - kind 3 (not mapped), data 0
     - a core reset
   * - metal revision 1 of either grade (releases 1.3 and 1.4)
     - kind 1, data 1
     - a core reset, and each counter at its clearing read
   * - either grade of release 1.5
     - kind 1, data 2
     - a core reset, and each counter at its clearing read

Firmware reads ``REVISION`` once after reset and uses the clearing reads only
when the answer had kind 1. On such a block it sends the three clearing reads
after the response to a scan's ``END_OF_SCAN``. Each returns the losses since
the counter's last clearing read or the core reset and starts the count again
from 0. A loss that meets the read is counted in the next scan's figure, and
never in both or in neither. A figure of 65,535 means at least that many. On
the base layers a clearing read is answered as not mapped and changes nothing,
so firmware that reads the plain addresses 0x0022 to 0x0024 works on every
layout.

Firmware tells the layouts apart by the answer to a ``REVISION`` read
(0x0065): not mapped on a base, 1 on metal revision 1 and 2 on release 1.5, on
either grade. A second BIST_START is answered before its own test on bases and
on metal revision 1, so firmware resets the core before it repeats the test
on those layouts. The four new addresses answer as not mapped on both bases,
at once after each reset too (``make metal-base-answer`` at commit
``1668317``). No register tells the two grades apart, since
they share the RTL.

Test
----

The block has full scan in 24 chains, driven from the test ports, and a memory
BIST, which firmware runs in functional mode.

==========  =============  ===========  ====================================  ==========================
Step        ``test_mode``  ``scan_en``  Clocks                                ``rst_n``, ``rc_rst_n``
==========  =============  ===========  ====================================  ==========================
shift       1              1            ``scan_clk0..3`` running,             1
                                        ``clk`` and ``rc_clk`` low
capture     1              0            ``clk`` or ``rc_clk`` pulsed,         1
                                        shift clocks low
functional  0              0            ``clk`` and ``rc_clk`` running,       as applied
                                        shift clocks low
==========  =============  ===========  ====================================  ==========================

During shift ``rc_valid``, ``rc_data`` and ``bm_ready`` are held at 0, and the
buffer manager ignores the link.

Scan chains
~~~~~~~~~~~

Every flip-flop of the block is a scan flip-flop, 17,839 of them in run 021.
The chains fall in four phase groups, which are contiguous slices of the die
from west to east with equal register counts. Group g shifts on ``scan_clk``
*g*, and its six chains run from ``scan_in[6g + k]`` to ``scan_out[6g + k]``
for k = 0 to 5, so at most a quarter of the registers switch on any one edge.
No chain crosses a group.

.. list-table:: Phase groups, run 021
   :header-rows: 1
   :widths: 8 13 10 10 33 26

   * - Group
     - Shift clock
     - Rising edge
     - Chains
     - Lengths
     - Mean clock arrival, SS and FF
   * - 0
     - ``scan_clk0``
     - 0 ns
     - 0 to 5
     - 741, 742, 742, 742, 743, 742
     - 282.1 ps, 182.9 ps
   * - 1
     - ``scan_clk1``
     - 1 ns
     - 6 to 11
     - 741, 742, 742, 741, 742, 743
     - 253.2 ps, 163.2 ps
   * - 2
     - ``scan_clk2``
     - 2 ns
     - 12 to 17
     - 741, 742, 742, 742, 742, 742
     - 249.8 ps, 157.9 ps
   * - 3
     - ``scan_clk3``
     - 3 ns
     - 18 to 23
     - 748, 749, 749, 748, 749, 742
     - 267.3 ps, 170.5 ps

Each flip-flop passes its bit on from QN, and a chain can deliver the
complement of the bit that entered it. In run 021 the chains of odd length did
(chains 0, 4, 6, 9, 11, 12, 19, 20 and 22). The scan chain and phase description gives
the length, parity and register order of every chain. It is traced from the
final layout and changes with every layout. A load or unload takes as many shift cycles as the
longest chain, 749 in run 021 or 2.996 us at 250 MHz, and the first bits
shifted into a shorter chain leave it again as fillers.

The scan ports of group g are timed against ``scan_clk`` *g* from its mean
arrival at the group's 12 port registers, given in the table above. A
``scan_in`` bit may change at that arrival and must settle within 1.8 ns after
it. A ``scan_out`` bit settles within 2.08 ns after the arrival and holds until
the next one.

Chain 0 begins with the 238 registers of ``rc_clk`` (run 015) and passes to
the ``clk`` registers through the lockup latch ``scan_lockup_0`` (DLLx1), the
only one in the block. The latch is clocked from the ``rc_clk`` tree, is open
while its clock is low and takes no shift cycle. In shift both trees carry
``scan_clk0`` with different insertion delays, and the latch holds the bit
through the high half of the period, so the first ``clk`` register takes it at
the next edge, as in the rest of the chain, for any difference between the two
trees up to half a period.

Clock gates take ``scan_en`` on their test-enable pin and are all open during
shift. SRAM chip enables are held off while ``scan_en`` is 1, and the macros
keep their contents through shift. The macros are not scanned.

Switching between shift and capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each root multiplexer is an AND-OR gate that ``scan_en`` selects, without any
protection against glitches. ``scan_en`` must therefore change only while
every clock is low. Because the four shift clocks overlap, the tester stops all
of them low before it changes ``scan_en``. ``scan_en`` and ``test_mode`` are
constant in each timing mode, and the time that their trees take to settle
after a change is not timed. The block gives no figure for it, and the tester
must allow that time before the next clock edge.

Capture pulses ``clk`` or ``rc_clk`` with ``scan_en`` at 0 and ``test_mode`` at
1. The root multiplexers then pass the functional clocks, and the clock gates
and the SRAM chip enables follow the logic. While ``test_mode`` is 1 the
internal resets stay inactive. Two capture pulses may follow each other at the
functional period, because capture paths are those of ``func``. One capture
pulses only one of the two clocks, because paths between ``clk`` and
``rc_clk`` are bounded for setup but have no hold check. The macros have no test model, and the
pattern generator must treat their read data as unknown.

Memory BIST
~~~~~~~~~~~

The memory BIST runs in functional mode on ``clk``, and firmware controls it
with configuration packets in the read-channel stream (Interface). A March C-
sequence steps through 256 addresses on all 27 macros at once, each macro
taking part at the addresses that it has, and the wrapper of each macro
compares its reads and keeps a sticky failure flag.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Step
     - Packet or record
     - Effect
   * - start
     - CFG_WRITE to 0x0011 (``BIST_START``) and its CFG_DATA word
     - New codewords are skipped, earlier codewords finish their statistics,
       the open track is closed and its records are sent, and then the test
       runs.
   * - end
     - RESPONSE record of kind 2 with the packet's tag and address 0x0011
     - The test is done. Every macro holds zeros, the histograms included.
   * - result
     - CFG_READ of 0x0012 (``BIST_STATUS``)
     - 1 when every macro passed and 3 when any failed (bit 0 done, bit 1
       fail), 0 before the first test
   * - failing macros
     - CFG_READ of 0x0013 (``BIST_FAIL_LOW``) and 0x0014
       (``BIST_FAIL_HIGH``)
     - one bit for each macro, its BIST number in the specification's memory
       table, 0 to 15 in ``BIST_FAIL_LOW`` and 16 to 26 in bits 10 to 0 of
       ``BIST_FAIL_HIGH``

Firmware reads the result once the response has arrived. The interface does not
fix the length of the test. In the RTL the sequence takes 2,560 cycles of
``clk`` and a drain of 6 cycles, about 2.1 us. The test runs at 1.2 GHz, and its
timing through the macros rests on their typical-only views (estimate).
