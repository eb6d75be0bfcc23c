Interface
=========

The scanner is seen through four groups of ports: the read-channel stream, the
buffer-manager link, the clocks and resets, and the test ports. Everything that
firmware can set or read travels in-band, as configuration packets in the
read-channel stream and responses on the buffer-manager link.

Ports
-----

=====================  ===  =====  ===========  ======  ==========================================
Port                   Dir  Width  Clock        Edge    Function
=====================  ===  =====  ===========  ======  ==========================================
``clk``                in   1                   north   core clock, 1.2 GHz
``rc_clk``             in   1                   north   read-channel clock, 900 MHz, asynchronous
``scan_clk0..3``       in   1                   north   shift clocks, 250 MHz, phases 0 to 3
``rst_n``              in   1      async        north   core reset, active low
``rc_rst_n``           in   1      async        north   read-channel reset, active low
``rc_valid``           in   1      ``rc_clk``   west    ``rc_data`` holds a word
``rc_data``            in   24     ``rc_clk``   west    read-channel word
``bm_valid``           out  1      ``clk``      east    ``bm_data`` holds a record
``bm_data``            out  64     ``clk``      east    record
``bm_ready``           in   1      ``clk``      east    the buffer manager takes the record
``scan_in``            in   24     scan clock   south   chain inputs, bit ``6g+k`` on ``scan_clk<g>``
``scan_out``           out  24     scan clock   south   chain outputs
``scan_en``            in   1      static       south   shift enable
``test_mode``          in   1      static       south   test mode
=====================  ===  =====  ===========  ======  ==========================================

Port timing is given in the specification's section on clocks. In functional
mode ``scan_en`` and ``test_mode`` are 0 and the scan clocks are held low.

Read-channel stream
-------------------

The read channel sends one word in each ``rc_clk`` cycle in which ``rc_valid``
is 1 and never waits. Bits 23 to 20 of a word give its type and bits 19 to 0
its payload.

====  ==========  ==============================================================
Type  Name        Payload
====  ==========  ==============================================================
0x1   LLR         four LLRs, bit ``4n + i`` of the codeword in bits ``5i+4:5i``
0x2   HEADER_A    cylinder (19:0)
0x3   HEADER_B    head (3:0), servo wedge (12:4), sector within the wedge (19:13)
0x8   CFG_WRITE   register address (13:0), tag (19:14); a CFG_DATA word follows
0x9   CFG_DATA    write data (15:0); bits 19:16 are 0
0xA   CFG_READ    register address (13:0), tag (19:14)
====  ==========  ==============================================================

Other types are reserved and are dropped. An LLR is 5-bit two's complement.
The value -16 is clipped to -15 on entry. A positive LLR favours a 0.

A sector is HEADER_A, HEADER_B and two codewords of 4,608 LLR words each. The
second codeword follows the first with no gap. The first LLR word after a
header starts codeword 0 of the sector, and the 4,609th starts codeword 1. A
sector may end after codeword 0, and codeword 1 then does not exist and is not
skipped. An LLR word that arrives after the two codewords of a sector and
before the next header is dropped. A HEADER_B word that does not directly
follow a HEADER_A word is dropped, and so are the LLR words after it until the
next sector header. A configuration packet is one CFG_WRITE word and the next
word, its CFG_DATA word, or one CFG_READ word. Idle cycles may lie between
CFG_WRITE and CFG_DATA. Packets arrive between sectors. A CFG_DATA word that
does not follow a CFG_WRITE word is dropped, and so is a CFG_WRITE word whose
next word is not CFG_DATA.

Buffer-manager link
-------------------

A record is taken in every ``clk`` cycle in which ``bm_valid`` and
``bm_ready`` are both 1. ``bm_valid`` and ``bm_data`` come from registers, and
no path runs from ``bm_ready`` to them. ``bm_data`` holds its value while
``bm_valid`` is 1 and ``bm_ready`` is 0. Bits 63 to 60 of a record give its
type.

====  ===========  ==================================================================
Type  Name         Fields
====  ===========  ==================================================================
0x1   TRACK        cylinder (59:40), head (39:36), runs stored (35:27), run overflow (26),
                   previous track merged (25)
0x2   REGION       start (47:24), end (23:0), joined (59), from overflow track (58)
0x3   SKIP         cylinder (59:40), head (39:36), first position (35:12), count (11:0)
0x4   RESPONSE     kind (59:58), tag (57:52), address (51:38), data (15:0)
====  ===========  ==================================================================

Unused bits are 0. A response kind is 0 for a write acknowledgement, 1 for read
data, 2 for a command that has completed and 3 for an address that is not
mapped. The data field is 0 in all but read data.

Positions
~~~~~~~~~

A position counts 256-bit segments along a track from the start of wedge 0:

   position = ((wedge x S + sector) x 2 + codeword) x 72 + segment

where S is the register ``SECTORS_PER_WEDGE`` taken in the codeword's
snapshot, ``codeword`` is 0 or 1 within the sector and ``segment`` is 0 to 71
(codeword bits ``256 x segment`` to ``256 x segment + 255``). A position is 24
bits wide.

Tracks
~~~~~~

A track is a run of consecutive codewords with one cylinder and head, so it
changes at a codeword whose cylinder or head differs from those of the open
track. A header that no codeword follows ends no track and opens none. A
track also ends at an END_OF_SCAN or BIST_START command, and a core reset
drops it. The positions of its codewords play no part in where it ends.
A track stores the runs of at most one revolution. A codeword is stored when
its segment counts are compared and its runs can be written, and a skipped
codeword is never stored.

The codeword index ``i`` of a codeword is the position of its segment 0
divided by 72 (17 bits). The run detector keeps three figures for the open
track: ``F``, the index of the track's first stored codeword, ``L``, the index
of its last stored codeword, and a flag that is set when a stored codeword was
not ahead of ``L``, which is where the track passes position 0. The first
codeword of a track that is not skipped is stored and sets all three. Each
later codeword that is not skipped is judged as follows.

=================================  =============================  ========================================
Codeword                           Track has passed position 0    Outcome
=================================  =============================  ========================================
``i > L``                          no                             stored
``i <= L`` and ``i < F``           no                             stored, the track passes position 0
``i <= L`` and ``i >= F``          no                             discarded (read again or stepped back)
``i > L`` and ``i < F``            yes                            stored
``i > L`` and ``i >= F``           yes                            discarded (one revolution completed)
``i <= L``                         yes                            discarded
=================================  =============================  ========================================

A discarded codeword is decoded, and it counts in ``DECODED``, in the
``UNSATISFIED`` registers and in the histograms, but its segment counts are
dropped. It adds no run, no SKIP record and no count in ``SKIPPED``. Skipped
and discarded codewords change none of the three figures. The stored
codewords of a track therefore ascend from ``F``, fall below ``F`` at most
once, and stay below ``F`` after that, so the REGION records of a track ascend
for any order of positions in the stream.

A visit of a cylinder and head gives one TRACK record, and it grades one
revolution counted from its first stored codeword. Codewords read after the
track has come round are not reported. Every codeword is stored, and the rule
changes nothing, in a stream in which each codeword of a track lies ahead of
the one before, except for at most one step back below the track's first
codeword, after which every codeword stays below that first codeword.

A discarded codeword takes part in the run rules like any other codeword. It
closes the open run only when its first position is not one past the last
position of the codeword before it, and it never extends the run. A run that
is open when the track comes round thus stays open, without growing, over the
discarded codewords that follow directly, and it is closed by the next gap,
skip or track end.

Positions are seen only through the stream, so a gap that carries the stream
past ``F`` after position 0 makes the codewords that follow discarded until
the stream comes round to the part of the revolution that was not yet stored,
ahead of ``L`` and below ``F``. A skipped codeword that is read again in the
same visit is stored only while the table stores it, as it does when the
sector is read again at once. Once a later codeword has been stored, the
re-read lies behind ``L`` and is discarded, so firmware ends the track before
it retries a skipped sector. Positions use the ``SECTORS_PER_WEDGE`` of each
codeword's snapshot, and a change of that register inside a track moves the
positions that follow and can make later codewords discarded. Firmware
changes it between tracks.

At 32 lanes each revolution accepts only the codewords of one index parity,
and a whole track needs two revolutions. The second revolution of a visit
lies outside the first and is discarded, so a visit grades the parity of its
first revolution only. A codeword of the other parity just below ``F`` can
still be stored. Grading both parities needs two visits of the track, and the
block is verified at 64 lanes only.

Records of a track
~~~~~~~~~~~~~~~~~~

When a track ends, the merger sends its TRACK record and then one REGION
record for each region, in ascending start position. A region starts from the
next padded run of the finished track. The padded runs of both tracks are then
taken in ascending start order: every run of either track that overlaps the
region widens it, and a run of the previous track that ends before the region
starts is passed over. Runs of the previous track that no region takes in are
not sent. The flag ``joined`` is 1 when the region contains a run of the
previous track. A run closed by the end of its track
takes the ``PAD`` of the track's last codeword. Bit 25 of the TRACK record is 1
when a previous track exists, and bit 58 of a REGION record repeats the track's
run overflow flag. A run is padded by ``PAD``
segments on each side, clipped at position 0. The previous track is the track
that ended before this one, unless an end-of-scan command or a core reset came
between them.

Skip records
~~~~~~~~~~~~

A codeword that is not accepted, or whose runs cannot be stored, is skipped.
Consecutive skipped codewords of one track form one SKIP record, which gives
the position of segment 0 of the first of them and their number, at most 4,095;
a longer sequence is split. A codeword cut short by a header or by a
read-channel reset is skipped too. The SKIP
record is sent when the next codeword that is not skipped finishes its
statistics, at the end of its track, or at an end-of-scan command, whichever
comes first. A discarded codeword is not skipped, and a pending SKIP record is
sent before it as before a stored codeword, so no SKIP record spans a
discarded codeword. A skip ends an open run.

Order
~~~~~

Records of tracks and SKIP records leave in the order of the events that caused
them, and a pending SKIP record of a track leaves before its TRACK record.
Responses leave in the order of their packets. Between the two streams the
order is free: a response can pass region records and the other way round.

Back-pressure
~~~~~~~~~~~~~

``bm_ready`` may stay low for up to 5,400 cycles (4.5 us) in the 6,000 cycles
after a track ends without any codeword being skipped, at the full read-channel
rate and with at most 8 pending responses. The 6,000 cycles begin when the
ended track's TRACK record is first offered on the link, and ``bm_ready`` is
high outside them. Longer stalls are absorbed in this order: the merger keeps
the finished track's run memory, the next track waits for a free memory, and a
codeword whose runs cannot be stored is skipped. Its statistics and histogram
update still count, and it counts in ``DECODED`` and in ``SKIPPED``. A stall of
up to 77,500 cycles at 1.2 GHz, or 86,000 cycles in the 1.333 GHz grade, loses
nothing silently, in a scan of one track or of many: every skipped codeword is
named in a SKIP record, and every track sends its records. A longer stall can
fill the descriptor queue, and a codeword that finds it full and cannot join
the entry at its tail, because it begins a new track or scan or that entry
already holds 4,095 skipped codewords, is counted in ``SKIPPED`` but named in
no SKIP record. Every packet still waits for the codewords that started
before it, so tracks end where their commands stand and every packet is
answered.

Both figures hold when changes of track are at least one sector apart: 9,216
words, or 10.24 us at the full rate, between the first words of two codewords
that each change the track. END_OF_SCAN and BIST_START commands must be at
least two sectors (18,432 words) apart, because the first codeword after such
a command waits until the command has completed. Sectors of one track may
follow one another as closely as the stream allows, cut short or not.

Configuration
-------------

Registers are 16 bits. Bits above a register's field are ignored on a write
and read as 0. A write takes effect in the cycle after the packet is
parsed. Every codeword carries a snapshot of the decoding and statistics
registers (``OFFSET``, ``LOW_THRESHOLD``, ``RUN_THRESHOLD``, ``PAD``,
``SECTORS_PER_WEDGE``) taken when its first LLR word is parsed, so a write
applies to codewords that start after it. Each packet is answered by exactly
one RESPONSE record with its tag and address.

A read is answered after every codeword that started before it has finished
its statistics, so counters and histograms include them. A read of
``OFFSET`` to ``LANE_PARITY`` returns the value that the register held when the
read was parsed, so a write that arrives while the read waits does not change
its answer. A write is
acknowledged in order behind earlier responses. A command is answered when it
has completed.

=======  ===================  ====  =======  ================================================
Address  Name                 R/W   Reset    Function
=======  ===================  ====  =======  ================================================
0x0000   ID                   R     0x4D53   block identifier
0x0001   OFFSET               RW    1        min-sum offset (3:0)
0x0002   LOW_THRESHOLD        RW    4        posterior magnitude counted as low (4:0)
0x0003   RUN_THRESHOLD        RW    16       low count above which a segment is bad (8:0)
0x0004   PAD                  RW    2        run padding in segments (7:0)
0x0005   SECTORS_PER_WEDGE    RW    8        sectors in one servo wedge (6:0)
0x0006   LANE_PARITY          RW    0        accept only codewords of this parity (0), enable (1); 32 lanes only
0x0010   END_OF_SCAN          W              command: close the open track and send its regions
0x0011   BIST_START           W              command: run the memory BIST
0x0012   BIST_STATUS          R     0        done (0), fail (1)
0x0013   BIST_FAIL_LOW        R     0        failing macros 15 to 0
0x0014   BIST_FAIL_HIGH       R     0        failing macros 26 to 16
0x0020   DECODED_LOW          R     0        decoded codewords, bits 15:0
0x0021   DECODED_HIGH         R     0        decoded codewords, bits 31:16
0x0022   SKIPPED              R     0        skipped codewords, saturating
0x0023   RESPONSE_OVERFLOW    R     0        packets lost to a full response queue, saturating
0x0024   RUN_OVERFLOW         R     0        runs lost to a full run memory, saturating
0x0030   UNSATISFIED_1..5     R     0        unsatisfied checks of the last decoded codeword
         (0x0030 to 0x0034)                  in iterations 1 to 5 (11:0)
0x1000   HISTOGRAM            R     0        bin b of wedge w at 0x1000 + 8w + b
0x2000   HISTOGRAM_CLEAR      R     0        the same bin, read and then cleared
=======  ===================  ====  =======  ================================================

Reads of a write-only address return 0. Writes to a read-only address are
acknowledged and change nothing. A packet to an address that is not mapped is
answered in its place among the responses, without waiting for codewords or
for the histogram clear. A packet that finds the response queue full is
dropped without effect, a write included, and counted in
``RESPONSE_OVERFLOW``.

A histogram bin counts decoded codewords of its wedge whose fifth-iteration
unsatisfied check count falls in the bin, and saturates at 65,535.

===  ==============
Bin  Unsatisfied
===  ==============
0    0
1    1 to 3
2    4 to 15
3    16 to 63
4    64 to 255
5    256 to 511
6    512 to 1,023
7    1,024 and more
===  ==============

A HISTOGRAM_CLEAR read returns the bin and clears it in one read-modify-write
of the histogram memory, in the same pipeline as the updates, so no update is
lost.

Revisions
~~~~~~~~~

The block maps the four read-only addresses below beside the register table
above. Earlier layouts with the same ports may meet the same firmware: the
base layers of releases 1.3 and 1.4 do not map these addresses, so a read of
them is answered with kind 3 and data 0, as for any such address, and metal
revision 1 of those releases maps them with ``REVISION`` at 1. Firmware tells
the layouts apart by the response kind and data of a ``REVISION`` read.

=======  =======================  ====  =====  ===============================================
Address  Name                     R/W   Reset  Function
=======  =======================  ====  =====  ===============================================
0x0062   SKIPPED_CLEAR            R     0      ``SKIPPED``, read and cleared
0x0063   RESPONSE_OVERFLOW_CLEAR  R     0      ``RESPONSE_OVERFLOW``, read and cleared
0x0064   RUN_OVERFLOW_CLEAR       R     0      ``RUN_OVERFLOW``, read and cleared
0x0065   REVISION                 R     3      layout revision (3:0), with bits 15:4 at 0
=======  =======================  ====  =====  ===============================================

A clearing read sits at the address of its counter plus 0x40, as
``HISTOGRAM_CLEAR`` sits at ``HISTOGRAM`` plus 0x1000. It returns what a read
of the counter's own address returns at that point, and clears the counter in
the same operation. The value is taken and the counter cleared in one cycle.
An event of the counter in that cycle (a skipped codeword, a dropped packet or
a lost run) is counted after the clear, so the counter then holds the events
of that cycle. Every event is therefore counted
exactly once, either in the value returned or in the counter after it. A
clearing read of a saturated counter returns 65,535. Clearing reads and
``REVISION`` are held like every register read, and reads of 0x0022 to 0x0024
do not clear. Writes to 0x0062 to 0x0065 are acknowledged with kind 0 and
change nothing.

Commands
~~~~~~~~

END_OF_SCAN stops no input. It waits until every codeword that started before
it has finished its statistics, closes the open run and the open track, lets
the merger send the track's records, and is then answered. The next track has
no previous track.

A codeword that starts after an END_OF_SCAN command is held in the statistics
unit until the command has completed, so it belongs to the next scan.

BIST_START stops accepting codewords (they are skipped), closes the open track
as END_OF_SCAN does, and then runs a March C- test on all 27 macros. Every macro holds zeros
afterwards, so the histograms are cleared. The command is answered when the
test is done. BIST_STATUS and the fail registers then give the result. The
macro numbers are those of the specification's memory table.

Where requests meet
-------------------

=============================================  ==========================================================
Requests                                       Outcome
=============================================  ==========================================================
Configuration write during a decode            the decode keeps its snapshot; later codewords see the write
Setting read, then a write while it waits      the read returns the value from before the write
Register read during a decode                  answered after that codeword's statistics
Histogram update and histogram read            the read waits for earlier codewords, so it sees their updates
Histogram update and HISTOGRAM_CLEAR           one read-modify-write each, in codeword order, none lost
Register read during the histogram clear       held until the clear after a core reset ends
Skip during an open run                        the run ends at the last segment before the skip
Region records and responses on the link       order between the two streams is free
A full response queue (8 entries)              the packet is dropped and RESPONSE_OVERFLOW counts it
Both run memories held by the merger           codewords whose runs cannot be stored are skipped
BIST_START during traffic                      codewords after it are skipped until the test ends
Codeword after the track came round            discarded, counted in DECODED, nothing sent on the link
Skips pending when the track comes round       the SKIP record leaves before the first discarded codeword
Full run memory when the track comes round     the overflow flag stays, discarded codewords lose no runs
Track end after discarded codewords            as at any other position, and the next track's first
                                               stored codeword sets its figures
Loss event in a clearing read's cycle          counted after the clear, so the read returns the count
                                               without it and the counter then holds it
Clearing read of a saturated counter           returns 65,535, and the counter then holds the events of
                                               the read's cycle
Clearing read queued as ``rst_n`` falls        lost with its response; every counter is 0 after the
                                               reset, and a later clearing read waits for the histogram clear
Clearing read queued as ``rc_rst_n`` falls     answered, and the counters keep their values
=============================================  ==========================================================

Resets
------

Each reset input is held for at least 8 cycles of its clock with the clock
running. Assertion and release are both synchronized in each domain that they
reach, through two flip-flops, so a reset takes effect two or three cycles after
the input falls.

=====================  ===========================================================================
Reset                  Effect
=====================  ===========================================================================
``rst_n``              clears the whole core: queues, counters, registers to their reset values,
                       run and track state; the histograms are cleared in 256 cycles after release,
                       during which register reads are held; the FIFO and parser as below
``rc_rst_n``           clears the read-channel capture and the asynchronous FIFO; the core clears
                       the FIFO's read side and the parser, drops a partial codeword and frees the LLR
                       buffer, and keeps its statistics, runs, histograms and registers; a codeword
                       whose last word was taken before the reset is decoded
=====================  ===========================================================================

Either reset clears both pointers of the asynchronous FIFO, and both sides stay
in reset until both are released. After a reset the parser drops LLR words until
a sector header arrives, and takes complete configuration packets at once.
``bm_valid`` is 0 from the third rising edge of ``clk`` after ``rst_n`` falls
until the core reset has been released, so no record is transferred while the
logic behind the link is in reset. Likewise the FIFO takes no word from the
third rising edge of ``rc_clk`` after either reset falls. A word sent on the
read channel while a reset is in effect is lost.

Release passes the same two flip-flops, so each domain leaves reset two or
three rising edges of its clock after the last reset input rises. The read
channel may drive its first word after the third rising edge of ``rc_clk``
that follows the release of both ``rst_n`` and ``rc_rst_n``, and the word is
taken at the next edge. A word driven earlier can be lost. Likewise the link
may offer its first record after the third rising edge of ``clk`` that follows
the release of ``rst_n``.
