Reference model
===============

The reference model is a transaction-level description of the scanner in
Python with numpy. It takes the read-channel words of a stream and produces
the two streams that leave on the buffer-manager link: the records of tracks,
regions and skips, and the configuration responses, each in its own order.
Decoding and grading follow the rules of the decoding document bit for bit,
and the ports, registers and ordering follow the interface document. The
model has no notion of clock cycles. The testbench compares the RTL with the
files that the model writes into ``tests/cases/``.

Structure
---------

======================================  ==========================================================================
File                                    Contents
======================================  ==========================================================================
``model/mds_model/code.py``             base matrix and schedule read from ``model/mds_code.json``, the codeword
                                        bit of every edge and check row, syndrome, encoder
``model/mds_model/decoder.py``          layered offset min-sum (``decode``), and a scalar transcription of the
                                        rules (``decode_literal``) that checks it
``model/mds_model/grading.py``          parser, configuration snapshots, registers and commands, response order,
                                        statistics and histograms, run detector, track state, skips, merger
``model/mds_model/stream.py``           read-channel streams, channel LLRs, defect injection, file output
``model/mds_model/cases.py``            the testbench cases and the checks of their intent
``model/mds_cases.py``                  command line: generation, comparison, self-test, replay
======================================  ==========================================================================

The matrix is read from ``model/mds_code.json``, which the code generator
writes. ``code.py`` checks that its edge lists agree with the matrix rows in
schedule order and precomputes an array ``bit[order, j, r]``, the codeword bit
that check row ``r`` of the layer at schedule position ``order`` meets on edge
``j``.

``decode(code, llrs, offset, low_threshold)`` takes 18,432 LLRs (-16 allowed)
and returns:

======================  ===================================================================================
Field                   Contents
======================  ===================================================================================
``parity``              5 x 32 x 64 parity bits, iteration by schedule position by check row
``unsatisfied``         unsatisfied checks in each of the five iterations
``posteriors``          final posteriors, codeword bit order
``low_flags``           288 x 64 low flags, block column by bit within the column
``segment_counts``      low counts of the 72 segments
``saturation_events``   reads in which a posterior of -31 met an old message of +1
======================  ===================================================================================

A layer is processed as a whole array of 27 x 64 edges, because the rows of a
layer touch distinct bits. A codeword decodes in about 40 ms.

``stream.py`` builds streams of headers, codewords, packets and idle cycles.
Channel LLRs are BPSK of a random valid codeword (bit 0 sent as +1) over
AWGN at a given Eb/N0 for the rate 16,384/18,432, taken as ``2y/sigma^2``,
rounded and clipped to -15..15. The encoder eliminates over the last 40
block columns once and then solves for them. Defects are erased or weak bits
placed so that each chosen segment holds an exact number of magnitudes at or
below LOW_THRESHOLD.

``Block`` in ``grading.py`` holds the whole block. ``Block.feed(words)``
processes valid read-channel words in order, and ``Block.records`` and
``Block.responses`` collect the link records as 64-bit integers.
``reset_core()`` and ``reset_read_channel()`` apply the two resets. A
codeword is decoded when its last word arrives and passes to the run detector
at once. A packet is answered as soon as every codeword that started before
it has finished, in packet order. A codeword can be forced to be skipped by
its arrival index (0 for the first codeword), either at the input (``input``,
not decoded) or at the run detector (``runs``, decoded and counted in the
histogram but not graded).

Running
-------

===================================================================  ===========================================
Command                                                              Effect
===================================================================  ===========================================
``python3 model/mds_cases.py``                                       writes every case into ``tests/cases/``
``python3 model/mds_cases.py --case NAME``                           writes one case
``python3 model/mds_cases.py --check``                               generates into a temporary folder and
                                                                     compares every file with ``tests/cases/``
                                                                     byte for byte, exit status 1 on a
                                                                     difference
``python3 model/mds_cases.py --selftest``                            checks the model against its own rules
``python3 model/mds_cases.py --replay CASE --skip 3:runs``           expected files of a case run in which the
                                                                     testbench forced skips, written to
                                                                     ``build/model/replay/``
===================================================================  ===========================================

The random numbers come from numpy's ``RandomState`` with a fixed seed per
case, whose streams numpy keeps stable across releases, so the files are
reproducible. Generation takes about 11 s. Before a case is written, its own
checks must pass and every listed fault of the model must change its expected
files, so that the case exercises what it is meant to. The faults are options
of ``decode`` and of ``Block``.

=====================  ========================================================  =======================
Fault                  Effect                                                    Case
=====================  ========================================================  =======================
``offset_plus_one``    the offset is one larger                                  ``decode``
``wrap_q``             ``Q`` reaches -32 and keeps five bits of its magnitude    ``decode``
``no_clip``            -16 is not clipped on entry                               ``decode``
``no_drop``            END_OF_SCAN keeps the previous track                      ``decode``
``no_rotation``        regions leave in stored order, not from wedge 0           ``grading``
``close_at_codeword``  every codeword boundary closes the open run                ``grading``
``no_pad``             runs are not padded                                       ``grading``
``no_join``            the previous track is ignored                             ``grading``
``next_track_pad``     a run closed by a new track takes that track's PAD        ``grading``
``no_revolution``      every codeword is stored, so a track keeps any number of  every revolution case
                       revolutions, as in release 1.0                            but ``rev_one_revolution``
=====================  ========================================================  =======================

``Block`` also takes ``revision``, 0 for the base layers and 1 for metal
revision 1. At 0 the addresses 0x0062 to 0x0065 are unassigned, and at 1 the
clearing reads and ``REVISION`` answer as the interface states. Every case is
generated at 0, the register map that every layout shares, so the cases and
their files are those of release 1.1. The model has no cycles, so in it a
clearing read never meets an event of its own cycle. The testbench's directed
sequences of metal revision 1 cover that case (Verification).

Case files
----------

Each case is one folder of ``tests/cases/``. The ``workload`` and
``grading`` cases are played by the testbench runs of the same names, and the
``decode`` case by ``test=decode``, with the read-channel reset over its reset
window, and by ``test=config``, with the core reset there. The revolution
cases are played as a list, for example ``+test=revolutions
+case=rev_one_revolution,rev_gap``, with both resets between two cases, and
an entry ``rev_core_reset:rst_n`` or ``rev_core_reset:rc_rst_n`` plays that
case with the reset over its reset window. The ``.hex`` files are meant for
``$readmemh``. Their first line holds the number of data lines that follow, in
hexadecimal, with as many digits as a data line.

=========================  =====================================================================================
File                       Contents
=========================  =====================================================================================
``stream.hex``             one line per ``rc_clk`` cycle of 7 hex digits, ``{3'b0, rc_valid, rc_data[23:0]}``,
                           with ``0000000`` for an idle cycle, so valid lines in a row are the full input rate
``records.hex``            expected TRACK, REGION and SKIP records in order, 16 hex digits each
``responses.hex``          expected RESPONSE records in order, 16 hex digits each
``meta.txt``               a comment line, then ``key value`` lines: ``case``, ``summary``, ``stream_lines``,
                           ``codewords``, ``records``, ``responses``, and keys of the case below
``codewords.txt``          for debugging only: each codeword's position fields, snapshot, unsatisfied counts,
                           bin, saturation events and 72 segment counts, and ``discarded`` for a codeword
                           that the revolution rule discarded
=========================  =====================================================================================

The testbench drives ``stream.hex`` from its first data line after reset,
one line per ``rc_clk`` cycle, and keeps ``bm_ready`` high enough that no
response is lost to the 8-entry queue. It runs until it has seen every
expected record and response, and fails on any other record, on a difference,
or when they do not all arrive. Every stream starts with 400 idle cycles, so
that register reads are not held behind the histogram clear after reset, and
ends with 64. Packets come in groups of at most four, 64 cycles apart, and
at most seven of them, the testbench's own read after a reset included, wait
for one decode, so the 8-entry response queue never overflows.

Cases
-----

==============  =========  ==========================================================================================
Case            Codewords  Covers
==============  =========  ==========================================================================================
``workload``    4          Two sectors back to back at full rate at Eb/N0 2.5 dB (over 600 unsatisfied checks after
                           five iterations) with a track change between them, END_OF_SCAN and a register dump in which
                           SKIPPED reads 0 and the histograms of both wedges are read, for throughput and power
                           activity.
``decode``      4          ID, unmapped addresses, a read of a write-only and a write to a read-only register, and the
                           write masks of every setting, before any header. A sector at OFFSET 0 with all-zero LLRs
                           and a 5 dB codeword whose posteriors of -31 meet an old message of +1 (103 such reads). An
                           OFFSET 3 write, unsatisfied-count reads and END_OF_SCAN during its decode, then the reset
                           window. The same sector again as a track without a previous track, with a valid codeword
                           at -1 and 1 and random signs at the largest magnitudes with -16 on the stream, and a
                           RUN_THRESHOLD read and write, histogram reads and HISTOGRAM_CLEAR during its decode.
``grading``     10         A one-sector track at wedge 0 and PAD 3 with a segment of exactly RUN_THRESHOLD low
                           posteriors next to one with one more, bits one above LOW_THRESHOLD, padding that merges
                           overlapping runs and not adjacent ones, a run at position 0, one across the codeword
                           boundary, and its last run still open at the next cylinder's header. Then a four-sector
                           track over wedges 510, 511, 0 and 1 at PAD 0 with a run in every other segment: runs
                           across a codeword and a sector boundary, the wrap at wedge 0, regions joined with the
                           previous track, one widened by a previous run until it meets the next, previous runs
                           passed over and not sent again, and 258 runs of which 256 are stored, with the overflow
                           flags.
==============  =========  ==========================================================================================

The grading case sets OFFSET to 15. Every check message is then 0, because no
magnitude exceeds 15, so each posterior keeps its channel value and the low
count of a segment is exactly the number of channel LLRs placed at or below
LOW_THRESHOLD. The defects are bursts of erased or weak bits over whole
segments of a valid codeword whose other bits lie between 6 and 15 in
magnitude. Its expected records were also worked out by hand from the
positions and are checked against the model during generation. The run at
the end of the first track is closed by the second track's header, so it takes
the first track's PAD of 3, which is odd so that a lost low bit shows.

The saturating codeword is checked in two ways. The decoder counts every read in
which ``P = -31`` and ``R_old = +1``, and generation requires a count above
zero in the 5 dB codeword. A decoder that lets ``Q`` reach -32 and keeps five
bits of its magnitude must also change the expected files.

Revolution cases
~~~~~~~~~~~~~~~~

The ``rev_`` cases cover the revolution rule of the interface. Each sets
OFFSET to 15 as the grading case does, and ``SECTORS_PER_WEDGE`` to 1, so that
wedge ``w`` spans positions ``144w`` to ``144w + 143`` and a revolution of two
to four wedges takes two to four sectors. ``rev_two_and_half`` sets it to 127
instead. ``PAD`` is 1, or 0 in ``rev_run_overflow``. The expected records of
every revolution case were worked out by hand from the positions and are
checked against the model during generation, together with the number of
discarded codewords, in five cases the counters ``SKIPPED``, ``DECODED`` or
``RUN_OVERFLOW``, and two further rules.
The REGION records that follow each TRACK record ascend without overlap, and
the fault ``no_revolution`` changes the records of every case but
``rev_one_revolution``, whose expected files it leaves as they are. Every case
but ``rev_one_revolution`` thus fails on the RTL of release 1.0.

===========================  =========  =========================================================================
Case                         Codewords  Covers
===========================  =========  =========================================================================
``rev_one_revolution``       8          Wedges 1 and 0 of one cylinder and then of the next, two tracks of
                                        exactly one revolution. The first ends at the next cylinder's header,
                                        which arrives where its revolution comes round, and the second at
                                        END_OF_SCAN. Runs at position 0, across a codeword boundary and at the
                                        last position of wedge 1, and the second track joined with the first.
``rev_one_and_half``         10         Wedges 1, 0 and 1 of one cylinder, the second wedge 1 discarded with a
                                        run that only it holds. A run at position 143 stays open over the
                                        discarded wedge without growing. Then wedges 1 and 0 of the next
                                        cylinder, whose runs are joined with both wedges of the first
                                        revolution, including wedge 0.
``rev_two_and_half``         10         Wedge 258 sector 2 and wedge 0 sector 1 of one track at 127 sectors
                                        per wedge, read as a revolution of two sectors two and a half times.
                                        Codeword indexes 65,536 and 65,537 open the track, 2 and 3 pass
                                        position 0, and the six codewords after them are discarded with new
                                        runs in them. SKIPPED reads 0 and DECODED 10.
``rev_skipped_end``          9          Wedge 1, wedge 0 cut short in its second codeword, wedge 1 cut short
                                        in its first, where the revolution ends with two skips pending, then
                                        wedge 1 again, whose first codeword is discarded after the SKIP record
                                        of the two and whose second is cut short, a skip of its own. The next
                                        cylinder's wedge 0 ends the track and is joined with it. SKIPPED reads
                                        3 and DECODED 6.
``rev_gap``                  10         A revolution of wedges 0 to 2 read from wedge 2: wedges 2 and 0, wedge
                                        1 missing, wedges 2 and 0 again, discarded, then wedge 1, which is
                                        stored. A run at the end of wedge 1 is closed by END_OF_SCAN and its
                                        padded interval meets that of a run at the start of wedge 2.
``rev_header_change``        8          Head 0 over wedges 1, 0 and 1, the second wedge 1 discarded, then
                                        head 1 at wedge 0, which head 0 would discard. The head change ends
                                        the track, and head 1 is joined with head 0.
``rev_run_overflow``         14         Wedges 1, 2, 3 and 0 with a run in every other segment, 288 runs of
                                        which the first 256 are stored, then wedge 1 again, discarded. The
                                        last run stays open over it and is lost at the next cylinder's
                                        header, and RUN_OVERFLOW reads 32. Wedge 1 of the next cylinder,
                                        joined with the stored runs of the full track, is then read twice.
``rev_end_of_scan``          8          Wedges 1, 0 and 1 with END_OF_SCAN right after the discarded wedge 1,
                                        then wedge 0, which opens a track without a previous track.
``rev_step_back``            11         Wedge 1, wedge 2 cut short in its first codeword and read again at
                                        once, which stores that codeword after its SKIP record and cuts the
                                        second short, then wedge 3. Wedge 2 a third time steps back: its
                                        first codeword repeats a stored one, and its second, skipped before,
                                        lies behind the last stored codeword, so both are discarded. Wedge 4
                                        is stored again. SKIPPED reads 2.
``rev_core_reset``           8          Wedge 1 and a reset window while its second codeword decodes, then
                                        wedges 0, 1 and 0. Without a reset the second wedges 1 and 0 are
                                        discarded. After a core reset the track opens at wedge 0 and only the
                                        second wedge 0 is discarded.
===========================  =========  =========================================================================

Reset runs
~~~~~~~~~~

The ``meta.txt`` of ``decode`` and of ``rev_core_reset`` gives ``reset_first``
and ``reset_last``, data lines of ``stream.hex`` counted from 0. The
testbench holds one reset input low from the cycle that presents line
``reset_first`` to the cycle that presents line ``reset_last`` (32 cycles),
with both clocks running, and goes on with the next line. In both cases the
window opens 600 cycles after the last word of the first sector, while its
second codeword decodes. In ``decode`` six packets wait for it (the OFFSET
write, four reads and END_OF_SCAN), and the window contains a RUN_THRESHOLD
write, which is lost. In ``rev_core_reset`` the track is open and the window
holds only idle lines. Its next packets write OFFSET, ``SECTORS_PER_WEDGE``
and ``PAD`` again, because a core reset returns them to their reset values,
and the read-channel reset leaves its output as it is without a reset. The
tags of both cases stop below 63, the tag of the testbench's own read. The 32
idle lines after the window are free for that access in the first cycle after
the reset ends, and its response is not in the files.

=====================================  ===============================================================================
Files                                  Expected outcome
=====================================  ===============================================================================
``records.hex``, ``responses.hex``     no reset
``rc_reset_records.hex``,              ``rc_rst_n`` over the window: the whole output, in which the write is lost
``rc_reset_responses.hex``             and the core keeps its registers, histograms, statistics and runs
``core_reset_records.hex``,            ``rst_n`` over the window: the output after the release, as from a block that
``core_reset_responses.hex``           starts at line ``reset_last + 1``; the output before the reset must be a
                                       prefix of ``records.hex`` and ``responses.hex``
=====================================  ===============================================================================

After the core reset the histograms read 0 and the settings read their reset
values. A reset asserted while a packet is inside the asynchronous FIFO loses
or keeps the packet depending on timing, and no expected files are given for
it.

Forced skips
~~~~~~~~~~~~

A run that holds ``bm_ready`` low across a track change makes the block skip
codewords whose runs cannot be stored. Their number depends on timing, so
the testbench finds them from the SKIP record that it receives and asks the
model for the matching files, for example
``python3 model/mds_cases.py --replay grading --skip 2:runs --skip 3:runs``.

Decisions where the specification is silent
-------------------------------------------

The model makes these choices, and the cases avoid depending on those marked
as avoided.

* A codeword cut short by a read-channel reset or by a header is skipped: it
  counts in SKIPPED and joins a SKIP record.
* A SKIP record that is pending when its track ends is sent before the
  track's TRACK record.
* ``previous track merged`` in a TRACK record is 1 when the track had a
  previous track, whether or not a region joined it.
* ``from overflow track`` in a REGION record is the overflow flag of the
  finished track.
* A run closed by the end of its track, at a new track or at END_OF_SCAN,
  takes the PAD of the track's last codeword.
* The wrap point of a track is its first run whose start lies below the start
  of the run stored before it.
* A write acknowledgement and a command response carry data 0.
* A write takes effect when it is parsed. A read of a setting returns its
  value at parse time, as the interface states, and a read of a counter or a
  histogram bin its value when the read is answered.
* A track whose codewords are all skipped still sends its TRACK record, with
  no runs.
* HEADER_B without a HEADER_A since the last reset is dropped, and so are the
  LLR words after it. Interface, Read-channel stream, drops every HEADER_B that
  does not directly follow a HEADER_A, and the model takes such a word as the
  header of a sector of the last HEADER_A's cylinder (avoided; every HEADER_B
  of the committed cases follows a HEADER_A).
* BIST_START passes in the model: BIST_STATUS reads 1, the fail registers
  read 0, the histograms are cleared and the previous track is dropped. The
  model stops with an error if a track is open, since the test would erase its
  runs (avoided).
* LANE_PARITY is stored and read back but has no effect at 64 lanes.

Not modeled
-----------

The model has no cycle timing, so it gives neither codeword cycles nor the
moment a record leaves. Skips that come from timing (acceptance at 32 lanes,
back-pressure from ``bm_ready``, codewords that arrive during the memory BIST)
are not predicted and enter only as forced skips. The response queue never
overflows in the model, so RESPONSE_OVERFLOW reads 0. The memory BIST never
fails, more than 4,095 consecutive skipped codewords are refused, and the
words lost inside the asynchronous FIFO at a reset are those of the reset
window only.

Self-test
---------

``--selftest`` checks the model in places where a misunderstanding shared
with the testbench cannot hide. Each check is also run once on a bad input.
It ends with a line of passed and failed counts.

* ``decode`` equals ``decode_literal`` at 3.5 dB and 5 dB and with offsets 0
  and 1, and differs from it for a decoder that lets ``Q`` reach -32.
* The parity of the first layer in the first iteration equals the syndrome of
  the channel decisions, computed from the matrix rows without the edge
  lists, and differs after one decision is flipped.
* Encoded codewords satisfy every check, and one flipped bit fails three.
* At OFFSET 15 the posteriors equal the channel LLRs and every iteration
  counts the channel syndrome weight.
* The grading case's checks pass, and fail on a merger that ignores the
  previous track.
* The revolution rule gives the outcome of every row of the interface's
  track table, for 13 codewords against a track's stored revolution, two of
  them with indexes above 65,535, and fails when every codeword is stored.
* A noiseless codeword satisfies every check in every iteration, at
  magnitudes 1 and 15.
* After a skipped codeword, six packets (a clearing read of ``SKIPPED``, its
  plain read, a write to its clearing address, ``REVISION``, a clearing read
  of ``RUN_OVERFLOW`` and the unassigned 0x0066) are answered as the interface
  states at revision 0 and at revision 1, and the answers at revision 0 differ
  from those expected at revision 1.

Decoder arithmetic
~~~~~~~~~~~~~~~~~~

The noiseless check at magnitude 15 is what exposed the need for the limit
of 12 on check magnitudes that the decoding rules now give. Without the limit
the self-test printed the unsatisfied counts 0, 128, 1,216, 1,472 and 1,664
for that codeword, and 256, 19, 0, 479 and 1,542 for a codeword at 5 dB that
decoded in the third iteration and diverged after it. With the limit both
satisfy every check from the third iteration on.
