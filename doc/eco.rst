Functional ECO: one revolution per track
=========================================

Release 1.0 records only the first descent of a stored run's start as the
wrap point of a track. When one cylinder and head stay open for more than one
revolution, the runs of the second revolution are read back after those of the
first, so the REGION records of that track no longer ascend. Release 1.1 fixes
this by an ECO on the routed database of release 1.0. The RTL, testbench and
layout scripts of release 1.0 stay as they are, so ``make`` still rebuilds its
database byte for byte.

Behaviour
---------

A track stores the runs of at most one revolution. Besides the run memory,
the detector keeps three figures for the open track: the codeword index (the
position divided by 72, 17 bits) of its first stored codeword, that of its last
stored codeword, and a flag that is set when a stored codeword lay behind the
last stored codeword, which is where the track passes position 0. A codeword is stored
when its 72 counts are compared and its runs can be written, so the first
stored codeword is the one that takes the track's run memory.

A codeword of a track that already has a stored codeword is judged in the
cycle in which the detector decides whether its runs can be stored:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Codeword against the last stored one
     - Track has passed position 0
     - Outcome
   * - ahead
     - no
     - stored
   * - behind, and before the first stored codeword
     - no
     - stored, and the track has passed position 0
   * - not ahead, at or after the first stored codeword
     - no
     - discarded (a repeated or earlier codeword of this revolution)
   * - ahead, and before the first stored codeword
     - yes
     - stored
   * - ahead, at or after the first stored codeword
     - yes
     - discarded (one revolution completed)
   * - not ahead
     - yes
     - discarded

A discarded codeword lies outside the revolution that the track has stored.
It is decoded, and it counts in ``DECODED``, ``UNSATISFIED`` and the
histograms, and its position and ``PAD`` are taken like those of any codeword
of the track, but its 72 counts are discarded. It adds no run, no SKIP record and no count in
``SKIPPED``, because it is not lost: its positions were graded earlier in the
same visit, or lie beyond the one revolution that a visit grades. A pending
SKIP record of earlier skipped codewords is sent before it, as before a stored
codeword, so a SKIP record never spans a discarded codeword. The track stays
open, so its cylinder and head still give one TRACK record, and the next track
is joined with it as before. As for any codeword, the open run is closed when
the codeword does not follow the previous codeword of the track directly. A
discarded codeword that does follow directly leaves the open run open without
extending it, so that run closes at the next gap, skip or track end, with the
``PAD`` of the codeword then.

The stored runs then ascend except for one descent below the first stored
run, which the run detector records as the wrap point as before, so the REGION
records ascend for any order of positions in the stream.

A visit therefore grades one revolution, counted from its first stored
codeword. The records are those of release 1.0 for every stream in which each
codeword of a track lies ahead of the one before, except for at most one step
back below the track's first codeword, after which every codeword stays below
that first codeword. A codeword that a visit skipped, for example one cut short
by a header, is stored when it is read again before a later codeword of the
track is stored, as when a sector is read again at once. Once a later codeword
is stored, a re-read lies behind it and is discarded, so firmware that retries
a skipped sector later ends the track first.

Special cases:

* A codeword that is skipped for another reason (not accepted, cut short, no
  free memory) is not stored, so it moves none of the three figures.
* A gap in the stream is seen only through positions. A gap that carries the
  stream past the first stored codeword after position 0 makes the codewords
  that follow discarded until the stream comes round to the part of the
  revolution that was not yet stored, ahead of the last stored codeword and
  below the first.
* A header of another cylinder or head ends the track as before, whatever the
  position.
* A full run memory keeps counting lost runs in ``RUN_OVERFLOW`` while
  codewords are stored. A discarded codeword adds no runs.
* ``END_OF_SCAN`` and a core reset end or drop the open track as before. The
  next track's first stored codeword sets its figures.
* A change of ``SECTORS_PER_WEDGE`` inside a track moves the positions that
  follow, so later codewords can be discarded. Firmware changes it between
  tracks.

At 32 lanes a track takes two revolutions, one for each codeword parity that
``LANE_PARITY`` selects. Under this rule the second revolution lies outside the
first, so its codewords are discarded and each visit grades the parity of its
first revolution only (a codeword of the other parity just below the first
stored one can still be stored). The records ascend, but grading both parities
needs either two visits of each track or the runs of two revolutions merged
into one order, and that stays open at 32 lanes. The design is built and
verified at 64 lanes only, so none of this has been run at 32.

Method
------

The change is an ECO on the routed database of release 1.0, which stays the
start of every later step. Its build folder is separate from that of release
1.0, and the ECO first compares the start database's checksum with the one
recorded for release 1.0, so a start that differs stops it.

1. The RTL patch and the test patch lie in ``eco/``. Make copies the sources
   into the ECO's build folder, applies the patches there and synthesizes the
   copy with the script and settings of release 1.0. That netlist is the
   sign-off's synthesized netlist (``files.synth``).
2. The patch changes the next state of the detector's state register and of
   ``skip_then_discard``, and adds 37 registers: the first and last stored
   codeword indexes (17 bits each), the flag, and the two comparisons of the
   index with them, which are registered so that the decision does not wait
   for them. The 35 figure registers sit behind the existing clock gate of
   ``track_next_position`` with hold conditions, and the two comparisons are
   loaded in every cycle, so no clock-gate enable changes and no gate is
   added.
   Each changed and new register gets its whole combinational fan-in cone from
   the new netlist, copied into the database with new cell and net names. The
   cone ends at register outputs, ports, macro outputs and constants, which are
   found in the database by name. Gate and net names are not matched. The
   layout tool's netlist update then takes the database onto the edited
   netlist. It proves most copied gates equal to gates that the database
   already holds and keeps those, so only the rest is added. The
   enable pin of a clock gate counts as a cone endpoint like a data pin, so a
   patch that changes one is handled the same way, with the copied cone
   connected to every copy of that gate that the layout made for its shift
   phases.
3. The changed registers' data inputs move to the copied cones. Within the
   fan-in of the disconnected pins, gates of the database that then drive
   nothing are removed, repeatedly, with their nets. Registers, macros,
   clock-tree cells, taps, fill and cells without outputs are never removed.
4. New registers are scan flip-flops of the kind that the layout uses. Each
   takes its clock from the clock net of the nearest register behind the same
   clock gate, or on the ungated clock, and sits among that net's other sinks,
   so that the tree keeps its skew. Its scan enable comes from the nearest
   scan register. The gate of ``track_next_position`` drives its 24 registers
   from one net, which took the 35 new sinks (run 021). They
   are spread over the six chains of their shift phase, at most seven to a
   chain, each stitched in next to a nearby register of its chain. The chains
   (741 and 742 registers in release 1.0) then reach at most 749, within 2%
   of each other. The chain description is traced again from the layout.
5. Fillers are taken out only where a new cell needs room. New cells are
   placed at the centre of the pins that they connect to among placed cells,
   in order from the cone's ends inwards, and legalized with every other cell
   locked. Fill is put back in the gaps left over.
6. Only the new nets and the nets whose pins changed are routed again, by
   incremental global routing and then detailed routing. Clock nets stay on
   their layers, and the power grid on M8 and M9 is not touched.
7. Setup and hold are timed at both corners on extracted wires over the whole
   design, in the functional and the shift mode. Repair acts on the new cells
   and the paths through them: sizing of new cells, buffers on new nets and
   hold buffers on their paths. Cells of release 1.0 keep their places.
8. The result is filled, extracted and written as database, DEF, GDS and
   netlists into the ECO's build folder. The hand-off views, the chain
   description and the IR maps are built from it, and the committed views
   follow them.

The ECO netlist is then proved equal to the patched RTL, not only to the
netlist that its cones came from: by the project's equivalence job and by the
sign-off command's ``equiv`` and ``rtl`` checks. The sign-off configuration
of the ECO includes the same limits. Its ``[frozen]`` table starts from
release 1.0's routed database and keeps ports, pins, pin order, outline,
placement and the clock tree, except for the cells that were added and
removed.

Expected size
-------------

A trial synthesis of the patched RTL adds the 35 registers and no other
register, and adds no clock gate. In that netlist the fan-in cones of the two
changed and 35 new registers hold 381 gates, so 416 cells are copied. Hold
buffers, sizing and buffers on the new paths may add a tenth. The old cones
of the changed registers hold 267 gates in release 1.0's synthesized netlist,
of which the ones that feed nothing else are removed, together with buffers
that repair placed on them, about 100 to 350 cells. The nets routed again are
the new ones (about 420), the nets at the edge of the copied cones that gain
a load (about 150), those that lose one (about 150), and the clock, scan-enable
and chain nets of the new registers (about 80), about 800, to which the router
adds the neighbours that it moves. Fill and tap cells are not counted: the
sign-off command's counts leave them out. The two registers that later hold
the comparisons (run 020) add two cells and take the comparators into their
own cones.

Targets
-------

The ECO keeps every limit and every margin of release 1.0 and adds its own
goals, set from the derivation above before the first run:

=============================  ===================================
Figure                         Target
=============================  ===================================
functional setup at SS         at least +41.7 ps (5% of the period)
hold at FF, both modes         at least +10 ps
clock insertion and skew       within 380 ps and 60 ps, as release 1.0
router violations              0
scan chains                    within 2% of each other in length
cells added                    at most 480
cells removed                  at most 400
nets rerouted                  at most 1,100
=============================  ===================================

Results
-------

The ECO as built (run 021) copied 390 gates for the two changed and 37 new
registers. The netlist update kept 78 of them and 41 small gates of its own,
and proved the rest equal to gates of release 1.0. Repair added 145 buffers on
the new nets and 14 hold buffers, so 315 cells were added with the registers,
far fewer than the derivation expected, and only 9 gates of the old cones
drove nothing afterwards. The sign-off command measured the figures below on
the ECO's layout.

=============================  ===================  ===================
Figure                         Target               Run 021
=============================  ===================  ===================
functional setup at SS         at least +41.7 ps    +50.6 ps
hold at FF, functional         at least +10 ps      +11.4 ps
hold at FF, shift              at least +10 ps      +11.4 ps
router violations              0                    0
scan chains                    within 2%            741 to 749 (1.1%)
clk insertion and skew, SS     380 ps, 60 ps        304.4 ps, 38.9 ps
cells added                    at most 480          315
cells removed                  at most 400          9
nets rerouted                  at most 1,100        498
=============================  ===================  ===================

Runs 018 to 021 record how the method reached this: a first ECO that copied
whole cones added 643 cells and missed the cell target, the netlist update
brought that to 435 but left a path through the unregistered comparisons
26.6 ps short of the clock in the layout tool's timer, and registering them closed it.
