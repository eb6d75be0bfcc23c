Verification
============

The top-level testbench ``mds_tb`` (``tb/mds_tb.sv``, with the package
``tb/mds_tb_pkg.sv``) drives ``mds_top``, instantiated once as ``dut``, only
through its ports. It was written from the interface document and the
decoding rules, without reference to the RTL. Every run ends with the line
``BENCH PASS`` when all its checks passed, and otherwise with ``BENCH FAIL``
followed by the first failure. A run stops after 12 failures.

Testbench
---------

The bench generates the clocks, applies the resets, plays read-channel words
from a queue at one word per ``rc_clk`` cycle, and takes every record from the
buffer-manager link into a scoreboard. The scoreboard splits the records by
type into the two streams whose mutual order is free, responses on one side
and TRACK, REGION and SKIP records on the other, and compares each stream in
order with its expected records. Every expected record must arrive exactly
once. A record that nothing expects, or one that differs from the next
expected record, is a failure, and so is an expected record still missing at
the end of the run.

Some expected records are optional, where the interface leaves an outcome to
timing, for example a packet that is inside the asynchronous FIFO when a reset
falls. An optional record may be missing, but when it arrives it must arrive
in its place. An expected value can also depend on whether an optional record
arrived, such as the read-back of a register whose write may have been lost.

===========  ======================  ===========================================================
Clock        Period                  Waveform
===========  ======================  ===========================================================
``clk``      ``+period_ns``          first rising edge at half a period, 0.8333 ns by default
``rc_clk``   1.1111 ns               first edge at 0.3791 ns
scan clocks  4 ns                    ``scan_clk<g>`` rises at 10 + g ns, in the shift run only
===========  ======================  ===========================================================

Edges are placed at absolute times, so the rounding to 1 ps does not
accumulate. Since 3 x 1.1111 ns exceeds 4 x 0.8333 ns by 0.1 ps, the phase
between the two functional clocks drifts by one core period in about 28 us,
and a run of 80 us sees every phase. Inputs change on the falling edge of
their clock.

Each functional run starts with both resets low from 0.1 ns for 24 ``clk``
cycles with both clocks running, and releases them just after an ``rc_clk``
edge. The link is judged only from the third ``clk`` edge after ``rst_n``
falls, so a netlist that starts from random register values is not judged
before the reset has acted.

Stimulus and expected results
-----------------------------

Two sources give the stimulus and expected results.

The reference model's cases in ``tests/cases/`` (see the model document)
give a stream of read-channel words and the expected records and responses.
The bench plays a case's stream line by line from the first cycle after
reset and loads its expected files with ``$readmemh``. A missing file, a
first line whose count does not match the data lines, or a line of the wrong
type fails the run. A run that plays several cases applies both resets
between them.

Every case ends with 8,000 idle lines after END_OF_SCAN. An idle stretch of
1,000 lines or more is cut short once every packet sent before it has been
answered and the link has been quiet for 256 cycles, and the lines left out
are counted as sent. The outcome cannot depend on it, because reads and
commands wait for every earlier codeword, and it saves about 4.5 us of
simulation per case. When a packet is still unanswered, for example after a
reset, the stretch is played in full.

Directed sequences are built by the bench from the interface rules alone,
for the outcomes that the model cannot predict because they depend on
timing: back-pressure, resets, response queue overflow and the memory BIST.
Their codewords carry the LLR +15 in every bit. Such a codeword is the
all-zero codeword received without noise, so every iteration has no
unsatisfied check, every codeword falls in histogram bin 0, and every
posterior magnitude stays between 15 and 31. With ``LOW_THRESHOLD`` at 4 no
segment is low, and with ``LOW_THRESHOLD`` at 31 all 256 posteriors of every
segment are low, so every segment is bad. A configuration write between
sectors therefore makes whole sectors bad or good, and the runs, regions,
joins and skip positions follow from the position formula.

Checks in every run
-------------------

==============================================================  =================================================
Check                                                           Interface rule
==============================================================  =================================================
``bm_data`` and ``bm_valid`` hold while ``bm_valid`` is 1 and   Buffer-manager link
``bm_ready`` is 0
``bm_valid`` is 0 from the third ``clk`` edge after ``rst_n``   Resets
falls until ``rst_n`` rises
``bm_valid`` is never unknown after reset, and ``bm_data`` is   Buffer-manager link
never unknown in a transfer
every record has a defined type and arrives once, in order      Order
within its stream
a command response arrives after the TRACK and REGION records   Commands
of the track that it closed
nothing expected is missing at the end                          Order
the watchdog ends a run after 200 us (20 us in the shift run),
extended by each case's stream length and 60 us
==============================================================  =================================================

The unknown-value checks act in the four-state simulator only, since
Verilator has two states.

Runs
----

The runs are selected by plusargs, and Verilator appends ``+period_ns``.
``+case=NAME[,NAME]`` plays other cases in place of a run's own, and
``+cases=FOLDER`` reads them from another folder.

.. list-table::
   :header-rows: 1
   :widths: 13 42 30 15

   * - Run
     - Stimulus
     - Checks
     - Findings
   * - ``test=workload``
     - The ``workload`` case: three sectors of low-SNR codewords back to back
       at full input rate, a track change, END_OF_SCAN and a register dump.
     - Every record and response. No SKIP record may appear at 64 lanes.
       Prints ``FIGURE codeword_cycles`` and ``FIGURE lanes``.
     - R1
   * - ``test=decode``
     - The cases ``decode_offset``, ``decode_saturation`` and
       ``decode_magnitude``: offsets 0 and 3 with an OFFSET write during a
       decode, posteriors of -31 that meet an old message of +1, all-zero
       and largest-magnitude LLRs with -16 on the stream.
     - Unsatisfied counts, histogram bins and runs against the model.
     - R9, R10
   * - ``test=grading``
     - The cases ``grading_runs``, ``grading_tracks`` and
       ``grading_overflow``, with ``bm_ready`` random and 1 in 75% of the
       cycles.
     - Runs across codeword and sector boundaries, thresholds, padding, the
       wrap at wedge 0, joins with the previous track, END_OF_SCAN dropping
       the previous track, run overflow.
     - R2
   * - ``test=config``
     - The ``configuration`` case, then a directed sequence without
       sectors: every register and counter before any header, unmapped,
       read-only and write-only addresses, words that the parser drops, and
       12 reads with ``bm_ready`` at 0.
     - Reset values. Unmapped addresses answer with kind 3 and data 0, a
       write to ID changes nothing, a read of END_OF_SCAN returns 0. A lone
       CFG_DATA, a CFG_WRITE without CFG_DATA, reserved words and LLR words
       outside a sector have no effect. At least 8 of the 12 reads are
       answered, the answered ones come first, and RESPONSE_OVERFLOW counts
       the others.
     - R9, R11
   * - ``test=bist``
     - A sector, END_OF_SCAN and BIST_START at once, then a sector during
       the test, and END_OF_SCAN after its response.
     - BIST_STATUS reads 1 and the fail registers 0. Both codewords sent
       during the test are skipped in one SKIP record, SKIPPED reads 2 and
       DECODED_LOW 2. The histograms read 0 and the registers are kept. The
       skipped track sends a TRACK record with no runs and no previous
       track.
     -
   * - ``test=backpressure``
     - Eight bursts of eight packets with ``bm_ready`` random and 1 in 60% of
       the cycles. Then three one-sector tracks with every segment bad,
       ``bm_ready`` held at 0 from the end of the first for about 22 us, and
       released 6.5 us after the first codeword of the third.
     - Every response once and in order under random ``bm_ready``. With
       ``bm_ready`` held, the first two tracks keep their records, the third
       track skips its first codeword in a SKIP record, and its region is
       joined with the second track's across it. SKIPPED reads 1.
     - R2, R5
   * - ``test=reset_core``
     - The ``reset`` case with ``rst_n`` low over its reset window, and a
       read in the first ``rc_clk`` cycle after release. Then a directed
       sequence in which ``rst_n`` alone falls with four acknowledgements
       waiting on the link and a PAD write in the FIFO. A read is sent during
       the reset, five reads from the first cycle after it, and 200 LLR
       words before any header.
     - The output before the reset is a prefix of the case's output without
       reset, and the output after it matches the model's, with histograms
       at 0. The read during the reset is lost and the reads after it are
       answered, none before the 256-cycle histogram clear has ended. The
       registers read their reset values and the stray LLR words form no
       codeword.
     - R3, R4, R11
   * - ``test=reset_rc``
     - The ``reset`` case with ``rc_rst_n`` low over its reset window, and a
       read in the first cycle after release. Then a directed sequence in
       which ``rc_rst_n`` alone falls with a PAD write in the FIFO, and again
       1,000 words into the second codeword of a sector.
     - The core keeps its registers, counters, histograms and runs. The
       write is either applied and acknowledged or lost without trace, and
       is never repeated. The read during the reset is lost. The partial
       codeword may be reported as skipped, the run ends before it in
       either case, and DECODED_LOW counts only the complete codeword.
     - R3, R11
   * - ``test=shift``
     - ``scan_en`` and ``test_mode`` at 1, both resets inactive, the
       functional clocks stopped, and random ``scan_in`` on the four phases
       for 1,400 shift cycles. This is the shift power workload.
     - No bit of ``scan_out`` is unknown after 1,100 shift cycles, which
       flushes a chain of the planned length. In RTL ``scan_out`` is 0.
     -

Throughput
----------

The decode time is measured at the ports. A register read, and a command such
as END_OF_SCAN, is answered only after every codeword that started before it
has finished its statistics. For every such packet that follows an LLR word,
the bench takes the time from the ``rc_clk`` edge that samples the last LLR
word before it to the ``clk`` edge that transfers its response, divided by the
``clk`` period and rounded up. The largest value over the run is printed as
``FIGURE codeword_cycles``. It includes the crossing of the asynchronous FIFO,
the parser, the copy, the decode, the statistics, the response queue and the
output register, and for END_OF_SCAN also the track's records, so it is an
upper bound of the codeword time that the limit of 4,800 cycles refers to. The
second codeword of a sector starts its copy at its last word, because the
first has finished by then at full input rate, so nothing else waits in the
measured time. ``FIGURE lanes`` gives the lane count, 64.

Running the bench
-----------------

The sign-off command's bench check builds the bench with Verilator
(``--binary --timing``) and runs each plusargs entry from the project's root.
By hand::

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module mds_tb \
     -o bench <design files> tb/mds_tb_pkg.sv tb/mds_tb.sv
   obj_dir/bench +test=workload +period_ns=0.8333

The runs and their plusargs are ``+test=workload``, ``+test=decode``,
``+test=grading``, ``+test=config``, ``+test=bist``, ``+test=backpressure``,
``+test=reset_core``, ``+test=reset_rc`` and ``+test=shift``. They also run
in the four-state simulator, whose command is given in ``tools/``.

Each run is a process of its own in the bench, and the scoreboard, the
stimulus and the case reader are classes. Verilator inlines tasks into the
process that calls them, and the sign-off build cannot compile a process of
more than 200,000 characters of C++.

Checks seen failing
-------------------

Each check was made to fail once, against a behavioural stand-in of the block
and corrupted copies of the case files, outside the repository.

==================================  ================================================  ==================================================
Check                               Bad input                                         First failure printed
==================================  ================================================  ==================================================
record comparison                   one expected TRACK record changed to a REGION     mismatch: got TRACK, expected REGION
response comparison                 one expected read datum changed                   mismatch: got RESPONSE, expected RESPONSE
missing record                      one expected REGION record added                  timed out waiting for the records of the case
unexpected record                   one expected TRACK record removed                 unexpected TRACK, nothing expected
missing case file                   ``responses.hex`` deleted                         case file is missing
count line                          count of ``stream.hex`` made wrong                the count does not match its data lines
stream line format                  a line with a bit above ``rc_valid``              line is not {3'b0, valid, word}
prefix before a core reset          a response added ahead of the expected ones       follows a missing response
reset window                        ``reset_first`` removed from ``meta.txt``         no usable reset window
decode time                         reads and commands removed from the stream        no decode time was measured
unknown run                         ``+test=nonsense``                                unknown test
``bm_valid`` in reset (R4)          the block's reset reaches ``bm_valid`` late       bm_valid is 1 at the clk edge 3 after rst_n fell
hold while not ready (R2)           ``bm_data`` changes while held                    bm_data changed while bm_ready was 0
no SKIP at 64 lanes (R1)            every second codeword skipped                     SKIP at 64 lanes and full input rate
records ahead of a command          END_OF_SCAN answered before its records           arrived ahead of the track's records
watchdog                            the BIST never completes                          watchdog, test still running
histogram clear holds reads (R11)   reads answered during the clear                   a read was answered inside the histogram clear
response queue depth                the queue holds 3 packets                         only 6 of 12 reads were answered
first cycle after a reset (R3)      words lost for 4 cycles after release             missing read in the first rc_clk cycle
unknown ``bm_valid``                ``bm_valid`` unknown after reset                  bm_valid is unknown after reset
unknown ``scan_out``                ``scan_out`` unknown                              scan_out is unknown after 1100 shift cycles
==================================  ================================================  ==================================================

Results
-------

The sign-off command's bench check was run on the RTL with all nine runs. It
runs them side by side, at 7 to 8 us of simulated time per second.

=====================  ==============  ========  ==============================================
Run                    Simulated (us)  CPU (s)   Result
=====================  ==============  ========  ==============================================
``test=workload``      36              4.6       pass, ``codeword_cycles`` 4,737
``test=decode``        67              9.6       pass
``test=grading``       118             16.0      pass
``test=config``        27              3.6       pass
``test=bist``          21              3.2       pass
``test=backpressure``  36              4.7       pass
``test=reset_core``    33              4.0       pass
``test=reset_rc``      46              6.4       pass
``test=shift``         6               0.1       pass
total                  390             52.3
=====================  ==============  ========  ==============================================

Run one or two at a time on the same machine, the nine runs took 34.4 s in
all in the last measurement, and between 33.6 and 39.6 s in earlier ones,
depending on the load from other jobs. The total is over the
40 s aimed at for the sign-off command, because the model's nine case streams
make about 330 of the 390 us simulated.

Both reset runs send their first read in the first cycle that the interface
allows after release, which follows the third rising edge of ``rc_clk``. A
read in each of the first six cycles after release showed that the block takes
words from the third cycle on, after either reset.

The four-state simulator gave the same verdicts on ``test=workload``,
``test=config``, ``test=bist``, ``test=backpressure``, ``test=reset_core``,
``test=reset_rc`` and ``test=shift``, with no unknown value on ``bm_valid``,
``bm_data`` or ``scan_out``. It exited with status 1 in the functional runs
because assertions of the RTL fail at the first two ``clk`` edges, before the
reset has reached their registers. ``test=decode`` and ``test=grading`` were
not run in it.

Limits
------

The model predicts no timing, so the directed sequences carry their own
expected records, built from the interface rules with strong LLRs. They
exercise the control paths but not the decoder's arithmetic, which only the
model's cases check.

The skip counts in ``test=backpressure`` and ``test=bist`` rest on timing
margins. A codeword finishes its statistics about 4 us after its last word.
The bench releases ``bm_ready`` 6.5 us after the last word of the codeword
that must be skipped, so about 2.5 us after it has been decided, and assumes
that the merger sends the two held tracks within the 2.5 us left before the
next codeword is decided. It assumes that a codeword is skipped when its runs
would be stored, after its statistics, and that a March C- test over 256
words takes at least the 2,560 cycles that keep the second codeword sent
during the test skipped.

The interface does not state whether a codeword skipped for want of a run
memory counts in DECODED_LOW and in its histogram bin, so the bench reads
neither after such a skip. It also leaves open whether a partial codeword
dropped by a read-channel reset is reported as skipped, and the bench accepts
both. It does not state how long ``bm_ready`` may stay low without a skip.

The bench prints the lane count as the constant 64, since no port tells it.
The shift run checks only that ``scan_out`` is known, because the RTL ties it
to 0. The chain contents are checked by the shift simulation of the stitched
netlist. The phase between ``clk`` and ``rc_clk`` drifts slowly, so a short
run sees only part of it.

LANE_PARITY and the skip pattern at 32 lanes are not tested, because the
design has 64 lanes.
