Design review
=============

The architecture was reviewed before any design work. Concrete cases were
worked through it step by step (area and pins against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's hazards), and only faults shown with a failing case were kept.
Each finding below was fixed in the architecture, and no limit was relaxed.
Bench runs are named ``test=NAME`` of the top-level testbench, and all of
them pass on the RTL. Layout runs are recorded in ``runs/``; a row that names a
run not yet made says so.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The second codeword of a sector starts about 1.3 core cycles after the
       last word of the first, while the LLR buffer still holds all 768 words
       of the first. A rule that waited for a free buffer skipped every second
       codeword.
     - serious
     - A codeword is accepted when the buffer is empty, being copied, or full
       with the decoder idle, so that its copy starts at once.
     - ``test=workload``, back-to-back codewords at full rate with no SKIP
       record at 64 lanes
   * - R2
     - With ``bm_ready`` registered, ready high then low let the output stage
       move past a record that was not taken, and low then high sent a taken
       record twice.
     - serious
     - ``bm_ready`` drives the load enable of the output register directly,
       within 393 ps inside the block.
     - ``test=backpressure`` and ``test=grading``, random ``bm_ready`` with a
       scoreboard that takes every record once and in order
   * - R3
     - In a FIFO of depth 8 with both Gray pointers at 13, ``rc_rst_n`` alone
       cleared only the write pointer, and the core read three stale words,
       which could be an old header or a configuration write. A core reset
       alone gave the mirror case.
     - serious
     - Either reset clears both pointers, both sides stay in reset until both
       are released, and the parser drops LLR words until the next header.
     - ``test=reset_rc`` and ``test=reset_core``, each reset alone in
       mid-sector with a configuration write in the FIFO, and an access in
       the first cycle after release
   * - R4
     - The reset reached ``bm_valid`` two core edges later than the logic
       behind the link, so two records were taken from logic already in
       reset. A control register behind a clock gate that was off never saw
       the reset.
     - serious
     - The synchronized reset gates ``bm_valid`` and the FIFO write enable
       directly, a reset is held for 8 cycles with the clock running, and
       every clock-gate enable is forced on in reset.
     - ``test=reset_core`` with ``bm_ready`` high, and the
       four-state check after reset, not yet run
   * - R5
     - ``bm_ready`` held low for 20 us across a track change kept both run
       memories in the merge when the next track's first run, about 10,900
       cycles in, needed one, so a memory was overwritten in mid-merge.
     - serious
     - The run detector opens a track only in a memory that the merger has
       released and skips codewords until then. Consecutive skips form one
       SKIP record, and responses wait in a queue with an overflow counter.
     - ``test=backpressure``, ``bm_ready`` held low across a track change
   * - R6
     - About 43% of the flip-flops are in the lane array, so group boundaries
       cut through it, and a clock gate feeding registers of two groups put
       them on one phase. Chain neighbours on phases 1 and 2 then passed a bit
       through two flip-flops in one shift, which timing analysis shows as a
       clean 1 ns path.
     - serious
     - A clock gate whose registers fall in more than one group is cloned,
       one clone per group, when the groups are assigned.
     - the shift simulation through every chain and the clock trace to each
       group's multiplexer (run 011)
   * - R7
     - Stage 4 read the edge sign straight from the macro. The read (240 ps
       with derate), the 7-to-1 select, the fan-out to the lanes, the
       saturating subtract, the BIST multiplexer and the FIFO setup were
       estimated at 850 ps against 833 ps, before OCV.
     - serious
     - The edge-sign read is issued at cycle 2 and registered beside the lanes
       at cycle 3, and the SRAM clock pins sit in the middle of the skew
       window.
     - timing of the placed netlist at the slow corner (run 006)
   * - R8
     - The kit's SRAM views charge 1.345 pJ on every clock edge whatever the
       chip enable does, about 130 mW for the 27 macros at 1.2 GHz against
       the 81 mW that the specification counts, and about 27 mW against
       8.1 mW in shift.
     - serious
     - SRAM clocks are gated by their access enables. The power and IR runs
       read copies of the views without power tables and add the
       specification's SRAM power.
     - the functional and shift IR runs, 81 mW and 8.1 mW of SRAM power
       counted (run 011)
   * - R9
     - A configuration write between sectors took effect inside the previous
       codeword's decode, so its early layers used the old offset and the
       later ones the new, and its histogram update took the next sector's
       wedge.
     - moderate
     - Each codeword carries its header fields and a configuration snapshot
       from its first word. Register reads wait for earlier codewords, and
       the BIST starts only when the decoder and the merger are idle.
     - ``test=decode``, an offset written between sectors during a decode
       and a threshold read and write with histogram reads there, and
       ``test=workload``, whose two sectors lie in different wedges
   * - R10
     - ``P`` = -31 with ``R_old`` = +1 gave ``Q`` = -32, whose magnitude
       truncated to 0 in 5 bits and zeroed the row's minimum for an
       iteration.
     - moderate
     - ``Q`` saturates to -31..31.
     - ``test=decode``, a case in which posteriors of -31 meet an old message
       of +1
   * - R11
     - Only control registers are reset, so the histogram SRAMs powered up
       with random counts and kept them through a core reset.
     - moderate
     - A core reset clears the histograms in 256 cycles after release, and
       register reads wait.
     - ``test=reset_core``, histogram reads after a core reset return 0, and
       ``test=reset_rc``
   * - R12
     - At 32 lanes a codeword takes about 9,100 cycles, and skips fixed by
       arrival time hit the same codewords on both revolutions.
     - moderate
     - At 32 lanes only codewords of one index parity are accepted, set in
       ``LANE_PARITY`` for each revolution.
     - not covered at 64 lanes, the value implemented
   * - R13
     - At the estimated power density, checkerboard bumps fed at one point
       each scaled to about 3% drop against 2.4%.
     - moderate
     - Each bump feeds every M9 strap under its 20 um pad, the mesh reaches
       M9, and SRAM power is counted as in R8. The checkerboard stays,
       because the specification's pitch is between neighbouring bumps.
       The M8 and M9 straps are 2 um wide every 6 um, the widest that the
       rules allow.
     - the functional and shift IR runs (run 011)

Checked and found sound: the macro areas and the 305 x 191 um core, the north
row length and the row heights, the pins per edge, the odd write-back latency
with bank alternation under even bubbles, the memory organizations, the cycle
count per codeword, the port budgets inside the block, the shift windows
between phases, and the conversion of the IR limit to 2.4%. The clock
insertion estimate meets 380 ps with little margin.

Further cases
-------------

The cases below hold for the architecture as fixed and are handled by
decisions recorded in the Specification and Interface documents.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two run memories cannot hold the two tracks being merged and a new
       track. If a new track took a memory while the merge was stalled, the
       merger could read the new track's runs as those of the previous one.
     - serious
     - A memory for the new track is judged available when the track's first
       codeword leaves the statistics unit. Codewords are skipped only if the
       merger still holds both memories then.
     - ``test=backpressure``, three tracks back to back on a ready link
       with no SKIP record, then ``bm_ready`` held low across two track
       changes, with every region checked and the skipped codeword counted
   * - 2
     - A reset asserted asynchronously reaches running logic and the link in
       the middle of a cycle, and can cut a transfer that the other side has
       already taken.
     - serious
     - Assertion is synchronized as well as release, in each domain that the
       reset reaches.
     - every run, ``bm_valid`` and ``bm_data`` compared at both ``clk``
       edges with their value just after the rising edge, and
       ``test=reset_core``, ``rst_n`` falling at four points of the cycle
       while records leave the link
   * - 3
     - A memory BIST started during a scan overwrites an accepted codeword
       and runs that have not been reported.
     - serious
     - ``BIST_START`` skips new codewords, waits for earlier ones, ends the
       open track and lets its records leave, and only then tests.
     - ``test=bist``, the command right behind a codeword whose copy has
       begun, that codeword's statistics and track records, the next
       codewords skipped and the histograms at 0 afterwards
   * - 4
     - The last track of a scan has no following header, so it does not
       end and its regions are not reported.
     - serious
     - The ``END_OF_SCAN`` command closes the open run and track and sends
       the track's records.
     - ``test=backpressure``, a last track with runs, and ``test=reset_rc``,
       a scan of one track, whose records arrive only after the command
   * - 5
     - A 16-bit histogram bin wraps after about 172 s of full-rate scanning
       when every codeword of its wedge falls in it (65,535 x 512 codeword
       times of 5.12 us).
     - moderate
     - Bins saturate at 65,535, and the ``HISTOGRAM_CLEAR`` read returns a bin
       and clears it in one read-modify-write.
     - ``test=backpressure``, a clear behind a codeword's update while the
       next codeword of the wedge is counted, and ``test=saturation``, a bin
       preloaded at 65,534 that reads 65,535 after four codewords and is
       cleared by ``HISTOGRAM_CLEAR``
   * - 6
     - Configuration packets sent after a reset were dropped with the LLR
       words until the first sector header, so the first sector was decoded
       with reset values.
     - moderate
     - Complete configuration packets are accepted at once after a reset.
     - ``test=reset_core``, a write and its read-back before any header
       after a core reset, and ``test=reset_rc``, the same after a
       read-channel reset in mid-scan
