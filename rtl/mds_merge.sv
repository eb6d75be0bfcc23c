module mds_merge (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic         runmem_write,
  input  logic         runmem_select,
  input  logic [7:0]   runmem_addr,
  input  logic [63:0]  runmem_data,

  input  logic         event_valid,
  output logic         event_ready,
  input  logic         event_track,
  input  logic [63:0]  event_record,
  input  logic         event_has_memory,
  input  logic         event_memory,
  input  logic [7:0]   event_wrap,
  input  logic [8:0]   event_count,
  input  logic         event_end_of_scan,
  output logic [1:0]   merge_held,
  output logic         merge_idle,

  input  logic         rsp_valid,
  input  logic [63:0]  rsp_data,
  output logic         rsp_ready,

  output logic         bm_valid,
  output logic [63:0]  bm_data,
  input  logic         bm_ready,

  input  logic         bist_mode,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail
);

  localparam int unsigned EVENTS = 4;

  typedef struct packed {
    logic        track;
    logic [63:0] record;
    logic        has_memory;
    logic        memory;
    logic [7:0]  wrap;
    logic [8:0]  count;
    logic        end_of_scan;
  } event_t;

  typedef enum logic [2:0] {
    MERGE_IDLE,
    MERGE_SKIP,
    MERGE_TRACK,
    MERGE_REGIONS,
    MERGE_FINISH
  } merge_state_t;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= core_rst;
  end

  // event queue from the run detector

  event_t     queue [EVENTS];
  event_t     incoming;
  event_t     current;
  logic [1:0] queue_write_pointer;
  logic [1:0] queue_read_pointer;
  logic [2:0] queue_count;
  logic       queue_push;
  logic       queue_pop;

  assign event_ready = queue_count != 3'(EVENTS);
  assign queue_push = event_valid & event_ready;

  always_comb begin
    incoming.track = event_track;
    incoming.record = event_record;
    incoming.has_memory = event_has_memory;
    incoming.memory = event_memory;
    incoming.wrap = event_wrap;
    incoming.count = event_count;
    incoming.end_of_scan = event_end_of_scan;
  end

  for (genvar i = 0; i < EVENTS; i++) begin : g_queue
    logic   entry_clk;
    event_t stored;

    mds_clock_gate u_gate (
      .clk(clk),
      .enable(reset_q | (queue_push & (queue_write_pointer == 2'(i)))),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign queue[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // merge engine

  merge_state_t state;
  logic         current_clk;
  logic         previous_valid;
  logic         previous_has_memory;
  logic         previous_memory;
  logic [8:0]   previous_count;
  logic [7:0]   previous_wrap;
  logic         finished_read;
  logic         previous_read;

  assign queue_pop = (state == MERGE_IDLE) & (queue_count != 3'd0);

  mds_clock_gate u_current_gate (
    .clk(clk),
    .enable(reset_q | queue_pop),
    .test_enable(scan_en),
    .gclk(current_clk)
  );

  always_ff @(posedge current_clk) begin
    current <= queue[queue_read_pointer];
  end

  assign finished_read = queue_pop & queue[queue_read_pointer].track;
  assign previous_read = finished_read & previous_valid & previous_has_memory;

  // run readers, finished track and previous track

  logic        finished_enable;
  logic [7:0]  finished_address;
  logic [63:0] finished_data;
  logic        finished_head_valid;
  logic [23:0] finished_head_start;
  logic [23:0] finished_head_end;
  logic        finished_done;
  logic        finished_pop;
  logic        previous_enable;
  logic [7:0]  previous_address;
  logic [63:0] previous_data;
  logic        previous_head_valid;
  logic [23:0] previous_head_start;
  logic [23:0] previous_head_end;
  logic        previous_done;
  logic        previous_pop;
  logic [63:0] runmem_rdata [2];

  mds_merge_reader u_finished_reader (
    .clk(clk),
    .reset(reset_q),
    .scan_en(scan_en),
    .start(finished_read),
    .count(queue[queue_read_pointer].has_memory ? queue[queue_read_pointer].count : 9'd0),
    .wrap(queue[queue_read_pointer].wrap),
    .read_enable(finished_enable),
    .read_address(finished_address),
    .read_data(finished_data),
    .head_valid(finished_head_valid),
    .head_start(finished_head_start),
    .head_end(finished_head_end),
    .done(finished_done),
    .pop(finished_pop)
  );

  mds_merge_reader u_previous_reader (
    .clk(clk),
    .reset(reset_q),
    .scan_en(scan_en),
    .start(finished_read),
    .count(previous_read ? previous_count : 9'd0),
    .wrap(previous_wrap),
    .read_enable(previous_enable),
    .read_address(previous_address),
    .read_data(previous_data),
    .head_valid(previous_head_valid),
    .head_start(previous_head_start),
    .head_end(previous_head_end),
    .done(previous_done),
    .pop(previous_pop)
  );

  assign finished_data = runmem_rdata[current.memory];
  assign previous_data = runmem_rdata[previous_memory];

  // the run detector writes only the memory it fills, and the readers only held ones
  logic [1:0] runmem_ce;
  logic [1:0] runmem_we;
  logic [7:0] runmem_address [2];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      runmem_we[m] = runmem_write & (runmem_select == 1'(m));
      runmem_ce[m] = runmem_we[m]
                     | (finished_enable & (current.memory == 1'(m)))
                     | (previous_enable & (previous_memory == 1'(m)));
      if (runmem_we[m]) begin
        runmem_address[m] = runmem_addr;
      end else if (finished_enable & (current.memory == 1'(m))) begin
        runmem_address[m] = finished_address;
      end else begin
        runmem_address[m] = previous_address;
      end
    end
  end

  mds_ram256x64 u_runmem0 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(runmem_ce[0]),
    .we(runmem_we[0]),
    .addr(runmem_address[0]),
    .wdata(runmem_data),
    .rdata(runmem_rdata[0]),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[0])
  );

  mds_ram256x64 u_runmem1 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(runmem_ce[1]),
    .we(runmem_we[1]),
    .addr(runmem_address[1]),
    .wdata(runmem_data),
    .rdata(runmem_rdata[1]),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[1])
  );

  // region under construction

  logic        region_valid;
  logic [23:0] region_start;
  logic [23:0] region_end;
  logic        region_joined;
  logic        previous_before;
  logic        previous_overlap;
  logic        previous_waiting;
  logic        finished_overlap;
  logic        finished_waiting;
  logic        emit;
  logic        region_load;
  logic        region_widen_previous;
  logic        region_widen_finished;
  logic        region_clk;
  logic        region_enable;
  logic [23:0] widen_start;
  logic [23:0] widen_end;
  logic [23:0] other_start;
  logic [23:0] other_end;

  assign previous_before = previous_head_valid & (previous_head_end < region_start);
  assign previous_overlap = previous_head_valid & ~previous_before & (previous_head_start <= region_end);
  assign previous_waiting = ~previous_head_valid & ~previous_done;
  assign finished_overlap = finished_head_valid & (finished_head_start <= region_end) & (region_start <= finished_head_end);
  assign finished_waiting = ~finished_head_valid & ~finished_done;

  logic engine_request;
  logic engine_grant;
  logic [63:0] engine_record;

  always_comb begin
    region_load = 1'b0;
    region_widen_previous = 1'b0;
    region_widen_finished = 1'b0;
    previous_pop = 1'b0;
    finished_pop = 1'b0;
    emit = 1'b0;
    if (state == MERGE_REGIONS) begin
      if (~region_valid) begin
        region_load = finished_head_valid;
        finished_pop = finished_head_valid;
      end else if (previous_before) begin
        previous_pop = 1'b1;
      end else if (previous_overlap) begin
        region_widen_previous = 1'b1;
        previous_pop = 1'b1;
      end else if (previous_waiting) begin
        emit = 1'b0;
      end else if (finished_overlap) begin
        region_widen_finished = 1'b1;
        finished_pop = 1'b1;
      end else if (~finished_waiting) begin
        emit = 1'b1;
        region_load = engine_grant & finished_head_valid;
        finished_pop = engine_grant & finished_head_valid;
      end
    end
  end

  assign other_start = region_widen_previous ? previous_head_start : finished_head_start;
  assign other_end = region_widen_previous ? previous_head_end : finished_head_end;
  assign widen_start = (other_start < region_start) ? other_start : region_start;
  assign widen_end = (other_end > region_end) ? other_end : region_end;
  assign region_enable = region_load | region_widen_previous | region_widen_finished;

  mds_clock_gate u_region_gate (
    .clk(clk),
    .enable(reset_q | region_enable),
    .test_enable(scan_en),
    .gclk(region_clk)
  );

  always_ff @(posedge region_clk) begin
    if (region_load) begin
      region_start <= finished_head_start;
      region_end <= finished_head_end;
    end else begin
      region_start <= widen_start;
      region_end <= widen_end;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      region_valid <= 1'b0;
      region_joined <= 1'b0;
    end else begin
      if (region_load) begin
        region_valid <= 1'b1;
        region_joined <= 1'b0;
      end else if (emit & engine_grant) begin
        region_valid <= 1'b0;
      end
      if (region_widen_previous) begin
        region_joined <= 1'b1;
      end
    end
  end

  // records of the engine

  always_comb begin
    engine_request = 1'b0;
    engine_record = current.record;
    case (state)
      MERGE_SKIP: begin
        engine_request = 1'b1;
      end
      MERGE_TRACK: begin
        engine_request = 1'b1;
        engine_record[25] = previous_valid;
      end
      MERGE_REGIONS: begin
        engine_request = emit;
        engine_record = {mds_pkg::RECORD_REGION, region_joined, current.record[26], 10'd0, region_start, region_end};
      end
      default: begin
        engine_request = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      state <= MERGE_IDLE;
      previous_valid <= 1'b0;
      previous_has_memory <= 1'b0;
      previous_memory <= 1'b0;
      previous_count <= '0;
      previous_wrap <= '0;
      merge_held <= '0;
      merge_idle <= 1'b1;
    end else begin
      merge_idle <= (state == MERGE_IDLE) & (queue_count == 3'd0) & ~queue_push;
      if (queue_push & event_track & event_has_memory) begin
        merge_held[event_memory] <= 1'b1;
      end
      case (state)
        MERGE_IDLE: begin
          if (queue_pop) begin
            if (queue[queue_read_pointer].track) begin
              state <= MERGE_TRACK;
            end else begin
              state <= MERGE_SKIP;
            end
          end
        end
        MERGE_SKIP: begin
          if (engine_grant) begin
            state <= MERGE_IDLE;
          end
        end
        MERGE_TRACK: begin
          if (engine_grant) begin
            state <= MERGE_REGIONS;
          end
        end
        MERGE_REGIONS: begin
          if (~region_valid & ~finished_head_valid & finished_done) begin
            state <= MERGE_FINISH;
          end
        end
        default: begin
          if (previous_valid & previous_has_memory) begin
            merge_held[previous_memory] <= 1'b0;
          end
          if (current.end_of_scan) begin
            if (current.has_memory) begin
              merge_held[current.memory] <= 1'b0;
            end
            previous_valid <= 1'b0;
            previous_has_memory <= 1'b0;
          end else begin
            previous_valid <= 1'b1;
            previous_has_memory <= current.has_memory;
            previous_memory <= current.memory;
            previous_count <= current.count;
            previous_wrap <= current.wrap;
          end
          state <= MERGE_IDLE;
        end
      endcase
    end
  end

  // output queue and link register

  logic [63:0] out_entry [2];
  logic        out_write_pointer;
  logic        out_read_pointer;
  logic [1:0]  out_count;
  logic        out_room;
  logic        prefer_response;
  logic        engine_busy;
  logic        response_grant;
  logic        out_push;
  logic [63:0] out_push_data;
  logic        out_load;
  logic        out_pop;
  logic        out_valid;
  logic        out_clk;

  assign out_room = out_count != 2'd2;
  assign engine_busy = (state == MERGE_SKIP) | (state == MERGE_TRACK) | (state == MERGE_REGIONS);
  assign response_grant = out_room & rsp_valid & (~engine_busy | prefer_response);
  assign engine_grant = out_room & engine_request & ~response_grant;
  assign rsp_ready = response_grant;
  assign out_push = response_grant | engine_grant;
  assign out_push_data = response_grant ? rsp_data : engine_record;

  for (genvar i = 0; i < 2; i++) begin : g_out
    logic        entry_clk;
    logic [63:0] stored;

    mds_clock_gate u_gate (
      .clk(clk),
      .enable(reset_q | (out_push & (out_write_pointer == 1'(i)))),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= out_push_data;
    end

    assign out_entry[i] = stored;
  end

  // bm_ready only enables the link register and moves the queue pointer
  assign out_load = ~out_valid | bm_ready;
  assign out_pop = out_load & (out_count != 2'd0);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      out_write_pointer <= 1'b0;
      out_read_pointer <= 1'b0;
      out_count <= '0;
      out_valid <= 1'b0;
      prefer_response <= 1'b0;
    end else begin
      if (out_push) begin
        out_write_pointer <= ~out_write_pointer;
      end
      if (out_pop) begin
        out_read_pointer <= ~out_read_pointer;
      end
      out_count <= out_count + 2'(out_push) - 2'(out_pop);
      if (out_load) begin
        out_valid <= out_count != 2'd0;
      end
      if (response_grant) begin
        prefer_response <= 1'b0;
      end else if (engine_grant) begin
        prefer_response <= 1'b1;
      end
    end
  end

  mds_clock_gate u_out_gate (
    .clk(clk),
    .enable(reset_q | out_load),
    .test_enable(scan_en),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    bm_data <= out_entry[out_read_pointer];
  end

  // the synchronizer output blocks the link at once, ahead of the local reset stage
  assign bm_valid = out_valid & ~core_rst;

endmodule
