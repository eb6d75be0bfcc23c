Decoding and grading rules
==========================

These rules are bit exact. The reference model and the RTL follow them, and
the testbench checks the RTL against the model's results.

Decoding
--------

The decoder runs five iterations of layered offset min-sum, in which each check
update keeps the sign product and the two smallest magnitudes with the index of
the smallest, as in "Energy-Efficient LDPC Decoders Based on
Error-Resiliency" (Kim and Shanbhag, SiPS 2012), section 2.1, equation (8). The
offset form subtracts the configured offset from the magnitude and clips at
zero. The paper's voltage-overscaled error compensation is not used.

The layers are processed in the schedule's order, and the 27 edges of a layer
in the schedule's column order. Edge ``j`` of a layer joins block column ``c``
with shift ``s``: check row ``r`` of the layer (``r`` = 0 to 63) connects to
codeword bit ``b = 64c + ((r + s) mod 64)``.

``sat(x)`` limits ``x`` to -31..31. A sign bit is 1 for a negative value and 0
for zero or a positive value.

1. Every posterior starts as its channel LLR, clipped to -15..15 and sign
   extended to 6 bits.
2. For each edge of the layer and each row ``r``, the posterior ``P`` of bit
   ``b`` is read. The old check message ``R_old`` is 0 in the first iteration.
   Later it is formed from the row's check state left by the same layer in the
   previous iteration (``min1``, ``min2``, ``index``, ``sign``) and the edge's
   sign ``e_old`` from that iteration: the magnitude is ``min2`` if ``index``
   is ``j`` and ``min1`` otherwise, minus the offset and clipped at 0, and the
   sign is ``sign XOR e_old``.
3. ``Q = sat(P - R_old)``. The edge sign becomes the sign bit of ``Q``, and
   ``|Q|`` enters the running minimum limited to 12, so ``m = min(|Q|, 12)``.
4. The running minimum starts each layer at ``min1 = min2 = 12``,
   ``index = 0`` and ``sign = 0``. For each edge in order: if ``m < min1`` then ``min2 = min1``,
   ``min1 = m`` and ``index = j``; else if ``m < min2`` then
   ``min2 = m``. ``sign`` is the XOR of the edge signs.
5. After the layer's last edge, ``R_new`` of each edge is formed from the new
   state and the edge's new sign as in step 2, and ``P = sat(Q + R_new)`` is
   written back to bit ``b``.

Because every read of a column follows the write-back of its previous touch,
the result does not depend on pipeline timing.

The limit of 12 on check magnitudes keeps a saturated posterior stable. Without
it a posterior held at 31 loses up to 31 to ``R_old``, the running minimum of
its row falls towards 0, and a strong codeword diverges within a few layers (in the
reference model's self-test without the limit, a noiseless codeword at LLR
magnitude 15 ended its five iterations with 1,664 unsatisfied checks). With a limit ``M``, a saturated posterior keeps
``|Q| >= 31 - M``, which stays at or above ``M`` for ``M`` up to 15. The value
12 leaves margin for the three touches of a column in one iteration. Widening
the posteriors would cure it too, but the posterior width of 6 bits is part of
the specification.

Statistics
----------

For every layer the parity of a check row is the XOR of the sign bits of its 27
posteriors as read in step 2. The unsatisfied count of an iteration is the
number of rows with parity 1, summed over the 32 layers (0 to 2,048).

At the last touch of each block column in the fifth iteration, the posteriors
written in step 5 are final. A posterior is low when its magnitude is at most
``LOW_THRESHOLD``. The low count of segment ``g`` (``g`` = 0 to 71) is the
number of low posteriors among codeword bits ``256g`` to ``256g + 255``
(0 to 256).

The fifth iteration's unsatisfied count selects the histogram bin of the
sector's wedge, as the interface's bin table gives. The bin is incremented and
saturates at 65,535.

Runs
----

Codewords reach the run detector in arrival order, each with its position
fields and snapshot. For each codeword:

1. If its cylinder or head differs from the open track's, or no track is open,
   the open run is closed, the open track ends, and a new track opens.
2. If the codeword is skipped, the open run is closed and the skip is counted.
3. Otherwise a pending skip count is sent first. If the codeword's first
   position is not one past the last position of the previous codeword of the
   track, the open run is closed.
4. If the codeword is discarded by the revolution rule below, it ends here.
   Otherwise for each segment in order, the segment is bad when its low count
   is above ``RUN_THRESHOLD``. A bad segment extends the open run or opens
   one, and a good segment closes the open run.

The previous codeword in step 3 can be a skipped or a discarded one. A closed
run ``(start, end)`` is stored in the track's run memory in closing order. A
track holds 256 runs; a further run sets the track's overflow flag, counts in
``RUN_OVERFLOW`` and is lost. A run that is open when a track ends is stored
in that track.

The revolution rule keeps a track to one revolution. The codeword index of a
codeword is ``i = (wedge x S + sector) x 2 + codeword``, its first position
divided by 72. A track keeps ``F``, the index of its first stored codeword,
``L``, the index of its last stored codeword, and a flag ``Z`` that tells that
it has passed position 0. A codeword that is not skipped is judged in step 4:

* If the track has no stored codeword, the codeword is stored, with
  ``F = L = i`` and ``Z = 0``.
* If ``Z = 0``, it is stored when ``i > L`` or ``i < F``. A stored codeword
  with ``i <= L`` sets ``Z`` to 1, because the track has passed position 0.
* If ``Z = 1``, it is stored when ``i > L`` and ``i < F``.
* A stored codeword sets ``L = i``. Any other codeword is discarded, and
  skipped and discarded codewords change neither ``F``, ``L`` nor ``Z``.

The stored codewords of a track rise from ``F``, fall below ``F`` at most
once, and stay below ``F`` after it, so the starts of its stored runs ascend
except at most once. The wrap point is the index of the first stored run
whose start lies below the start of the run stored before it, or 0 when there
is none.

Regions
-------

When a track ends, its runs are read from the wrap point onwards, so in
ascending start order, and so are the runs of the previous track. Each run
becomes the padded interval ``[max(start - PAD, 0), end + PAD]`` with the
``PAD`` of the codeword that closed it, which is stored with the run. A run
closed by the end of its track, at a new track or an END_OF_SCAN command,
takes the ``PAD`` of the track's last codeword. A change
of ``PAD`` inside a track can break the ascending order of padded starts, so
firmware changes it between tracks. Two intervals overlap when they share a
position.

The region is built from the next interval of the finished track. Then, until
nothing changes: an interval of the previous track that ends before the region
starts is passed over; one that overlaps the region widens it to cover both and
sets ``joined``; the next interval of the finished track widens the region if it
overlaps it. The region is then sent, and the next one starts.
