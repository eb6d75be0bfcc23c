Verification
============

The top-level testbench ``mds_tb`` (``tb/mds_tb.sv``, with the package
``tb/mds_tb_pkg.sv``) drives ``mds_top``, instantiated once as ``dut``, only
through its ports, except that ``test=saturation`` writes one word of a
histogram macro. It was written from the interface document and the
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
so a run longer than that sees every phase. Inputs change on the falling edge of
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
Their codewords carry the LLR +15 in every bit, except where a run places bit
errors as described below. Such a codeword is the all-zero codeword received
without noise, so every iteration has no unsatisfied check, every codeword
falls in histogram bin 0, and every posterior magnitude stays between 15 and
31. With ``LOW_THRESHOLD`` at 4 no
segment is low, and with ``LOW_THRESHOLD`` at 31 all 256 posteriors of every
segment are low, so every segment is bad. A configuration write between
sectors therefore makes whole sectors bad or good, and the runs, regions,
joins and skip positions follow from the position formula.

At OFFSET 15 every check message is 0, so the posteriors keep their channel
values and every iteration counts the unsatisfied checks of the received
hard decisions. A bit received as -15 in the all-zero codeword fails its 3
checks, one in each layer of its block column. Two bits of one block column
never share a check, because a circulant meets each check row once, so k such
bits give exactly 3k unsatisfied checks. With every bit at -15 each
check sees 27 ones and all 2,048 checks fail. These give chosen histogram
bins without the model.

Checks in every run
-------------------

==============================================================  =================================================
Check                                                           Interface rule
==============================================================  =================================================
``bm_data`` and ``bm_valid`` hold while ``bm_valid`` is 1 and   Buffer-manager link
``bm_ready`` is 0
``bm_valid`` is 0 from the third ``clk`` edge after ``rst_n``   Resets
falls until ``rst_n`` rises
``bm_valid`` and ``bm_data`` keep their value from 1 ps after   Resets
a rising ``clk`` edge to the falling edge and on to the next
rising edge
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
``+cases=FOLDER`` reads them from another folder. ``+test=decode
+case=decode`` plays the decode case without a reset.

.. list-table::
   :header-rows: 1
   :widths: 13 42 30 15

   * - Run
     - Stimulus
     - Checks
     - Findings
   * - ``test=workload``
     - The ``workload`` case: two sectors of low-SNR codewords back to back
       at full input rate with a track change between them, END_OF_SCAN and
       a register dump.
     - Every record and response, the histograms of both wedges included.
       No SKIP record may appear at 64 lanes. Prints
       ``FIGURE codeword_cycles`` and ``FIGURE lanes``.
     - R1, R9
   * - ``test=decode``
     - The ``decode`` case with ``rc_rst_n`` low over its reset window: the
       register map and write masks before any header, a sector at OFFSET 0
       (all-zero LLRs, then a codeword whose posteriors of -31 meet an old
       message of +1), an OFFSET 3 write, unsatisfied-count reads and
       END_OF_SCAN while it decodes, the reset, a read in the first cycle
       after it, and the same sector again at OFFSET 3 (a valid codeword at -1
       and 1, then random signs at the largest magnitudes with -16 on the
       stream) with a RUN_THRESHOLD read and write and histogram reads during
       its decode.
     - Every record and response against the model. The write sent inside
       the window is lost, and the core keeps its registers, counters,
       histograms and runs. The second track overlaps the first and is not
       joined with it.
     - R3, R9, R10
   * - ``test=grading``
     - The ``grading`` case, with ``bm_ready`` random and 1 in 75% of the
       cycles: a one-sector track at PAD 3 ended by the next cylinder's
       header, then a four-sector track over wedges 510, 511, 0 and 1 at
       PAD 0 with a run in every other segment.
     - Runs across codeword and sector boundaries, thresholds, padding, the
       clip at position 0, the wrap at wedge 0, joins with the previous
       track, a run closed by the next track's header at its own track's
       PAD, run overflow.
     - R2
   * - ``test=config``
     - The ``decode`` case with ``rst_n`` low over its reset window and a
       read in the first ``rc_clk`` cycle after release. Then a directed
       sequence without sectors: every register and counter before any
       header, unmapped, read-only and write-only addresses, words that the
       parser drops, and 12 reads with ``bm_ready`` at 0.
     - The output before the reset is a prefix of the case's output without
       reset, and the output after it matches the model's: settings at
       their reset values, histograms at 0, and a RUN_THRESHOLD read, write
       and histogram reads with HISTOGRAM_CLEAR during the next decode.
       Unmapped addresses answer with kind 3 and data 0, a write to ID
       changes nothing, a read of END_OF_SCAN returns 0. A lone CFG_DATA, a
       CFG_WRITE without CFG_DATA, reserved words and LLR words outside a
       sector have no effect. At least 8 of the 12 reads are answered, the
       answered ones come first, and RESPONSE_OVERFLOW counts the others.
     - R3, R9, R11
   * - ``test=bist``
     - At OFFSET 15, a sector whose second codeword has five bit errors,
       BIST_START right behind its last word, while that codeword is copied
       and decoded, and at once a sector that starts after the command.
       END_OF_SCAN after the response.
     - The command closes the open track, whose TRACK and REGION records
       arrive ahead of its response. UNSATISFIED_1 reads 15, the count of
       the codeword decoded ahead of the test. BIST_STATUS reads 1 and the
       fail registers 0. Both codewords of the later sector are skipped in
       one SKIP record, SKIPPED reads 2 and DECODED_LOW 2. Histogram bins 0
       and 2 read 0 and the registers are kept. The skipped track sends a
       TRACK record with no runs and no previous track.
     -
   * - ``test=bist_fault``
     - ``+macro_fault`` names three macros, each with bit 0 of word 1 stuck
       at 1, and BIST_START on an idle block.
     - BIST_STATUS reads 3, BIST_FAIL_LOW 0 and BIST_FAIL_HIGH exactly the
       bits of the named macros (0x0224).
     - mutants 12 and 15
   * - ``test=backpressure``
     - Eight bursts of eight packets with ``bm_ready`` random and 1 in 60% of
       the cycles. Then five one-sector tracks at OFFSET 15 with every
       segment bad, in sectors 1, 4, 0, 0 and 0 of one wedge. The first
       three follow each other on a ready link, with a HISTOGRAM_CLEAR read
       of bin 1 right behind the first. ``bm_ready`` is held at 0 from the
       end of the third for about 22 us, across two track changes, and
       released 6.5 us after the first codeword of the fifth. The ten
       codewords carry 0, 1, 1, 2, 8, 30, 0, 2, 0 and 18,432 bit errors.
     - Every response once and in order under random ``bm_ready``. No SKIP
       record while the link is ready, and the third track's region is not
       joined, although its padded run overlaps the first track's. The
       clear returns 1. With ``bm_ready`` held, the third and fourth tracks
       keep their records, the fifth skips its first codeword in a SKIP
       record, and its region is joined with the fourth track's across it.
       The last track's records arrive only after END_OF_SCAN is sent.
       SKIPPED reads 1, DECODED_LOW 10 and UNSATISFIED_1 2,048, and bins 0
       to 7 of the wedge hold 3, 1, 2, 1, 1, 0, 0 and 1, so the cleared
       value and the later read of bin 1 add up to its two codewords.
     - R2, R5
   * - ``test=reset_core``
     - ``rst_n`` alone falls 0.1 ns after a rising ``clk`` edge with four
       acknowledgements waiting on the link and a PAD write in the FIFO. A
       read is sent during the reset, five reads from the first cycle after
       it, and 200 LLR words before any header. Then ``rst_n`` falls three
       more times, 0.3, 0.5 and 0.7 ns after a rising edge, while
       ``bm_ready`` is 1 and six acknowledgements leave the link, and a PAD
       write and its read-back follow each release before any header.
     - The read during the reset is lost and the reads after it are
       answered, none before the 256-cycle histogram clear has ended. The
       registers read their reset values, a histogram bin reads 0, and the
       stray LLR words form no codeword. ``bm_valid`` is 1 when ``rst_n``
       falls, and the write after each release is applied.
     - R3, R4, R11
   * - ``test=reset_rc``
     - ``rc_rst_n`` alone falls with a PAD write in the FIFO, and again 1,000
       words into the second codeword of a sector. A RUN_THRESHOLD write and
       its read-back follow the second reset, before any header, and
       END_OF_SCAN ends the scan of one track.
     - The core keeps its registers. The write is either applied and
       acknowledged or lost without trace, and is never repeated. The read
       during the reset is lost. The write after the second reset is
       applied. The partial codeword may be reported as skipped, the run
       ends before it in either case, and DECODED_LOW and the histogram
       count only the complete codeword. The track's records arrive only
       after END_OF_SCAN is sent.
     - R3, R11
   * - ``test=shift``
     - ``scan_en`` and ``test_mode`` at 1, both resets inactive, the
       functional clocks stopped, and random ``scan_in`` on the four phases
       for 1,400 shift cycles. This is the shift power workload.
     - No bit of ``scan_out`` is unknown after 1,100 shift cycles, which
       flushes a chain of the planned length. In RTL ``scan_out`` is 0.
     -
   * - ``test=saturation``
     - After the histogram clear, bin 0 of wedge 300 is preloaded with 65,534
       and bin 1 with 0xA5C3 by writing the histogram macro directly. Two
       sectors of that wedge follow (four codewords without errors, all in
       bin 0), then HISTOGRAM_CLEAR of bin 0 and END_OF_SCAN.
     - Bin 0 reads 65,534 before the codewords and 65,535 after them. The
       clear returns 65,535 and the next read 0. Bin 1 keeps 0xA5C3
       throughout, and DECODED_LOW reads 4.
     - case 5 of the second review

The histogram part of R9, a codeword's update going to the next sector's
wedge, shows in ``test=workload``, whose two sectors lie in wedges 5 and 6
and whose register dump reads bins of both. Each reset is applied alone in
mid-traffic, while a decode runs and packets wait for it, by the two runs
that play the ``decode`` case, and in mid-codeword by ``test=reset_rc``.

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
``+test=grading``, ``+test=config``, ``+test=bist``, ``+test=bist_fault``
with its fault plusargs, ``+test=backpressure``, ``+test=reset_core``,
``+test=reset_rc`` and ``+test=shift``. They also run
in the four-state simulator, whose command is given in ``tools/``.

Each run is a process of its own in the bench, and the scoreboard, the
stimulus and the case reader are classes. Verilator inlines tasks into the
process that calls them, and the sign-off build cannot compile a process of
more than 200,000 characters of C++.

Checks seen failing
-------------------

Each check was made to fail once. The checks of the case files were run on
the RTL with corrupted copies of the current cases. The behavioural checks
were run against a behavioural stand-in of the block with deliberate faults,
in the earlier arrangement of runs, and the check code has not changed since.
All of it was done outside the repository, except the bin saturation row,
which ``make saturation-bad`` repeats in CI.

==================================  ================================================  ==================================================
Check                               Bad input                                         First failure printed
==================================  ================================================  ==================================================
record comparison                   ``workload``: a TRACK record changed to a REGION  mismatch: got TRACK, expected REGION
response comparison                 ``workload``: one read datum changed              mismatch: got RESPONSE, expected RESPONSE
missing record                      ``grading``: one REGION record added              timed out waiting for the records of the case
unexpected record                   ``grading``: the last REGION record removed       unexpected REGION, nothing expected
missing case file                   ``decode``: ``rc_reset_responses.hex`` deleted    case file is missing
count line                          ``workload``: count of ``stream.hex`` made wrong  the count does not match its data lines
stream line format                  a line with a bit above ``rc_valid``              line is not {3'b0, valid, word}
prefix before a core reset          ``decode``: a response added ahead, in            follows a missing response
                                    ``test=config``
reset window                        ``decode``: ``reset_first`` removed               no usable reset window
decode time                         ``workload``: reads and commands removed          no decode time was measured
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
bin saturation                      a wrapping bin update (``make saturation-bad``)   mismatch: got RESPONSE ... data 0002, expected
                                                                                      ... data ffff
==================================  ================================================  ==================================================

The checks that cover the further cases of the design review were made to
fail on copies of the RTL, each with one planted fault, built and run
outside the source tree with the bench as it stands.

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 34

   * - Check
     - Planted fault
     - Run
     - First failure printed
   * - SKIP while both run memories are held
     - a track claims a run memory whether or not the merger holds both
     - ``test=backpressure``
     - missing SKIP ... ahead of TRACK cylinder 24
   * - no SKIP on a ready link
     - a track claims a run memory only when the merger holds neither
     - ``test=backpressure``
     - SKIP cylinder 21 head 0 first 7488 count 2 at 64 lanes and full
       input rate
   * - link moves only with a rising edge
     - ``bm_valid`` gated by ``rst_n`` itself, not by its synchronized copy
     - ``test=reset_core``
     - bm_valid and bm_data changed after a rising clk edge
   * - BIST_START closes the open track
     - BIST_START starts the test without closing the track
     - ``test=bist``
     - RESPONSE ... [BIST_START] arrived ahead of TRACK cylinder 33333
   * - last track only through END_OF_SCAN
     - END_OF_SCAN does not close the open track
     - ``test=reset_rc``, ``test=backpressure``
     - RESPONSE ... [END_OF_SCAN after the partial sector] arrived ahead of
       TRACK cylinder 1b00f
   * - HISTOGRAM_CLEAR in codeword order
     - the clear does not wait for earlier codewords
     - ``test=backpressure``
     - mismatch ... address 2031 data 0000, expected ... data 0001
   * - no update lost to a clear
     - the clear writes zeros to all eight bins of the wedge
     - ``test=backpressure``
     - mismatch ... address 1030 data 0002, expected ... data 0003
   * - configuration before any header
     - the parser drops packets until a HEADER_A after a reset
     - ``test=reset_core``, ``test=reset_rc``
     - timed out after 5.0 us waiting for the write before the core reset

The parser fault already fails at the first packet after the reset at the
start of the run, ahead of the checks after the later resets.

The case generator's own checks were made to fail on faults of the model:
the grading case's expected records with a run closed by a new track taking
that track's PAD, the check that the rescanned track of the decode case is
not joined with END_OF_SCAN keeping the previous track, the tag check on a
stream of 70 packets, and the sensitivity check on the decode case with a
fault (``no_rotation``) that does not concern it.

Results
-------

The sign-off command's bench check was run on the RTL with all nine runs,
``signoff run signoff/mds.toml --only lock,design,bench -j 4``, once before
and once after the runs were rearranged, with the load of other jobs on the
machine. The command runs them side by side and adds up their times, and it
aims at 40 s in all.

=====================  ===============  ==========  ===============  ==========
Run                    Before (us)      Before (s)  After (us)       After (s)
=====================  ===============  ==========  ===============  ==========
``test=workload``      36               4.1         26               3.4
``test=decode``        67               7.2         27               4.2
``test=grading``       118              15.8        57               7.5
``test=config``        27               3.0         28               3.4
``test=bist``          21               2.1         21               1.9
``test=backpressure``  36               4.1         36               4.3
``test=reset_core``    28               2.6         2                0.2
``test=reset_rc``      36               4.1         10               1.2
``test=shift``         6                0.1         6                0.1
total                  375              43.1        213              26.3
=====================  ===============  ==========  ===============  ==========

Both runs passed 17 of 17 items, and the workload run printed
``codeword_cycles`` 4,737 in both. The speed was 8.7 us of simulated time per
second before and 8.1 after, so the gain comes from the 162 us less simulated
time: 59 whole codewords became 33, and ten plays of a case, each ending with
a decode and the records of its last track, became four. The stream of a codeword takes 5.1 us at full rate
whatever the run, so the time now goes mostly to codewords that a check needs.

The checks for the further cases of the design review lengthened
``test=backpressure`` by two tracks and ``test=reset_core`` by three resets.
The same bench check was run before and after that change. Both passed 17 of
17 items with ``codeword_cycles`` 4,737.

=====================  ===========  ==========  ==========  ==========
Run                    Before (us)  Before (s)  After (us)  After (s)
=====================  ===========  ==========  ==========  ==========
``test=workload``      26           4.4         26          4.2
``test=decode``        27           3.6         27          4.8
``test=grading``       57           9.0         57          10.7
``test=config``        28           4.0         28          4.6
``test=bist``          21           2.8         21          3.1
``test=backpressure``  36           4.3         57          10.6
``test=reset_core``    2            0.2         4           0.7
``test=reset_rc``      10           1.4         10          1.3
``test=shift``         6            0.1         6           0.1
total                  213          29.8        236         39.9
=====================  ===========  ==========  ==========  ==========

The machine was busier for the second run, whose unchanged runs took 16%
longer, so the 236 us would take about 34 s at the speed of the first. The
total stays close to the aim of 40 s under load. The bench check inside the
mutant run below took 39.9 s as well.

After every reset the runs send their first read in the first cycle that the
interface allows after release, which follows the third rising edge of
``rc_clk``. A
read in each of the first six cycles after release showed that the block takes
words from the third cycle on, after either reset.

The four-state simulator gave the same verdicts on all nine runs after the
change, exit status 0 and ``codeword_cycles`` 4,737, with no unknown value on
``bm_valid``, ``bm_data`` or ``scan_out``.

The sign-off command's coverage check, run before and after the change, gave 98.2% of lines (1,686 of 1,717) and 96.4% of branches (727 of 754)
before, and 98.7% (1,694) and 97.0% (731) after. Every branch reached before
is reached after. The bins 1 to 4 and 7 of the histogram update are new, from
the bit errors of ``test=backpressure``.

Mutants
-------

The sign-off command's mutant check draws 30 mutants over all modules and 20
in control logic. Six survived the first runs, when 26 of 30 and 18 of 20
were caught, and the checks for the further cases of the design review
caught mutant 9. ``signoff run signoff/mds.toml --only
lock,design,bench,mutants`` then caught 27 of 30 and 18 of 20. Mutants 12 and
15 survived only because the bench could not make a macro fail, so the SRAM
models got an optional fault and the bench the run ``test=bist_fault``. The
same command then caught 29 of 30 (97%, at least 85% required) and 18 of 20
in control logic (90%, at least 70%).

The SRAM models in ``macros/`` can hold one data bit stuck in the instances
that ``+macro_fault`` names, a comma-separated list matched against any part
of the instance path, so that it also finds the single escaped name of a
macro in a flat netlist. The word, bit and value are set by
``+macro_fault_word``, ``+macro_fault_bit`` and ``+macro_fault_value``
(defaults 0, 0 and 1), and the fault acts on reads. Without ``+macro_fault``
the models behave as before. ``test=bist_fault`` runs the memory BIST with a
bit of word 1 stuck at 1 in ``u_dec.u_esign.u_mem6``, ``u_dec.u_v2c.u_mem2``
and ``u_merge.u_runmem0``, and expects BIST_STATUS 3, BIST_FAIL_LOW 0 and
BIST_FAIL_HIGH 0x0224 (macros 18, 21 and 25). Named macros that are not
faulty (``+macro_fault_word=100``) make it fail with BIST_STATUS 1.

=======  ===============================================  ==================================================  ====================
Mutant   Change                                           Effect at the ports                                 Caught by
=======  ===============================================  ==================================================  ====================
9        ``u_runs.track_pad[0]`` held at 0 when a track   a run closed by the next track's header loses one   ``test=grading``
         ends                                             segment of padding on each side when PAD is odd
12       next value of ``bist_fail`` inverted in          BIST_FAIL_HIGH bit 5 clear for a faulty macro       ``test=bist_fault``
         ``u_dec.u_v2c.u_mem2``
15       ``we_q`` inverted in ``u_dec.u_esign.u_mem6``    BIST_FAIL_HIGH bit 2 clear for a faulty macro       ``test=bist_fault``
22       ``data_q`` inverted in ``u_merge.u_runmem0``     none
92       ``u_llr`` queue 0 drops its output word          none, the case cannot arise
         whenever it has one
97       bit 0 of ``drain_count`` inverted while the      the BIST_START response one cycle earlier
         BIST runs
=======  ===============================================  ==================================================  ====================

Mutant 9 is caught by the grading case, whose first track ends with a run
open and PAD 3, and the run fails with ``mismatch: got REGION 138..145 joined
0 overflow 0, expected REGION 137..146``. Mutant 12 turns the failure flag
over in every cycle after its clear, and a failing compare sets it to 0
instead of 1. The flag therefore ends at the value of a working macro unless
the last failing compare falls on a cycle of the other parity. With word 1
stuck at 1 the last failing compare is the read of word 1 in the final
element, and the flag ends at 0. A bit stuck at 0, or word 0 stuck at 1,
leaves the mutant unseen, so the catch rests on the choice of fault. Mutant 15
makes the register file write where the test reads, so it never compares and
reports no failure for the faulty macro. The other three pass every run, for
these reasons.

* 22: the run memory is written and checked with the inverted pattern. March
  C- writes and reads both values at every word, so a stuck bit is found with
  either pattern and bit 25 is set in both cases. Only the contents left
  behind differ (ones instead of zeros), and the merger reads only the words
  that the current and the previous track have written.
* 92: the word is lost only when queue 0 holds a word in both places while
  another queue is empty, so another macro must be two reads behind macro 0.
  An input write costs one macro one read, input writes go to the macros in
  turn from macro 0 at every codeword, and a link reset only ends that
  sequence, so no macro falls two reads behind macro 0. A cycle model of the
  three queues confirmed it for 70,000 random write timings in that order,
  and showed the loss for random write orders, which the packer cannot
  produce.
* 97: the test drains for five cycles instead of six. The last compare
  reaches the failure flags four cycles after the last read is issued, before
  the result is taken in either case, so only the response moves by one
  cycle, and the interface does not fix the length of the test.

Release 1.1
-----------

Release 1.1 changes the run detector so that a track stores at most one
revolution (ECO document). Its testbench is that of release 1.0 with the test
patch ``eco/tb.patch``, which ``make eco-src`` applies together with the RTL
patch to a copy of the sources in ``build/eco/src``. The sign-off
configuration ``signoff/mds_eco.toml`` reads that copy. The patch adds a check
to the scoreboard, a reset suffix to the case list and two runs. Everything
else in the sections above holds for the patched bench.

Region order
~~~~~~~~~~~~

The scoreboard checks every TRACK, REGION and SKIP record that it takes from
the link against the rule of the interface document that the REGION records
of a track follow its TRACK record in ascending start position. A REGION
record whose start is not above that of the REGION record before it, with no
TRACK record between them, fails the run with ``REGION start S does not
ascend after start P in its track``. The check reads the records that arrive,
not the expected ones, so it acts in every run, the workload, grading and
directed runs included.

Cases with a reset
~~~~~~~~~~~~~~~~~~

A name in ``+case=`` may end in ``:rst_n`` or ``:rc_rst_n``. The case is then
played as ``test=config`` and ``test=decode`` play the decode case. The reset
is held low over the window that the case's ``meta.txt`` gives, a register
read goes in the first ``rc_clk`` cycle after it, and the case's
``core_reset_`` or ``rc_reset_`` files give the expected output. Before a core
reset, the output of the case without reset is accepted as a prefix. Any other
suffix fails the run, and so does a case without a reset window.

Runs
~~~~

The revolution cases of the model document are played in two runs of
``test=revolutions``, with both resets between two cases. The bench knows no
test of that name, so it plays the list of ``+case`` as it does for any
unknown name. The cases are split so that the two runs take about the same
time.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - Run
     - Cases
     - Checks
   * - ``test=revolutions``, first list
     - ``rev_one_revolution``, ``rev_one_and_half``, ``rev_two_and_half``,
       ``rev_gap``, ``rev_step_back``
     - Every record and response against the model. Tracks of exactly one
       revolution keep the records of release 1.0. A codeword that comes
       round to the first stored one, repeats a stored one or steps back at
       or after it is discarded, with no SKIP record and no count in
       SKIPPED. A step back below the first stored codeword is stored once.
       After a gap past the first codeword, the part of the revolution not
       yet stored is still stored. Codeword indexes above 65,535.
   * - ``test=revolutions``, second list
     - ``rev_header_change``, ``rev_skipped_end``, ``rev_run_overflow``,
       ``rev_end_of_scan``, and ``rev_core_reset`` with ``rst_n`` over its
       window
     - The special cases of the ECO document: a head change where the
       revolution would end, skips pending ahead of a discarded codeword, a
       full run memory, END_OF_SCAN right after a discarded wedge, and a core
       reset in the middle of a track, after which the first codeword opens
       a track of its own. The read in the first cycle after the reset is
       answered.

The model document describes each case. Every case but
``rev_one_revolution`` gives other records under the rule of release 1.0.

By hand, with the bench built on the patched copy::

   make eco-src
   signoff run signoff/mds_eco.toml -j 8 --only design,bench

Results
~~~~~~~

Before the test patch, ``signoff run signoff/mds_eco.toml --only
design,bench`` passed the ten runs of release 1.0 on the patched RTL (18 of 18
bench items, 34 s). With the test patch the same command passed 14 of 14
design items and 20 of 20 bench items, all twelve runs with ``BENCH PASS`` and
``codeword_cycles`` 4,737, in 75 s. The command adds up the run times and
noted 111 s in all. An earlier run of the same bench, before one case was
made longer and on a quieter machine, noted 87 s.

=========================================  ===========  ==========
Run                                        Simulated    Time (s)
=========================================  ===========  ==========
``test=workload``                          26 us        5.2
``test=decode``                            27 us        4.6
``test=grading``                           57 us        7.8
``test=config``                            28 us        4.0
``test=bist``                              21 us        3.8
``test=bist_fault``                        3 us         0.4
``test=backpressure``                      57 us        10.2
``test=reset_core``                        4 us         0.5
``test=reset_rc``                          10 us        1.8
``test=shift``                             6 us         0.1
``test=revolutions``, first list           272 us       36.7
``test=revolutions``, second list          258 us       36.2
=========================================  ===========  ==========

The four-state simulator gave ``BENCH PASS`` in all twelve runs on the patched
copy, with ``codeword_cycles`` 4,737. The patched bench also passes the ten
runs of release 1.0 on the RTL of release 1.0, so the new check accepts that
release's output on its own runs. ``rev_core_reset`` without a reset and with
``rc_rst_n`` over its window passes as well.

Checks seen failing
~~~~~~~~~~~~~~~~~~~

The patched bench was run with each revolution case alone on the RTL of
release 1.0. Every case but ``rev_one_revolution``, which passed as intended,
failed first on a TRACK record with more runs than expected, and each of them
also printed the region order failure among its first twelve failures.

======================================  ====================================  ======================================
Case                                    First failure                         Region order failure
======================================  ====================================  ======================================
``rev_one_and_half``                    TRACK runs 7, expected 5              start 153 after start 273
``rev_two_and_half``                    TRACK runs 10, expected 4             start 143 after start 4,718,651
``rev_gap``                             TRACK runs 11, expected 7             start 0 after start 337
``rev_step_back``                       TRACK runs 10, expected 7             start 173 after start 585
``rev_header_change``                   TRACK runs 4, expected 2              start 183 after start 263
``rev_skipped_end``                     TRACK runs 5, expected 3              start 163 after start 193
``rev_run_overflow``                    TRACK runs 5, expected 3 (second      start 154 after start 244
                                        cylinder)
``rev_end_of_scan``                     TRACK runs 4, expected 2              start 148 after start 286
``rev_core_reset`` with ``rst_n``       TRACK runs 5, expected 3              start 49 after start 139
======================================  ====================================  ======================================

Because the record comparison fails first in those runs, the region order
check was also run where only it can fail. A copy of the patched RTL in which
the wrap point is never recorded plays the grading case, whose second track
wraps at wedge 0. With the error limit of a copy of the bench raised from 12
to 1,000, the run printed ``REGION start 2 does not ascend after start 73726
in its track`` after 142 record mismatches. ``+case=rev_gap:rst`` failed with
``case rev_gap names an unknown reset 'rst'``, and ``+case=rev_gap:rst_n``
with ``no usable reset window``. All of this was run outside the repository.

Coverage
~~~~~~~~

``signoff run signoff/mds_eco.toml -j 6 --only coverage,mutants`` on the
patched copy as committed, with the two comparisons of the run detector
registered, gave the figures below, against run 017 of release 1.0. The same
copy passed the design and bench checks again, with all twelve runs.

==========  ===========================  ===========================
Figure      Release 1.0 (run 017)        Release 1.1
==========  ===========================  ===========================
lines       99.01% (1,700 of 1,717)      99.31% (1,716 of 1,728)
branches    97.35% (734 of 754)          97.64% (745 of 763)
==========  ===========================  ===========================

Every line and branch that the RTL patch adds is reached. The branches of the
run detector that stay unreached are those of release 1.0, where a SKIP or
TRACK event meets a busy merger and where a skip count reaches 4,095. The
revolution cases reach two branches of the LLR buffer that release 1.0 did
not, where a codeword cut short by a header meets the descriptor of the next.

Mutants
~~~~~~~

The same command caught 29 of 30 mutants (97%, at least 85% required, one set
aside and drawn again) and 18 of 20 in control logic (90%, at least 70%), in
568 s. The draw of 30 is that of release 1.0. The draw of 20 holds one mutant
of the patch, number 104 (``track_has_memory`` stuck at 1 as the condition of
the load of the first stored codeword), which the second list of
``test=revolutions`` catches. Release 1.0's mutants 104 to 108 are now 105 to
109, and its mutant 109 left the draw. The survivors are 22, 92 and 97, for the
reasons given above, since none of them lies in the patch.

Because the draw reaches the patch only once, eleven faults were planted by
hand in a copy of the patched run detector and the two runs of
``test=revolutions`` were played on each. Every fault failed at least one of
them.

===================================================================  ===========  ===========
Planted fault                                                        First list   Second list
===================================================================  ===========  ===========
a codeword equal to the last stored one counts as ahead              fails        fails
a codeword equal to the first stored one counts as before it         fails        fails
the passage of position 0 is ignored when a codeword is judged       fails        fails
no codeword is stored after the track has passed position 0          fails        fails
the track never passes position 0                                    fails        fails
the first stored codeword is not recorded                            fails        fails
no codeword is discarded                                             fails        fails
the figures are loaded from discarded codewords as well              fails        passes
the last stored codeword is recorded only for the first              fails        fails
a discarded codeword behind a pending SKIP record is stored          passes       fails
the first codeword of a track is judged against stale figures        fails        fails
===================================================================  ===========  ===========

Limits
~~~~~~

The runs take 87 to 111 s in all, against the aim of 40 s that the sign-off
command states, because each revolution case plays 8 to 14 whole codewords.
The two runs of ``test=revolutions`` take 29 to 37 s each. The bench now has
twelve runs, the largest number that the command takes, so a later case must
join a list that a run already plays.

The sign-off runs play ``rev_core_reset`` only with the core reset. The region
order check compares starts only, and the model checks at generation that the
regions of a track do not overlap. As in release 1.0, nothing is run at 32
lanes.

On the ECO's netlist
~~~~~~~~~~~~~~~~~~~~

The layout of release 1.1 is an ECO on release 1.0's routed database (ECO
document), so its netlist is checked against the patched RTL and not only
against the netlist that its cones came from. In run 021 the sign-off
command's ``equiv`` check compared it with the resynthesized patched RTL and
its ``rtl`` check with the patched RTL itself, and both passed. Its gate-level
simulation played all twelve bench runs on the ECO's netlist (``gatesim``, 24
of 24 items). ``make equiv`` on the ECO's build proved the netlist equal to the
patched RTL in both of its jobs, and ``make equiv-bad`` saw the inverted
output. The shift simulation passed all 24 chains of the ECO's netlist with the
chain description traced from its layout.

Shift simulation
----------------

The shift simulation runs the final netlist with the kit's cell models, with
their timing blocks off, and the SRAM models of ``macros/``. The kit models
only the regular threshold flavour, so the low and super-low cells take
run-time copies of the same models under their own names. Every register
starts unknown. The testbench ``scan_tb`` (``tb/scan/scan_tb.sv``) holds the
shift mode: ``scan_en``, ``test_mode``, ``rst_n`` and ``rc_rst_n`` at 1, and
``clk``, ``rc_clk``, ``rc_valid``, ``rc_data`` and ``bm_ready`` at 0. The
shift clocks have a period of 4 ns, and ``scan_clk<g>`` rises at 8 + g ns.

The bench takes each chain's length L and parity from the scan chain
description that is traced from the same database. Each group drives a random
bit on its six ``scan_in`` bits 1.5 ns before every rising edge of its clock
and samples ``scan_out`` at the same time. The sample before edge n must equal
the bit driven before edge n - L, complemented where the parity is inverted.
The first L samples come from the unknown start and are not compared. Every
later sample is compared, and an unknown value counts as a mismatch. A run
shifts three times the longest chain plus two cycles, so each chain compares
at least 2L + 1 bits.

==============  ===============================================================
Item            Passes when
==============  ===============================================================
description     the file holds 24 chains whose group, shift clock and ports
                agree with their number
``chain_K``     no mismatch, and at least 2L bits compared
watchdog        the shift ends in simulated time, and the run within 900 s
==============  ===============================================================

``make shift-sim`` runs it, and ``make shift-sim-bad`` must see exactly one
chain fail in each of two runs: a netlist copy in which two neighbours of
chain 9 have their SI nets swapped, and a description that gives chain 3 one
register more. The simulation has no delays, so it shows the order, length
and parity of the chains and that the shift clocks reach every register
through the root multiplexers and clock gates. Hold, clock skew and the
lockup latch's timing are left to the shift-mode timing, and capture is not
simulated.

Layout checks
-------------

The project's own checks of the layout measure what the sign-off command does
not. Each also runs on a bad input that it must refuse.

=======================  ==============================================  ==========================================
Target                   Measures                                        Bad input (``-bad`` target)
=======================  ==============================================  ==========================================
``check-floorplan``      outline, utilization at 56% within half a       a macro turned by 90 degrees, ``rc_valid``
                         point, SLVT share, macros, pin sides, channel   on the east edge, one flip-flop's SE cut,
                         blockages, chain count and balance,             a row across the whole die (55.3%)
                         ``scan_en`` on every SE pin, routing layers
``check-flow``           unmatched constraints, unconstrained            a copy of the layout with two macros
                         endpoints, slack per mode and corner, illegal   overlapping and ``bm_valid`` unrouted, a
                         macros, supplies, unrouted nets, router         router short added, the clock period cut
                         violations, bump feed points                    to 500 ps and a constraint on a missing
                                                                         port
``check-clocks``         insertion delay and skew of ``clk`` and         limits of zero
                         ``rc_clk`` over every register and SRAM clock
                         pin at SS and FF, hold-buffer share of cell
                         area
``check-views``          the hand-off LEF, GDS, netlists and timing      a LEF without ``bm_valid``, and in a
                         models and each mode's constraints read on the  second run a GDS shape outside the die
                         netlist, against the RTL ports, the DEF and     and a second top cell, ``bm_ready`` as a
                         each other (``check-handoff`` on the hand-off   netlist output, no ``VSS`` port, an FF
                         set)                                            model with the SS tables, an SS model
                                                                         without ``scan_en``, a false path to a
                                                                         missing port and an empty session log
=======================  ==============================================  ==========================================

Scan clock trace
----------------

``make check-scan-clocks`` reads the final layout and follows each of the 24
chains from ``scan_in`` to ``scan_out``, so that every scan flip-flop and the
lockup latch take the phase group of their chain. It traces each of their
clock pins back through buffers, inverters and clock gates to a root
multiplexer, which must take the group's own scan clock on B1, the cell's
functional clock on A1, and ``scan_en`` as its select. Every SRAM clock pin
must reach a root multiplexer as well. ``make check-scan-clocks-bad`` moves the
clock pin of one group-1 register onto a group-2 leaf net and cuts the scan
input of another register, and passes only if the check fails on exactly
those two items. The check does not count the inverters on a clock path, so
it does not show which edge a register uses, and it finds the root
multiplexers by cell and name.

Limits
------

The model predicts no timing, so the directed sequences carry their own
expected records, built from the interface rules with strong LLRs. They
exercise the control paths but not the decoder's arithmetic, which only the
model's cases check.

Both runs that play the ``decode`` case apply a reset in its window. The
read-channel reset does not reach the core, so ``test=decode`` compares the
whole output, but no sign-off run plays the case without a reset.
``+test=decode +case=decode`` does, and it passes.

The skip counts in ``test=backpressure`` and ``test=bist`` rest on timing
margins. A codeword finishes its statistics about 4 us after its last word.
The bench releases ``bm_ready`` 6.5 us after the last word of the codeword
that must be skipped, so about 2.5 us after it has been decided, and assumes
that the merger sends the two held tracks within the 2.5 us left before the
next codeword is decided. It assumes that a codeword is skipped when its runs
would be stored, after its statistics, and that a March C- test over 256
words takes at least the 2,560 cycles that keep the second codeword sent
during the test skipped.

The interface leaves open whether a partial codeword dropped by a
read-channel reset is reported as skipped, and the bench accepts both. The
5,400 cycles for which ``bm_ready`` may stay low without a skip are tested by
``make backpressure`` on the RTL at both grades' clock periods, outside the
sign-off runs. It measured 161 cycles of margin at 0.8333 ns and 845 at
0.75 ns (Back-pressure guarantee, under Release 1.2).

A histogram bin saturates at 65,535, which takes 65,535 codewords of one
wedge, about 335 ms of input at full rate. ``test=saturation`` therefore
preloads the bin at 65,534 inside the histogram macro before four codewords
are sent. Because it reaches inside the design, it is compiled only with
``HISTOGRAM_PRELOAD``, is run on the RTL by ``make saturation`` and is not
among the sign-off runs, so saturation is not checked on the netlists, and
the count is preloaded rather than built up by updates. The HISTOGRAM_CLEAR check meets only the update of
the codeword just ahead of the clear, because at full input rate the next
codeword's update follows about 4,800 cycles later.

The ports do not show whether the merger is still combining the second track
with the first when the third track claims its run memory, so the ready-link
tracks of ``test=backpressure`` may pass without meeting that overlap. The
link check samples ``bm_valid`` and ``bm_data`` 1 ps after each rising edge,
so a change within that picosecond is not seen.

The bench prints the lane count as the constant 64, since no port tells it.
The shift run checks only that ``scan_out`` is known, because the RTL ties it
to 0. The chain contents are checked by the shift simulation of the stitched
netlist. The phase between ``clk`` and ``rc_clk`` drifts slowly, so a short
run sees only part of it.

LANE_PARITY and the skip pattern at 32 lanes are not tested, because the
design has 64 lanes. The bench cannot make a macro fail, so the compare paths
of the memory BIST are reached only with matching data.

Release 1.2
-----------

The speed grade implements release 1.1's function with its RTL and bench
unchanged (Speed grade), built in ``build/fast/src`` from release 1.0's
sources and release 1.1's patches. Its design description differs only in the
core clock of 0.75 ns, so the bench runs at that period. The bench of
``tb/`` and ``eco/tb.patch`` is that of release 1.1 and was not changed.

Registered comparisons of the run detector
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``codeword_ahead`` and ``codeword_before_first`` are right at a decision only
when the codeword index settled at least a cycle earlier and the track's
figures have not changed since. A checker bound into ``mds_runs``
(``fast/checks/mds_compare_check.sv``) asserts both against the comparisons of
the current index and figures, on the speed grade's sources at 0.75 ns in the
four-state simulator (``make fast-compare``). It stays out of the sign-off
bench, because the sign-off command's design check refuses a bench that
reaches inside the design (its item ``bench/inside`` failed on a trial with the
bind). A decision is a cycle in ``RUNS_WAIT_BODY`` in which an unskipped
codeword body arrives while the track has a run memory, the cycle in which
``store_codeword`` is formed and ``skip_then_discard`` is loaded. A run with
no decision checked fails.

===================================  =========  =========
Run                                  Decisions  Discarded
===================================  =========  =========
``test=workload``                    2          0
``test=decode``                      2          0
``test=grading``                     8          0
``test=backpressure``                4          0
``test=revolutions``, both lists     40, 33     14, 11
===================================  =========  =========

Every run ends with ``BENCH PASS``. In ``make fast-compare-bad`` the two
registers are clocked behind the header fields' clock gate
(``fast/checks/compare_bad.patch``), so they load in the header's acceptance
cycle from the previous codeword's index. Every run then fails, in
``test=grading`` first with ``codeword_ahead is 0 at a decision, index 1
against last stored 0``. The checker runs on the RTL only, since the netlists
have no ``mds_runs`` to bind to.

Results on the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off run of ``mds-fast`` (run 027) and the project's own checks
on the speed grade's layout gave:

=========================================  ==================================================
Check                                      Result
=========================================  ==================================================
bench, twelve runs at 0.75 ns              all pass; the workload run takes 4,738 cycles
coverage                                   99.31% lines (1,716 of 1,728), 97.64% branches
                                           (745 of 763)
mutants                                    29 of 30 and 18 of 20 caught; survivors 22, 92
                                           and 97, as in release 1.1
equivalence                                the final netlist equal to the RTL, by the
                                           sign-off command's equiv and rtl checks and by
                                           ``make fast CHECK=equiv``
gate-level bench                           24 of 24 (every run on the synthesized and the
                                           final netlist, from random starts and all ones)
four-state check after reset               ``test=config`` and ``test=shift`` pass
                                           (``make fast CHECK=xcheck``)
shift simulation                           all 24 chains of the final netlist
comparison assertion                       as above, six runs, 89 decisions
=========================================  ==================================================

The survivors are those of release 1.0 and 1.1, for the reasons given under
Mutants, since the RTL is the same. A test at the ports that sees them was
not found, and the sign-off bench may not reach inside the design, so they
stay open.

Back-pressure guarantee
~~~~~~~~~~~~~~~~~~~~~~~

Both grades implement release 1.1's RTL, so ``make backpressure`` runs it
with release 1.1's bench at 0.8333 ns and at 0.75 ns in the four-state
simulator. A module compiled as a second top beside the bench
(``tb/backpressure/mds_tb_stall.sv``) drives ``bm_ready`` and times the stall
from the run detector and the merger. Because it reaches inside the design,
the runs stay on the RTL and out of the sign-off bench.

The case is written with the reference model by
``tb/backpressure/stall_cases.py`` into ``build/backpressure/cases``. It
holds three tracks of four sectors each, sent back to back at full input
rate. Every codeword is received at 2.5 dB, except that its 32 odd segments
below segment 64 are received at -2 dB. At RUN_THRESHOLD 150 and PAD 0 each
codeword gives exactly 32 runs of one segment, so both run memories are full
with 256 runs, and every run of the second track is joined with a run of the
first. This is the longest merge of the derivation (Grading, Back-pressure).
Eight register reads between the second and the third track wait for the
second track's last codeword, so the response queue is full when the stall
begins.

``bm_ready`` falls when the statistics of the second track's last codeword
complete, which releases the eight reads, and rises 5,400 cycles after the
end of that track has reached the merger, 7 cycles after the fall. This is
the placement of the derivation: the merger can pass only three records into
the link register and its queue, and the eight responses are interleaved
with the regions once ``bm_ready`` rises.

=============  ================================================================================
Sequence       Checks
=============  ================================================================================
guarantee      Every record and response as in the model's files (``BENCH PASS``), no SKIP
               record, SKIPPED and RESPONSE_OVERFLOW read 0. The run prints the margin between
               the release of the first track's run memory and the counts of the third track's
               first codeword at the run detector. A stall of 5,400 cycles plus the margin must
               then pass as well, and one a cycle longer must skip that codeword.
long           A stall of 21,600 cycles, four times the guarantee. A first run collects the SKIP
               records. The model replays the case with those codewords skipped at the run
               detector, that is decoded and counted but not graded, and a second run must match
               the replay record for record and repeat the SKIP records. The register dump
               after END_OF_SCAN holds SKIPPED, DECODED_LOW and the wedge's histogram bins.
=============  ================================================================================

``make backpressure`` gave the figures below in 27 s.

================================================  ==========  ==========
Figure                                            0.8333 ns   0.75 ns
================================================  ==========  ==========
guarantee sequence                                BENCH PASS  BENCH PASS
SKIP records, SKIPPED, RESPONSE_OVERFLOW          0, 0, 0     0, 0, 0
track end to the new track's first codeword       6,077       6,761
track end to the release of the run memory        5,916       5,916
margin                                            161         845
longest stall after the track end without a skip  5,561       6,245
long sequence                                     BENCH PASS  BENCH PASS
codewords skipped in the long sequence            3           3
================================================  ==========  ==========

Figures are in cycles of the clock period. The longest stalls lie above the
5,503 and 6,189 cycles derived in Grading and in Speed grade. In the long
sequence one SKIP record names the third track's first three codewords,
SKIPPED reads 3 and DECODED_LOW 24.

``make backpressure-bad`` runs each sequence at 0.8333 ns on a copy of one
RTL file with a fault (``tb/backpressure/*.patch``) and passes only when the
sequence fails with the message below.

===========================================  ==========  ===================================================
Fault                                        Sequence    First failure printed
===========================================  ==========  ===================================================
the merger takes two cycles for each step    guarantee   mismatch: got SKIP cylinder a02 head 2 first 13824
                                                         count 1
the run detector drops a codeword that       long        mismatch: got TRACK cylinder a02 head 2 runs 160,
finds both memories held, without a trace                expected TRACK ... runs 256
the run detector reports that codeword but   long        mismatch: got RESPONSE ... address 0022 data 0000,
does not count it                                        expected ... data 0003
===========================================  ==========  ===================================================

Each run sees one phase between ``clk`` and ``rc_clk`` at the stall. At
another phase the copy of the new track's first codeword can lose up to 32
cycles to input writes, so the margin can be up to 32 cycles smaller. A sweep
by hand, outside the repository, moved the start of a stall of 5,400 cycles in
all from 7 cycles before the track end to 200 cycles after it. The smallest
margin, 157 cycles at 0.8333 ns and 841 at 0.75 ns, came with starts 9 to 17
cycles after the track end, 4 cycles below the placement that the sequence
uses.

The long sequence spans one track change, so only the second step of the
order in Grading, Back-pressure is reached. By hand, with one-sector tracks
at 0.8333 ns and ``bm_ready`` low from a track end, stalls of up to 80,000
cycles put every skipped codeword into a SKIP record. At 84,000 cycles the
descriptor of one codeword found the descriptor queue full and was lost.
SKIPPED counted it, 13 against 12 codewords in SKIP records, but no record
names it, and its track's TRACK record lists only the other codeword's runs.
At 100,000 cycles two whole tracks sent no record at all. Such a loss is
counted but not located. Those runs were on release 1.4's descriptor queue;
the current queue is tested in Repair cases.

Metal revision 1
----------------

Metal revision 1 of release 1.3 adds the clearing reads of the three loss
counters and ``REVISION`` (Interface). Its testbench is release 1.1's with the
test patch ``eco/metal/tb.patch``, which ``make metal-src`` applies in
``build/metal/src`` after release 1.1's patches and the revision's RTL patch.
The sign-off configuration ``signoff/mds_metal.toml`` reads that copy.

The sign-off command takes at most twelve runs, and release 1.1's bench has
twelve (a thirteenth failed its design check, ``bench/runs: 13 runs (at most
12)``). The new tests are therefore directed sequences that a list of
``+case`` may name beside the model's cases, and they join the lists of the two
``test=revolutions`` runs behind the cases of release 1.1, which run first and
unchanged. The bench applies both resets before each sequence, as between
cases, and plays each sequence in a process of its own.

.. list-table::
   :header-rows: 1
   :widths: 19 11 36 34

   * - Sequence
     - List
     - Stimulus
     - Checks
   * - ``clearing_reads``
     - first
     - Reads of the four addresses and of seven unassigned neighbours (0x0025,
       0x0041, 0x0060, 0x0061, 0x0066, 0x0070, 0x00E2). Six times, with
       ``bm_ready`` at 0, eight packets and 48 more reads into the full
       response queue, the last two of the eight a plain read of
       ``RESPONSE_OVERFLOW`` and its clearing read, with 0 to 5 writes among
       the six ahead of them. Writes to the four addresses. A sector, the
       pair behind it and 5,400 reads while it decodes.
     - ``REVISION`` reads 1 with kind 1, the neighbours answer with kind 3.
       The clearing read is not below the plain read, and it and the count
       read afterwards add up to the count before and the packets dropped
       (sent less answered), with some dropped after it. The writes are
       acknowledged with kind 0 and change no counter, setting or
       ``REVISION``, and a plain read does not clear.
   * - ``loss_counters``
     - second
     - At OFFSET 15 and LOW_THRESHOLD 14, codewords with every odd segment
       bad, 36 runs each, fill a track's run memory in four sectors. Behind
       each of four sectors, a plain read of ``RUN_OVERFLOW``, 0 to 3 writes
       to ``REVISION`` and 7 to 4 clearing reads of ``RUN_OVERFLOW`` and
       ``SKIPPED`` in turn, then three codewords cut short, whose skips close
       the sector's last run. END_OF_SCAN held by the link, then 65,600 reads
       into the full queue.
     - Over all clearing reads and a final read, ``SKIPPED`` adds up to the 12
       codewords cut short and ``RUN_OVERFLOW`` to the 248 runs beyond 256.
       The SKIP, TRACK and 256 REGION records. ``RESPONSE_OVERFLOW`` reads
       65,535, its clearing read 65,535, the plain read after it 0, and it
       counts the next dropped packets from 0.
   * - ``new_addresses_after_reset`` with ``:rst_n`` and ``:rc_rst_n``
     - first
     - Four times each: dropped packets, then a write and a clearing read
       answered but held on the link, and a sector 1,000 words in, when the
       reset falls. A read of one of the four addresses in the first
       ``rc_clk`` cycle after the reset ends.
     - After ``rst_n`` the held answers are lost, every counter reads 0 and
       the read waits for the histogram clear. After ``rc_rst_n`` the held
       answers arrive and the counters are kept, ``SKIPPED`` counting the
       cut codeword or not. Each clearing read leaves its counter at 0.

The cycle in which a clearing read takes its value is not seen at the ports,
so the sequences judge the rule by counting. The value returned and the count
read afterwards must add up to the count before and the events between, which
the bench knows from its stimulus, so an event lost or counted twice at the
clear fails the run. The sequences place the clearing reads where events are
dense, and the writes among the packets move them by a cycle from one point
to the next. A probe bound into ``u_cfg`` outside the repository counted the
clearing reads that met an event of their own counter in the same cycle: 4 of
11 for ``RESPONSE_OVERFLOW``, 1 of 15 for ``RUN_OVERFLOW`` (the run closed by
a cut codeword's skip, 7 cycles after the sector's last codeword retired) and
1 of 21 for ``SKIPPED`` (the second cut codeword, 15 cycles after it).

``+revision=0`` makes the sequences expect the base layers: the four
addresses answer with kind 3 and data 0, at once after each reset too, and the
parts that need clearing reads are left out. With it the three sequences pass
on release 1.1's RTL and fail on the revision's at the first ``REVISION``
read. No sign-off run uses it, since the command takes at most twelve bench
runs; ``make metal-base-answer`` runs the three sequences so in the simulator
on release 1.1's sources with the revision's bench patch alone, and passes on
``BENCH PASS`` with all eight first-cycle reads (four addresses after each of
the two resets) answered, at 0.8333 ns and at 0.75 ns. Both grades' spare
bases keep release 1.1's function (their equivalence with release 1.1's RTL is
part of their sign-off), so this RTL run stands for both bases. ``make metal-base-answer-bad`` runs the same on the
revision's sources and must fail at the ``REVISION`` read
(``mismatch: got RESPONSE kind 1 tag 1 address 0065 data 0001 ...,
expected RESPONSE kind 3 ...``). CI runs both.

Release 1.1's RTL
~~~~~~~~~~~~~~~~~

With release 1.1's RTL (``build/eco/src``) and the patched bench, the ten runs
of release 1.0 pass, and so do the revolution cases of both lists, but both
list runs then fail at their first new address:

* ``mismatch: got RESPONSE kind 3 tag 1 address 0065 data 0000
  (4c10194000000000), expected RESPONSE kind 1 tag 1 address 0065 data 0001
  (4410194000000001) [REVISION]``
* ``mismatch: got RESPONSE kind 3 tag 5 address 0064 data 0000
  (4c50190000000000), expected RESPONSE kind 1 tag 5 address 0064 data 0000
  (4450190000000000) [clearing read as runs are lost]``

Checks seen failing
~~~~~~~~~~~~~~~~~~~

Each check of the sequences was made to fail on a copy of the revision's RTL
with one planted fault, or on a copy of the bench, built and run outside the
repository.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Planted fault
     - Sequence
     - First failure printed
   * - the counter is cleared without the events of the clearing read's cycle
     - ``clearing_reads``, ``loss_counters``
     - ``RESPONSE_OVERFLOW, 1 writes ahead: the clearing read returned 43 and
       39 were counted after it, against 38 before and 45 events``, and
       ``SKIPPED: the clearing reads gave 10 and 1 remain, against 12
       codewords cut short`` (``RUN_OVERFLOW`` 247 and 0 against 248)
   * - the clear one cycle after the value is taken
     - both
     - the same two lines
   * - the clearing reads select no counter
     - ``clearing_reads``
     - ``the clearing read returned 0 and 38 were counted after it, against 0
       before and 45 events``, then ``less than the plain read before it``
   * - ``REVISION`` reads 0
     - ``clearing_reads``
     - ``mismatch: got RESPONSE kind 1 tag 1 address 0065 data 0000 ...
       [REVISION]``
   * - a write to a clearing address clears the counter
     - ``clearing_reads``
     - ``... address 0023 data 0000, expected ... data 002d [RESPONSE_OVERFLOW
       kept through the writes]``
   * - 0x0060 to 0x0067 mapped
     - ``clearing_reads``
     - ``got RESPONSE kind 1 tag 7 address 0060 ..., expected RESPONSE kind 3
       ... [read of the unassigned address 0060]``
   * - ``RESPONSE_OVERFLOW`` kept through a core reset
     - ``:rst_n``
     - ``... address 0023 data 0001, expected ... data 0000 [RESPONSE_OVERFLOW
       after rst_n]``
   * - clearing reads not held by the histogram clear
     - ``:rst_n``
     - ``the read of 0062 was answered 14.6 ns after the core reset, inside the
       histogram clear``
   * - the clearing read of ``SKIPPED`` does not clear
     - ``:rc_rst_n``
     - ``SKIPPED read 1 after the first read after rc_rst_n``
   * - the bench sends 3 reads into the full queue in place of 48
     - ``clearing_reads``
     - ``RESPONSE_OVERFLOW, 0 writes ahead: the clearing read came after the
       last event, so it met none of them``

Results
~~~~~~~

``signoff run signoff/mds_metal.toml -j 8 --only
design,bench,coverage,mutants`` on the copy as committed (folder
``build/signoff/metal-fn``) passed the design check (14 of 14 items) and all
twelve runs (20 of 20 bench items), with ``codeword_cycles`` 4,737.

=====================================  ==========================  ==========================
Figure                                 Release 1.1                 Metal revision 1
=====================================  ==========================  ==========================
lines                                  99.31% (1,716 of 1,728)     99.31% (1,721 of 1,733)
branches                               97.64% (745 of 763)         97.65% (748 of 766)
mutants, all modules                   29 of 30                    29 of 30 (one set aside)
mutants, control logic                 18 of 20                    18 of 20
first list of ``test=revolutions``     272 us, 36.7 s              313 us, 47.5 s
second list of ``test=revolutions``    258 us, 36.2 s              415 us, 58.8 s
all runs                               111 s                       142 s
=====================================  ==========================  ==========================

Every line and branch of the RTL patch is reached. The survivors are 22, 92
and 97, those of release 1.1, for the reasons given under Mutants. The draw
holds no mutant of the patch, so the planted faults above stand in for it.
The times were taken with other jobs on the machine.

Limits
~~~~~~

The meeting of a clearing read and an event of its own cycle rests on the
timing of this RTL, and for ``SKIPPED`` and ``RUN_OVERFLOW`` on one clearing
read each. A change of a cycle in the statistics or the run detector can move
them apart, which the sums would not show, and the probe that counts them
reaches inside the design, so it is not part of the sign-off bench. Three
``SKIPPED`` events in one cycle are not produced. Saturation is tested on
``RESPONSE_OVERFLOW`` only, because ``SKIPPED`` and ``RUN_OVERFLOW`` would
need 65,535 skipped codewords or lost runs. ``RUN_OVERFLOW`` is 0 before each
reset of ``new_addresses_after_reset``, so its reads there would pass without
the reset. The runs take 142 s in all, against the 40 s that the sign-off
command aims at.

The speed grade's base and revision 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The speed grade's revision runs the same RTL and bench as the 1.2 GHz
revision at 750 ps: ``make fast-metal-src`` makes the copy in
``build/fast_metal/src`` with the speed grade's design description, which
``signoff/mds_fast_metal.toml`` reads. Its spare base keeps release 1.1's RTL,
and ``make metal-base-answer`` runs the base's answer at the four new
addresses at both clock periods. Each layout gets the project's own checks
(``make fast-spare-checks`` and ``make fast-metal-checks``: floorplan, flow,
clock trees, scan clocks, chain description, shift simulation of all 24
chains, four-state check of the revision, views and their check) and the mask
check (``make fast-check-masks``, which fails on ``make
fast-check-masks-bad``'s copy with one moved cell). The chain description of
both equals release 1.2's committed one. CI builds both layouts and runs their
floorplan, flow, equivalence and mask checks (``make fast-metal-ci-flow``).

The change's mapping differs from the 1.2 GHz one in its taps and in how
``REVISION`` loads (Metal-only changes, The speed grade), so the gate-level
bench, the equivalence of its netlist with the patched RTL and the shift
simulation, which passes through the OR gates on SE and the AND-OR gates on SI
of the four ``REVISION`` bits, are its tests; no planted fault was run on the
speed grade's netlist.

Repair cases
------------

``make repair`` plays the cases of the repaired functions (the BIST command's
completion, the descriptor queue, and codewords cut short by a header or a
read-channel reset) on ``rtl/`` at 0.8333 ns and 0.75 ns, four simulator
processes at a time with one thread each: 113 runs, which took 342 s on the
mended RTL before the release commit. The cases are written with the reference model by
``tb/repair/repair_cases.py`` into ``build/repair/cases``. A module compiled as
a second top beside the bench (``tb/repair/mds_tb_repair.sv``) holds the stream
from a given line until a response has been taken or a stall has ended, holds
``bm_ready`` low from a packet, a stream line or a TRACK record's first offer,
holds ``rc_rst_n`` low over given lines, and bounds the time from a packet to
its response from below or from above. It reaches no signal inside the design.
Runs with a long stall take a probe run whose SKIP records the model replays,
as the long back-pressure sequence does. ``tb/repair/README.rst`` lists the
cases.

==========================  ===========================================================
Cases                       Checks
==========================  ===========================================================
bist_twice                  three BIST_START commands, each answered 2,000 cycles or more
                            after its packet, BIST_STATUS 1, and a codeword sent at the
                            response decoded as the model decodes it
cut_six, cut_eight,         one SKIP record of exactly the cut codewords, SKIPPED equal to
cut_words, cut_many_words,  its count, the sector after them graded as the model grades it
cut_words_decoding
queue_wrap                  fifteen one-word codewords, each in a scan of its own, then
                            codewords of wedges 15 and 16: every histogram bin of both
                            wedges as the model counts it
end_of_scan_stall,          stalls of 55,000 and 75,000 cycles from the command: every skip
bist_stall                  named, SKIPPED equal to the named count, every other codeword's
                            runs in its TRACK record
tracks_idle, tracks_cuts,   changes of track 9,216 words apart: no skip under 5,400 cycles
tracks_word_cuts,           from every TRACK record, nothing lost under 60,000 and 80,000
tracks_cut_first,           cycles
tracks_sector,
tracks_sector_cut
scan_changes                END_OF_SCAN two sectors or more apart with cut sectors, stalls of
                            60,000 and 80,000 cycles from the first command: nothing lost
scan_pairs,                 scans of two tracks of one sector, and scans in which a command
scan_split_tracks           falls between two changes of track (three queue entries every
                            two sectors), stalls of 70,000 and 80,000 cycles from the first
                            END_OF_SCAN: nothing lost, and every TRACK record's previous-track
                            flag as the model gives it
cut_header_*                a codeword cut by a header that no LLR word follows (after 1,
                            300 or 4,607 words of codeword 1, or within codeword 0, of the
                            same track or another): reads and END_OF_SCAN answered within
                            6,000 cycles, END_OF_SCAN after the SKIP and TRACK records
reset_cut_*                 a codeword cut by a header, one to three LLR words of the next
                            codeword and a read-channel reset: both codewords skipped and
                            every packet answered within 1,000 cycles
read_after_cut_1,           a read of SKIPPED right after a one-word sector that cut the
read_after_cut_4            codeword before it: answered only after the next header cuts
                            the one-word codeword, 6,000 cycles or more later, and counting
                            it (design review R4)
scan_pairs,                 stalls of 200,000 cycles, which lose descriptors: one TRACK
scan_split_tracks at        record per track at most, in order, each END_OF_SCAN answered
200,000 cycles              after the tracks before it, the previous-track flag 0 exactly
                            on the first track after each END_OF_SCAN, every packet
                            answered, and the lost count equal to the codewords neither
                            stored nor named (design review R5)
==========================  ===========================================================

Two targets run the same cases on copies of ``rtl/`` that hold faults and pass
only when each run of those faults fails with its own line. ``make
repair-release-bad`` takes the RTL of release 1.5 (``rtl/`` with
``tb/repair/release_1_5.patch``), where the scan, cut-header, reset-cut and
read-after-cut runs fail, for example ``got TRACK cylinder 205 ... merged 0,
expected ... merged 1``, ``no response to SKIPPED (tag 3) within 6000 cycles of
its packet``, ``got RESPONSE ... address 0022 data 0001 ..., expected ... data
0002`` and, at 200,000 cycles, ``TRACK record 4 (cylinder 202 head 1) is a
second one of its track``. ``make repair-bad`` takes out the repair of release 1.5 as well
(``tb/repair/unrepaired.patch``), where the runs of the BIST command, the cut
sectors, the command stalls, the tracks with cut codewords and scan_changes
fail, for example ``the response to BIST_START (tag 3) came 22 cycles after
its packet``. Both targets run in CI. Three streams that change tracks more
often than once a sector are run and only printed: with one-word tracks 35 of
51 and 90 of 201 tracks send their records, and the codewords of the others are
counted in ``SKIPPED`` only.

The reset cases hit the fault of release 1.5 only when the next codeword's
first LLR word reaches the parser exactly three ``rc_clk`` cycles before
``rc_rst_n`` falls, at the clock phase that the cut codeword's length sets. The
eight cases were chosen from a sweep of about 1,700 runs on release 1.5 so that
both periods hit that window. The reset length made no difference. A word sent
two cycles or less before ``rc_rst_n`` falls is cleared with the input FIFO, so
the next codeword is never seen; Interface, Resets does not give that lead
time (Open).

``make repair-queue-fill`` (in CI, about 15 s) holds the stall figure of
Interface, Back-pressure on the stream that fills the descriptor queue soonest
within the bound (Grading and link output, Descriptors).
``tb/repair/queue_fill.py`` tries every order of the events that take an entry
after the hold (a change of track, a command, a skip entry that reaches 4,095),
each at the earliest word that the bound allows, prints the earliest with and
without the count limit, and writes the stream of the earliest: END_OF_SCAN
with ``bm_ready`` low from its packet, two one-word sectors, two sectors of a
complete codeword 0 and one word of codeword 1, then one-word sectors with the
events of that order, in 122,683 stream lines. The reference model refuses more
than 4,095 consecutive skipped codewords, which this stream holds, so the runs
are judged at the ports alone: a run loses nothing when the last read of
``SKIPPED`` equals the codewords that the SKIP records name, every track sends
its TRACK record and every packet is answered within 200,000 cycles of its
packet. In run 051 a stall of 77,500 cycles at 0.8333 ns and one of 86,000
cycles at 0.75 ns lost nothing (``SKIPPED`` 16,400, all named, 11 of 11 TRACK
records), and stalls of 78,500 and 87,000 cycles lost 11 codewords each
(16,389 named, 10 of 11 TRACK records), as the derivation gives. Judged as
runs that must lose nothing, the two longer stalls fail, and on the RTL of
release 1.5 the two shorter ones fail with ``no response to END_OF_SCAN (tag
9)``.

``make repair-margins`` (outside CI, about 12 minutes) gives for each stream
the last single stall that lost nothing and the first that lost something, in
cycles, on ``rtl/``. The search tries 80,000, 90,000, 100,000, 120,000, 150,000
and 200,000 cycles and narrows the first failing step to 5,000 cycles or less;
the first loss of scan_pairs at 0.8333 ns was narrowed by hand to 1,000
cycles.
The stalls start as in each case's 80,000-cycle run. The tracks, command and
scan_changes streams lost nothing at 200,000 cycles at either period. The two
scan streams lose a descriptor of a new track, counted in ``SKIPPED`` and named
in no SKIP record, only at stalls far above the figure of Interface,
Back-pressure, which the stream below holds.

==================  ======================  ======================
Stream              0.8333 ns               0.75 ns
==================  ======================  ======================
scan_pairs          159,000 / 160,000       175,000 / 178,000
scan_split_tracks   120,000 / 123,000       135,000 / 138,000
==================  ======================  ======================

At 200,000 cycles scan_pairs loses two codewords, so that 16 of its 17 tracks
send their records, and scan_split_tracks seven (17 of 22 tracks), at both
periods, and every packet is still answered in order.

The case cut_words_decoding, played in the first list of
``test=revolutions`` of the sign-off bench, catches the mutant that keeps a cut
codeword from joining the skip entry before it. The case queue_wrap, played
after it in the same list, catches mutant 27 of the current draw, which loads
the last entry of the descriptor queue on every push: the codeword of wedge 15
then has its histogram bin counted in wedge 16.
With both cases the sign-off command's mutant check caught 29 of 30 (one set
aside) and 18 of 20 in control logic in run 050. The survivors are 22, 94 and
100 of the current draw, which are mutants 22, 92 and 97 of the table in
Mutants, for the reasons given there.
