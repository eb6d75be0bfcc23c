Specification
=============

Sotkamo-MDS is the media defect scanner of the disk-drive controller. In
factory and background scans it decodes every codeword that the read channel
delivers, counts what the decoder saw, and sends the buffer manager a list of
defective regions of each track in physical order. It returns no user data.

The block is one level, ``mds``, with the top module ``mds_top``. It is built
flat on ASAP7 from about 80,000 standard cells and 27 SRAM macros, and the core
clock runs at 1.2 GHz at the SS corner (0.63 V, 100 C). The sizing parameter
``LANES`` sets the number of check-node lanes. The accepted range is 32 to 64,
of which only 32 and 64 divide the circulant size. The block is implemented and
verified at 64 lanes. The kit supplies only a typical Liberty view of each
macro, so the figures below that depend on SRAM timing or power are
estimates.

Function
--------

The read channel sends four 5-bit channel LLRs per word on a 24-bit valid-only
stream, together with sector headers (cylinder, head, servo wedge) and in-band
configuration packets. The block decodes each codeword with five iterations of
layered offset min-sum. While it decodes, the statistics unit counts the
unsatisfied checks of each iteration and the low-magnitude posteriors of each
256-bit segment. The run detector forms runs of bad segments along a track,
which is the scan of one cylinder and head, and keeps those of one revolution
from the track's first stored codeword. When a track ends, the track merger
pads its runs, merges them with the runs of the previous track, and sends the
resulting regions in ascending position on a 64-bit valid/ready link to the
buffer manager. Responses to configuration packets share that link. The word
and record formats, the registers and the reset behaviour seen at the ports are
given in Interface.

Code and decoding
-----------------

The code is a rate-8/9 quasi-cyclic LDPC code with 64 x 64 circulants. A
codeword has 18,432 bits, which are 288 block columns. The parity-check matrix
has 32 block rows, each a layer of 64 checks. With column weight 3 and row
weight 27, an iteration touches 864 circulants. A 4 KB sector carries two
codewords of 16,384 data bits each. The drive's matrix is not available to
the project, so a stand-in matrix and its layered schedule are generated from a
fixed seed, as described in Code and schedule.

Each check update keeps the sign product and the two smallest magnitudes with
the index of the smallest, following "Energy-Efficient LDPC Decoders Based on
Error-Resiliency" (Kim and Shanbhag, SiPS 2012), section 2.1. The offset is
configurable. The voltage-overscaled error compensation of that paper is not
used. The decoder always runs five iterations. The bit-exact rules for
decoding, statistics, runs and regions are given in Decoding and grading
rules, and the reference model and the RTL both follow them.

The stored widths below set the memory organization.

=======================================  ======  ==========================================
Quantity                                 Bits    Range
=======================================  ======  ==========================================
channel LLR                              5       -15..15, clipped on entry
posterior ``P``                          6       -31..31, saturated
variable-to-check ``Q = P - R_old``      6       -31..31, saturated, so ``|Q|`` fits 5 bits
check magnitude                          5       0..12, limited as the rules give
check state of a row                     16      ``min1``, ``min2``, index of ``min1``, sign
=======================================  ======  ==========================================

Units
-----

The units, their module names and the signals between them are listed in
Units and their connections. The data path runs from west to east. Words from
the read channel pass the asynchronous FIFO of ``u_rx`` and the parser, LLRs are
packed into the LLR buffer, and a complete codeword is copied into the posterior
banks. The schedule counter ``u_sched`` steers the posterior reads through the
forward rotator into the lanes and the results back through the inverse
rotator. The statistics unit, the run detector and the merger sit at the east
end beside the link. SRAMs, clock gates and synchronizers are instantiated
only through wrapper modules.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 20 7 9 26 26

   * - Memory
     - Macro
     - Count
     - BIST number
     - Organization
     - Accesses
   * - posteriors
     - ``fakeram_256x128``
     - 6
     - 3 to 5 (A), 6 to 8 (B)
     - two banks of three, 384-bit words, bank = block column mod 2, address
       = block column / 2
     - one read and one write a cycle, always in different banks
   * - edge signs
     - ``fakeregfile_128x64``
     - 7
     - 12 to 18
     - 864 words of 64 bits in schedule order, macro = edge / 128
     - one read and one write a cycle, never to one word
   * - check state
     - ``fakeram_256x128``
     - 1
     - 9
     - 32 layers x 8 words, 8 rows of 16 bits in a word
     - 8 reads and 8 writes per layer
   * - variable-to-check FIFO
     - ``fakeregfile_64x64``
     - 6
     - 19 to 24
     - 64 entries of 384 bits
     - one write and one read a cycle
   * - next codeword's LLRs
     - ``fakeram_256x128``
     - 3
     - 0 to 2
     - 768 words of 24 LLRs (120 bits), word w in macro w mod 3
     - one input write every 8 cycles at full rate, three copy reads a cycle
   * - histograms
     - ``fakeram_256x128``
     - 2
     - 10 and 11
     - 512 wedges x 8 bins x 16 bits, macro = wedge / 256
     - one read and one write per codeword, and register reads
   * - candidate runs
     - ``fakeram_256x64``
     - 2
     - 25 and 26
     - 256 runs of one track in each, roles swap when a track ends
     - one access a cycle in each

The sizes follow from the code. A posterior word holds the 64 posteriors of
one block column (64 x 6 = 384 bits, three 128-bit macros), and each bank holds
144 of the 288 columns. The 864 edge-sign words fill 7 macros of 128 words. The
check state of 32 layers of 64 rows at 16 bits is 32,768 bits, which is one
256 x 128 macro. A FIFO entry carries the 64 ``Q`` values of one edge (384
bits). The LLR buffer holds 18,432 LLRs as 768 words of 24, and a histogram
word holds the 8 bins of one wedge. A stored run takes its start and end
position (24 bits each) and the ``PAD`` of the codeword that closed it.

A macro's BIST number gives its bit in the fail map, bits 0 to 15 in
``BIST_FAIL_LOW`` and 16 to 26 in ``BIST_FAIL_HIGH``. Within a memory the
numbers follow the instance order of Units and their connections.

Decoder pipeline
----------------

A layer issues one posterior read per cycle for 27 cycles, in the schedule's
column order. The write-back of a column follows its read by a fixed latency of
37 cycles. The specification allows at most 41 cycles at 64 lanes (68 at 32),
because the next layer stalls on the columns that the two layers share.

The latency is odd so that reads and writes do not meet in one bank. Even order
positions of the schedule read 14 even and 13 odd block columns in the order
even, odd, ..., even, and odd positions read the reverse, so the reads
alternate between the banks from one cycle to the next, across layer boundaries
too. Bubbles are inserted only before a layer's first read and always in even
numbers, which keeps the alternation. A write 37 cycles after its read
therefore falls in a cycle whose read is in the other bank. A stage added for
timing must keep the latency odd (39 or 41).

The stages are tabulated in Decoder core. In outline, the read data are
registered beside the bank at cycle 1, pass two registered rotator stages, and
meet the old check message in the lanes at cycle 4. The running minimum runs at
cycle 5, and the layer's last read closes the final state at cycle 31. Column
p of the layer (p = 0 to 26) gets its new posterior at 33 + p, is rotated back
at 34 + p and 35 + p, is registered beside the bank at 36 + p and is written at
37 + p.

The running-minimum update completes in one cycle. The edge-sign read is issued
a cycle ahead of its use because a macro read followed by the select, the
fan-out to 64 lanes and the saturating subtract does not fit one period.
Assertions in the RTL check the 37-cycle latency of each column, that no read
finds a pending write to its column, and that no cycle has a read and a write
in one bank.

Throughput
----------

The decoder works on one codeword at a time. A codeword occupies it from the
start of its copy into the posterior banks until its last statistics update.

==============================================================  ==============
Step                                                            Cycles
==============================================================  ==============
copy, three LLR words a cycle                                   256
copy cycles lost to input writes (one every 8 cycles)           32 at most
posterior reads, 5 x 864                                        4,320
bubbles                                                         100 at most
drain of the last write-backs                                   37
closing the statistics                                          about 10
total                                                           4,755 at most
==============================================================  ==============

The input writes one LLR word every 8 cycles at full rate, 32 in the 256 cycles
of the copy. A write takes a cycle only from the macro that it writes, and a
read queue in front of each macro lets that macro fall one row behind instead
of stalling the other two, so the copy loses at most one cycle per write. The
total stays under the 4,800 cycles that the specification allows at 64 lanes.
The committed schedule has 8 bubbles per codeword, not 100, which leaves a
further 92 cycles. In the decoder's unit simulation a decode took 4,368 cycles
from start to done, about 4,670 with the copy and the statistics (estimate,
Decoder core). The workload run of the testbench measures the codeword time at
the ports, which makes it an upper bound, and prints the largest value as
``FIGURE codeword_cycles`` with ``FIGURE lanes``. Their product is held to the
specification's goal of 307,200.

At full input rate a codeword of 4,608 words arrives in 4,608 cycles of
``rc_clk``, which is 5.12 us or 6,144 core cycles, so the decoder is busy for
at most 77% of the time (4,755 / 6,144). The decoding rate is 18,432 bits x 1.2
GHz / 4,800 = 4.6 Gb/s against the media peak of four LLRs at 900 MHz, 3.6
Gb/s.

Cycles scale inversely with the lane count. At 32 lanes a codeword takes about
9,100 cycles, which is more than one arrival time. The input then accepts only
codewords of one index parity, set in ``LANE_PARITY`` for each revolution, and
grading a whole track takes two revolutions. About a third of the cells would
be saved.

A track stores one revolution, so at 32 lanes the codewords of its second
revolution are discarded, and each visit grades the parity of its first
revolution only. A codeword of the other parity just below the first stored
codeword can still be stored. Grading both parities needs either two visits of
each track or the runs of two revolutions merged into one order, which stays
open. The block is built and verified at 64 lanes only, and none of this has
been run at 32 lanes.

Acceptance
~~~~~~~~~~

A codeword is accepted at its first LLR word when the LLR buffer is empty, is
being copied, or holds a complete codeword whose copy starts at once because
the decoder is idle. The second codeword of a sector follows the first with no
gap, so the last case is the normal one. Otherwise all words of the codeword
are dropped and the codeword is skipped. At 64 lanes no codeword is skipped at
full input rate while changes of track keep the bound of Interface,
Back-pressure. An input word that would overwrite an LLR word that the copy
has not read yet waits in the packer's one-word register. The copy reads three
words a cycle and the input writes one every 8 cycles, so the copy stays ahead.

Each accepted codeword carries its sector header fields and a snapshot of the
decoding and statistics registers, taken at its first word. A configuration
write applies to codewords that start after it.

Run memories
~~~~~~~~~~~~

The merger needs two run memories while it merges a finished track with the
previous one, and the next track needs a third. The run detector therefore
takes a memory for a new track when that track's first codeword leaves the
statistics unit, not when its header arrives, which gives the merger as long as
possible to finish. If the merger still holds both memories at that moment, the
codeword is skipped, and so are the following codewords of the track until a
memory is released. Runs of a new track are thus not written into a memory that
the merger still reads as the previous track. The longest time for which
``bm_ready`` may stay low without a skip follows from this rule. It is derived
in Grading and link output and stated in Interface.

Clocks, resets and modes
------------------------

==================  ==================  =========  =================================================
Clock               Port                Period     Domain
==================  ==================  =========  =================================================
``clk``             ``clk``             0.8333 ns  core
``rc_clk``          ``rc_clk``          1.1111 ns  read-channel capture, asynchronous to ``clk``
``scan_clk0..3``    ``scan_clk0..3``    4 ns       shift, rising at 0, 1, 2 and 3 ns
==================  ==================  =========  =================================================

All clocks enter at the middle of the north edge. The core drains the FIFO from
``rc_clk`` to ``clk`` in each cycle, since 1.2 GHz is faster than 900 MHz.

Clock tree
~~~~~~~~~~

The insertion delay of ``clk`` and ``rc_clk`` must be at most 380 ps, and their
skew at most 60 ps, over all register and SRAM clock pins. The tree is
estimated at 355 to 370 ps around the 27 macros, so the limit leaves little
room. The SRAM clock pins are placed in the middle of the skew window, not at
its early end, because paths run from macro to macro (edge signs to the FIFO)
as well as between macros and registers. Each SRAM clock is gated by the
macro's access enable, and clock gates are used throughout the core.

Port timing
~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers, and the
neighbouring blocks balance their trees to this block's published insertion
delay. The part of each period that is left inside the block is the period less
the outside delay and the setup uncertainty (3% of the period).

==========================  ===========  =======  ======================  ===========  ==========
Ports                       Clock        Period   Outside                 Uncertainty  Inside
==========================  ===========  =======  ======================  ===========  ==========
``rc_valid``, ``rc_data``   ``rc_clk``   1111 ps  390 ps input delay      33 ps        688 ps
``bm_ready``                ``clk``      833 ps   415 ps input delay      25 ps        393 ps
``bm_valid``, ``bm_data``   ``clk``      833 ps   415 ps output delay     25 ps        393 ps
``scan_in``, ``scan_out``   phase clock  4000 ps  1800 ps (45%)           120 ps       2080 ps
==========================  ===========  =======  ======================  ===========  ==========

Scan port bit ``b`` is timed against ``scan_clk`` *g*, where g is b / 6 rounded
down. The hold uncertainty is 8 ps on all clocks. ``bm_ready`` drives the load
enable of the link's output register directly. A registered ``bm_ready`` would
lag the link by one cycle and lose or repeat records, so ``bm_ready`` takes the
same outside share as the outputs and the 393 ps inside covers its fan-out to
the output register. No path runs from ``bm_ready`` to ``bm_valid`` or
``bm_data``.

Resets
~~~~~~

Each domain has an active-low reset, ``rst_n`` for the core and ``rc_rst_n``
for the read-channel capture. Both assertion and release pass through a
two-flip-flop synchronizer in each domain that the reset reaches, so a reset
takes effect two or three cycles after its input falls. Assertion is
synchronized as well as release for two reasons. No ASAP7 scan flip-flop has an
asynchronous reset, and an assertion that reached the running logic and the
link in the middle of a cycle could cut a transfer that the other side had
already taken. The cost is that a reset needs its clock running, which is
required anyway.

A reset input must be held for at least 8 cycles of its clock with the clock
running. Only control registers are reset, synchronously, through one register
stage in each unit. Every clock-gate enable is forced on
during reset, so that gated control registers see it. The synchronized resets
gate ``bm_valid`` and the write enable of the asynchronous FIFO directly, so no
transfer completes while the logic behind a port is in reset.

Either reset clears both pointers of the asynchronous FIFO. Each reset is
synchronized into the other domain, and both sides stay in reset until both are
released. The parser then drops LLR words until a sector header arrives, and a
partial codeword is dropped with its LLR buffer freed. Complete configuration
packets are accepted at once after a reset, before any header, so that firmware
can configure the block before the first sector. A core reset also clears the
histograms, which takes 256 cycles after release, and register reads are held
until the clear ends. A read-channel reset alone leaves the statistics, runs,
histograms and registers of the core as they are. The effect of each reset at
the ports is tabulated in Interface.

Modes
~~~~~

========  ==================================  ===========  =============  ==================
Mode      Clocks                              ``scan_en``  ``test_mode``  Resets
========  ==================================  ===========  =============  ==================
func      ``clk``, ``rc_clk``                 0            0              as applied
shift     ``scan_clk0..3``                    1            1              both inactive
========  ==================================  ===========  =============  ==================

Capture uses the functional clocks with ``scan_en`` at 0, so its paths are
those of ``func`` and it needs no separate timing mode. In ``test_mode`` the
internal resets are held inactive.

Test
----

Scan
~~~~

Every flip-flop, the reset synchronizers included, is a scan flip-flop with a
synchronous reset or none, because no ASAP7 scan flip-flop has an asynchronous
one. The die is divided into four contiguous regions of equal register count,
the phase groups 0 to 3. Group g shifts on ``scan_clk`` *g*, so at most a
quarter of the registers switch on any one edge of the shift clocks.

=====  ==============  =============  =============================  ==============================
Group  Shift clock     Rising edge    Chain inputs                   Chain outputs
=====  ==============  =============  =============================  ==============================
0      ``scan_clk0``   0 ns           ``scan_in[0]`` to ``[5]``      ``scan_out[0]`` to ``[5]``
1      ``scan_clk1``   1 ns           ``scan_in[6]`` to ``[11]``     ``scan_out[6]`` to ``[11]``
2      ``scan_clk2``   2 ns           ``scan_in[12]`` to ``[17]``    ``scan_out[12]`` to ``[17]``
3      ``scan_clk3``   3 ns           ``scan_in[18]`` to ``[23]``    ``scan_out[18]`` to ``[23]``
=====  ==============  =============  =============================  ==============================

The ``clk`` tree starts with one clock multiplexer per group at its root, which
selects the group's shift clock while ``scan_en`` is 1. Capture therefore runs
on the functional clocks, and ``test_mode`` holds the reset synchronizers'
outputs inactive in shift and capture alike. All ``rc_clk`` registers belong
to group 0, and their tree starts with one multiplexer that selects
``scan_clk0``. The group of a register is a property of its placement, so the
flow inserts the multiplexers, assigns the groups and stitches the chains after
placement. A clock gate whose registers fall in more than one group is cloned,
one clone per group, so that each register hangs on the multiplexer of its
group. Without the clone, a gate in the lane array that feeds registers of two
groups would put them on one phase, and two chain neighbours could then pass a
bit through both in one shift.

No chain crosses a group. A chain of group 0 passes once from the ``rc_clk``
registers to ``clk`` registers, through a lockup latch, because the two trees
reach the same shift clock with different delays. With about 14,000 scan
flip-flops (estimate), a chain holds about 583, and the 2% balance limit allows
a spread of about 11 between the longest and the shortest chain.

Clock gates take ``scan_en`` on their test-enable pin. SRAM chip enables are
held off while ``scan_en`` is 1. The four shift clocks travel through trees
built for functional mode, so hold is closed in shift mode for each phase.
Paths between groups see at least 1 ns between their launching and capturing
edges.

Memory BIST
~~~~~~~~~~~

The memory BIST runs a March C- test on all 27 macros at the functional clock.
Each wrapper holds the BIST multiplexer and a comparator with a sticky failure
flag. The test is started by the ``BIST_START`` command and read through
``BIST_STATUS``, ``BIST_FAIL_LOW`` and ``BIST_FAIL_HIGH``. The SRAMs may hold an
accepted codeword and runs that have not been reported, so ``BIST_START`` first
skips new codewords, waits until earlier codewords have finished their
statistics, ends the open track and lets the merger send its records. Only
then does the test run. Every macro holds zeros afterwards, so the histograms
are cleared.

Floorplan
---------

==============================================  ==============
Item                                            Area
==============================================  ==============
12 x ``fakeram_256x128``, 16.72 x 84 um         16,854 um2
7 x ``fakeregfile_128x64``, 8.36 x 33.6 um      1,966 um2
6 x ``fakeregfile_64x64``, 8.36 x 28 um         1,405 um2
2 x ``fakeram_256x64``, 16.72 x 42 um           1,404 um2
standard cells, about 80,000 (estimate)         11,000 um2
total                                           32,629 um2
==============================================  ==============

Utilization counts cells, taps and macros against the core area. At the
specification's 56%, the core is 32,629 / 0.56, about 58,000 um2. At the
specification's aspect ratio of 1.6:1 that is about 305 x 191 um. The placed
cells of the first full synthesis took 12,525 um2 rather than 11,000, so the
floorplan sizes the core for 56% of the placed total instead. The outline was
frozen with the RTL from the 34,209 um2 placed in run 011: a core of 313.63 x
194.4 um (56.1%) in a die of 317.95 x 198.72 um, 63,183 um2 (Floorplan).
The die is landscape, so data flows from the read channel on the west edge to
the buffer manager on the east edge.

::

   north  (84 um)  LLR0-2 | bank A (PA0-2) | clock entry | bank B (PB0-2) | CS | HIST0-1
   band   (65 um)  rx, parser | forward rotator, lanes 0-63, inverse rotator | stats, runs, merger
   south  (42 um)  scan pins | ESIGN0-6 | V2C0-5 | ... | CR0-1 | scan pins

The twelve tall macros sit flush with the north core edge in back-to-back
pairs, with an 8 um pin channel between pairs and a 20 um gap in the middle for
the clock entry and the root multiplexers. The row is 12 x 16.72 + 4 x 8 + 20 =
252.6 um long within the 313.6 um width. Bank A and bank B face the rotators in
the middle of the band. The short macros sit flush with the south edge under
the lanes, and the candidate-run macros under the merger. The heights add up to
84 + 65 + 42 = 191 um, and the core's 194.4 um leave the band 68.4 um.
Channels between macros carry soft blockages so that global placement does not
fill them. Macros are placed in R0 or MY, so that
their M4 pins stay on a vertical edge.

=====  ====  =======================================================================
Edge   Pins  Ports
=====  ====  =======================================================================
west   25    ``rc_valid``, ``rc_data[23:0]``
east   66    ``bm_valid``, ``bm_data[63:0]``, ``bm_ready``
south  50    ``scan_in[23:0]``, ``scan_out[23:0]``, ``scan_en``, ``test_mode``
north  8     ``clk``, ``rc_clk``, ``scan_clk0..3``, ``rst_n``, ``rc_rst_n``
=====  ====  =======================================================================

Signals are routed on M1 to M7. M8 and M9 carry power only. The power grid has
M1 and M2 rails, M5 and M6 straps over cells and macros (the macros' supply
pins are M4 stripes), M7 straps, and meshes on M8 and M9. Bumps lie on M9 at a
50 um pitch, VDD and VSS in a checkerboard, and they are the only feed points
of the IR analysis. Each bump feeds every M9 strap under its 20 um pad, not a
single point, because one feed point per bump was estimated to give about 3%
drop.

Power and IR drop
-----------------

The specification allows a static drop of 3% per rail at 1.25 times the power
of each workload. Static drop is linear in current, so the limit at the
workload's own power is 3% / 1.25 = 2.4%, and that is the figure that is
checked.

=========  ========================================================  ==========================
Workload   Activity                                                  SRAM power
=========  ========================================================  ==========================
func       back-to-back low-SNR codewords at full input rate         3 mW each, 81 mW in all
shift      random data through all chains in all four phases         0.3 mW each, 8.1 mW in all
=========  ========================================================  ==========================

Each SRAM is counted at 3 mW when it is accessed every cycle and at 0.3 mW when
idle. In shift mode all macros count as idle, since their chip enables are held
off. The kit's SRAM views charge 1.345 pJ on every clock edge whatever the chip
enable does. At 1.2 GHz that is 3.2 mW for a single-port macro and 6.5 mW for a
register file with its two clocks, about 130 mW for the 27 macros against the
81 mW counted above. The power and IR runs therefore read run-time copies of
the four views with their power tables removed, and add the counted figure
through the sign-off setting ``power.macro_mw``. The timing tables of the
copies are unchanged.

The checkerboard gives each rail one bump per 5,000 um2, about 12 bumps of
each rail over the core. The drop limit covers this block from its bumps to its
cells. Drop outside the bumps is the chip's share.

Sign-off
--------

The specification's limits for the level stand in ``signoff/mds.limits.toml``.

=================================  ========================================================================
Limit                              Value
=================================  ========================================================================
``cells``                          160,000, twice the planned size
``limits.ir_drop_pct``             2.4
``routing.top_layer``              M7
``routing.top_supply_layer``       M9
clock ``clk``                      0.8333 ns in ``func``, uncertainty 8 ps hold and 25 ps setup
clock ``rc_clk``                   1.1111 ns in ``func``, uncertainty 8 ps hold and 33.3 ps setup
clocks ``scan_clk*``               4 ns in ``shift``, uncertainty 8 ps hold and 120 ps setup
ports ``rc_valid``, ``rc_data*``   input 0 to 390 ps, driver ``BUFx4_ASAP7_75t_R``, 5 fF
ports ``bm_*``                     input and output 0 to 415 ps, driver ``BUFx4_ASAP7_75t_R``, 10 fF
ports ``scan_in*``, ``scan_out*``  input and output 0 to 45% of the period, 10 fF
goal ``codeword_cycles_x_lanes``   ``bench_codeword_cycles * bench_lanes`` at most 307,200
=================================  ========================================================================

The sign-off command checks the testbench on the RTL and the netlists,
coverage and mutants, equivalence, clock-domain crossings, setup and hold in
both modes at the slow and fast corners with extracted parasitics, port budgets
and skew at the port registers, slew, capacitance and fanout, placement,
routing, antennas, the power grid, power and static IR drop, DRC and LVS, and
the throughput goal.

The project's own scripts check the targets that the command does not measure.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Target
     - Checked by
   * - utilization 56% at RTL freeze
     - floorplan check (``make check-floorplan``) on the placed design
   * - insertion delay at most 380 ps and skew at most 60 ps
     - clock report of ``clk`` and ``rc_clk`` after the clock tree
   * - SLVT at most 25% of cells
     - floorplan check, cell count by threshold voltage
   * - hold buffers under 7% of cell area
     - area of the cells added for hold
   * - 24 chains, balanced within 2%
     - floorplan check, once the chains are stitched
   * - every chain shifts
     - shift simulation through every chain
   * - no control output unknown after reset
     - four-state simulation from an unknown start
   * - scan registers on their group's multiplexer
     - trace from each scan register's clock pin to a root multiplexer
   * - shift-mode IR drop
     - own IR run with the shift workload, if the command cannot run that
       workload

Besides the targets above, the floorplan check holds the placed design and the
flow's settings to the keep-outs, pin sides, macro orientation and routing
layers of Floorplan.
