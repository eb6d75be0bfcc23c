module mds_runs (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic         cw_valid,
  output logic         cw_ready,
  input  logic         cw_header,
  input  logic         cw_skip,
  input  logic [19:0]  cw_cylinder,
  input  logic [3:0]   cw_head,
  input  logic [8:0]   cw_wedge,
  input  logic [6:0]   cw_sector,
  input  logic         cw_codeword,
  input  logic [8:0]   cw_run_threshold,
  input  logic [7:0]   cw_pad,
  input  logic [6:0]   cw_sectors_per_wedge,
  input  logic [11:0]  cw_count,
  input  logic [8:0]   seg_count,

  output logic         runmem_write,
  output logic         runmem_select,
  output logic [7:0]   runmem_addr,
  output logic [63:0]  runmem_data,

  input  logic [1:0]   merge_held,
  input  logic         merge_idle,
  output logic         event_valid,
  input  logic         event_ready,
  output logic         event_track,
  output logic [63:0]  event_record,
  output logic         event_has_memory,
  output logic         event_memory,
  output logic [7:0]   event_wrap,
  output logic [8:0]   event_count,
  output logic         event_end_of_scan,

  input  logic         eos_request,
  output logic         eos_done,
  output logic         runs_skipped,
  output logic         runs_overflow
);

  localparam logic [11:0] SKIP_LIMIT = 12'hFFF;

  typedef enum logic [3:0] {
    RUNS_IDLE,
    RUNS_POSITION1,
    RUNS_POSITION2,
    RUNS_POSITION3,
    RUNS_HEADER,
    RUNS_END_CLOSE,
    RUNS_END_SKIP,
    RUNS_END_TRACK,
    RUNS_NEW_TRACK,
    RUNS_CODEWORD,
    RUNS_WAIT_BODY,
    RUNS_SKIP_COUNT,
    RUNS_PUSH_SKIP,
    RUNS_SEGMENTS,
    RUNS_DISCARD,
    RUNS_EOS_WAIT
  } runs_state_t;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= core_rst;
  end

  runs_state_t state;
  logic        eos_pending;

  // codeword under work

  logic        header_accept;
  logic        current_clk;
  logic        current_skip;
  logic [19:0] current_cylinder;
  logic [3:0]  current_head;
  logic [8:0]  current_wedge;
  logic [6:0]  current_sector;
  logic        current_codeword;
  logic [8:0]  current_threshold;
  logic [7:0]  current_pad;
  logic [6:0]  current_sectors_per_wedge;
  logic [11:0] current_count;

  assign header_accept = (state == RUNS_IDLE) & ~eos_pending & cw_valid & cw_header;

  mds_clock_gate u_current_gate (
    .clk(clk),
    .enable(reset_q | header_accept),
    .test_enable(scan_en),
    .gclk(current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_skip <= cw_skip;
    current_cylinder <= cw_cylinder;
    current_head <= cw_head;
    current_wedge <= cw_wedge;
    current_sector <= cw_sector;
    current_codeword <= cw_codeword;
    current_threshold <= cw_run_threshold;
    current_pad <= cw_pad;
    current_sectors_per_wedge <= cw_sectors_per_wedge;
    current_count <= cw_count;
  end

  // position of segment 0

  logic [15:0] wedge_product;
  logic [17:0] codeword_index;
  logic [23:0] base_position;
  logic [23:0] next_base_position;

  always_ff @(posedge clk) begin
    wedge_product <= current_wedge * current_sectors_per_wedge;
    codeword_index <= {1'b0, wedge_product + 16'(current_sector), current_codeword};
    base_position <= {codeword_index, 6'd0} + {3'd0, codeword_index, 3'd0};
    next_base_position <= base_position + 24'(mds_pkg::SEGMENTS);
  end

  // track state

  logic        ending_for_eos;
  logic        track_open;
  logic [19:0] track_cylinder;
  logic [3:0]  track_head;
  logic        track_has_memory;
  logic        track_memory;
  logic [8:0]  track_count;
  logic        track_overflow;
  logic        track_wrapped;
  logic [7:0]  track_wrap;
  logic [23:0] track_last_start;
  logic [7:0]  track_pad;
  logic [23:0] track_next_position;
  logic [16:0] track_first_codeword;
  logic [16:0] track_last_codeword;
  logic        track_passed_zero;
  logic        codeword_ahead;
  logic        codeword_before_first;
  logic        codeword_in_order;
  logic        track_change;
  logic        memory_free;
  logic        free_memory;
  logic [1:0]  wait_count;

  assign track_change = ~track_open | (current_cylinder != track_cylinder) | (current_head != track_head);
  assign memory_free = ~(merge_held[0] & merge_held[1]);

  // A track stores the runs of one revolution at most, so that they ascend from its wrap point:
  // a codeword is stored only ahead of the last stored one, or once below the first, where the
  // track passes position 0. The counts of any other codeword are discarded. The comparisons
  // are registered, because the index is settled from the header cycle on and the figures
  // change only when a codeword is stored, several cycles before the next one is judged.
  always_ff @(posedge clk) begin
    codeword_ahead <= codeword_index[16:0] > track_last_codeword;
    codeword_before_first <= codeword_index[16:0] < track_first_codeword;
  end

  assign codeword_in_order = ~track_has_memory
                             | ~track_passed_zero & (codeword_ahead | codeword_before_first)
                             | codeword_ahead & codeword_before_first;
  assign free_memory = merge_held[0];

  // open run and skip count

  logic        run_open;
  logic [23:0] run_start;
  logic [23:0] run_end;
  logic        run_close;
  logic [11:0] pending_count;
  logic [23:0] pending_first;
  logic        skip_then_discard;
  logic [11:0] skip_increment;
  logic [12:0] skip_sum;
  logic        skip_full;
  logic [23:0] segment_position;
  logic [6:0]  segment_index;
  logic        beat;
  logic        segment_bad;
  logic        last_beat;

  assign beat = cw_valid & cw_ready;

  // A skip header stands for a count of skipped codewords. A count that does not fit the open
  // SKIP record sends that record first and starts the next one from the header's codeword.
  assign skip_sum = 13'(pending_count) + 13'(skip_increment);
  assign skip_full = skip_sum > 13'(SKIP_LIMIT);
  assign segment_bad = seg_count > current_threshold;
  assign last_beat = segment_index == 7'(mds_pkg::SEGMENTS - 1);

  always_comb begin
    cw_ready = 1'b0;
    case (state)
      RUNS_IDLE: begin
        cw_ready = ~eos_pending & cw_header;
      end
      RUNS_WAIT_BODY: begin
        cw_ready = ~cw_header & cw_skip;
      end
      RUNS_SEGMENTS: begin
        cw_ready = ~cw_header;
      end
      RUNS_DISCARD: begin
        cw_ready = ~cw_header;
      end
      default: begin
        cw_ready = 1'b0;
      end
    endcase
  end

  always_comb begin
    run_close = 1'b0;
    case (state)
      RUNS_END_CLOSE: begin
        run_close = run_open;
      end
      RUNS_CODEWORD: begin
        run_close = run_open & current_skip;
      end
      RUNS_WAIT_BODY: begin
        if (cw_valid & ~cw_header) begin
          if (cw_skip | ~track_has_memory) begin
            run_close = run_open;
          end else begin
            run_close = run_open & (base_position != track_next_position);
          end
        end
      end
      RUNS_SEGMENTS: begin
        run_close = beat & run_open & ~segment_bad;
      end
      default: begin
        run_close = 1'b0;
      end
    endcase
  end

  // events to the merger

  logic write_valid;
  logic event_skip;
  logic event_track_end;

  assign event_skip = ((state == RUNS_END_SKIP) | (state == RUNS_PUSH_SKIP)) & (pending_count != 12'd0)
                      | (state == RUNS_SKIP_COUNT) & skip_full;
  assign event_track_end = (state == RUNS_END_TRACK) & ~write_valid;
  assign event_valid = event_skip | event_track_end;
  assign event_track = event_track_end;
  assign event_has_memory = track_has_memory;
  assign event_memory = track_memory;
  assign event_wrap = track_wrap;
  assign event_count = track_count;
  assign event_end_of_scan = ending_for_eos;

  always_comb begin
    if (event_track_end) begin
      event_record = {mds_pkg::RECORD_TRACK, track_cylinder, track_head, track_count, track_overflow, 26'd0};
    end else begin
      event_record = {mds_pkg::RECORD_SKIP, track_cylinder, track_head, pending_first, pending_count};
    end
  end

  // state machine

  always_ff @(posedge clk) begin
    if (reset_q) begin
      state <= RUNS_IDLE;
      eos_pending <= 1'b0;
      ending_for_eos <= 1'b0;
      eos_done <= 1'b0;
      runs_skipped <= 1'b0;
      track_open <= 1'b0;
      track_has_memory <= 1'b0;
      track_memory <= 1'b0;
      run_open <= 1'b0;
      pending_count <= '0;
      skip_then_discard <= 1'b0;
      skip_increment <= '0;
      segment_index <= '0;
      wait_count <= '0;
    end else begin
      eos_done <= 1'b0;
      runs_skipped <= 1'b0;
      if (eos_request) begin
        eos_pending <= 1'b1;
      end
      if (run_close) begin
        run_open <= 1'b0;
      end
      case (state)
        RUNS_IDLE: begin
          if (eos_pending) begin
            ending_for_eos <= 1'b1;
            state <= RUNS_END_CLOSE;
          end else if (header_accept) begin
            state <= RUNS_POSITION1;
          end
        end
        RUNS_POSITION1: begin
          state <= RUNS_POSITION2;
        end
        RUNS_POSITION2: begin
          state <= RUNS_POSITION3;
        end
        RUNS_POSITION3: begin
          state <= RUNS_HEADER;
        end
        RUNS_HEADER: begin
          ending_for_eos <= 1'b0;
          if (~track_open) begin
            state <= RUNS_NEW_TRACK;
          end else if (track_change) begin
            state <= RUNS_END_CLOSE;
          end else begin
            state <= RUNS_CODEWORD;
          end
        end
        RUNS_END_CLOSE: begin
          if (track_open) begin
            state <= RUNS_END_SKIP;
          end else begin
            state <= RUNS_EOS_WAIT;
          end
        end
        RUNS_END_SKIP: begin
          if (pending_count == 12'd0) begin
            state <= RUNS_END_TRACK;
          end else if (event_ready) begin
            pending_count <= '0;
            state <= RUNS_END_TRACK;
          end
        end
        RUNS_END_TRACK: begin
          if (event_track_end & event_ready) begin
            track_open <= 1'b0;
            track_has_memory <= 1'b0;
            if (ending_for_eos) begin
              state <= RUNS_EOS_WAIT;
            end else begin
              state <= RUNS_NEW_TRACK;
            end
          end
        end
        RUNS_NEW_TRACK: begin
          track_open <= 1'b1;
          state <= RUNS_CODEWORD;
        end
        RUNS_CODEWORD: begin
          if (current_skip) begin
            skip_then_discard <= 1'b0;
            skip_increment <= current_count;
            state <= RUNS_SKIP_COUNT;
          end else begin
            state <= RUNS_WAIT_BODY;
          end
        end
        RUNS_WAIT_BODY: begin
          if (cw_valid & ~cw_header) begin
            if (cw_skip) begin
              skip_then_discard <= 1'b0;
              skip_increment <= 12'd1;
              state <= RUNS_SKIP_COUNT;
            end else if (~track_has_memory & ~memory_free) begin
              runs_skipped <= 1'b1;
              skip_then_discard <= 1'b1;
              skip_increment <= 12'd1;
              state <= RUNS_SKIP_COUNT;
            end else begin
              if (~track_has_memory) begin
                track_has_memory <= 1'b1;
                track_memory <= free_memory;
              end
              skip_then_discard <= ~codeword_in_order;
              state <= RUNS_PUSH_SKIP;
            end
          end
        end
        RUNS_SKIP_COUNT: begin
          if (~skip_full) begin
            pending_count <= skip_sum[11:0];
            if (skip_then_discard) begin
              state <= RUNS_DISCARD;
            end else begin
              state <= RUNS_IDLE;
            end
          end else if (event_ready) begin
            pending_count <= '0;
          end
        end
        RUNS_PUSH_SKIP: begin
          if (pending_count == 12'd0) begin
            state <= skip_then_discard ? RUNS_DISCARD : RUNS_SEGMENTS;
          end else if (event_ready) begin
            pending_count <= '0;
            state <= skip_then_discard ? RUNS_DISCARD : RUNS_SEGMENTS;
          end
        end
        RUNS_SEGMENTS: begin
          if (beat) begin
            if (segment_bad) begin
              run_open <= 1'b1;
            end
            if (last_beat) begin
              segment_index <= '0;
              state <= RUNS_IDLE;
            end else begin
              segment_index <= segment_index + 7'd1;
            end
          end
        end
        RUNS_DISCARD: begin
          if (beat) begin
            if (last_beat) begin
              segment_index <= '0;
              state <= RUNS_IDLE;
            end else begin
              segment_index <= segment_index + 7'd1;
            end
          end
        end
        default: begin
          if (wait_count != 2'd3) begin
            wait_count <= wait_count + 2'd1;
          end else if (merge_idle) begin
            wait_count <= '0;
            eos_pending <= 1'b0;
            ending_for_eos <= 1'b0;
            eos_done <= 1'b1;
            state <= RUNS_IDLE;
          end
        end
      endcase
    end
  end

  // track registers

  logic track_clk;
  logic track_load;

  assign track_load = (state == RUNS_NEW_TRACK) | (state == RUNS_HEADER);

  mds_clock_gate u_track_gate (
    .clk(clk),
    .enable(reset_q | track_load),
    .test_enable(scan_en),
    .gclk(track_clk)
  );

  always_ff @(posedge track_clk) begin
    if (state == RUNS_NEW_TRACK) begin
      track_cylinder <= current_cylinder;
      track_head <= current_head;
    end
    if (~track_change | (state == RUNS_NEW_TRACK)) begin
      track_pad <= current_pad;
    end
  end

  // the next position is taken from every codeword, skipped or not
  logic next_clk;
  logic next_load;

  assign next_load = ((state == RUNS_CODEWORD) & current_skip) | ((state == RUNS_WAIT_BODY) & cw_valid & ~cw_header);

  mds_clock_gate u_next_gate (
    .clk(clk),
    .enable(reset_q | next_load),
    .test_enable(scan_en),
    .gclk(next_clk)
  );

  logic store_codeword;

  assign store_codeword = (state == RUNS_WAIT_BODY) & cw_valid & ~cw_header & ~cw_skip
                          & (track_has_memory | memory_free) & codeword_in_order;

  always_ff @(posedge next_clk) begin
    track_next_position <= next_base_position;
    if (store_codeword) begin
      track_last_codeword <= codeword_index[16:0];
      if (~track_has_memory) begin
        track_first_codeword <= codeword_index[16:0];
        track_passed_zero <= 1'b0;
      end else if (~codeword_ahead) begin
        track_passed_zero <= 1'b1;
      end
    end
  end

  // skip start position

  logic first_clk;
  logic first_load;

  assign first_load = (state == RUNS_SKIP_COUNT) & (pending_count == 12'd0);

  mds_clock_gate u_first_gate (
    .clk(clk),
    .enable(reset_q | first_load),
    .test_enable(scan_en),
    .gclk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    pending_first <= base_position;
  end

  // open run

  logic run_clk;
  logic run_load;

  always_ff @(posedge clk) begin
    if ((state == RUNS_PUSH_SKIP) & ((pending_count == 12'd0) | event_ready)) begin
      segment_position <= base_position;
    end else if (beat & (state == RUNS_SEGMENTS)) begin
      segment_position <= segment_position + 24'd1;
    end
  end

  assign run_load = (state == RUNS_SEGMENTS) & beat & segment_bad;

  mds_clock_gate u_run_gate (
    .clk(clk),
    .enable(reset_q | run_load),
    .test_enable(scan_en),
    .gclk(run_clk)
  );

  always_ff @(posedge run_clk) begin
    if (~run_open) begin
      run_start <= segment_position;
    end
    run_end <= segment_position;
  end

  // write stage

  logic [23:0] write_start;
  logic [23:0] write_end;
  logic [7:0]  write_pad;
  logic        write_descending;
  logic [23:0] stored_start;
  logic        write_clk;
  logic        write_lost;
  logic        write_store;
  logic        wrap_found;

  mds_clock_gate u_write_gate (
    .clk(clk),
    .enable(reset_q | run_close),
    .test_enable(scan_en),
    .gclk(write_clk)
  );

  assign stored_start = write_store ? write_start : track_last_start;

  always_ff @(posedge write_clk) begin
    write_start <= run_start;
    write_end <= run_end;
    write_pad <= track_pad;
    write_descending <= run_start < stored_start;
  end

  assign write_lost = write_valid & track_count[8];
  assign write_store = write_valid & ~track_count[8];
  assign wrap_found = write_store & ~track_wrapped & (track_count != 9'd0) & write_descending;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      write_valid <= 1'b0;
      track_count <= '0;
      track_overflow <= 1'b0;
      track_wrapped <= 1'b0;
      track_wrap <= '0;
    end else begin
      write_valid <= run_close;
      if (state == RUNS_NEW_TRACK) begin
        track_count <= '0;
        track_overflow <= 1'b0;
        track_wrapped <= 1'b0;
        track_wrap <= '0;
      end else begin
        if (write_store) begin
          track_count <= track_count + 9'd1;
        end
        if (write_lost) begin
          track_overflow <= 1'b1;
        end
        if (wrap_found) begin
          track_wrapped <= 1'b1;
          track_wrap <= track_count[7:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_store) begin
      track_last_start <= write_start;
    end
  end

  assign runmem_write = write_store;
  assign runmem_select = track_memory;
  assign runmem_addr = track_count[7:0];
  assign runmem_data = {8'd0, write_pad, write_end, write_start};
  assign runs_overflow = write_lost;

endmodule
