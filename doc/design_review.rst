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

Release 1.1: one revolution per track
-------------------------------------

The behaviour and the ECO method of release 1.1 (ECO document) were reviewed
twice before the RTL patch was written, by reviewers who got only the
requirements, the specification and the plan. The first round read a plan in
which a track that came round was split into a new track of the same
cylinder and head. Its first finding withdrew that rule, and the second round
read the rule that was built, in which codewords outside the stored
revolution are discarded. Findings of both rounds are listed, E1 to E14 from
the first and F1 to F13 from the second. The bench run that plays the
``rev_*`` cases is ``test=revolutions``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With a track split at each revolution, the next cylinder is joined
       only with the last part of the split track, so a defect on cylinders
       10 and 11 and in the first revolution of 11 loses ``joined``.
     - serious
     - The track is never split. A visit stores one revolution and discards
       the codewords outside it, so the next track is joined with the whole
       revolution.
     - ``rev_one_and_half``, the next cylinder joined with the first
       revolution
   * - E2
     - A sector cut short and read again at the same position counted as a
       step back and ended the track, although its runs were ordered.
     - moderate
     - Order is judged against the last stored codeword, and a cut-short
       codeword is not stored, so the re-read is stored. The claim of
       unchanged records is stated for streams that only step back once, below
       the first codeword.
     - ``rev_step_back``
   * - E3
     - A position figure loaded only from some codewords could be stale when
       the first codewords of a track were skipped.
     - moderate
     - The figures are loaded only from stored codewords and read only once
       the track has one, and the first stored codeword sets all three.
     - ``rev_skipped_end``, ``rev_core_reset``
   * - E4
     - A clock-gate enable that changes is outside a method that moves only
       data inputs.
     - moderate
     - Enable pins are cone ends like data pins, copied cones reach every
       phase copy of a gate, and the patch puts the new registers behind the
       existing gate of ``track_next_position`` with hold conditions.
     - equivalence of the ECO netlist with the patched RTL (``make equiv`` on
       the ECO, sign-off ``equiv`` and ``rtl``)
   * - E5
     - Nineteen new registers in one chain make it 761 long against 741, a
       spread of 2.7%.
     - moderate
     - New registers are spread over the six chains of their phase, at most
       seven to a chain.
     - floorplan check ``scan_balance`` and the shift simulation on the ECO
       layout
   * - E6
     - Clock nets that gain sinks are rerouted whole, and release 1.0 paths
       through nets that gain loads change without passing a new cell.
     - moderate
     - Clock nets keep their layers, new registers sit among the other sinks
       of their clock net, and timing is judged over the whole design in both
       modes.
     - sign-off ``slack`` and ``clocks``, and the clock check, on the ECO
       layout
   * - E7
     - No case of release 1.0 comes round or steps back, so nothing would
       verify the new rule and every mutant of it would survive.
     - moderate
     - The model, the Interface document and ten ``rev_*`` cases follow the
       rule, and each case but one gives other records under release 1.0's
       rule.
     - ``test=revolutions``, mutants on the patched RTL
   * - E8
     - A revolution end that is a track end adds a back-pressure window.
     - minor
     - None needed under the rule built, which adds no track end.
     - not applicable
   * - E9
     - Bit 25 of the TRACK record was misstated for split tracks.
     - minor
     - None needed under the rule built, which keeps one TRACK record a visit.
     - not applicable
   * - E10
     - The ECO's own size targets were not set before the first run.
     - minor
     - Cells added, cells removed and nets rerouted are set from the
       derivation in the ECO document.
     - goals of the ECO's sign-off configuration
   * - E11
     - A sweep of gates that drive nothing would also remove tap cells,
       which have no outputs.
     - minor
     - Dead gates are removed only in the fan-in of the disconnected pins,
       never registers, macros, clock-tree cells, taps or fill.
     - sign-off ``placement`` (taps) and ``frozen`` on the ECO layout
   * - E12
     - Proving the ECO netlist only against the netlist that its cones came
       from would miss a fault of that synthesis.
     - minor
     - The ECO netlist is proved against the patched RTL.
     - ``make equiv`` on the ECO, sign-off ``equiv`` and ``rtl``
   * - E13
     - The patched copy's synthesis could overwrite release 1.0's netlist.
     - minor
     - The ECO has its own build folder and first compares the start
       database's checksum with release 1.0's.
     - the ECO stage's checksum step
   * - E14
     - A new cell placed under an existing M2 wire can have its pins blocked.
     - minor
     - Detailed routing may reroute the nets that block new pins.
     - sign-off ``routing`` on the ECO layout, 0 router violations
   * - F1
     - A codeword skipped in a visit and read again a revolution later in the
       same visit lies behind the last stored codeword and is not graded,
       although the plan said that it would be.
     - serious
     - The statement is corrected: a skipped codeword is graded on a later
       visit, and firmware ends the track before it retries a sector. The
       Interface and integration documents give the rule.
     - ``rev_step_back``
   * - F2
     - Reporting codewords outside the revolution as skipped gives SKIP
       records over positions that were graded, and fills the 16-bit
       ``SKIPPED`` count after a few long visits.
     - moderate
     - Such codewords are discarded without a SKIP record or a count, since
       nothing is lost. A pending SKIP record leaves before a discarded
       codeword, so no record spans one.
     - ``rev_two_and_half``, ``rev_skipped_end``
   * - F3
     - At most two new registers to a chain cannot place 37 registers that
       all belong to one phase's six chains.
     - moderate
     - Up to seven to a chain (35 registers, chains of at most 749 against
       741, 1.1%), and hold is repaired in the shift mode too.
     - floorplan check ``scan_balance``, shift simulation, sign-off
       ``slack`` in the shift mode
   * - F4
     - Cells of a copied cone that connect only to other new cells have no
       placed pins to be centred on.
     - moderate
     - New cells are placed from the cone's ends inwards, and repair may
       buffer new nets.
     - the ECO's setup slack at SS
   * - F5
     - All new sinks on one leaf net add about 2.5 times its load with no
       clock target.
     - moderate
     - New registers sit among the other sinks of their clock net, and
       insertion and skew keep release 1.0's limits. The gate of
       ``track_next_position`` drives one net, which took all 35 new sinks
       (run 021, clk skew 38.9 ps at SS).
     - the clock check and sign-off ``clocks`` on the ECO layout
   * - F6
     - The plan built no hand-off views from the ECO, so the committed views
       and chain description would no longer match.
     - moderate
     - Views, chain description and IR maps are built from the ECO's
       database and committed, and the view comparison moves to the ECO's
       configuration.
     - sign-off ``rebuilt``, ``make check-handoff``
   * - F7
     - Splitting of SKIP records at 4,095 becomes routine for long visits.
     - moderate
     - None needed under the rule built: discarded codewords are not
       counted as skips.
     - not applicable
   * - F8
     - At 32 lanes the second revolution of a track is never graded.
     - moderate
     - None in this ECO. The specification states that a visit at 32 lanes
       grades one parity and that grading both stays open.
     - not covered, 32 lanes is not built
   * - F9
     - The stream 10 to 8,191, 0 to 10 meets the stated condition for
       unchanged records but stores the last codeword 10 in release 1.0 only.
     - minor
     - The condition adds that every codeword after the step back stays
       below the first codeword.
     - ``rev_one_revolution``
   * - F10
     - The plan said that a gap past the first codeword makes every later
       codeword a discard, but codewords ahead of the last stored one and
       below the first are still stored.
     - minor
     - The text is corrected.
     - ``rev_gap``
   * - F11
     - Fill displaced by new cells would count against the cell targets.
     - minor
     - The sign-off command's counts leave fill and taps out, as a probe with
       fill removed and added showed.
     - goals of the ECO's sign-off configuration
   * - F12
     - A copied enable cone wired to one gate would leave that gate's phase
       copies on the old enable.
     - minor
     - The cone is connected to every phase copy.
     - no patch of release 1.1 changes an enable
   * - F13
     - Codeword indexes need only 17 bits, since the largest is 130,049.
     - minor
     - The figures are 17 bits wide, 35 registers.
     - ``rev_two_and_half``

Release 1.2: the 1.333 GHz speed grade
--------------------------------------

The plan of the speed grade (Speed grade) was reviewed before its layout was
judged, by a reviewer who got only the requirements, the specification and the
plan. The reviewer recomputed the budgets at 750 ps, the throughput headroom,
the two fixed latencies, hold in the four shift phases and the drop at the
higher power. The period, uncertainty, port shares, Gb/s, arrival and busy
figures, the 63 cycles of headroom, both latencies with the RTL unchanged and
the drop arithmetic were found right. Findings S1 to S10 follow.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The SRAM views are typical, and the 10% derate does not reach SS. The
       kit's flip-flops slow by 1.46 from TT to SS, which puts an SRAM read at
       about 335 ps from the clock. On release 1.1's layout the SRAM reads,
       at +34.8 ps with 10%, would then fail by 27 to 69 ps.
     - serious
     - The grade's layout times the SRAM arcs 1.46 times slower with the 5%
       of the cells on top, and their setup 1.46 times longer, and the reads
       and writes are reported at that scale beside the sign-off figures, as
       estimates. Sign-off keeps the specification's 10%.
     - runs 024 to 027, ``fast/plan/classes.tcl`` with the SRAM scale
   * - S2
     - The SRAM path budgets of 487.5 ps and 677.5 ps left out the
       registers' setup and clock to output and the offset between the
       SRAM's and the register's clock pins, about 60 ps and over 100 ps.
     - moderate
     - The budgets are derived with those terms (about 430 ps and 520 to
       580 ps).
     - SRAM classes in the class runs
   * - S3
     - The east-edge share must also cover the port register's distance from
       the mean arrival, and ``bm_ready``'s worst load is the link's output
       count, which sizing cannot shorten (-2.0 ps on release 1.1's layout).
     - moderate
     - The share is stated with those terms, and the count is named among
       ``bm_ready``'s loads; synthesis at 750 ps closes it.
     - port budgets and port-register skew in the grade's sign-off (+21.7 ps
       and more from run 024 on)
   * - S4
     - A layout built again from synthesis moves the clock arrival at the
       port registers and changes the chains and timing models, which the
       plan's drop-in did not cover.
     - moderate
     - The grade publishes its own arrival, chain description, timing
       models and constraints, and the chip balances to them. Outline, pins,
       pin order, bumps and grid are held by a check of the abstract.
     - ``make fast-check-lef``, the grade's hand-off set, Integration
   * - S5
     - Hold in the shift phases was said not to change, but the trees,
       groups, chains and lockup latch are all built again, and the hold
       buffers count against 7%.
     - moderate
     - Hold is repaired in the functional mode and in each shift phase, and
       the buffers are held to 7%.
     - shift hold at FF in the grade's sign-off, ``check-clocks`` hold area,
       the shift simulation
   * - S6
     - The fallback of an RTL change gave no rule for the fixed latencies. One
       stage in the 37-cycle posterior loop breaks the odd latency, and two
       can cost up to two cycles at each of 160 layer boundaries.
     - moderate
     - The plan states that the running minimum takes no stage, that the
       loop takes stages in pairs to at most 41, and that a change is taken
       only with a workload run of at most 4,800 cycles.
     - no RTL change was needed; the workload run of the grade's bench
   * - S7
     - "For faster media" was not supported: the read channel and its clock
       are unchanged, so the higher rate is not used by a faster stream.
     - moderate
     - The plan states that the grade raises the decoding rate and the idle
       share, and that a faster read channel needs new limits.
     - none; the grade's limits keep ``rc_clk``
   * - S8
     - The back-pressure guarantee of 5,400 cycles or 4.5 us agrees only at
       833 ps, and the window behind it was not derived again.
     - moderate
     - The window is derived at 750 ps (6,189 cycles), and the guarantee stays
       5,400 cycles, 4.05 us; 4.5 us (6,000 cycles) also fits.
     - derived, not tested, as at 1.2 GHz
   * - S9
     - The 380 ps insertion bound was said not to bind the block's paths, but
       OCV on unshared clock paths costs about 30 ps at 304 ps of insertion
       and 38 ps at the bound.
     - minor
     - Sign-off counts the OCV on the clock paths of every path. The
       grade's latest arrival (314.0 ps at SS) is 9.6 ps above release
       1.1's, which its slack absorbs.
     - the clock check (latest arrival at SS), setup in the grade's sign-off
   * - S10
     - The shift workload's idle SRAM figure is scaled to 0.33 mW, although
       an SRAM with its chip enable held off makes no access.
     - minor
     - None: the speed grade's power rule in its shift-mode sign-off
       configuration scales every SRAM with the core clock, to 0.33 mW. The
       rule adds 0.81 mW and 0.01 points of drop.
     - the grade's shift drop run

Release 1.3: spare cells and metal revision 1
---------------------------------------------

The metal-ECO plan (Metal-only changes) was reviewed by a reviewer who got
only the requirements, the specification and the plan, with the spare base and
the first routed revision (44 gates, run 030) to work cases on. The reviewer
mapped the change gate by gate onto the spares and checked kinds, polarities
and the nearest free spare against the base netlist, followed the longest new
wire, read the new paths' setup at SS and hold at FF in both modes from the
sign-off slack runs, walked a spare flip-flop's clock, enable and chain, and set
the base's margins against release 1.1's. The logic of every gate, a clearing
read that meets an event in its own cycle, the clear of a saturated counter and
the new request kinds were found right, and the base kept every margin of
release 1.1 within 1.2 ps. Findings M1 to M14 follow.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Functional setup at SS failed by 381.9 ps on 48 endpoints (by 25 ps
       at TT): the clear entered the counters' adder through masks on the low
       bits, behind a five-gate decode of address bits at both ends of the
       band.
     - serious
     - The clear decodes address bits 6:0 only (the RTL says so: only
       register reads reach the select cycle); bit 6 crosses the band once
       through two buffers; the high bits take the clear on their reset
       pins, and the low bits load the cycle's events through their scan
       multiplexer, off the carry chain.
     - run 034; ``mds-metal`` slack and goals (run 035)
   * - M2
     - Two register outputs drove about 100 um each and broke the slew limit
       (346 ps against 320 ps at SS).
     - serious
     - Address bit 6 is the only signal that crosses, from a buffer at its
       source and one halfway; the other bits are decoded beside their
       registers, from the base's own inverters where it has them.
     - ``mds-metal`` electrical (run 035)
   * - M3
     - The metal stage had no timing step, so M1 and M2 showed first at
       sign-off.
     - serious
     - The final stage times both modes on extracted wires and fails on a
       negative slack; the report lists both figures.
     - ``make metal-layout``, CI's metal line
   * - M4
     - 13 masks are remade against a target of 7, and two splice methods were
       not tried; the runs cited had no records, and the mask list was stale.
     - minor
     - Runs 030 to 033 are recorded; reset and event nets are taken below M5
       where the tree has one; the target stays open in the pending list with
       its figure and cause, and the plan names the splice method for a later
       revision. ``make check-masks`` lists the masks again on every build.
     - runs 030 to 034, ``make check-masks``
   * - M5
     - ``check-floorplan`` failed on the spare base, whose 115 spare
       flip-flops have their scan enable tied low.
     - serious
     - The chain trace, the scan-clock check and the floorplan check take a
       scan flip-flop clocked by a tie cell for a spare outside the chains,
       and hold every other one as before.
     - ``make spare-checks``, ``check-floorplan-bad`` (still fails on the cut
       enable)
   * - M6
     - The spare flip-flop rule chose its clock by distance alone (a BIST
       gated clock lay 0.07 um farther), its enable and chain nets reach M5,
       and its room figure (14) was wrong for a chain of 749.
     - minor
     - The rule takes the leaf of the nearest register with the same clock
       source and gate, joins that register's chain behind it, gives each
       chain's room from the check's 2% (six for a chain of 749), and says
       that the nets it joins can reach M5.
     - the plan; no change of revision 1 uses a spare flip-flop
   * - M7
     - The configuration region left out the read address, so 14 gates took
       spares from the decoder's groups; the need table's ties were wrong.
     - minor
     - The decode of bits 6:0 now lies beside the east cluster; the need
       table is the revision's final count (59 spares).
     - the plan report, ``flow/spares.toml``
   * - M8
     - The spare base rerouted 187 of release 1.1's nets, one a clock leaf,
       and lifted decaps, which the plan did not say.
     - minor
     - The plan states the lifted fill, the rerouted nets and that the trees'
       cells, places and sinks stay; the frozen table and the clock check
       show it.
     - ``mds-spare`` frozen and clocks (run 029)
   * - M9
     - No drop figure for the base or the revision.
     - minor
     - Both are signed off with power and IR in both modes.
     - runs 029 and 035
   * - M10
     - A later REVISION flip on the lowest layers was not assured: the tie
       nets used M3 and M4.
     - minor
     - The tie nets are routed last, on M2 and M3 alone, beside a free tie
       cell of the other value in the same group.
     - the metal report's layers (run 034)
   * - M11
     - The base's unassigned-address answer is tested only by hand
       (``+revision=0``).
     - minor
     - No sign-off run of the base carries the switch, since the command
       takes at most twelve runs. ``make metal-base-answer`` runs the
       sequences with it on release 1.1's RTL in CI, and the base's
       equivalence with that RTL carries the result to the base;
       ``make metal-base-answer-bad`` fails on the revision's RTL.
     - ``make metal-base-answer`` in CI; ``mds-spare`` equiv and rtl (run 029)
   * - M12
     - The mix lacks AO22 and strong buffers, and the area leaves 0.13% to
       the 2% limit.
     - minor
     - Kept: revision 1 built its multiplexers from AO21 and the scan
       multiplexers, and its long wire from two BUFx2; a later plan can trade
       an AND2 for an AO22 within the area.
     - the plan report
   * - M13
     - An interface row on a clearing read at a core reset read garbled.
     - note
     - Restated.
     - the interface document
   * - M14
     - The mapping changed during the review.
     - note
     - The final mapping (59 spares) is the one in the plan, argued and
       proved again by equivalence.
     - ``mds-metal`` equiv and rtl (run 035)

Release 1.4: the speed grade's spares and metal revision 1
----------------------------------------------------------

The speed grade's spare plan and revision 1 mapping (Metal-only changes, The
speed grade) were reviewed by a reviewer with no part in them, who got the
requirements, the specification documents and the plan, with the spare base
and the revision of run 041 to work cases on. The reviewer checked every gate's
kind, inputs and polarity against the RTL patch and the speed grade's netlist,
the 77 spares and 93 moved pins against the map and the need table, the chains
in shift mode, hold on the new SI paths, and the plan's area, reach and region
figures, and found them right. The reviewer's own runs (equivalence of the
revision's netlist with the patched RTL, the shift simulation of all 24 chains,
the mask check held to 11 masks, timing of the base and the revision) passed;
they are not the project's runs, which the last column names. Findings F1 to
F12 follow.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The new paths' setup (+103.5 ps) counts paths through the spares only.
       The event gates' loads on ``stats_skipped`` cost the carry chain of
       ``SKIPPED`` 31.5 to 37.8 ps (+72.9 to +41.4 ps).
     - minor
     - The plan gives the setup of every endpoint whose cone the change loads
       against the base's (``SKIPPED`` +43.4 ps against +72.9 in the final
       mapping), beside the new paths and the whole layout.
     - run 042; ``mds-fast-metal`` slack
   * - F2
     - The taps stood 12 to 16 um from their registers although free buffers
       lay 4 to 6 um away: one-input gates were mapped last, after the
       six-cell share had filled the groups beside the registers.
     - minor
     - Taps are mapped first in the speed grade's mapping; they now stand 4.5
       to 11.5 um from their pins' centre, and the new paths rose to
       +134.7 ps.
     - run 042, the metal map
   * - F3
     - The reason given for REVISION through the scan multiplexer was wrong:
       the read mux (+66.5 ps) is not the unit's slowest path.
     - note
     - Restated with the figures of run 040 and the final +63.3 ps.
     - the plan
   * - F4
     - The region rule changes in three ways, not two: a part needs five
       registers, which leaves the four BIST bits out.
     - minor
     - Stated.
     - the plan report (run 041)
   * - F5
     - Runs 039 to 041 had no records, and the release notes no section for
       the speed grade's revision.
     - minor
     - Runs 039 to 042 are recorded; the release notes give the sign-off
       figures of release 1.4.
     - ``runs/``, the release notes
   * - F6
     - The revision had no project equivalence, bench, shift simulation or
       sign-off, and ``cells_added`` was expected to count its five
       connected free tie cells as in run 038.
     - minor
     - ``make fast-metal-checks`` and the ``mds-fast-metal`` sign-offs run;
       the command's count stands under the widened 'tool:' row if it fails.
     - ``mds-fast-metal`` equiv, bench, gatesim and goals; ``make
       fast-metal-checks``
   * - F7
     - The speed grade's mask check allowed 13 masks, so a revision that
       remade M7 would pass.
     - minor
     - ``make fast-check-masks`` holds it to the 11 masks of run 041.
     - ``make fast-check-masks``
   * - F8
     - ``scan_enable_low`` (73 um, eight loads) is constant in both modes, so
       nothing times its slew; with ``scan_en`` free it reaches 219.9 ps at
       SS, the block's worst, against 320 ps.
     - note
     - Stated in the plan, with the rule for a later change.
     - the plan
   * - F9
     - The metal stage's timing depended on the 1.2 GHz constraints, so an
       edit of the speed grade's did not retime its revision.
     - minor
     - The timing step depends on the constraints of its flow folder.
     - ``flow/metal.mk``
   * - F10
     - The spare flip-flop rule gave the 1.2 GHz chains only.
     - note
     - The speed grade's figures (743 and 744, room for 14 and 13) are added.
     - the plan
   * - F11
     - The shift setup of the new paths was not quoted.
     - note
     - Quoted (+3,422.5 ps in the final mapping).
     - run 042
   * - F12
     - Four spares come from a group just outside the region, and the tie
       nets of REVISION run to AND gates in other groups.
     - note
     - None; the plan says where the tie nets run.
     - the plan

Release 1.5: the BIST command and the descriptor queue
------------------------------------------------------

The mended descriptor queue, the count of entries in flight and the completion
of BIST_START (Grading and link output, Statistics unit and Register unit;
Interface, Back-pressure) were reviewed by a reviewer with no part in them, who
got the requirements, the plan and these documents and worked cases by hand
through them and the RTL of the three units. The reviewer checked joins with
one to three entries in the queue and a pop in the same cycle, cut codewords at
the head, behind the head and behind a skip entry, the limit of 4,095, the run
detector's split of a count that does not fit its record, SKIPPED against the
SKIP records, the SKIP records at track changes, END_OF_SCAN and BIST_START,
the absorbed count with a packet in each cycle around a join, the BIST's
done and hold, and the 5,400-cycle window, and found them right. Findings R1 to
R5 follow. R1, R4 and R5 lie in the LLR unit's timing of a cut and in the loss
of a descriptor, and release 1.6 mends them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A read-channel reset whose release of the link comes in the cycle
       after a cut codeword's successor starts gives a second ``desc_drop``
       in the cycle of the successor's delayed ``desc_valid``. The drop finds
       the decode-order queue empty and is lost, the successor is never
       decoded, and later counts land on the wrong codewords until a command
       waits for ever.
     - high
     - Release 1.6: ``u_llr`` ends a codeword at the header word that closes
       its sector, so no descriptor is delayed and ``desc_drop`` never meets
       ``desc_valid``.
     - ``make repair`` (``reset_cut_*``)
   * - R2
     - END_OF_SCAN packets between one-word sectors of one track, with no
       stall: each scan takes an entry, and the ninth descriptor is lost.
     - high
     - The back-pressure figures hold for END_OF_SCAN and BIST_START
       commands at least two sectors apart (Interface, Back-pressure).
       One sector apart, a stall of 75,000 cycles lost a codeword at
       1.2 GHz in ``make repair-margins``.
     - Interface, Back-pressure; ``make repair`` (``scan_changes``)
   * - R3
     - Tracks of two sectors, each a full codeword 0 and a codeword 1 cut
       after one word: every sector takes two entries, so the queue reaches
       the hold sooner than on one-sector tracks.
     - high
     - The congestion hold starts at 5 entries, one above what traffic
       without a stall leaves, so four changes of track find an entry after
       the hold whatever the sectors before it looked like.
     - ``make repair`` (``tracks_sector_cut``)
   * - R4
     - A register read right after a one-word sector that cut the codeword
       before it: the new codeword's descriptor comes one cycle after the
       read is queued, so the read does not wait for it.
     - high
     - Release 1.6, as R1: the new codeword's descriptor comes in the cycle
       of its first word.
     - ``make repair`` (``read_after_cut_1``, ``read_after_cut_4``)
   * - R5
     - A descriptor lost after a read was queued lowers that read's waiting
       count, so the read can be answered before a skip entry ahead of it.
     - medium
     - Release 1.6: a lost descriptor lowers only the counts of packets that
       were queued after it, as an absorbed codeword does.
     - ``make repair`` (``scan_pairs`` and ``scan_split_tracks`` with
       stalls of 200,000 cycles)
