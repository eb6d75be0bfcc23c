Units and their connections
===========================

The block is built from the units below, one SystemVerilog module per file in
``rtl/``. Every unit in the core domain runs on ``clk``. All widths and
constants shared by several units stand in ``rtl/mds_pkg.sv``, and the code's sizes and schedule in the generated ``rtl/mds_schedule_pkg.sv``. A signal named
``*_valid`` is a one-cycle strobe unless a ``*_ready`` goes with it, in which
case a transfer happens in every cycle in which both are 1.

Hierarchy
---------

==============================  ====================  ===============================================
Instance                        Module                Contents
==============================  ====================  ===============================================
``u_rst``                       ``mds_rst``           reset synchronizers for both clocks
``u_rx``                        ``mds_rx``            read-channel capture and asynchronous FIFO
``u_parser``                    ``mds_parser``        word decode, header fields, configuration packets
``u_llr``                       ``mds_llr``           acceptance, LLR packing, LLR buffer, copy
``u_llr/u_mem0..2``             ``mds_ram256x128``
``u_dec``                       ``mds_dec``           decoder core
``u_dec/u_sched``               ``mds_sched``         schedule ROM, iteration and layer counters
``u_dec/u_post``                ``mds_post``          posterior banks
``u_dec/u_post/u_bank_a0..2``   ``mds_ram256x128``
``u_dec/u_post/u_bank_b0..2``   ``mds_ram256x128``
``u_dec/u_rot_fwd``             ``mds_rotator``       forward circulant rotator
``u_dec/u_rot_inv``             ``mds_rotator``       inverse circulant rotator
``u_dec/g_lane[i].u_lane``      ``mds_lane``          check-node lane i
``u_dec/u_v2c``                 ``mds_v2c``           variable-to-check FIFO
``u_dec/u_v2c/u_mem0..5``       ``mds_rf64x64``
``u_dec/u_esign``               ``mds_esign``         edge signs
``u_dec/u_esign/u_mem0..6``     ``mds_rf128x64``
``u_dec/u_cstate``              ``mds_cstate``        check state
``u_dec/u_cstate/u_mem``        ``mds_ram256x128``
``u_stats``                     ``mds_stats``         statistics and histograms
``u_stats/u_hist0..1``          ``mds_ram256x128``
``u_runs``                      ``mds_runs``          run detector and track state
``u_merge``                     ``mds_merge``         track merger and link output
``u_merge/u_runmem0..1``        ``mds_ram256x64``
``u_cfg``                       ``mds_cfg``           registers, commands, response queue
``u_mbist``                     ``mds_mbist``         memory BIST controller
==============================  ====================  ===============================================

Inside each SRAM wrapper the macro is the instance ``u_macro``. The BIST
registers number the macros as the specification's memory table does.

Wrappers
--------

``mds_clock_gate``: ``clk``, ``enable``, ``test_enable`` in, ``gclk`` out. It
holds one instance ``u_icg`` of the kit's integrated clock gate
``ICGx1_ASAP7_75t_R``. ``test_enable`` is ``scan_en``. Every unit forces its
enables on during its reset, so gated control registers see the reset.

``mds_sync #(WIDTH)``: ``clk``, ``d`` in, ``q`` out. Two flip-flops per bit,
no reset.

``mds_ram256x128`` and ``mds_ram256x64`` (single port):

===============  ===  =========  ============================================================
Port             Dir  Width      Function
===============  ===  =========  ============================================================
``clk``          in   1
``scan_en``      in   1          holds the macro's chip enable off
``ce``           in   1          access this cycle
``we``           in   1          write when ``ce``
``addr``         in   8
``wdata``        in   128 or 64
``rdata``        out  128 or 64  the word read in the previous cycle, held until the next read
``bist_*``       in              BIST bus, below
``bist_fail``    out  1          sticky compare failure
===============  ===  =========  ============================================================

``mds_rf128x64`` and ``mds_rf64x64`` (one read and one write port):
``clk``, ``scan_en``, ``ren``, ``raddr``, ``rdata`` (as ``rdata`` above),
``wen``, ``waddr``, ``wdata`` (64 bits), the BIST bus and ``bist_fail``. The
write mask is all ones. A read and a write in the same cycle must not address
the same word.

Each wrapper gates the macro's clock (both clocks of a register file) with its
access enable through ``mds_clock_gate``, and drives the macro's enables to 0
while ``scan_en`` is 1. Behavioural models of the four macros, with the pins of
the kit's LEF views, stand in ``macros/`` for simulation.

BIST bus, driven by ``u_mbist`` to every wrapper:

================  =====  ============================================================
Signal            Width  Function
================  =====  ============================================================
``bist_mode``     1      BIST owns the macro; functional requests are ignored
``bist_ce``       1      access this cycle
``bist_we``       1      write the pattern, else read
``bist_addr``     8      word address; a wrapper ignores an access beyond its depth
``bist_data``     1      pattern bit, written to every bit, and expected on reads
``bist_check``    1      compare the word read this cycle, in the next cycle
``bist_clear``    1      clear the sticky failure
================  =====  ============================================================

Core interfaces
---------------

Resets, from ``u_rst``, all active high and synchronous to their clock:
``core_rst`` (clk, from ``rst_n``), ``link_rst`` (clk, from either reset, for
the FIFO read side, parser and LLR packer), ``rc_rst`` (rc_clk, from either
reset). In ``test_mode`` all three are 0.

``u_rx`` to ``u_parser``: ``rx_valid``, ``rx_data[23:0]``, one word a cycle.

``u_parser`` to ``u_cfg``: ``cmd_valid``, ``cmd_write``, ``cmd_addr[13:0]``,
``cmd_tag[5:0]``, ``cmd_data[15:0]``, one packet a cycle at most.

``u_parser`` to ``u_llr``: ``word_valid``, ``word_llr[19:0]``, ``word_first``
(first word of a codeword), ``word_last`` (its 4,608th word), and with the first
word the position fields ``word_cylinder[19:0]``, ``word_head[3:0]``,
``word_wedge[8:0]``, ``word_sector[6:0]``, ``word_codeword``. ``word_header``
is 1 for every header word, which closes the sector, in the same pipeline
stage as ``word_valid``.

``u_cfg`` to ``u_llr``: the snapshot registers ``cfg_offset[3:0]``,
``cfg_low_threshold[4:0]``, ``cfg_run_threshold[8:0]``, ``cfg_pad[7:0]``,
``cfg_sectors_per_wedge[6:0]``, ``cfg_lane_parity[1:0]``, and ``cfg_hold``
(skip every codeword that starts).

``u_llr`` to ``u_stats``: one descriptor for every codeword, accepted or
skipped, in arrival order, at its first word: ``desc_valid``, ``desc_skip``,
``desc_cylinder``, ``desc_head``, ``desc_wedge``, ``desc_sector``,
``desc_codeword``, ``desc_run_threshold``, ``desc_pad``,
``desc_sectors_per_wedge``. ``desc_valid`` also goes to ``u_cfg``, which
counts codewords in flight. ``desc_drop`` withdraws the last accepted
descriptor when a header word or a link reset cuts its codeword short, one
cycle after ``word_header`` or two cycles after ``link_rst`` rises. It never
comes in the cycle of a ``desc_valid``.

``u_llr`` to ``u_dec``: copy writes ``copy_valid``, ``copy_addr[7:0]``,
``copy_llr[639:0]``: bits ``5i+4:5i`` hold the LLR of codeword bit
``128 x copy_addr + i``, so bits 0 to 319 go to bank A (block column
``2 x copy_addr``) and the rest to bank B (block column ``2 x copy_addr + 1``),
both at address ``copy_addr``. After the last copy write, ``dec_start`` with
``dec_offset[3:0]`` and ``dec_low_threshold[4:0]`` from the codeword's
snapshot. ``u_dec`` gives ``dec_idle``, 1 when no decode is in flight; a copy
starts only while it is 1.

``u_dec`` to ``u_stats``:

====================================  ======================================================================
Signals                               Meaning
====================================  ======================================================================
``par_valid``, ``par_iteration``,     once a layer: bit r is the parity of the hard decisions (sign bits) of
``par_bits[63:0]``                    the 27 posteriors of check row r as read; iteration 0 to 4
``low_valid``, ``low_column[8:0]``,   at the last touch of each block column in iteration 5: bit i is 1 when
``low_flags[63:0]``                   the magnitude of the written posterior of codeword bit ``64c + i`` is at
                                      most the low threshold
``dec_done``                          after the last ``low_valid`` of the codeword
====================================  ======================================================================

``u_stats`` to ``u_runs``: a valid/ready stream, ``cw_*`` for each entry of its
descriptor queue (descriptor fields, ``cw_skip`` and the count ``cw_count`` of
a skip entry) followed, for an accepted codeword, by 72 segment counts
``seg_count[8:0]`` in segment order. ``u_stats`` pulses ``stats_retire`` to
``u_cfg`` when an entry leaves it and ``stats_absorbed`` when a codeword joins
a skip entry, and gives ``stats_idle``.

``u_runs`` writes runs into the memories of ``u_merge`` and hands it finished
tracks and skip records. ``u_merge`` tells ``u_runs`` which memories it holds.
The ports between ``u_stats``, ``u_runs``, ``u_merge`` and ``u_cfg`` are listed
in the grading section.

``u_cfg`` to ``u_merge``: responses ``rsp_valid``, ``rsp_data[63:0]``,
``rsp_ready``. ``u_cfg`` to ``u_runs``: ``eos_request``; back ``eos_done``
once the merger has sent the last track's records. ``u_cfg`` to ``u_stats``:
histogram reads ``hist_req_valid``, ``hist_req_ready``, ``hist_req_clear``,
``hist_req_index[11:0]`` (``8 x wedge + bin``), and back ``hist_rsp_valid``,
``hist_rsp_data[15:0]``.

``u_cfg`` to ``u_mbist``: ``bist_start``; back ``bist_done``,
``bist_fail_map[26:0]``.
