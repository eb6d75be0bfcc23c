module mds_stats (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic         desc_valid,
  input  logic         desc_skip,
  input  logic         desc_drop,
  input  logic [19:0]  desc_cylinder,
  input  logic [3:0]   desc_head,
  input  logic [8:0]   desc_wedge,
  input  logic [6:0]   desc_sector,
  input  logic         desc_codeword,
  input  logic [8:0]   desc_run_threshold,
  input  logic [7:0]   desc_pad,
  input  logic [6:0]   desc_sectors_per_wedge,

  input  logic         par_valid,
  input  logic [2:0]   par_iteration,
  input  logic [63:0]  par_bits,
  input  logic         low_valid,
  input  logic [8:0]   low_column,
  input  logic [63:0]  low_flags,
  input  logic         dec_done,

  output logic         cw_valid,
  input  logic         cw_ready,
  output logic         cw_header,
  output logic         cw_skip,
  output logic [19:0]  cw_cylinder,
  output logic [3:0]   cw_head,
  output logic [8:0]   cw_wedge,
  output logic [6:0]   cw_sector,
  output logic         cw_codeword,
  output logic [8:0]   cw_run_threshold,
  output logic [7:0]   cw_pad,
  output logic [6:0]   cw_sectors_per_wedge,
  output logic [11:0]  cw_count,
  output logic [8:0]   seg_count,

  input  logic         cmd_fence,
  input  logic         cmd_fence_done,
  output logic         stats_retire,
  output logic         stats_absorbed,
  output logic         stats_lost,
  output logic [11:0]  stats_skipped,
  output logic         stats_decoded,
  output logic         stats_idle,
  output logic         stats_clearing,
  output logic         stats_congested,
  output logic [59:0]  stats_unsatisfied,

  input  logic         hist_req_valid,
  output logic         hist_req_ready,
  input  logic         hist_req_clear,
  input  logic [11:0]  hist_req_index,
  output logic         hist_rsp_valid,
  output logic [15:0]  hist_rsp_data,

  input  logic         bist_mode,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail
);

  // Changes of track and scan go on taking entries while a command holds the head, so the
  // queue is sized for the longest stall of Interface, Back-pressure.
  localparam int unsigned DEPTH = 16;
  localparam int unsigned ORDER_DEPTH = 8;
  localparam int unsigned SEGMENTS = mds_pkg::SEGMENTS;
  localparam int unsigned ITERATIONS = mds_pkg::ITERATIONS;
  // The hold starts one entry above the four that traffic can leave without a stall (a codeword
  // in decode, a skip entry, the next codeword and a skip entry of a new track).
  localparam int unsigned CONGESTED = 5;
  localparam logic [11:0] COUNT_LIMIT = 12'hFFF;

  typedef struct packed {
    logic [19:0] cylinder;
    logic [3:0]  head;
    logic [8:0]  wedge;
    logic [6:0]  sector;
    logic        codeword;
    logic [8:0]  run_threshold;
    logic [7:0]  pad;
    logic [6:0]  sectors_per_wedge;
    logic [3:0]  epoch;
  } descriptor_t;

  typedef enum logic {
    STREAM_HEADER,
    STREAM_BODY
  } stream_state_t;

  typedef enum logic [2:0] {
    HIST_IDLE,
    HIST_READ,
    HIST_LANE,
    HIST_MODIFY,
    HIST_WRITE
  } hist_state_t;

  function automatic logic [6:0] popcount(input logic [63:0] bits);
    logic [6:0] total;
    total = '0;
    for (int i = 0; i < 64; i++) begin
      total = total + 7'(bits[i]);
    end
    return total;
  endfunction

  function automatic logic [2:0] histogram_bin(input logic [11:0] count);
    logic [2:0] bin;
    if (count == 12'd0) begin
      bin = 3'd0;
    end else if (count < 12'd4) begin
      bin = 3'd1;
    end else if (count < 12'd16) begin
      bin = 3'd2;
    end else if (count < 12'd64) begin
      bin = 3'd3;
    end else if (count < 12'd256) begin
      bin = 3'd4;
    end else if (count < 12'd512) begin
      bin = 3'd5;
    end else if (count < 12'd1024) begin
      bin = 3'd6;
    end else begin
      bin = 3'd7;
    end
    return bin;
  endfunction

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= core_rst;
  end

  // descriptor fifo, in arrival order
  // A skip entry stands for consecutive skipped codewords of one track and scan, the first of
  // which gives its fields. A skip, or a codeword cut short, joins the skip entry at the tail
  // instead of taking an entry, so only accepted codewords and changes of track or scan fill
  // the fifo. The head entry is never changed, since the run detector may be reading it.

  descriptor_t entry [DEPTH];
  logic [DEPTH-1:0] entry_skip;
  logic [11:0] entry_count [DEPTH];
  logic [DEPTH-1:0] entry_dropped;
  logic [DEPTH-1:0] entry_decoded;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] tail;
  logic [3:0] before_tail;
  logic [4:0] fifo_count;
  logic       fifo_full;
  logic       push;
  logic       pop;
  logic [3:0] fence_count;
  logic [3:0] fence_done_count;
  descriptor_t incoming;
  logic       skip_joins;
  logic       drop_joins;
  logic       drop_converts;
  logic       drop_marks;

  assign fifo_full = fifo_count == 5'(DEPTH);
  assign tail = write_pointer - 4'd1;
  assign before_tail = write_pointer - 4'd2;

  always_comb begin
    incoming.cylinder = desc_cylinder;
    incoming.head = desc_head;
    incoming.wedge = desc_wedge;
    incoming.sector = desc_sector;
    incoming.codeword = desc_codeword;
    incoming.run_threshold = desc_run_threshold;
    incoming.pad = desc_pad;
    incoming.sectors_per_wedge = desc_sectors_per_wedge;
    incoming.epoch = fence_count + 4'(cmd_fence);
  end

  // a skipped codeword joins a skip entry of its track and scan at the tail, unless that is the head
  assign skip_joins = desc_valid & desc_skip & (fifo_count >= 5'd2) & entry_skip[tail]
                      & (entry_count[tail] != COUNT_LIMIT)
                      & (entry[tail].cylinder == incoming.cylinder) & (entry[tail].head == incoming.head)
                      & (entry[tail].epoch == incoming.epoch);
  assign push = desc_valid & ~fifo_full & ~skip_joins;

  // A codeword cut short is the tail entry. It joins a skip entry of its track and scan just
  // before it, or else becomes a skip entry itself; at the head it is only marked, as the run
  // detector may have taken its header.
  logic [3:0] dropped_entry;
  logic       order_drop;
  logic       drop_at_tail;

  assign drop_at_tail = order_drop & ~desc_valid & (dropped_entry == tail) & (fifo_count >= 5'd2);
  assign drop_joins = drop_at_tail & (fifo_count >= 5'd3) & entry_skip[before_tail]
                      & (entry_count[before_tail] != COUNT_LIMIT)
                      & (entry[before_tail].cylinder == entry[tail].cylinder)
                      & (entry[before_tail].head == entry[tail].head)
                      & (entry[before_tail].epoch == entry[tail].epoch);
  assign drop_converts = drop_at_tail & ~drop_joins;
  assign drop_marks = order_drop & ~drop_at_tail;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    descriptor_t stored;

    mds_clock_gate u_gate (
      .clk(clk),
      .enable(reset_q | (push & (write_pointer == 4'(i)))),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push & (write_pointer == 4'(i))) begin
        entry_skip[i] <= desc_skip;
        entry_count[i] <= 12'd1;
      end else if ((skip_joins & (tail == 4'(i))) | (drop_joins & (before_tail == 4'(i)))) begin
        entry_count[i] <= entry_count[i] + 12'd1;
      end else if (drop_converts & (tail == 4'(i))) begin
        entry_skip[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      fence_count <= '0;
      fence_done_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end else if (drop_joins) begin
        write_pointer <= tail;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      fifo_count <= fifo_count + 5'(push) - 5'(pop) - 5'(drop_joins);
      fence_count <= fence_count + 4'(cmd_fence);
      fence_done_count <= fence_done_count + 4'(cmd_fence_done);
    end
  end

  // decode order of accepted codewords
  // acceptance stops at the hold, so far fewer codewords than entries are ever being decoded

  logic [3:0] order_entry [ORDER_DEPTH];
  logic [2:0] order_write_pointer;
  logic [2:0] order_read_pointer;
  logic [3:0] order_count;
  logic       order_push;
  logic       order_pop;
  logic [2:0] order_last;
  logic [3:0] decoded_entry;

  assign order_push = push & ~desc_skip;
  assign order_drop = desc_drop & (order_count != 4'd0);
  assign order_last = order_write_pointer - 3'd1;
  assign decoded_entry = order_entry[order_read_pointer];
  assign dropped_entry = order_entry[order_last];

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_entry[order_write_pointer] <= write_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      order_write_pointer <= '0;
      order_read_pointer <= '0;
      order_count <= '0;
    end else begin
      if (order_push) begin
        order_write_pointer <= order_write_pointer + 3'd1;
      end else if (order_drop) begin
        order_write_pointer <= order_last;
      end
      if (order_pop) begin
        order_read_pointer <= order_read_pointer + 3'd1;
      end
      order_count <= order_count + 4'(order_push) - 4'(order_drop) - 4'(order_pop);
    end
  end

  // unsatisfied checks per iteration

  logic        par_stage1_valid;
  logic [2:0]  par_stage1_iteration;
  logic [63:0] par_stage1_bits;
  logic        par_stage2_valid;
  logic [2:0]  par_stage2_iteration;
  logic [6:0]  par_stage2_count;
  logic [11:0] unsatisfied_total [ITERATIONS];
  logic        par_clk;
  logic        dec_stage1;
  logic        dec_stage2;
  logic        dec_finish;

  mds_clock_gate u_par_gate (
    .clk(clk),
    .enable(reset_q | par_valid),
    .test_enable(scan_en),
    .gclk(par_clk)
  );

  always_ff @(posedge par_clk) begin
    par_stage1_iteration <= par_iteration;
    par_stage1_bits <= par_bits;
  end

  always_ff @(posedge clk) begin
    par_stage2_iteration <= par_stage1_iteration;
    par_stage2_count <= popcount(par_stage1_bits);
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      par_stage1_valid <= 1'b0;
      par_stage2_valid <= 1'b0;
      dec_stage1 <= 1'b0;
      dec_stage2 <= 1'b0;
      dec_finish <= 1'b0;
    end else begin
      par_stage1_valid <= par_valid;
      par_stage2_valid <= par_stage1_valid;
      dec_stage1 <= dec_done;
      dec_stage2 <= dec_stage1;
      dec_finish <= dec_stage2 & (order_count != 4'd0);
    end
  end

  for (genvar k = 0; k < ITERATIONS; k++) begin : g_iteration
    logic        total_clk;
    logic        last_clk;
    logic        total_enable;
    logic [11:0] total;
    logic [11:0] last;

    assign total_enable = reset_q | dec_finish | (par_stage2_valid & (par_stage2_iteration == 3'(k)));

    mds_clock_gate u_total_gate (
      .clk(clk),
      .enable(total_enable),
      .test_enable(scan_en),
      .gclk(total_clk)
    );

    always_ff @(posedge total_clk) begin
      if (reset_q | dec_finish) begin
        total <= '0;
      end else begin
        total <= total + 12'(par_stage2_count);
      end
    end

    mds_clock_gate u_last_gate (
      .clk(clk),
      .enable(reset_q | dec_finish),
      .test_enable(scan_en),
      .gclk(last_clk)
    );

    always_ff @(posedge last_clk) begin
      if (reset_q) begin
        last <= '0;
      end else begin
        last <= total;
      end
    end

    assign unsatisfied_total[k] = total;
    assign stats_unsatisfied[12*k +: 12] = last;
  end

  // low posteriors per segment

  logic        low_stage1_valid;
  logic [6:0]  low_stage1_segment;
  logic [63:0] low_stage1_flags;
  logic        low_stage2_valid;
  logic [6:0]  low_stage2_segment;
  logic [6:0]  low_stage2_count;
  logic [8:0]  segment_total [SEGMENTS];
  logic [8:0]  segment_final [SEGMENTS];
  logic        low_clk;
  logic        final_clk;
  logic        final_full;
  logic        copy_counts;

  mds_clock_gate u_low_gate (
    .clk(clk),
    .enable(reset_q | low_valid),
    .test_enable(scan_en),
    .gclk(low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_stage1_segment <= low_column[8:2];
    low_stage1_flags <= low_flags;
  end

  always_ff @(posedge clk) begin
    low_stage2_segment <= low_stage1_segment;
    low_stage2_count <= popcount(low_stage1_flags);
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      low_stage1_valid <= 1'b0;
      low_stage2_valid <= 1'b0;
    end else begin
      low_stage1_valid <= low_valid;
      low_stage2_valid <= low_stage1_valid;
    end
  end

  for (genvar k = 0; k < SEGMENTS; k++) begin : g_segment
    logic       total_clk;
    logic       total_enable;
    logic [8:0] total;

    assign total_enable = reset_q | dec_finish | (low_stage2_valid & (low_stage2_segment == 7'(k)));

    mds_clock_gate u_gate (
      .clk(clk),
      .enable(total_enable),
      .test_enable(scan_en),
      .gclk(total_clk)
    );

    always_ff @(posedge total_clk) begin
      if (reset_q | dec_finish) begin
        total <= '0;
      end else begin
        total <= total + 9'(low_stage2_count);
      end
    end

    assign segment_total[k] = total;
  end

  // a finished codeword takes the output copy if it is free, else it is dropped
  assign copy_counts = dec_finish & ~final_full;
  assign order_pop = dec_finish;

  mds_clock_gate u_final_gate (
    .clk(clk),
    .enable(reset_q | copy_counts),
    .test_enable(scan_en),
    .gclk(final_clk)
  );

  always_ff @(posedge final_clk) begin
    segment_final <= segment_total;
  end

  // stream to the run detector

  stream_state_t stream_state;
  descriptor_t   head_entry;
  logic          head_skip;
  logic          head_open;
  logic          handshake;
  logic          body_dropped;
  logic          body_ready;
  logic [6:0]    segment_index;
  logic [6:0]    next_index;
  logic          last_segment;
  logic          body_advance;
  logic          count_loaded;
  logic          finish;

  assign head_entry = entry[read_pointer];
  assign head_skip = entry_skip[read_pointer];
  assign head_open = (fifo_count != 5'd0) & (head_entry.epoch == fence_done_count);
  assign body_dropped = entry_dropped[read_pointer];
  assign body_ready = entry_decoded[read_pointer] & count_loaded;
  assign last_segment = segment_index == 7'(SEGMENTS - 1);

  always_comb begin
    cw_valid = 1'b0;
    cw_header = 1'b0;
    cw_skip = 1'b0;
    if (stream_state == STREAM_HEADER) begin
      cw_valid = head_open;
      cw_header = 1'b1;
      cw_skip = head_skip;
    end else if (body_dropped) begin
      cw_valid = 1'b1;
      cw_skip = 1'b1;
    end else if (body_ready) begin
      cw_valid = 1'b1;
    end
  end

  assign cw_cylinder = head_entry.cylinder;
  assign cw_head = head_entry.head;
  assign cw_wedge = head_entry.wedge;
  assign cw_sector = head_entry.sector;
  assign cw_codeword = head_entry.codeword;
  assign cw_run_threshold = head_entry.run_threshold;
  assign cw_pad = head_entry.pad;
  assign cw_sectors_per_wedge = head_entry.sectors_per_wedge;
  assign cw_count = entry_count[read_pointer];
  assign handshake = cw_valid & cw_ready;
  assign body_advance = handshake & (stream_state == STREAM_BODY) & ~body_dropped;

  always_comb begin
    next_index = segment_index;
    if (body_advance) begin
      if (last_segment) begin
        next_index = '0;
      end else begin
        next_index = segment_index + 7'd1;
      end
    end
  end

  // select the next beat's count a cycle ahead to keep this mux out of the run detector's path
  always_ff @(posedge clk) begin
    if (next_index < 7'(SEGMENTS)) begin
      seg_count <= segment_final[next_index];
    end else begin
      seg_count <= '0;
    end
  end

  always_comb begin
    finish = 1'b0;
    if (handshake) begin
      if (stream_state == STREAM_HEADER) begin
        finish = head_skip;
      end else begin
        finish = body_dropped | last_segment;
      end
    end
  end

  assign pop = finish;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      stream_state <= STREAM_HEADER;
      segment_index <= '0;
      final_full <= 1'b0;
      count_loaded <= 1'b0;
    end else begin
      count_loaded <= final_full;
      segment_index <= next_index;
      if (handshake) begin
        if (finish) begin
          stream_state <= STREAM_HEADER;
        end else begin
          stream_state <= STREAM_BODY;
        end
      end
      if (copy_counts) begin
        final_full <= 1'b1;
      end else if (body_advance & last_segment) begin
        final_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push & (write_pointer == 4'(i))) begin
        entry_dropped[i] <= 1'b0;
        entry_decoded[i] <= 1'b0;
      end else begin
        if ((dec_finish & final_full & (decoded_entry == 4'(i))) | (drop_marks & (dropped_entry == 4'(i)))) begin
          entry_dropped[i] <= 1'b1;
        end
        if (copy_counts & (decoded_entry == 4'(i))) begin
          entry_decoded[i] <= 1'b1;
        end
      end
    end
  end

  // events for the registers

  always_ff @(posedge clk) begin
    if (reset_q) begin
      stats_retire <= 1'b0;
      stats_absorbed <= 1'b0;
      stats_lost <= 1'b0;
      stats_skipped <= '0;
      stats_decoded <= 1'b0;
      stats_congested <= 1'b0;
    end else begin
      stats_retire <= finish;
      stats_absorbed <= skip_joins | drop_joins;
      stats_skipped <= '0;
      if (finish & ((stream_state == STREAM_HEADER) | body_dropped)) begin
        stats_skipped <= (stream_state == STREAM_HEADER) ? cw_count : 12'd1;
      end
      stats_lost <= desc_valid & fifo_full & ~skip_joins;
      stats_decoded <= dec_finish;
      stats_congested <= fifo_count >= 5'(CONGESTED);
    end
  end

  // histogram read-modify-write

  hist_state_t  hist_state;
  logic         clearing;
  logic [7:0]   clear_address;
  logic         update_pending;
  logic [8:0]   update_wedge;
  logic [2:0]   update_bin;
  logic         start_update;
  logic         start_read;
  logic         op_update;
  logic         op_clear;
  logic [8:0]   op_wedge;
  logic [2:0]   op_bin;
  logic         op_clk;
  logic [15:0]  lane_value;
  logic [15:0]  new_value;
  logic         lane_clk;
  logic [127:0] hist_rdata [2];
  logic [127:0] selected_word;
  logic [127:0] merged_word;
  logic         write_back;
  logic [1:0]   hist_ce;
  logic         hist_we;
  logic [7:0]   hist_addr;
  logic [127:0] hist_wdata;

  assign hist_req_ready = (hist_state == HIST_IDLE) & ~clearing & ~update_pending & ~reset_q;
  assign start_update = (hist_state == HIST_IDLE) & ~clearing & update_pending & ~reset_q;
  assign start_read = hist_req_valid & hist_req_ready;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      update_pending <= 1'b0;
    end else if (dec_finish) begin
      update_pending <= 1'b1;
    end else if (start_update) begin
      update_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_finish) begin
      update_wedge <= entry[decoded_entry].wedge;
      update_bin <= histogram_bin(unsatisfied_total[ITERATIONS-1]);
    end
  end

  mds_clock_gate u_op_gate (
    .clk(clk),
    .enable(reset_q | start_update | start_read),
    .test_enable(scan_en),
    .gclk(op_clk)
  );

  always_ff @(posedge op_clk) begin
    if (reset_q) begin
      op_update <= 1'b0;
      op_clear <= 1'b0;
    end else begin
      op_update <= start_update;
      op_clear <= start_read & hist_req_clear;
    end
    if (start_update) begin
      op_wedge <= update_wedge;
      op_bin <= update_bin;
    end else begin
      op_wedge <= hist_req_index[11:3];
      op_bin <= hist_req_index[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      hist_state <= HIST_IDLE;
      clearing <= 1'b1;
      clear_address <= '0;
      hist_rsp_valid <= 1'b0;
    end else begin
      case (hist_state)
        HIST_IDLE: begin
          if (start_update | start_read) begin
            hist_state <= HIST_READ;
          end
        end
        HIST_READ: begin
          hist_state <= HIST_LANE;
        end
        HIST_LANE: begin
          hist_state <= HIST_MODIFY;
        end
        HIST_MODIFY: begin
          hist_state <= HIST_WRITE;
        end
        default: begin
          hist_state <= HIST_IDLE;
        end
      endcase
      if (clearing) begin
        clear_address <= clear_address + 8'd1;
        if (clear_address == 8'hFF) begin
          clearing <= 1'b0;
        end
      end
      hist_rsp_valid <= (hist_state == HIST_MODIFY) & ~op_update;
    end
  end

  assign selected_word = hist_rdata[op_wedge[8]];

  mds_clock_gate u_lane_gate (
    .clk(clk),
    .enable(reset_q | (hist_state == HIST_LANE) | (hist_state == HIST_MODIFY)),
    .test_enable(scan_en),
    .gclk(lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (hist_state == HIST_LANE) begin
      lane_value <= selected_word[16*op_bin +: 16];
    end else begin
      hist_rsp_data <= lane_value;
      if (~op_update) begin
        new_value <= '0;
      end else if (lane_value == 16'hFFFF) begin
        new_value <= lane_value;
      end else begin
        new_value <= lane_value + 16'd1;
      end
    end
  end

  // the other seven bins are written back from the macro output, which holds the word read three cycles earlier
  always_comb begin
    merged_word = selected_word;
    for (int bin = 0; bin < 8; bin++) begin
      if (op_bin == 3'(bin)) begin
        merged_word[16*bin +: 16] = new_value;
      end
    end
  end

  assign write_back = (hist_state == HIST_WRITE) & (op_update | op_clear);

  always_comb begin
    hist_ce = '0;
    if (clearing) begin
      hist_ce = {2{~reset_q}};
    end else if ((hist_state == HIST_READ) | write_back) begin
      hist_ce[op_wedge[8]] = 1'b1;
    end
  end

  assign hist_we = clearing | write_back;
  assign hist_addr = clearing ? clear_address : op_wedge[7:0];
  assign hist_wdata = clearing ? '0 : merged_word;

  mds_ram256x128 u_hist0 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(hist_ce[0]),
    .we(hist_we),
    .addr(hist_addr),
    .wdata(hist_wdata),
    .rdata(hist_rdata[0]),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[0])
  );

  mds_ram256x128 u_hist1 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(hist_ce[1]),
    .we(hist_we),
    .addr(hist_addr),
    .wdata(hist_wdata),
    .rdata(hist_rdata[1]),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[1])
  );

  assign stats_clearing = clearing;
  assign stats_idle = (hist_state == HIST_IDLE) & ~update_pending & ~clearing & (order_count == 4'd0)
                      & ~dec_stage1 & ~dec_stage2 & ~dec_finish;

endmodule
