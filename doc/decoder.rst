Decoder core
============

The decoder core ``mds_dec`` decodes one codeword at a time. The channel LLRs
arrive as copy writes into the posterior banks, five iterations of layered
offset min-sum follow in the schedule's order, and the check parities and
low-posterior flags go to the statistics unit as they are formed. At 64 lanes
a posterior read carries one block column of 64 posteriors, a layer issues one
read per cycle, and every column is written back exactly 37 cycles after its
read. The arithmetic follows Decoding and grading rules bit for bit. The
column, shift and last-touch flag of every edge and the bubbles before each
layer come from the generated package ``mds_schedule_pkg``.

Operation
---------

While ``dec_idle`` is 1 the copy writes fill the posterior banks. Each write
reaches bank A and bank B at ``copy_addr`` one cycle later, with every LLR of
-16 clipped to -15 and sign extended to 6 bits. The 144 writes may come in any
order and with any gaps. ``dec_start`` may come in the cycle of the last copy
write or later, and ``dec_offset`` and ``dec_low_threshold`` are taken in that
cycle. ``dec_idle`` falls in the next cycle.

The schedule then issues one slot per cycle, an edge at 64 lanes, with the
schedule's bubbles as empty slots before a layer's first read. A codeword takes
5 x 864 edges and 8 bubbles, which is 4,328 slots. ``dec_done`` is 1 for one
cycle, the cycle after the last ``low_valid``, and ``dec_idle`` rises with it,
so the next copy may start in that cycle. Counted in clock edges from the one
that takes ``dec_start`` to the one that raises ``dec_done``:

=============================================  ==========
Step                                           Edges
=============================================  ==========
schedule ROM and the first bank command        3
the other 4,327 slots                          4,327
write-back of the last read                    37
``dec_done`` register                          1
total                                          4,368
=============================================  ==========

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Timing
   * - ``copy_valid``
     - only while ``dec_idle`` is 1
   * - ``dec_start``
     - taken only while ``dec_idle`` is 1, from the cycle of the last copy
       write on
   * - ``par_valid``
     - one cycle per layer, 5 cycles after the layer's last read, with
       ``par_iteration``. ``par_bits`` holds until the next ``par_valid``.
   * - ``low_valid``
     - one cycle per block column in the fifth iteration, 37 cycles after the
       column's last read, with ``low_column`` and ``low_flags``
   * - ``dec_done``
     - one cycle, the cycle after the last ``low_valid``
   * - ``dec_idle``
     - 0 from the cycle after ``dec_start`` to the cycle of ``dec_done``

The BIST bus goes unchanged to the 20 wrappers, and ``bist_fail`` gathers
their failure flags in the order of Units and their connections.

Pipeline
--------

Cycles count from a slot's posterior read. Every slot passes every stage and
no stage stalls, so the write-back of a column is exactly 37 cycles after its
read whatever the bubbles. A layer's final state is closed in stage 5 of its
last slot, which is cycle 31 of its first slot, and the first slot needs it
for its new message in cycle 32. The write side therefore runs at the same
offsets for every slot of the layer.

.. list-table::
   :header-rows: 1
   :widths: 10 70 20

   * - Cycle
     - Stage
     - Unit
   * - -2
     - counters pick the slot, and the ROM group of 32 edges is decoded
     - ``u_sched``
   * - -1
     - ROM read of column, shift and last touch, bank command registered
     - ``u_sched``, ``u_post``
   * - 0
     - posterior read
     - ``u_post``
   * - 1
     - read data registered beside the banks, edge-sign command registered
     - ``u_post``, ``u_esign``
   * - 2
     - forward rotator by 0 to 7 lanes, edge-sign read, the next old state
       taken as the old state at a layer's first slot
     - ``u_rot_fwd``, ``u_esign``, lanes
   * - 3
     - forward rotator by 0 to 56 lanes, old edge signs registered beside the
       lanes, magnitude and sign of ``R_old`` registered
     - ``u_rot_fwd``, ``u_esign``, lanes
   * - 4
     - ``Q = sat(P - R_old)`` in sign and magnitude, ``m = min(|Q|, 12)``,
       parity of the signs of ``P``, FIFO and edge-sign commands registered
     - lanes
   * - 5
     - running minimum, ``Q`` written to the FIFO and its sign to the
       edge-sign word
     - lanes, ``u_v2c``, ``u_esign``
   * - 30
     - FIFO read command registered
     - ``u_v2c``
   * - 32
     - ``Q`` from the FIFO and the magnitude of ``R_new`` registered
     - lanes
   * - 33
     - ``P_new = sat(Q + R_new)``
     - lanes
   * - 34, 35
     - inverse rotator, by 0 to 7 and then by 0 to 56 lanes
     - ``u_rot_inv``
   * - 36
     - write data and command registered beside the banks, low flags
     - ``u_post``
   * - 37
     - posterior write, ``low_valid``
     - ``u_post``

Lane ``i`` holds check row ``i``. The forward rotator gives row ``r`` the
posterior of bit ``64c + ((r + s) mod 64)``. The inverse rotator, the same
module given the shift ``(64 - s) mod 64``, puts row ``r``'s result back at
that bit. A lane keeps four states of 14 bits for its row: the running
minimum, the final state of the last closed layer, the old state of the
current layer and the old state of the next layer. The last two let a layer's
first slot use its old state in the cycle after the previous layer's last
slot. The final state of a layer is loaded at the end of its cycle 31 and
replaced at the earliest at the end of cycle 58, so the new messages of its 27
slots, in cycles 32 to 58, all see it.

The pipeline carries the edge number ``j``, the column, the shift and the
flags of every slot beside the data, in full to stage 5 and trimmed after it.
Control registers, the valid bits among them, are reset through one local
register stage of ``rst``. Data registers have no reset. The running minimum
takes its start value in the cycle after ``dec_start``, and ``R_old`` and the
old edge signs are forced to 0 in the first iteration, so no memory content
from before a decode reaches its results. Every wide register group has its
own clock gate, enabled only while the group has work and forced on during
reset.

Memories
--------

All macros sit behind the project's wrappers, which gate each macro clock with
its access enable.

.. list-table::
   :header-rows: 1
   :widths: 14 20 44 22

   * - Memory
     - Instances
     - Contents and address
     - Accesses
   * - posterior banks
     - ``u_post/u_bank_a0..2``, ``u_post/u_bank_b0..2``
     - one block column per word, the posterior of bit ``64c + i`` at bits
       ``6i + 5`` to ``6i`` in two's complement. Bank A holds the even
       columns, the address is ``c / 2``, and macro ``k`` holds bits
       ``128k + 127`` to ``128k``.
     - one read and one write a cycle in different banks, or a copy write to
       both
   * - check state
     - ``u_cstate/u_mem``
     - word ``8 x layer + w`` with rows ``8w`` to ``8w + 7``, layer by
       ``LAYER_ID``
     - 8 writes and 8 reads a layer
   * - edge signs
     - ``u_esign/u_mem0..6``
     - edge ``e`` in schedule order at word ``e mod 128`` of macro
       ``e / 128``, bit ``r`` the sign of row ``r``'s ``Q``
     - a read in cycle 2 and a write in cycle 5 of each edge
   * - FIFO
     - ``u_v2c/u_mem0..5``
     - one entry per edge, row ``r``'s ``Q`` in sign and magnitude at bits
       ``6r + 5`` to ``6r``, macro ``k`` with bits ``64k + 63`` to ``64k``
     - a write in cycle 5 and a read in cycle 31 of each edge

A row of the check state takes 16 bits of its word, row ``i`` at bits
``16i + 15`` to ``16i``. Both magnitudes are stored with the offset already
taken off and clipped at 0. The offset is fixed for a decode, so this gives
the messages of the rule, and ``R_old`` and ``R_new`` become a plain select.
Magnitudes stop at 12, so the top bit of each magnitude field is 0.

==========  ======================================
Bits        Field
==========  ======================================
15          0
14 to 11    ``min1`` less the offset, at least 0
10          0
9 to 6      ``min2`` less the offset, at least 0
5 to 1      ``index``
0           sign product
==========  ======================================

The check-state accesses of a layer are placed by its first read. The final
state of a layer closes in its cycle 31 and is written during the next layer,
so the two windows below never meet.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycles
     - Access
   * - 6 to 13
     - the previous layer's final state written, words 0 to 7, except after
       the last iteration
   * - 14 to 21
     - the next layer's state read, words 0 to 7, except for a layer of the
       first iteration
   * - 16 to 23
     - the words loaded into the lanes' next-state registers
   * - 2 of the next layer
     - the next state becomes the old state

The FIFO holds an entry from cycle 5 to cycle 31 of its edge, so at most 27 of
its 64 entries are in use.

Hazards
-------

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - Hazard
     - How it is excluded
     - Assertion
   * - a read of a column whose write-back is pending
     - The schedule keeps two reads of a column at least 38 cycles apart, and
       bubbles stand only before a layer's first read.
     - ``u_post.g_pending``
   * - a read and a write in one bank
     - Reads alternate between the banks, bubbles come in even numbers, and
       the latency is odd.
     - ``u_post``
   * - a write-back latency other than 37
     - No stage stalls, and every slot passes every stage.
     - ``u_post``, read to write and write to read
   * - an edge-sign read and write of one word
     - The read of an edge in cycle 2 meets the write of an earlier edge in
       its cycle 5.
     - ``u_esign.g_collision``
   * - a full FIFO
     - At most 27 entries are in use.
     - ``u_v2c``
   * - a check-state read and write in one cycle
     - The windows of a layer are separate.
     - ``u_cstate``
   * - a copy or a start during a decode
     - Both are taken only while ``dec_idle`` is 1.
     - ``mds_dec``, ``u_post``

The first four assertions were each seen to fire on a copy of the RTL changed
on purpose, decoding one codeword.

====================================  ==================================================
Change                                Assertion that fired
====================================  ==================================================
latency expected as 39                every column written back after its read
bubbles before layer 0 removed        no read with its write-back pending
write-back one stage later            never a read and a write in one bank
edge-sign write addressed at stage 2  never a read and a write of one word
====================================  ==================================================

Timing
------

Every path starts and ends at a register within one period of 833 ps, with
about 218 ps of clock-to-output in the macros before the 10% derate. Macro
outputs are registered beside the macros that drive them (banks, check state)
or beside the lanes (edge signs, FIFO), and macro inputs come from registers.

* ``R_old`` and ``R_new`` are a compare of ``index`` with ``j`` and a select,
  because the offset is taken off when the final state closes.
* ``Q`` and ``P_new`` are formed as four sums side by side, chosen by the
  signs, instead of a sum followed by a negation.
* The running minimum takes ``m``, which stage 4 registers, and forms the
  offset-reduced candidates beside its two compares.
* The schedule ROM is read in two cycles, group decode first.
* Each lane keeps its own copy of the offset, and the low flags compare with a
  registered negative threshold, so that no single register drives all lanes.
* The copy data are selected by the idle register rather than by
  ``copy_valid``, which keeps 768 select loads off the input port.

Trial synthesis of ``mds_dec`` alone at SS (0.63 V, 100 C) with LVT, RVT and
SLVT cells, the macros' Liberty views and 250 ps of delay outside every port
meets the period by the synthesis layout estimate, which counts wires by
fan-out and the buffers that layout will add. The figures rest on
typical-only macro views and no floorplan, so they are estimates.

==============  ===============  ======================================================
Clock period    64 lanes         Worst path
==============  ===============  ======================================================
833 ps          met              schedule ROM to the slot record
700 ps          met              schedule ROM to the slot record
600 ps          missed by 21 ps  ``dec_idle`` to its port, and inside the core ``j`` of
                                 stage 3 to ``R_old`` in every lane (18 ps)
==============  ===============  ======================================================

32 lanes
--------

With ``LANES = 32`` each edge takes two slots, rows 0 to 31 in the first and
rows 32 to 63 in the second. The posterior is read once, in the first slot,
and the rotator output and the old edge signs are held for the second. A lane
keeps the states of two rows, the FIFO writes and reads the three macros of
the slot's half, and the edge signs of the first half wait a cycle for the
second. The write side gathers both halves before the inverse rotator. The
write-back latency is then 65 cycles, odd and within the 68 allowed, and every
write falls in a cycle without a read. This configuration elaborates,
synthesizes and passes the unit simulation below, but the project's testbench
does not run it, so it is not verified.

Results
-------

The decoder was simulated alone, at the ports of ``mds_dec``, on ten
codewords. Each run compared every ``par_bits`` word and every ``low_flags``
word, and the unsatisfied counts formed from them, with a bit-exact model
written from Decoding and grading rules, and that model agreed with the
reference model on the same codewords. The codewords are the all-zero codeword
under noise of three strengths, the weakest of which five iterations correct,
random LLRs, and full-scale LLRs of random sign that drive posteriors to -31
while some rows keep a minimum of 1, so that ``P = -31`` meets ``R_old = +1``.
Offsets 0, 1, 2 and 3 all occur. One run resets the core halfway through a
decode and then decodes the same codeword again. A copy of the RTL that lets
``Q`` reach -32 fails five of the ten codewords.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - Figure
     - 64 lanes
     - 32 lanes
     - Run
   * - write-back latency
     - 37
     - 65
     - assertions in every simulation
   * - ``dec_start`` to ``dec_done``
     - 4,368 cycles
     - 8,723 cycles
     - two-state simulation, ten codewords
   * - codeword, estimate
     - about 4,670 cycles
     - about 9,020 cycles
     - the above plus the copy (288 at most) and the statistics (about 10)
   * - cells
     - 46,346
     - 40,129
     - trial synthesis
   * - registers
     - 10,648
     - 10,369
     - trial synthesis
   * - clock gates
     - 515
     - 420
     - trial synthesis
   * - area with the 20 macros
     - 19,638 um2
     - 18,929 um2
     - trial synthesis

The same ten codewords gave the same results at both lane counts. A
four-state simulation of three codewords, with a reset in one decode, gave the
same results and no unknown control output after reset. Not run: the memory
BIST through the decoder's wrappers, scan, gate-level simulation and placed
timing.
