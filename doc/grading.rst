Grading and link output
=======================

Four units at the east end of the core turn the decoder's observations into
records on the buffer-manager link. The statistics unit ``u_stats`` keeps one
descriptor per codeword, counts unsatisfied checks and low posteriors, updates
the syndrome-weight histograms and hands each codeword to the run detector
``u_runs``. The run detector forms runs of bad segments, stores them in the run
memory of the open track and reports skips and finished tracks to the merger
``u_merge``. The merger joins each finished track with the previous one and
drives the link. The register unit ``u_cfg`` executes configuration packets,
keeps the counters and queues the responses that the merger interleaves with
the track records. The rules that these units implement are given in Decoding
and grading rules, and the formats seen at the ports in Interface.

Every unit registers ``core_rst`` once and resets its control registers
synchronously from that stage. Register banks with an enable are clocked
through ``mds_clock_gate``, whose enable is forced on while the local reset
stage is set.

Statistics unit
---------------

Descriptors
~~~~~~~~~~~

Descriptors from ``u_llr`` enter a 16-entry queue in arrival order. An
accepted codeword takes an entry of its own. Skipped codewords are held as
skip entries: a skip entry stands for consecutive skipped codewords of one
track and one scan, gives the fields of the first of them and counts them, up
to 4,095. A skipped codeword joins the skip entry at the tail of the queue when
that entry has its track and scan, and takes a new entry otherwise. Accepted
entries are also listed in a decode-order queue, so that each ``dec_done`` is
matched with the oldest accepted codeword still being decoded.

``desc_drop`` withdraws the newest accepted codeword, for a codeword cut short
by a header or a read-channel reset. ``u_llr`` raises it for the header word
that closes the sector (HEADER_A, or a HEADER_B that does not follow one) and
for a link reset, never in the cycle of a ``desc_valid``, so the codeword's
entry is always in the queue. It is removed from the decode-order queue.
It joins the skip entry just before it when that entry has its track and scan,
and otherwise becomes a skip entry of its own. The entry at the head of the
queue is never changed, because the run detector may have taken its header, so
a cut codeword at the head is marked dropped instead and leaves the unit as a
skipped codeword.

The queue thus fills only with accepted codewords, the skip entries between
them, and changes of track or scan. While changes of track keep the bound of
Interface, Back-pressure, traffic that the link does not hold off leaves at
most four entries: a codeword in decode, a skip entry, the next codeword and a
skip entry of a new track. When the queue holds 5 or more
entries, ``stats_congested`` is set and ``u_cfg`` raises ``cfg_hold``, so the
input skips new codewords, which join the skip entry at the tail while their
track and scan last. Within that bound the hold needs a stall of the link, and
in a stall that begins at an END_OF_SCAN or BIST_START command it can start
4,619 words, about 6,160 cycles at 1.2 GHz, into the stall. From then on an
entry is taken by the first codeword skipped after the hold when the tail entry
is an accepted codeword, by a change of track or scan, and by a skip entry that
reaches 4,095. Nothing leaves the queue while the link holds the run detector
or a command holds the head entry.

The depth follows from the bound of Interface, Back-pressure. A stall that
begins at a command fills the queue soonest, because the command holds the
head entry from the stall's first cycle, while in a stall that begins elsewhere
the run detector takes entries until its event queue is full. Counted in words
from the word after the command packet:

* Skip entries of one track and scan are kept apart only by accepted
  codewords, and an accepted codeword other than the head entry keeps its
  entry only when it is complete. After the command, two one-word sectors give
  the head entry and a skip entry, and a sector of a complete codeword 0 and
  one word of codeword 1 gives an accepted entry and a skip entry. The fifth
  entry, the next complete codeword, starts the hold at word 4,619. The first
  codeword skipped after the hold follows that codeword, at word 9,227, and
  since the tail entry is then an accepted codeword, it takes the sixth entry.
* Ten entries are then free, and the eleventh event that takes an entry finds
  the queue full. Such an event is a change of track, at least 9,216 words
  after the one before; a command, at least 18,432 words after the one before,
  which gives the next codeword an entry of a new scan when that codeword does
  not change the track; or a skip entry that reaches 4,095, which gives the
  next codeword of its track and scan an entry 4,095 one-word sectors, 12,285
  words, after the skip entry began. A track of 4,096 one-word sectors, 12,288
  words long, thus gives two entries, one every 6,144 words, where changes of
  track alone give one every 9,216 words.
* Of every order of these events, each at the earliest word that the bound
  allows, the eleventh event comes soonest in this one: change of track, count
  limit, command, change of track, count limit, change of track, command,
  change of track, count limit, change of track, command. The last command's
  codeword comes at word 58,388: 77,854 cycles at 1.2 GHz and 86,501 cycles at
  1.333 GHz. With changes of track and commands alone the eleventh event comes
  at word 73,738.

So within the bound a stall loses no descriptor up to about 77,850 cycles at
1.2 GHz and 86,500 cycles at 1.333 GHz. ``make repair-queue-fill``
(Verification, Repair cases) finds that order, plays it at both periods, and
holds the figure of Interface, Back-pressure: a stall of 77,500 cycles at
1.2 GHz, or 86,000 cycles at 1.333 GHz, loses nothing, while 78,500 or
87,000 cycles lose the last command's codeword and the ten one-word codewords
after it.

A descriptor that finds the queue full and cannot join an entry is lost. It
is counted in ``SKIPPED`` and retired at once, but no SKIP record covers it.
Like an absorbed codeword it was the newest entry, so only the packets queued
after it stop waiting for it.

Counts
~~~~~~

The parity and low-flag inputs each pass a register stage and a 64-bit
population count stage before they are added. Parity counts go to one of five
12-bit totals selected by ``par_iteration``. Low counts go to one of 72 9-bit
segment totals selected by ``low_column[8:2]``, since a segment is four block
columns.

Three cycles after ``dec_done`` the codeword's statistics are complete. In that
cycle the five totals are copied into the ``UNSATISFIED`` registers, the
fifth-iteration total selects the histogram bin, ``stats_decoded`` is pulsed
and all totals are cleared. The 72 segment totals are copied into an output
copy from which the run detector is fed. If the output copy still holds an
earlier codeword, the new codeword is marked dropped and its segment counts
are discarded. It still counts as decoded and updates its histogram bin.

Stream to the run detector
~~~~~~~~~~~~~~~~~~~~~~~~~~

Entries leave in arrival order on a valid/ready stream. Each entry first
sends a header beat with its descriptor. A skip entry sends nothing more, and
its header beat carries its count. An accepted codeword then sends 72 count
beats in segment order, or a single skip beat if it was dropped. The header
beat is sent as soon as the descriptor is at the head of the queue and
the previous codeword has left, without waiting for the counts. A track change
therefore reaches the merger when the last codeword of the old track has left,
about 6,000 cycles before the counts of the new track's first codeword arrive.

==========================  =====  ==========================================================
Signal                      Width  Meaning
==========================  =====  ==========================================================
``cw_valid``, ``cw_ready``  1      a beat is taken when both are 1
``cw_header``               1      1 on the header beat
``cw_skip``                 1      not accepted (header beat) or dropped (the only body beat)
``cw_cylinder``             20     descriptor fields, the same on every beat of the codeword
``cw_head``                 4
``cw_wedge``                9
``cw_sector``               7
``cw_codeword``             1
``cw_run_threshold``        9
``cw_pad``                  8
``cw_sectors_per_wedge``    7
``cw_count``                12     codewords of a skip entry, on its header beat
``seg_count``               9      low count of the segment on a count beat, from a register
==========================  =====  ==========================================================

An entry retires when its last beat is taken. ``stats_retire`` is pulsed one
cycle later, together with ``stats_skipped``, which gives the number of
skipped codewords: the count of a skip entry and 1 for a dropped codeword.
``stats_absorbed`` is pulsed one cycle after a codeword joins a skip entry.

A header beat is held back while an END_OF_SCAN or BIST_START command that was
parsed before the codeword started is still running. ``u_cfg`` pulses
``cmd_fence`` when it queues such a command and ``cmd_fence_done`` when it
completes. Each descriptor stores how many commands had been announced when it
arrived, and its header waits until as many have completed.

Histograms
~~~~~~~~~~

The two histogram macros hold 512 wedges of 8 bins. Wedge ``w`` is in macro
``w / 256`` at address ``w mod 256``, and bin ``b`` occupies bits
``16b + 15`` to ``16b`` of the word. Updates and register reads share one
read-modify-write sequence, which handles one operation at a time.

=====  =======================================================================
Cycle  Step
=====  =======================================================================
0      operation accepted, an update ahead of a waiting read
1      word read
2      bin of the word registered from the macro output
3      new value formed (incremented and held at 65,535, or 0 for a clear);
       read data registered for the response
4      word written back for an update or a clear; ``hist_rsp_valid`` for a read
=====  =======================================================================

The write-back takes the other seven bins from the macro output, which holds
the word read in cycle 1 because no other access reaches the macro in between.
A plain HISTOGRAM read writes nothing back. An operation takes 5 cycles, so a
read waits at most one update. Reads are issued by ``u_cfg`` only after the
codewords that started before them have retired, and an update is queued when
a codeword's statistics complete, before it retires. A read therefore sees
every earlier update and may also see updates of later codewords.

After a core reset both macros are cleared in parallel, one address per cycle,
for 256 cycles. ``stats_clearing`` is 1 meanwhile and ``u_cfg`` holds every
register read until it falls. ``stats_idle`` is 1 when no histogram operation
is in progress or waiting, no clear is running and no accepted codeword is
still being decoded.

Run detector
------------

The run detector takes one codeword at a time from the stream. A header beat
is followed by three cycles that form the codeword index (wedge times sectors
per wedge, plus sector, then times 2 plus the codeword within the sector) and
the position of segment 0 (72 times the index), and one cycle that compares
the cylinder and head with the open track.

On a track change the open run is closed, a pending skip count is sent, and
the TRACK event of the old track is queued at the merger with its run count,
overflow flag, wrap point and memory. The new track opens without a memory. A
skipped codeword closes the open run and adds to the pending skip count.

Besides its run memory the open track has three figures that keep it to one
revolution.

==========================  ====  ==========================================================
Register                    Bits  Contents
==========================  ====  ==========================================================
``track_first_codeword``    17    codeword index of the track's first stored codeword
``track_last_codeword``     17    codeword index of its last stored codeword
``track_passed_zero``       1     a stored codeword was not ahead of the one stored before it
==========================  ====  ==========================================================

They are loaded only when a codeword is stored, and the first stored codeword
of a track loads all three, so they are read only while the track has a
memory and need no reset. The 35 flip-flops sit behind the clock gate of
``track_next_position`` with hold conditions.

For an accepted codeword the detector waits for its first count beat, which is
the point where the codeword leaves the statistics unit. That cycle decides
both whether the runs can be stored and whether the codeword is stored at
all. If the track has no memory yet, it takes a free one then. If the merger
holds both memories, the codeword is treated as skipped, its 72 beats are
dropped through ``RUNS_SKIP_COUNT`` and ``RUNS_DISCARD``, and
``runs_skipped`` is pulsed. Otherwise the codeword index is judged against the
track's figures. The two comparisons are registers loaded in every cycle, so
the decision reads them directly. They are valid from the cycle after the
header cycle, since the index is settled by then and the figures change only
when a codeword is stored, at least 72 cycles before the next codeword is
judged::

   codeword_ahead        <= index > track_last_codeword
   codeword_before_first <= index < track_first_codeword
   codeword_in_order     = !track_has_memory
                           | !track_passed_zero & (codeword_ahead | codeword_before_first)
                           | codeword_ahead & codeword_before_first

A codeword in order is stored. It loads ``track_last_codeword``, the first
stored codeword of the track also loads ``track_first_codeword`` and clears
the flag, and a later one that is not ahead sets the flag. Stored and
discarded codewords both go on to ``RUNS_PUSH_SKIP``, which sends the pending
skip count, while ``skip_then_discard`` holds the decision. A stored codeword continues in
``RUNS_SEGMENTS``, where its 72 counts are compared with its run threshold,
one per cycle. A discarded codeword continues in ``RUNS_DISCARD``, which takes
its 72 beats without comparing them, so it adds no run, no skip and no count
in ``SKIPPED``. It has already been counted as decoded and in its histogram
bin by the statistics unit.

In the same cycle the open run is closed if the codeword does not follow the
previous codeword of the track. ``track_next_position`` is loaded from every
codeword, stored, discarded or skipped, so a discarded codeword that follows
directly leaves the run open, and ``RUNS_DISCARD`` does not extend it.

A closed run goes through a write stage one cycle later. It is written at the
address equal to the track's run count, or counted as lost with
``runs_overflow`` when 256 runs are stored. The wrap point is the index of the
first stored run whose start is below the start of the run stored before it.
A track stores one revolution, so the starts of its stored runs decrease at
most once, where it passes position 0.

======  ======  ====================================================
Bits    Field   Contents
======  ======  ====================================================
23:0    start   first position of the run
47:24   end     last position of the run
55:48   pad     ``PAD`` applied to the run
63:56           0
======  ======  ====================================================

Each run is closed with the ``PAD`` of the last codeword of its track that
reached the detector. For a run closed by a segment, a skip or a gap, that is
the codeword being processed. For a run closed by a track change or by
END_OF_SCAN, it is the last codeword of the ending track, so a ``PAD`` written
between two tracks never applies to the earlier one.

Consecutive skipped codewords of a track are counted together, a skip entry
adding its count at once. A SKIP record holds at most 4,095 codewords, and a
longer sequence is sent as several records. A skip entry whose count does not
fit the pending record sends that record first and starts the next one, so a
record can end below 4,095 where a skip entry begins. The record is sent before the next accepted codeword's runs, before
the TRACK record at a track change, and at END_OF_SCAN.

On ``eos_request`` the detector finishes the codeword in progress, closes the
open run, sends the pending skip count and the TRACK event marked as ending
the scan, waits until the merger is idle and then pulses ``eos_done``. No
track is open afterwards.

Merger
------

Events and memories
~~~~~~~~~~~~~~~~~~~

SKIP records and TRACK events from the detector wait in a 4-entry queue and
are handled in order. A memory counts as held by the merger from the cycle in
which its TRACK event enters the queue. After a track's regions are sent, the
merger releases the memory of the previous track and keeps the finished track
as the next previous track. A track that ended by END_OF_SCAN releases its own
memory too, and the next track has no previous track. A track that never got a
memory becomes a previous track with no runs.

Merge
~~~~~

The merger first sends the TRACK record. Its bit 25 is 1 when the track has a
previous track, even one without runs. Two readers then fetch the runs of the
finished track and of the previous track, from the wrap point onwards, pad them
and queue up to four intervals each. The merge takes one action per cycle, in
this order of priority:

1. an empty region is loaded from the next interval of the finished track;
2. an interval of the previous track that ends before the region starts is
   passed over;
3. an interval of the previous track that overlaps the region widens it and
   sets ``joined``;
4. the next interval of the finished track widens the region if they share a
   position;
5. otherwise the region is sent, and the next interval of the finished track
   is loaded in the same cycle.

The merge waits while a reader has not yet delivered an interval it will
deliver. It ends when the finished track has no interval left, and intervals
of the previous track that remain are dropped. REGION records of a track that
lost runs carry the overflow flag. A track with ``r`` runs and a previous
track with ``p`` runs is merged in at most ``r + p + 10`` cycles when the link
takes every record.

Link output
~~~~~~~~~~~

Records of the merger and responses from ``u_cfg`` enter a 2-entry queue
ahead of the link register. When both are waiting they alternate. A record is
pushed only when the queue had room at the start of the cycle, so ``bm_ready``
plays no part in it. The link register loads from the queue whenever
``!bm_valid || bm_ready``. ``bm_ready`` reaches only the clock-gate enable of
the 64 data bits, the valid bit and the queue's read pointer and count, and no
path runs from it to ``bm_valid`` or ``bm_data``. In a trial synthesis the
longest path from ``bm_ready`` took about 190 ps of its 393 ps budget, an
estimate without layout.

``bm_valid`` is the link register's valid bit gated with ``core_rst`` itself,
so it falls as soon as the synchronized reset asserts and before the local
reset stage clears the register.

Registers and commands
----------------------

Packets
~~~~~~~

Each packet from the parser is given an entry in an 8-entry response queue.
A packet that finds the queue full is dropped without effect, including a
write, and counted in ``RESPONSE_OVERFLOW``. A write to ``OFFSET`` through
``LANE_PARITY`` takes effect at the end of the cycle in which it is parsed. The
snapshot outputs are these registers.

When a packet is queued, the entry stores the number of descriptor entries
then in flight, counted from ``desc_valid`` and retired by ``stats_retire``,
``stats_lost`` and ``stats_absorbed``. A descriptor in the same cycle counts as
started before the packet. The stored number drops with every retirement from
the head of the queue, and the entry may execute when it reaches 0. A codeword
that joins a skip entry is absorbed, and a descriptor that finds the queue full
is lost. Either leaves the count in flight, and the stored number of a packet
drops with it only when that number equals the count in flight, since only a
packet queued after the descriptor counted it as the newest entry. A packet
therefore never executes ahead of an entry queued before it. After an absorbed
codeword the packet waits for the skip entry that the codeword has joined.

Entries execute one at a time in queue order, independently of the link.

==========================  ================================================================
Entry                       Execution
==========================  ================================================================
write, unmapped address     complete at once, response data 0
register read               waits for its codewords and for the histogram clear, samples the
                            register one cycle later and completes the cycle after
HISTOGRAM, HISTOGRAM_CLEAR  waits as a register read, then one read-modify-write
END_OF_SCAN                 waits for its codewords, then ``eos_request`` until ``eos_done``
BIST_START                  as END_OF_SCAN, then waits for ``stats_idle``, pulses
                            ``bist_start`` and completes at ``bist_done``
==========================  ================================================================

Completed entries are sent in queue order on ``rsp_valid``/``rsp_ready``. The
data field is 0 in write acknowledgements, command completions and unmapped
responses. The mapped addresses are those of the register table in Interface,
with the histogram windows 0x1000 to 0x1FFF and 0x2000 to 0x2FFF, and in metal
revision 1 also 0x0062 to 0x0065.

BIST_START sets ``cfg_hold`` from the cycle after it is parsed until it
completes, so codewords that start in between are skipped. It closes the open
track as END_OF_SCAN does before the test starts, because the test overwrites
the run memories and the histograms. Afterwards ``BIST_STATUS`` reads
``{fail, done}`` and the fail registers hold the map latched at ``bist_done``.

Counters
~~~~~~~~

==================  ===============================================================
Register            Events
==================  ===============================================================
DECODED             ``stats_decoded``, when a codeword's statistics complete; wraps
SKIPPED             ``stats_skipped`` (a skip entry's count, or a dropped codeword),
                    ``runs_skipped`` (no free run memory), ``stats_lost``; saturates
RUN_OVERFLOW        ``runs_overflow``, one per lost run; saturates
RESPONSE_OVERFLOW   a packet dropped at a full response queue; saturates
==================  ===============================================================

Every event caused by a codeword reaches ``u_cfg`` no later than the cycle
after its ``stats_retire``. A register is sampled in the cycle after the
waiting count reaches 0, which is two cycles after the last ``stats_retire``,
so a read includes the counts of every earlier codeword.
``DECODED_LOW`` and ``DECODED_HIGH`` are read separately, so firmware reads
high, low and high again to detect a carry in between.

In metal revision 1 the clearing reads at 0x0062 to 0x0064 and ``REVISION``
at 0x0065 execute as register reads. The register multiplexer reads address
bit 6 as 0, so a clearing read selects the same counter as its plain read,
and ``REVISION`` selects nothing and adds its tie value in bits 3:0. In the
cycle in which a clearing read samples its counter (``EXEC_SELECT``), the
counter is loaded with that cycle's events in place of its value plus those
events. An event of that cycle is thus counted after the clear.
``SKIPPED`` can take up to 4,097 events in one cycle, from ``runs_skipped``,
``stats_skipped`` and ``stats_lost``.

Back-pressure
-------------

A low ``bm_ready`` is absorbed in this order:

1. records wait in the link register, the 2-entry queue and the merger, and
   responses in the response queue;
2. the merger holds both run memories, and the new track's codewords are
   skipped until one is released (one SKIP record);
3. the event queue fills after several further track changes, and the
   detector stops taking codewords;
4. the descriptor queue reaches 5 entries and new codewords are skipped at
   the input, joining one skip entry while their track lasts;
5. a descriptor that finds the queue full and cannot join the skip entry at
   its tail, because it begins a new track or scan or that entry holds 4,095
   codewords, is lost and only counted, and no packet queued before it stops
   waiting for its codewords.

Within the bound of Interface, Back-pressure the fifth step needs a stall
longer than about 77,850 cycles at 1.2 GHz and 86,500 cycles at 1.333 GHz, and
the shortest such stall begins at a command (Descriptors).

The longest time that ``bm_ready`` may stay low without any skip follows from
the window between a track change reaching the merger and the counts of the
new track's first codeword reaching the detector. Within a track nothing waits
for the merger, so only this window matters. A discarded codeword ends no
track and waits for nothing at the merger, so keeping a track to one
revolution adds no window and leaves the figures below as they are.

=======================================================================  ========
Term                                                                     Cycles
=======================================================================  ========
arrival of one codeword, 4,608 words at 900 MHz                          6,144
two header words before the new track's first codeword                   3
copy of the new codeword delayed by input writes, at most                -32
count beats of the old track's last codeword                             -72
**window, at least**                                                     6,043
merge of 256 runs with a previous track of 256 runs                      522
responses interleaved, a full queue                                      8
detector and event queue latency                                         10
**longest low time**                                                     5,503
=======================================================================  ========

The guarantee is therefore 5,400 cycles, or 4.5 us, in total within that
window, with ``bm_ready`` high otherwise. In a simulation of the four units
with a window of 6,072 cycles, full run memories of both tracks and
``bm_ready`` low from the track change on, 5,500 cycles gave no skip and 5,600
cycles skipped the new track's first codeword. ``make backpressure`` runs the
whole block with the longest merge and a full response queue: 5,561 cycles
gave no skip at 1.2 GHz and 6,245 at 1.333 GHz (Verification, Back-pressure
guarantee).

Ports between the units
-----------------------

The ports below are not fixed by Units and their connections.

=============================  ==============  ============================================================
Signal                         From and to     Meaning
=============================  ==============  ============================================================
``word_header``                parser to llr   a header word closed the sector
``desc_drop``                  llr to stats    the newest accepted codeword will not be decoded
``stats_lost``                 stats to cfg    a descriptor found the queue full, retired and skipped
``stats_skipped[11:0]``        stats to cfg    with ``stats_retire``, the skipped codewords of the entry
``stats_absorbed``             stats to cfg    a codeword joined a skip entry
``stats_decoded``              stats to cfg    a codeword's statistics completed
``stats_clearing``             stats to cfg    the histogram clear after reset is running
``stats_congested``            stats to cfg    the descriptor queue holds 5 or more entries
``stats_unsatisfied[59:0]``    stats to cfg    ``UNSATISFIED_1`` in bits 11:0 up to ``UNSATISFIED_5`` in 59:48
``cmd_fence``                  cfg to stats    a command was queued
``cmd_fence_done``             cfg to stats    a command completed
``runmem_write``               runs to merge   write the run memory this cycle
``runmem_select``              runs to merge   memory 0 or 1
``runmem_addr[7:0]``           runs to merge   run index
``runmem_data[63:0]``          runs to merge   run word as above
``event_valid``                runs to merge   an event is offered, taken when ``event_ready`` is 1
``event_track``                runs to merge   1 for a TRACK event, 0 for a SKIP record
``event_record[63:0]``         runs to merge   the SKIP record, or the TRACK record with bit 25 at 0
``event_has_memory``           runs to merge   the track has a run memory
``event_memory``               runs to merge   its number
``event_wrap[7:0]``            runs to merge   its wrap point
``event_count[8:0]``           runs to merge   runs stored
``event_end_of_scan``          runs to merge   the track ended by END_OF_SCAN
``merge_held[1:0]``            merge to runs   memory held by the merger
``merge_idle``                 merge to runs   event queue empty and no merge in progress
``runs_skipped``               runs to cfg     a codeword found no free run memory
``runs_overflow``              runs to cfg     a run was lost to a full run memory
``eos_request``, ``eos_done``  cfg and runs    one-cycle pulses, request and completion
=============================  ==============  ============================================================

Each unit with SRAMs also takes ``scan_en`` and the BIST bus and gives
``bist_fail[1:0]``, bit ``m`` from ``u_hist<m>`` or ``u_runmem<m>``.
