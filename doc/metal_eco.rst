Metal-only changes: spare cells and metal revision 1
====================================================

Release 1.3 makes the 1.2 GHz product ready for changes in metal alone. Its
base layers are release 1.1's routed layout with spare cells added in free
sites, and nothing else changed. Metal revision 1 then changes the function of
the configuration unit on that base with spare cells and the lower metal
layers only, so that the masks below M1 and from V4 up are those of the base.
Release 1.4 takes the 1.333 GHz speed grade of release 1.2 through the same
two stages, so both products carry spares and the same metal revision.

Both stages take their start database and flow folder as make variables
(``SPARE_START``, ``METAL_START`` and ``FLOW_DIR``). The speed grade's stages
run with its own constraints in ``build/fast_spare`` and ``build/fast_metal``
(``flow/fast_spare.mk``).

==================  ================================  =====================================
Layout              Start                             Scripts
==================  ================================  =====================================
spare base          release 1.1's routed database     ``flow/spare_plan.py``,
                                                      ``flow/spare.tcl``, ``flow/spare.mk``
metal revision 1    the spare base's database         ``flow/metal_patch.py``,
                                                      ``flow/metal.tcl``,
                                                      ``flow/metal_route.py``,
                                                      ``flow/metal.mk``
==================  ================================  =====================================

What a metal fix of this block needs
------------------------------------

The changes that this block is likely to need after masks are made are of
four kinds, and the spare mix follows them:

* register-map changes in the configuration unit, such as a new address or a
  new way to read a register: decodes of the 14-bit register address, which
  take wide AND gates and inverters, and the gating of a counter or field,
  which takes two-input gates of both polarities;
* control fixes in the state machines of the statistics, run and merger
  units: AND-OR and OR-AND gates, which stand in for the multiplexer that the
  kit lacks, two-input gates and inverters;
* a bit of new state: a scan flip-flop;
* repairs of the new paths: buffers for long new wires, a delay cell for a
  short path that misses hold, XOR gates for compares, and tie cells for
  constants such as the revision number.

Spare group
-----------

Every group holds the same cells, all LVT, so that a fix finds the same kinds
wherever it lands. The group's own tie cell drives one net that ties every
input of the group's other cells.

============  ================  =====  ============
Kind          Cell              Count  Area (um2)
============  ================  =====  ============
AND4          ``AND4x1``        2      0.204
AND3          ``AND3x1``        1      0.087
AND2          ``AND2x2``        2      0.175
NAND2         ``NAND2x1``       1      0.087
NOR2          ``NOR2x1``        2      0.175
OR2           ``OR2x2``         2      0.175
INV           ``INVx1``         2      0.087
BUF           ``BUFx2``         1      0.073
AO21          ``AO21x1``        2      0.175
OA21          ``OA21x2``        1      0.102
XOR2          ``XOR2x1``        1      0.175
delay         ``HB1xp67``       1      0.058
flip-flop     ``SDFHx1``        1      0.365
tie high      ``TIEHIx1``       1      0.044
tie low       ``TIELOx1``       2      0.087
group tie     ``TIELOx1``       1      0.044
total                           23     2.114
============  ================  =====  ============

The delay cell is the kit's hold buffer, which the layout's own repair does not
use (the flow keeps the weak ``xp`` sizes out of optimization), so only a
metal fix places it.

Distribution
------------

The groups follow the standard cells. The spare stage splits the standard
cells of the logic (every cell but macros, taps, fill and decaps) by recursive
bisection, cutting the longer side of each part at the cell-count quantile,
into 96 parts of equal cell count, and puts one group at the centroid of each
part, so every unit region receives groups in proportion to its cells. A
centroid that falls on a macro moves to the nearest logic cell. Further groups
then bring the configuration unit's region up to twice what a register-map
change needs, and reach the cells that the 96 parts leave farther than 30 um
from a group: the clock entry, the pin channels between macros and the core's
edges.

The configuration unit's region is taken from its registers and the parser's
command registers, clustered by x with a gap of 50 um. They stand in two
clusters: the settings and the command decode at the west end of the band, and
the request queue's execution, the counters and the read path at the east
end. The request, read-address and read-setting fields run along the band and
are left out of the clusters, as is a cluster of fewer than four registers.

The figures are from the spare stage's plan report (run 029).

=============================================  ==========================================
Item                                           Spare base
=============================================  ==========================================
groups                                         115: 96 over the logic, 3 more in the
                                               configuration unit's region, 16 for reach
spare cells                                    2,645 (23 a group)
spare area                                     243.1 um2, 1.87% of release 1.1's 13,011.1
                                               um2 of standard cells (target 1% to 2%)
farthest standard cell from a group            29.5 um (target at most 30 um), mean 6.7 um
largest move of a spare from its group centre  3.5 um, mean 0.9 um
=============================================  ==========================================

Each standard cell is counted for the unit of its nearest register, and each
group for the unit whose cells lie nearest its centre.

==========  ============  =====  ======  =====
Unit        Cells         Share  Groups  Share
==========  ============  =====  ======  =====
decoder     55,233        65.6%  71      61.7%
statistics  9,677         11.5%  18      15.7%
LLR buffer  7,835         9.3%   11      9.6%
merger      4,928         5.8%   7       6.1%
config      2,499         3.0%   3       2.6%
runs        2,155         2.6%   4       3.5%
others      1,933         2.3%   1       0.9%
==========  ============  =====  ======  =====

The configuration unit's region is 38.8 to 65.4 um by 66.8 to 91.4 um (west,
4 groups) and 243.0 to 301.2 um by 69.0 to 109.8 um (east, 9 groups). Its 13
groups hold 26 cells of each kind that a group has two of and 13 of the
others. The change below needs at most 10 of one kind (AO21), against 26, and
6 AND3 against 13, the closest of its kinds to the factor of two.

What the base changes besides the spares
----------------------------------------

The fill is lifted within 5 um of each group centre and placed again around the
spares: 2,236 fill and decap cells give way to spares and 1,094 come back,
named ``spare_fill_*``. No other cell moves. The router, given the 115 tie nets
alone, also rerouted 187 of release 1.1's nets next to them, three of them
clock nets; the cells, places and sinks of the clock trees are unchanged, and
the clock check and sign-off read the same insertion and skew. The base is
signed off in its own configuration (``mds-spare``) with a ``[frozen]`` table
against release 1.1's routed DEF that keeps ports, pins, pin order, outline,
placement, clock tree and logic, with the spares excepted.

Tie-off and keeping
-------------------

Every input of a spare cell is tied to its group's tie net, and every output
is left open. Every spare cell and tie net is marked do-not-touch in the
database, so no later optimization removes or resizes them. A spare flip-flop
has its clock, data, scan input and scan enable tied low: it is clocked by
nothing, belongs to no clock tree and stays outside the 24 scan chains. The
chain trace, the scan-clock check and the floorplan check take a scan
flip-flop clocked by a tie cell for a spare, and hold every other one to its
chain and to ``scan_en``.

A spare flip-flop for a change
------------------------------

Metal revision 1 uses none. A change that needs one connects, in metal:

* its clock to the leaf net that clocks the nearest functional register with
  the same clock source and clock gate as the registers the new bit works
  with, which puts it in that register's phase group (the ungated ``clk`` of
  the group unless the change itself is gated);
* its scan enable to that register's enable net;
* its scan input to that register's scan output, and its scan output to the
  scan input that the register drove, so that it joins the register's chain
  behind it, on the same shift clock, with no lockup latch.

The chains hold 741 to 749 flip-flops, and the floorplan check holds the
longest to 1.02 times the shortest (755), so a chain of 749 takes six spare
flip-flops and the shortest fourteen. The chain description is traced again
from the revision's layout, and the shift simulation runs through all 24
chains. The nets that such a change joins can reach M5 in the base (the
enable net and chain net beside the counters do), which the metal method below
then remakes.

Metal method
------------

The plan lets a revision remake the masks of M1 to M4 and V1 to V3, and holds
the base layers (every layer below M1) and every layer from V4 up.

The change is written as gates on the base's nets (``flow/metal_patch.py``):
every net that it reads is the output of a named register, a net of the reset
tree, an inverter that the base already has on such an output, or a net that
feeds the pins it moves, all found by query in the base's netlist. Where the
change needs the value that a counter's own logic forms from its events, the
script evaluates that logic from the kit's Liberty functions and builds the
gates for it, checking their truth table. Each gate is mapped onto the nearest
free spare of its kind, after the gates settle between the pins they connect;
a group gives at most six cells to the change, so that its new wires spread
over neighbouring groups, and a buffer that drives a long new wire stands at
its source or halfway. The layout tool then moves the pins: a used spare's
inputs leave the group's tie net, and each moved pin leaves its net for the
gate's output.

Every net that gains or loses a pin is routed anew, and nothing else. The
router would otherwise move neighbouring wires and the clock trunks, so it runs
in a scratch layout in which every other net stands as special wiring, with
the same shapes (clock wires widened by their extra spacing), which the router
leaves. It may use M2 to M4 and reaches M1 through the pins' own vias. Where
it leaves a violation at a spare's pins, the next round maps the change again
without the spares within 2 um of it (at most four rounds). The tie nets of
``REVISION``'s bits are routed last, on M2 and M3 alone. The wiring of each
pass is spliced into the base's layout, whose other nets keep their text byte
for byte. The final stage reads the spliced layout back, checks that no cell
was added, removed, resized or moved (fill included), writes the netlist, DEF
and GDS, and times both modes on extracted wires; it fails on a negative slack.

A net that is routed anew loses its old wires. Thirteen nets of metal revision
1 reach above M4 in the base, and the router takes them down to M4: the three
nets of the configuration unit's reset tree whose pins move to the clear, the
kind net that feeds the request queue, the scan-enable net and two chain nets
of the low bits' flip-flops, the outputs of ``read_address[3]`` and ``[6]``,
and four event nets of the counters. Revision 1 therefore remakes 13 masks (M1 to M7
and V1 to V6) and keeps the base layers and V7 to M9. Four attempts to keep
those wires are recorded in runs 030 to 033:

=====  ===================================================  ===========================================
Run    Method                                               Result
=====  ===================================================  ===========================================
030    the revision's nets routed anew on M2 to M4          0 violations; M5 to M7 and V4 to V6 differ
031    the revision's nets keep their wires; the router     0 violations; M5 to M7 and V4 to V6 differ,
       prunes the ends of moved pins and adds branches      since a net with wire above M4 is routed
                                                            anew; later mappings left violations
032    their wires above M4 held as special wiring of the   149 violations on the revision's nets;
       same nets                                            the router prunes the wires that meet them
033    guides over their old wires and the router up to M7  keeps most wires above M4 but adds 552
       (and, second run, M5 to M7 blocked elsewhere)        shapes there; blocked, as run 031
=====  ===================================================  ===========================================

The router routes a net anew once it has wire above the top routing layer, and
prunes the wire that its guides do not cover, so it cannot keep the wires above
M4 of a net that gains or loses a pin. The target of M1 to M4 and V1 to V3 stays
open. A later method can splice such a net's old wires back itself, cutting the
ends of moved pins at their lowest vias and joining new branches on M2 to M4.

``make check-masks`` compares the revision's GDS with the base's layer by
layer (the top cell's shapes, and every placed cell and via by name and place),
lists the masks that differ, notes those beyond the plan's target, and fails
when a base layer or any layer that the revision keeps differs.
``make check-masks-bad`` runs it on a copy of the revision with one standard
cell moved by a site, which must fail on the layers below M1.

Metal revision 1
----------------

The change is given in the interface document (clearing reads of the loss
counters and ``REVISION``). Its register-transfer form is the patch
``eco/metal/rtl.patch`` on release 1.1's RTL. Only register reads reach the
cycle in which the register value is selected, and their addresses differ in
bits 6:0, so the clear and ``REVISION`` decode those bits alone. The gates are:

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Gates
     - Kinds
     - Function
   * - address bit 6
     - BUF x 2
     - from the west end of the band, through a buffer at its source and one
       halfway
   * - read address decode
     - AND3 x 4, AND4, AND2
     - bits 5:3 are 100, the exec state is the select cycle, and the low bits
       of each clearing read (the base's own inverters give the true bits)
   * - clears
     - AND4 x 3, NOR2 x 3, OR2 x 2, INV
     - each counter's clear, taken only outside reset, and the reset or clear
       on its bits' reset pins, from bit 2 (``SKIPPED``) or bit 1 up
   * - low bits
     - XOR2 x 2, NOR2 x 2, NAND2, AO21, OR2 x 4, AND2 x 4, AO21 x 4, INV
     - the events of the read's own cycle, loaded through each low bit's scan
       multiplexer: SE takes ``scan_en`` or the clear, SI the chain while
       ``scan_en`` is high and the events while it is low
   * - ``REVISION``
     - AND4, AND2, AO21 x 4, tie x 4
     - the address decode and one AND-OR gate and tie cell a bit
   * - read mux
     - tie
     - the mux reads address bit 6 as 0, so a clearing read returns what the
       plain read returns
   * - command decode
     - AND4 x 2, AND3 x 2, NOR2, XOR2, INV x 2, NAND2
     - a command's address is 0x0062 to 0x0065, and whether it writes
   * - request kind and action
     - AND2 x 2, AO21
     - a new address reads (kind 1, action read) or is written (kind 0)
       where the base answered unmapped (kind 3)

That is 59 spares: AO21 10, AND2 8, AND4 7, AND3 6, NOR2 6, OR2 6, INV 4,
TIELO 4, XOR2 3, BUF 2, NAND2 2 and TIEHI 1, all of which the configuration
unit's region holds twice over, and 72 moved pins.

Each counter's synchronous reset reaches its bits through a pin of the gate
that drives the bit's data input. Above the bits that a cycle's events can
reach (bits 0 and 1 of ``SKIPPED``, bit 0 of the others), a clear gives the
same zero as the reset, so those pins move from the reset tree to the reset or
clear. The low bits keep their data input, which ends the counter's carry
chain, the slowest path of the unit; a multiplexer there cost 45 to 85 ps of
setup in the first layouts of run 034. The events instead enter through the
flip-flop's scan multiplexer, which selects SI in the clear's cycle: their
value from a counter at zero is the function of the cone's inputs that the
script evaluates (the parity and majority of three events for ``SKIPPED``, the
event itself for the others). In shift, ``scan_en`` holds SE high and selects
the chain, so the chains and the shift mode's exceptions on D pins stand; the
chain trace and the scan checks pass through the OR on SE and the AND-OR on
SI. The equivalence of the revision's netlist with the patched RTL covers
every state, with ``scan_en`` at 0, not only those that can be reached.

Each bit of ``REVISION`` comes from a tie cell of its own. The four AND-OR
gates of the bits lie in four groups, each of which keeps a free tie cell of
the other value beside the one used, and the tie nets are routed on M2 and M3
alone, so a later revision flips a bit by moving one connection between two
neighbouring tie cells on M1 to M3.

The speed grade
---------------

The speed grade's base layers are release 1.2's routed layout with spare
cells, planned by the rules above from its own netlist and placement. Its
metal revision 1 maps the same change (release 1.3's revision patches) onto
those spares. Release 1.2's layout differs from release 1.1's in one way that
matters here: the configuration unit's registers and the parser's command
registers stand in one cluster, x 250 to 280 um and y 50 to 115 um, at the east
end of the band, with four BIST counter bits apart near the top edge. Every
register that the change reads lies in that cluster, so no signal crosses the
band.

Spare plan
~~~~~~~~~~

The group mix is kept: the speed grade's revision uses no kind that the mix
lacks, and BUF, of which a group holds one, is the kind that binds. The
region rule changes in three ways (``flow/spares_fast.toml``, which replaces
the region and need tables of ``flow/spares.toml``). The cluster is split again
by y at the same 50 um gap, a part needs five registers instead of four, so the
four BIST bits are left out, and the region takes 19 groups instead of twice the
need. The change's gates meet 83 ps less period than in the 1.2 GHz product,
and with 14 groups in a region that ran up to the top edge they stood 20 to
38 um from their pins' centre and failed setup by 74.9 ps (runs 039 and 040).
19 groups are as many as the area allows: one more gives 2.006%.

=============================================  ==========================================
Item                                           Speed grade's spare base
=============================================  ==========================================
groups                                         122: 96 over the logic, 12 more in the
                                               configuration unit's region, 14 for reach
spare cells                                    2,806 (23 a group)
spare area                                     257.9 um2, 1.99% of release 1.2's 12,963.7
                                               um2 of standard cells (target 1% to 2%)
farthest standard cell from a group            28.5 um (target at most 30 um), mean 6.8 um
largest move of a spare from its group centre  3.6 um, mean 0.9 um
configuration region                           x 249.2 to 283.8 um, y 51.2 to 116.2 um,
                                               19 groups
=============================================  ==========================================

==========  ============  =====  ======  =====
Unit        Cells         Share  Groups  Share
==========  ============  =====  ======  =====
decoder     54,132        64.6%  69      56.6%
statistics  9,132         10.9%  15      12.3%
LLR buffer  8,157         9.7%   10      8.2%
merger      5,064         6.0%   8       6.6%
config      2,691         3.2%   10      8.2%
runs        2,068         2.5%   4       3.3%
others      2,489         3.0%   6       4.9%
==========  ============  =====  ======  =====

The region's 19 groups hold 38 cells of each kind that a group has two of and
19 of the others, at least twice what the speed grade's revision uses of each
kind (13 AND2 against 38, 7 BUF against 19). The spare stage lifts fill within
5 um of each group centre, and 2,143 fill and decap cells give way to spares.
The router, given the 122 tie nets, rerouted 189 of release 1.2's nets next to
them; no other cell moves.

The speed grade's chains hold 743 and 744 flip-flops, and the floorplan
check's 2% allows 757, so a spare flip-flop joins a chain of 744 thirteen
times and one of 743 fourteen times.

Mapping
~~~~~~~

The change's gates are those of the 1.2 GHz product, found by query in the
speed grade's netlist, with four differences that its layout and period call
for. ``flow/metal_patch.py`` takes them as options (``--tapped-address`` and
``--revision-through-scan``), which the 1.2 GHz revision does not set.

* Address bit 6 lies beside the other bits, so it takes one inverter on the
  register's output and no crossing buffers. Its register has no inverter in
  the base, and the read mux reads its inverted output: those three pins move
  to a tie-high cell, which reads the bit as 0. The bit's chain load stays.
* The read mux hangs on the register outputs of the read address, and in the
  first mapping the decode's loads and wires on them took it from +66.5 ps to
  -13.3 ps at a bit with no new gate (run 040). The decode reads bits 0 to 4 through a buffer of its own and bits 0,
  1, 2 and 5 through an inverter of its own.
* The events of ``SKIPPED``'s low bits that come straight from a register
  (two of them) enter through a buffer, since the same outputs start the
  counter's carry chain.
* Each bit of ``REVISION`` loads its tie cell through the flip-flop's scan
  multiplexer, as the counters' low bits load their events: SE takes
  ``scan_en`` or the select, and SI the chain while ``scan_en`` is high and
  the tie while it is low. The read mux has +66.5 ps at SS in the base, and an
  AND-OR gate before D took 49 ps of it on top of the decode's loads (run
  040); through the scan multiplexer it keeps +63.3 ps. A later revision still
  flips a bit by moving one connection between the two tie cells of the
  AND-OR gate's group, whose net then runs to the bit's AND gate in a
  neighbouring group (up to 48 um).

The taps (the buffers and inverters above) are mapped before the other gates,
so that the six-cell share of a group has not yet filled the groups beside
their registers; they stand 4.5 to 11.5 um from their pins' centre. That is 77
spares: AND2 13, AO21 10, OR2 10, INV 9, AND4 7, BUF 7, AND3 6, NOR2 5,
TIELO 3, XOR2 3, NAND2 2 and TIEHI 2, with 93 moved pins.

================================================  ===============================================
Item                                              Speed grade's metal revision 1 (run 042)
================================================  ===============================================
nets routed anew                                  144, 77 of them new
wire of those nets                                M2 398.8 um, M3 1,318.1 um, M4 943.9 um
longest new wire                                  ``scan_enable_low``, 75.8 um on M2 to M4
new paths, functional mode                        setup +134.7 ps at SS, hold +59.3 ps at FF
new paths, shift mode                             setup +3,422.5 ps at SS, hold +45.9 ps at FF
endpoints whose cones the change loads,           ``SKIPPED`` +43.4 ps (base +72.9),
functional setup at SS                            ``RESPONSE_OVERFLOW`` +92.8 (+100.7),
                                                  ``RUN_OVERFLOW`` +99.7 (+100.9),
                                                  read mux +63.3 (+66.5)
whole layout, functional mode                     setup +20.5 ps at SS, hold +11.4 ps at FF,
                                                  as the base in the same step
whole layout, shift mode                          setup +263.7 ps at SS, hold +11.4 ps at FF,
                                                  as the base
masks remade                                      11: M1 to M6 and V1 to V5
================================================  ===============================================

The timing figures come from the metal stage's own step on extracted wires,
which reads about 10 ps below sign-off; the sign-off figures are in the release
notes. The stage lists a change's own paths, through the outputs of the spares
that it uses. Those paths miss the loads that the change hangs on base nets:
the taps take most of them, and the carry chain of ``SKIPPED`` still loses
29.5 ps, which leaves it 22.9 ps above the layout's worst path.

The inverse of ``scan_en`` is the longest new wire, because it reaches the low
bits of all three counters and the four ``REVISION`` bits from one inverter
into eight AND gates. It is constant in both timing modes, so no mode times
its slew; with ``scan_en`` left free, a timing of the first final mapping gave
219.9 ps at SS against the limit of 320 ps. A later change that adds loads to
it drives it from a buffer or splits it by counter.

The revision remakes 11 masks, two fewer than the 1.2 GHz revision (13, M1 to
M7 and V1 to V6) and four more than the plan's target. Nets of the change that
reach M5 and M6 in the base are routed anew on M2 to M4, as in the 1.2 GHz
product. ``make fast-check-masks`` holds the speed grade's revision to those
11 masks.
