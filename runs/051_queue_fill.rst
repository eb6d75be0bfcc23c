Run 051: the stream that fills the descriptor queue soonest
============================================================

The depth of the 16-entry descriptor queue was derived again from the bound of
Interface, Back-pressure, counting every kind of entry that the congestion hold
lets in: the first codeword skipped after the hold when the tail entry is an
accepted codeword, a change of track, a command that gives the next codeword a
new scan, and a skip entry that reaches 4,095 codewords (Grading and link
output, Descriptors). ``make repair-queue-fill`` ran at commit ``36bfc21`` on
``rtl/``, the RTL of release 1.6, with four simulator processes of one thread
each, and exited with 0 in about 12 s.

``tb/repair/queue_fill.py orders`` placed every order of the three kinds of
event, each at the earliest word that the bound allows, after a stall that
begins at END_OF_SCAN. Words count from the word after the command packet.
It printed, in part::

   queue_fill: earliest loss with changes of track, commands and count limits
   queue_fill:   order T S C T S T C T S T C
   queue_fill:   first skipped codeword at word 9227
   queue_fill:   event 11, which finds the queue full, at word 58388: 77854 cycles at 0.8333 ns, 86501 cycles at 0.75 ns
   queue_fill: earliest loss with changes of track and commands alone
   queue_fill:   order T C T T C T T C T T C
   queue_fill:   event 11, which finds the queue full, at word 73738: 98321 cycles at 0.8333 ns, 109241 cycles at 0.75 ns

The stream of the first order has 122,683 lines. Its runs, judged at the ports
(the reference model refuses more than 4,095 consecutive skipped codewords):

==============  ==============  ==========================================================
Period          Stall, cycles   Outcome
==============  ==============  ==========================================================
0.8333 ns       77,500          nothing lost: ``SKIPPED`` 16,400, all named in 13 SKIP
                                records, 11 of 11 TRACK records
0.8333 ns       78,500          11 codewords lost: 16,389 named in 12 SKIP records,
                                10 of 11 TRACK records
0.75 ns         86,000          nothing lost, as at 77,500 cycles
0.75 ns         87,000          11 codewords lost, as at 78,500 cycles
==============  ==============  ==========================================================

The lost codewords are the last END_OF_SCAN's codeword, whose descriptor found
the queue full, and the ten one-word codewords of its scan after it; the track
of that scan sent no TRACK record. Every packet was answered.

In CI on a clean clone of ``0fd72cc`` with an empty home folder the target
passed in 28 s, and all 16 steps passed in 1,687 s.

The check was also run on two bad inputs, and failed on both:

* ``queue_fill.py run --expect none`` judges every run as one that must lose
  nothing: the runs at 78,500 and 87,000 cycles failed with ``lost 11
  codewords silently``.
* The runs at 77,500 and 86,000 cycles on the RTL of release 1.5 (``rtl/``
  with ``tb/repair/release_1_5.patch``, 8-entry queue) failed with ``REPAIR
  FAIL no response to END_OF_SCAN (tag 9)``.

The stall figure of Interface, Back-pressure, 77,500 cycles at 1.2 GHz and
86,000 cycles at 1.333 GHz, rests on this run and on the derivation in Grading
and link output, Descriptors.

Not run: stalls that begin elsewhere than at a command. That they fill the
queue later rests on reasoning, not on a search: in such a stall the run
detector takes entries until its event queue is full. The search also keeps
the stream before the first skipped codeword fixed as stated in Grading and
link output, Descriptors, and places no read-channel reset.
