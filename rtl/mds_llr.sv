module mds_llr #(
  parameter int unsigned LANES = 64
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         core_rst,
  input  logic         link_rst,
  input  logic         word_valid,
  input  logic         word_header,
  input  logic [19:0]  word_llr,
  input  logic         word_first,
  input  logic         word_last,
  input  logic [19:0]  word_cylinder,
  input  logic [3:0]   word_head,
  input  logic [8:0]   word_wedge,
  input  logic [6:0]   word_sector,
  input  logic         word_codeword,
  input  logic [3:0]   cfg_offset,
  input  logic [4:0]   cfg_low_threshold,
  input  logic [8:0]   cfg_run_threshold,
  input  logic [7:0]   cfg_pad,
  input  logic [6:0]   cfg_sectors_per_wedge,
  input  logic [1:0]   cfg_lane_parity,
  input  logic         cfg_hold,
  output logic         desc_valid,
  output logic         desc_skip,
  output logic         desc_drop,
  output logic [19:0]  desc_cylinder,
  output logic [3:0]   desc_head,
  output logic [8:0]   desc_wedge,
  output logic [6:0]   desc_sector,
  output logic         desc_codeword,
  output logic [8:0]   desc_run_threshold,
  output logic [7:0]   desc_pad,
  output logic [6:0]   desc_sectors_per_wedge,
  input  logic         dec_idle,
  output logic         copy_valid,
  output logic [7:0]   copy_addr,
  output logic [639:0] copy_llr,
  output logic         dec_start,
  output logic [3:0]   dec_offset,
  output logic [4:0]   dec_low_threshold,
  input  logic         bist_mode,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_clear,
  output logic [2:0]   bist_fail
);

  localparam int unsigned ROWS = 256;
  localparam int unsigned COPY_WORDS = 144;
  localparam int unsigned SNAPSHOT_WIDTH = 66;

  logic rst_q;
  logic link_q;

  always_ff @(posedge clk) begin
    rst_q <= core_rst;
    link_q <= link_rst;
  end

  // buffer state
  logic waiting;
  logic reading;
  logic copying;
  logic start_wait;
  logic dec_ready;
  logic complete;
  logic copy_go;
  logic copy_end;

  // packer
  logic         filling;
  logic         parity_ok;
  logic         accept;
  logic         take_word;
  logic         cut;
  logic         drop;
  logic [2:0]   slot_count;
  logic [7:0]   group_row;
  logic [1:0]   group_macro;
  logic [3:0]   group_start;
  logic [2:0]   slot_count_now;
  logic [7:0]   group_row_now;
  logic [1:0]   group_macro_now;
  logic [3:0]   group_start_now;
  logic [1:0]   block_now;
  logic [3:0]   block_out;
  logic [1:0]   lane_block;
  logic [2:0]   place;
  logic         group_done;
  logic [7:0]   done_row;
  logic [1:0]   done_macro;
  logic         done_last;
  logic [119:0] assembly;
  logic [119:0] write_word;
  logic         write_pending;
  logic [7:0]   write_row;
  logic [1:0]   write_macro;
  logic         write_last;
  logic         write_now;
  logic         write_ok;
  logic         transfer;

  // copy
  logic [8:0]   read_row [3];
  logic [2:0]   read_issue;
  logic [2:0]   out_valid;
  logic [2:0]   held_valid;
  logic [2:0]   move;
  logic [119:0] head [3];
  logic [127:0] macro_rdata [3];
  logic         consume;
  logic [3:0]   phase;
  logic [3:0]   row_start;
  logic [15:0]  arriving;
  logic [15:0]  current;
  logic [7:0]   next_word;
  logic [39:0]  block_in [16];
  logic         completing;
  logic [319:0] overflow;

  // descriptors
  logic [SNAPSHOT_WIDTH-1:0] new_snapshot;
  logic                      event_new;
  logic                      event_drop;
  logic [8:0]                fill_decode;

  // acceptance at the first word
  assign dec_ready = dec_idle & ~start_wait;
  assign complete = waiting | (write_pending & write_last) | (group_done & done_last);
  assign parity_ok = (LANES != 32) || !cfg_lane_parity[1] || (word_codeword == cfg_lane_parity[0]);
  assign accept = ~cfg_hold & parity_ok & (~complete | (dec_ready & ~copying));
  assign cut = word_header & filling & ~link_q;
  assign drop = link_q & filling;
  assign take_word = word_valid & ~link_q & (word_first ? accept : filling);

  // group position, restarted by the first word
  assign slot_count_now = word_first ? 3'd0 : slot_count;
  assign group_row_now = word_first ? 8'd0 : group_row;
  assign group_macro_now = word_first ? 2'd0 : group_macro;
  assign group_start_now = word_first ? 4'd0 : group_start;

  // lane block of the buffer word, chosen so the copy needs few sources per output block
  assign block_now = 2'(slot_count_now >> 1);
  assign block_out = group_start_now + 4'(block_now);
  assign lane_block = (block_out == 4'd15) ? 2'(group_start_now - 4'd13) : 2'(block_out % 4'd3);
  assign place = {lane_block, 1'b0} + {2'b00, slot_count_now[0]};

  always_ff @(posedge clk) begin
    if (rst_q) begin
      filling <= 1'b0;
      slot_count <= '0;
      group_row <= '0;
      group_macro <= '0;
      group_start <= '0;
      group_done <= 1'b0;
    end else if (link_q) begin
      filling <= 1'b0;
      slot_count <= '0;
      group_done <= 1'b0;
    end else begin
      group_done <= take_word && slot_count_now == 3'd5;
      if (word_valid && word_first) begin
        filling <= accept;
      end else if (cut || (take_word && word_last)) begin
        filling <= 1'b0;
      end
      if (take_word) begin
        if (slot_count_now == 3'd5) begin
          slot_count <= '0;
          group_start <= group_start_now + 4'd3;
          if (group_macro_now == 2'd2) begin
            group_macro <= '0;
            group_row <= group_row_now + 8'd1;
          end else begin
            group_macro <= group_macro_now + 2'd1;
            group_row <= group_row_now;
          end
        end else begin
          slot_count <= slot_count_now + 3'd1;
          group_start <= group_start_now;
          group_macro <= group_macro_now;
          group_row <= group_row_now;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_word && slot_count_now == 3'd5) begin
      done_row <= group_row_now;
      done_macro <= group_macro_now;
      done_last <= word_last;
    end
  end

  for (genvar i = 0; i < 6; i++) begin : g_slot
    logic        slot_clk;
    logic [19:0] slot;

    mds_clock_gate u_gate (
      .clk(clk),
      .enable((word_valid && place == i) || rst_q),
      .test_enable(scan_en),
      .gclk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= word_llr;
    end

    assign assembly[20*i +: 20] = slot;
  end

  // write register, which waits while the copy has not read the word it would replace
  logic [8:0] write_macro_row;

  assign write_macro_row = (write_macro == 2'd0) ? read_row[0] : (write_macro == 2'd1) ? read_row[1] : read_row[2];
  assign write_ok = ~waiting & (~reading | (9'(write_row) < write_macro_row));
  assign write_now = write_pending & write_ok;
  assign transfer = group_done & (~write_pending | write_now);

  logic write_clk;

  mds_clock_gate u_gate_write (
    .clk(clk),
    .enable(transfer || rst_q),
    .test_enable(scan_en),
    .gclk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word <= assembly;
    write_row <= done_row;
    write_macro <= done_macro;
    write_last <= done_last;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_pending <= 1'b0;
    end else if (transfer) begin
      write_pending <= ~link_q | done_last;
    end else if (write_now || (link_q && !write_last)) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert (!group_done || transfer || link_q);
    end
  end

  // copy control
  assign copy_go = waiting & ~copying & dec_ready;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      waiting <= 1'b0;
      reading <= 1'b0;
      copying <= 1'b0;
      start_wait <= 1'b0;
      dec_start <= 1'b0;
    end else begin
      dec_start <= copy_end;
      if (write_now && write_last) begin
        waiting <= 1'b1;
      end else if (copy_go) begin
        waiting <= 1'b0;
      end
      if (copy_go) begin
        reading <= 1'b1;
      end else if (read_row[0] == 9'(ROWS) && read_row[1] == 9'(ROWS) && read_row[2] == 9'(ROWS)) begin
        reading <= 1'b0;
      end
      if (copy_go) begin
        copying <= 1'b1;
      end else if (dec_start) begin
        copying <= 1'b0;
      end
      if (dec_start) begin
        start_wait <= 1'b1;
      end else if (!dec_idle) begin
        start_wait <= 1'b0;
      end
    end
  end

  // per-macro read queues: the macro output and one held word, so a macro that lost a cycle to an
  // input write falls one row behind instead of stalling the other two
  assign consume = &(out_valid | held_valid);

  for (genvar m = 0; m < 3; m++) begin : g_queue
    logic         out_taken;
    logic         held_clk;
    logic [119:0] held_word;

    assign move[m] = out_valid[m] & (consume ? held_valid[m] : ~held_valid[m]);
    assign out_taken = out_valid[m] & (move[m] | (consume & ~held_valid[m]));
    assign read_issue[m] = reading && read_row[m] != 9'(ROWS)
                           && !(write_now && write_macro == m)
                           && !(out_valid[m] && held_valid[m] && !consume);

    always_ff @(posedge clk) begin
      if (rst_q) begin
        out_valid[m] <= 1'b0;
        held_valid[m] <= 1'b0;
        read_row[m] <= '0;
      end else begin
        out_valid[m] <= read_issue[m] | (out_valid[m] & ~out_taken);
        held_valid[m] <= move[m] | (held_valid[m] & ~consume);
        if (copy_go) begin
          read_row[m] <= '0;
        end else if (read_issue[m]) begin
          read_row[m] <= read_row[m] + 9'd1;
        end
      end
    end

    mds_clock_gate u_gate_held (
      .clk(clk),
      .enable(move[m] || rst_q),
      .test_enable(scan_en),
      .gclk(held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_word <= macro_rdata[m][119:0];
    end

    assign head[m] = held_valid[m] ? held_word : macro_rdata[m][119:0];
  end

  // llr buffer, one instance a macro so the floorplan finds u_mem0..2
  logic [2:0] mem_write;
  assign mem_write[0] = write_now && write_macro == 2'd0;
  assign mem_write[1] = write_now && write_macro == 2'd1;
  assign mem_write[2] = write_now && write_macro == 2'd2;

  mds_ram256x128 u_mem0 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(mem_write[0] | read_issue[0]),
    .we(mem_write[0]),
    .addr(mem_write[0] ? write_row : read_row[0][7:0]),
    .wdata({8'd0, write_word}),
    .rdata(macro_rdata[0]),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[0])
  );

  mds_ram256x128 u_mem1 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(mem_write[1] | read_issue[1]),
    .we(mem_write[1]),
    .addr(mem_write[1] ? write_row : read_row[1][7:0]),
    .wdata({8'd0, write_word}),
    .rdata(macro_rdata[1]),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[1])
  );

  mds_ram256x128 u_mem2 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(mem_write[2] | read_issue[2]),
    .we(mem_write[2]),
    .addr(mem_write[2] ? write_row : read_row[2][7:0]),
    .wdata({8'd0, write_word}),
    .rdata(macro_rdata[2]),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[2])
  );

  // gearbox from 72-llr rows to 128-llr copy words
  assign row_start = 4'(phase * 4'd9);

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      logic [3:0]   position;
      logic [1:0]   source;
      logic [3:0]   source_start;
      logic [1:0]   source_block;
      logic [119:0] source_word;

      position = 4'(q) - row_start;
      source = 2'(position / 4'd3);
      source_start = row_start + 4'(3 * source);
      if (q == 15) begin
        source_block = (source_start == 4'd14) ? 2'd1 : (source_start == 4'd15) ? 2'd2 : 2'd0;
      end else begin
        source_block = 2'(q % 3);
      end
      arriving[q] = position <= 4'd8;
      current[q] = consume & arriving[q] & (4'(q) >= row_start);
      source_word = (source == 2'd0) ? head[0] : (source == 2'd1) ? head[1] : head[2];
      block_in[q] = source_word[40*source_block +: 40];
    end
  end

  assign completing = current[15];

  for (genvar q = 0; q < 8; q++) begin : g_next
    assign next_word[q] = consume & arriving[q] & (4'(q) < row_start);
  end

  for (genvar q = 0; q < 16; q++) begin : g_block
    logic        block_clk;
    logic        load_overflow;
    logic [39:0] block;

    assign load_overflow = (q < 8) && copy_valid;

    mds_clock_gate u_gate_block (
      .clk(clk),
      .enable(current[q] || load_overflow || rst_q),
      .test_enable(scan_en),
      .gclk(block_clk)
    );

    if (q < 8) begin : g_low
      always_ff @(posedge block_clk) begin
        if (current[q]) begin
          block <= block_in[q];
        end else begin
          block <= overflow[40*q +: 40];
        end
      end
    end else begin : g_high
      always_ff @(posedge block_clk) begin
        block <= block_in[q];
      end
    end

    assign copy_llr[40*q +: 40] = block;
  end

  for (genvar q = 0; q < 8; q++) begin : g_overflow
    logic        overflow_clk;
    logic [39:0] block;

    mds_clock_gate u_gate_overflow (
      .clk(clk),
      .enable(next_word[q] || rst_q),
      .test_enable(scan_en),
      .gclk(overflow_clk)
    );

    always_ff @(posedge overflow_clk) begin
      block <= block_in[q];
    end

    assign overflow[40*q +: 40] = block;
  end

  assign copy_end = copy_valid && copy_addr == 8'(COPY_WORDS - 1);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      phase <= '0;
      copy_valid <= 1'b0;
      copy_addr <= '0;
    end else begin
      copy_valid <= completing;
      if (copy_go) begin
        phase <= '0;
      end else if (consume) begin
        phase <= phase + 4'd1;
      end
      if (copy_go) begin
        copy_addr <= '0;
      end else if (copy_valid) begin
        copy_addr <= copy_addr + 8'd1;
      end
    end
  end

  // descriptors at the first word
  // a drop withdraws the last accepted codeword when a header or a link reset cuts it short
  assign new_snapshot = {~accept, word_cylinder, word_head, word_wedge, word_sector, word_codeword,
                         cfg_run_threshold, cfg_pad, cfg_sectors_per_wedge};
  assign event_new = word_valid & word_first & ~link_q;
  assign event_drop = (cut | drop) & ~rst_q;

  always_ff @(posedge clk) begin
    if (word_valid && word_first && accept) begin
      fill_decode <= {cfg_offset, cfg_low_threshold};
    end
    if (take_word && word_last) begin
      {dec_offset, dec_low_threshold} <= fill_decode;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      desc_valid <= 1'b0;
      desc_drop <= 1'b0;
    end else begin
      desc_valid <= event_new;
      desc_drop <= event_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (event_new) begin
      {desc_skip, desc_cylinder, desc_head, desc_wedge, desc_sector, desc_codeword,
       desc_run_threshold, desc_pad, desc_sectors_per_wedge} <= new_snapshot;
    end
  end

endmodule
