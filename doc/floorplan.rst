Floorplan
=========

The block is a landscape rectangle at 1.6:1. The twelve tall SRAMs stand in one
row along the north edge, the thirteen short register files and the two
candidate-run memories along the south edge, and the logic fills the band
between them. Data enters from the read channel on the west edge, crosses the
band through the decoder lanes in the middle, and leaves for the buffer
manager on the east edge. The scripts are ``flow/floorplan.tcl``,
``flow/pdn.tcl`` and ``flow/bumps.tcl``. They find every macro by its master
and netlist path, so the floorplan follows the netlist and holds no list of
coordinates.

Outline
-------

The outline was frozen with the RTL at 1.6:1 and 56% utilization, counting
cells, taps and macros against the core area, as placed (after the scan
flip-flops are swapped in and placement repair has run). The areas are those
placed in run 011, the last run before the freeze.

=============================================  ============
Item                                           Area
=============================================  ============
12 x ``fakeram_256x128`` (16.72 x 84 um)       16,854 um2
7 x ``fakeregfile_128x64`` (8.36 x 33.6 um)    1,966 um2
6 x ``fakeregfile_64x64`` (8.36 x 28 um)       1,405 um2
2 x ``fakeram_256x64`` (16.72 x 42 um)         1,404 um2
macros                                         21,629 um2
standard cells, placed (run 011)               12,305 um2
tap cells (run 011)                            275 um2
total                                          34,209 um2
=============================================  ============

At 56% the core needs 34,209 / 0.56 = 61,087 um2. The core height is a whole
number of rows (0.27 um) such that a macro flush with the north edge also has
its bottom edge on the M4 track pitch of 0.048 um, which puts the macros' M4
pins on tracks. Row counts that are a multiple of 8 (2.16 um) meet both grids.
With the core margin of 2.16 um on every side, the die is 4.32 um larger than
the core in each direction, and its width is 1.6 times its height.

=========  ============  ============  ============  ===========  ===========
Rows       Core height   Die height    Die width     Core area    Utilization
=========  ============  ============  ============  ===========  ===========
712        192.24 um     196.56 um     314.50 um     59,628 um2   57.4%
720        194.40 um     198.72 um     317.95 um     60,970 um2   56.1%
728        196.56 um     200.88 um     321.41 um     62,327 um2   54.9%
=========  ============  ============  ============  ===========  ===========

720 rows give the core nearest 56%. The die of 317.952 x 198.72 um is exactly
1.6:1, and the core width of 313.632 um is a whole number of sites (5,808 of
0.054 um). The frozen areas fill 56.1% of that core. The specification's
limits bound the die area at 63,400 um2, and this die has 63,183 um2.

=============  ===================  ====================
Outline        Size                 Area
=============  ===================  ====================
die            317.95 x 198.72 um   63,183 um2 (1.6:1)
core           313.63 x 194.40 um   60,970 um2
rows           720 of 5,808 sites   0.27 um x 0.054 um
=============  ===================  ====================

Runs 001 to 013 used the 728-row core (321.41 x 200.88 um die) at 54.9%,
which left room for changes of the RTL before the freeze.

Macros
------

The north row holds the twelve ``fakeram_256x128`` macros flush with the core's
north edge, from west to east: LLR buffer 0 to 2, posterior bank A 0 to 2, the
clock entry, bank B 0 to 2, check state, and the histograms 0 and 1. The
macros stand in back-to-back pairs. The first macro of a pair is in R0, with
its pins on the west edge, and the second in MY, with its pins on the east
edge, so that every pin faces an open channel. An 8 um channel separates the
pairs, and the 20 um clock entry separates bank A from bank B.

The row is 12 x 16.72 + 4 x 8 + 20 = 252.64 um long. It is centred in the
313.63 um core, which leaves 30.50 um at each end (30.51 um at the west end
after the start is snapped to the site grid) for the read-channel logic at the
west end and the statistics and merger at the east end. The row is 84 um high,
which leaves a band of 194.4 - 84 - 42 = 68.4 um above the tallest south
macro.

The south row holds the seven edge-sign register files and the six
variable-to-check register files, flush with the core's south edge, in the
same back-to-back pairs with 8 um channels. The thirteenth macro stands alone
at the east end and faces east. The row is 13 x 8.36 + 6 x 8 = 156.68 um long
and is centred under the lanes. The two candidate-run memories are a pair of
their own in the south-east, under the merger, with 20 um of the south edge
left east of them for scan pins.

Every macro is fixed in R0 or MY, so its M4 pins stay on a vertical edge. The
rows keep 1.08 um (20 sites) clear of a macro's sides and 0.54 um (2 rows)
clear of its top and bottom.

Channels and blockages
----------------------

Soft placement blockages cover the 8 um pin channels between macro pairs and
the 20 um clock entry, over the height of the macros beside them. Global
placement leaves them empty, so the macro pins get their wiring room, while
repair buffers, hold buffers at the SRAM inputs and the root clock
multiplexers can still be legalized there.

Pins
----

================  =====  ======  =======  ======================================================
Edge              Pins   Layer   Pitch    Ports
================  =====  ======  =======  ======================================================
west              25     M4      1.92 um  ``rc_valid``, ``rc_data[23:0]``, centred on the band
east              66     M4      0.96 um  ``bm_valid``, ``bm_data[63:0]``, ``bm_ready``, centred on the band
north             8      M5      1.92 um  ``rst_n``, ``scan_clk0..1``, ``clk``, ``rc_clk``, ``scan_clk2..3``, ``rc_rst_n``, in the clock entry
south             50     M5      1.92 um  ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``, west of the south row
                                 0.72 um  ``test_mode``, ``scan_in[23:12]``, ``scan_out[23:12]``, east of the run memories
================  =====  ======  =======  ======================================================

Each pin is placed on the nearest routing track of its layer, and the pitches
are whole multiples of the 0.048 um track pitch.

Rows and taps
-------------

Tap cells (``TAPCELL_ASAP7_75t_R``) end every row piece and stand every 25 um
along the rows in a checkerboard, within the sign-off's 30 um reach of every
cell along both wells.

Power grid
----------

==========  ========  =======  ==========  ==========================================
Layer       Width     Pitch    Direction   Joins
==========  ========  =======  ==========  ==========================================
M1, M2      0.018 um  0.54 um  rails       cell rows
M5          0.12 um   5.4 um   vertical    M2, and the macros' M4 supply stripes
M6          0.288 um  5.4 um   horizontal  M5
M7          0.544 um  10.8 um  vertical    M6, cut pitch 0.078 um
M8          2.0 um    6 um     horizontal  M7
M9          2.0 um    6 um     vertical    M8, cut pitch 0.114 um; the bumps
==========  ========  =======  ==========  ==========================================

Each pitch holds one VDD and one VSS strap, half a pitch apart. The M5 straps
run over the macros and join their M4 supply stripes. The cut pitches keep the
V6 and V8 arrays at the kit's spacing. M8 and M9 carry no signals, so their
straps take the rules' widest metal (2 um) at the wide-metal spacing (1 um).

Bumps lie on M9 at a 50 um pitch, VDD and VSS in a checkerboard. The die holds
6 x 4 of them, centred, 12 of each rail. A 20 um pad covers three or four M9
straps of its own rail, and each bump feeds every strap of its rail under its
pad. The pad meets a strap along its whole 20 um, so each strap is fed at four
points 5 um apart under the pad, which gives 176 feed points on each rail
(run 014). The 317.95 um die takes six columns, since a seventh would need
6 x 50 + 20 = 320 um. ``flow/bumps.tcl`` finds the straps under every pad in the built
grid and writes the feed points to ``build/mds/bumps.toml``, and the sign-off
setting ``power.sources`` takes them from the committed copy
``signoff/bumps.toml``, which ``make check-flow`` compares with the flow's.
The grid is built without supply pins, so the bumps are the only feed points.

Phase groups and clock roots
----------------------------

Every flip-flop is swapped for its scan twin of the same size and threshold
after the floorplan (SDFH for DFFHQN), so synthesis never picks a flip-flop
without a twin (DFFHQx4). A flip-flop with an asynchronous reset has no twin;
it stays as it is and the swap lists it. The
phase groups are drawn after a first global placement: four slices from west
to east with equal register counts, the ``rc_clk`` registers all in group 0.

The kit has no multiplexer cell, so each root multiplexer is an AO22x2 whose
select is ``scan_en`` and its inverse, so shift runs on the group's scan clock
and capture, with ``scan_en`` low, on the functional clocks. There is one per
group on ``clk`` and one on ``rc_clk``, all at the clock entry. A clock gate whose registers fall in
several groups is cloned, one copy per group, and a gate that drives only an
SRAM joins the group of its place. The tree builder makes no further copies of
gates, so every register stays on its own group's multiplexer.

Each group has six chains, cut from a snake through 10 um columns, west to
east, with the ``rc_clk`` registers first in group 0. The chain leaves the
``rc_clk`` registers through one lockup latch (DLLx1), clocked by the
launching register's clock. The first stage of a synchronizer is followed in
its chain by its second stage, so that it still feeds only that stage, and no
chain ends on it. The placement stage writes the chains, their phases and
their first and last registers to ``build/mds/scan_chains.txt``.

Routing layers
--------------

Signals are routed on M2 to M7. M1 is used only inside the cells and for pin
access. Clock nets are routed on M4 to M7. M8 and M9 carry the power meshes
alone.

Checks
------

``make check-floorplan`` holds the placed design to this floorplan: the
outline, utilization at 56% within half a point, SLVT share, macro count,
orientation, placement and edges, the halo around every macro, a soft blockage
in every channel, the pin edges and layers, the scan chains once stitched and
their balance, and the routing layers in the flow's settings and in the
layout. ``make check-floorplan-bad`` runs the same check on a copy of the
placed design with one macro turned by 90 degrees, one pin moved to the wrong
edge, the scan enable cut off and one row that spans the whole die (a core of
317.95 x 194.4 um, 55.3%), and passes only if the check fails on each.
