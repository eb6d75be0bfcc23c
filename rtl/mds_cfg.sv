module mds_cfg (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic         cmd_valid,
  input  logic         cmd_write,
  input  logic [13:0]  cmd_addr,
  input  logic [5:0]   cmd_tag,
  input  logic [15:0]  cmd_data,
  input  logic         desc_valid,

  output logic [3:0]   cfg_offset,
  output logic [4:0]   cfg_low_threshold,
  output logic [8:0]   cfg_run_threshold,
  output logic [7:0]   cfg_pad,
  output logic [6:0]   cfg_sectors_per_wedge,
  output logic [1:0]   cfg_lane_parity,
  output logic         cfg_hold,

  input  logic         stats_retire,
  input  logic         stats_absorbed,
  input  logic         stats_lost,
  input  logic [11:0]  stats_skipped,
  input  logic         stats_decoded,
  input  logic         stats_idle,
  input  logic         stats_clearing,
  input  logic         stats_congested,
  input  logic [59:0]  stats_unsatisfied,
  output logic         cmd_fence,
  output logic         cmd_fence_done,

  output logic         hist_req_valid,
  input  logic         hist_req_ready,
  output logic         hist_req_clear,
  output logic [11:0]  hist_req_index,
  input  logic         hist_rsp_valid,
  input  logic [15:0]  hist_rsp_data,

  input  logic         runs_skipped,
  input  logic         runs_overflow,
  output logic         eos_request,
  input  logic         eos_done,

  output logic         rsp_valid,
  output logic [63:0]  rsp_data,
  input  logic         rsp_ready,

  output logic         bist_start,
  input  logic         bist_done,
  input  logic [26:0]  bist_fail_map
);

  import mds_pkg::REG_ID;
  import mds_pkg::REG_OFFSET;
  import mds_pkg::REG_LOW_THRESHOLD;
  import mds_pkg::REG_RUN_THRESHOLD;
  import mds_pkg::REG_PAD;
  import mds_pkg::REG_SECTORS_PER_WEDGE;
  import mds_pkg::REG_LANE_PARITY;
  import mds_pkg::REG_END_OF_SCAN;
  import mds_pkg::REG_BIST_START;
  import mds_pkg::REG_BIST_STATUS;
  import mds_pkg::REG_BIST_FAIL_LOW;
  import mds_pkg::REG_BIST_FAIL_HIGH;
  import mds_pkg::REG_DECODED_LOW;
  import mds_pkg::REG_DECODED_HIGH;
  import mds_pkg::REG_SKIPPED;
  import mds_pkg::REG_RESPONSE_OVERFLOW;
  import mds_pkg::REG_RUN_OVERFLOW;
  import mds_pkg::REG_UNSATISFIED;
  import mds_pkg::REG_SKIPPED_CLEAR;
  import mds_pkg::REG_RESPONSE_OVERFLOW_CLEAR;
  import mds_pkg::REG_RUN_OVERFLOW_CLEAR;
  import mds_pkg::REG_REVISION;

  localparam int unsigned DEPTH = 8;

  // layout revision, read at REVISION
  localparam logic [3:0] LAYOUT_REVISION = 4'd3;

  typedef enum logic [1:0] {
    ACTION_NONE,
    ACTION_READ,
    ACTION_END_OF_SCAN,
    ACTION_BIST
  } action_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [5:0]  tag;
    logic [13:0] address;
    action_t     action;
    logic [15:0] setting;
  } request_t;

  typedef enum logic [3:0] {
    EXEC_IDLE,
    EXEC_SELECT,
    EXEC_REGISTER,
    EXEC_HIST_REQUEST,
    EXEC_HIST_WAIT,
    EXEC_EOS_WAIT,
    EXEC_BIST_IDLE,
    EXEC_BIST_RUN
  } exec_state_t;

  function automatic logic [15:0] saturating_add(input logic [15:0] value, input logic [12:0] increment);
    logic [16:0] sum;
    sum = {1'b0, value} + 17'(increment);
    if (sum[16]) begin
      return 16'hFFFF;
    end
    return sum[15:0];
  endfunction

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= core_rst;
  end

  // packet decode

  logic    histogram_address;
  logic    mapped;
  logic    writable;
  logic    queue_full;
  logic    accept;
  logic    dropped;
  logic    command_end_of_scan;
  logic    command_bist;
  request_t incoming;

  assign histogram_address = (cmd_addr[13:12] == 2'b01) | (cmd_addr[13:12] == 2'b10);
  assign writable = (cmd_addr >= REG_OFFSET) & (cmd_addr <= REG_LANE_PARITY);

  always_comb begin
    mapped = histogram_address;
    if (cmd_addr <= REG_LANE_PARITY) begin
      mapped = 1'b1;
    end else if ((cmd_addr >= REG_END_OF_SCAN) & (cmd_addr <= REG_BIST_FAIL_HIGH)) begin
      mapped = 1'b1;
    end else if ((cmd_addr >= REG_DECODED_LOW) & (cmd_addr <= REG_RUN_OVERFLOW)) begin
      mapped = 1'b1;
    end else if ((cmd_addr >= REG_UNSATISFIED) & (cmd_addr <= REG_UNSATISFIED + 14'd4)) begin
      mapped = 1'b1;
    end else if ((cmd_addr >= REG_SKIPPED_CLEAR) & (cmd_addr <= REG_REVISION)) begin
      mapped = 1'b1;
    end
  end

  assign accept = cmd_valid & ~queue_full;
  assign dropped = cmd_valid & queue_full;
  assign command_end_of_scan = cmd_write & (cmd_addr == REG_END_OF_SCAN);
  assign command_bist = cmd_write & (cmd_addr == REG_BIST_START);

  // a read of a setting returns its value at parse time, so a later write cannot overtake it
  always_comb begin
    case (cmd_addr)
      REG_OFFSET: begin
        incoming.setting = 16'(cfg_offset);
      end
      REG_LOW_THRESHOLD: begin
        incoming.setting = 16'(cfg_low_threshold);
      end
      REG_RUN_THRESHOLD: begin
        incoming.setting = 16'(cfg_run_threshold);
      end
      REG_PAD: begin
        incoming.setting = 16'(cfg_pad);
      end
      REG_SECTORS_PER_WEDGE: begin
        incoming.setting = 16'(cfg_sectors_per_wedge);
      end
      REG_LANE_PARITY: begin
        incoming.setting = 16'(cfg_lane_parity);
      end
      default: begin
        incoming.setting = '0;
      end
    endcase
  end

  always_comb begin
    incoming.tag = cmd_tag;
    incoming.address = cmd_addr;
    incoming.action = ACTION_NONE;
    if (~mapped) begin
      incoming.kind = mds_pkg::RESPONSE_UNMAPPED;
    end else if (~cmd_write) begin
      incoming.kind = mds_pkg::RESPONSE_READ;
      incoming.action = ACTION_READ;
    end else if (command_end_of_scan) begin
      incoming.kind = mds_pkg::RESPONSE_COMMAND;
      incoming.action = ACTION_END_OF_SCAN;
    end else if (command_bist) begin
      incoming.kind = mds_pkg::RESPONSE_COMMAND;
      incoming.action = ACTION_BIST;
    end else begin
      incoming.kind = mds_pkg::RESPONSE_WRITE;
    end
  end

  // writable registers

  logic write_accept;
  logic setting_clk;

  assign write_accept = accept & cmd_write & writable;

  mds_clock_gate u_setting_gate (
    .clk(clk),
    .enable(reset_q | write_accept),
    .test_enable(scan_en),
    .gclk(setting_clk)
  );

  always_ff @(posedge setting_clk) begin
    if (reset_q) begin
      cfg_offset <= mds_pkg::RESET_OFFSET;
      cfg_low_threshold <= mds_pkg::RESET_LOW_THRESHOLD;
      cfg_run_threshold <= mds_pkg::RESET_RUN_THRESHOLD;
      cfg_pad <= mds_pkg::RESET_PAD;
      cfg_sectors_per_wedge <= mds_pkg::RESET_SECTORS_PER_WEDGE;
      cfg_lane_parity <= '0;
    end else begin
      case (cmd_addr)
        REG_OFFSET: begin
          cfg_offset <= cmd_data[3:0];
        end
        REG_LOW_THRESHOLD: begin
          cfg_low_threshold <= cmd_data[4:0];
        end
        REG_RUN_THRESHOLD: begin
          cfg_run_threshold <= cmd_data[8:0];
        end
        REG_PAD: begin
          cfg_pad <= cmd_data[7:0];
        end
        REG_SECTORS_PER_WEDGE: begin
          cfg_sectors_per_wedge <= cmd_data[6:0];
        end
        default: begin
          cfg_lane_parity <= cmd_data[1:0];
        end
      endcase
    end
  end

  // Entries of the statistics unit in flight. A codeword that joins the skip entry before it
  // is absorbed, and a descriptor that finds the queue full is lost. Either was the last entry
  // to arrive, so only the packets that counted it as their last stop waiting for it.

  logic [4:0] in_flight;
  logic [4:0] in_flight_next;
  logic       withdrawn;

  assign withdrawn = stats_absorbed | stats_lost;
  assign in_flight_next = in_flight + 5'(desc_valid) - 5'(stats_retire) - 5'(withdrawn);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      assert (!(stats_absorbed && stats_lost));
    end
  end

  // response queue, in packet order

  request_t    request [DEPTH];
  logic [15:0] response_data [DEPTH];
  logic [4:0]  pending [DEPTH];
  logic [3:0]  head_pointer;
  logic [3:0]  exec_pointer;
  logic [3:0]  tail_pointer;
  logic [2:0]  head_index;
  logic [2:0]  exec_index;
  logic [2:0]  tail_index;
  logic        exec_done;
  logic [15:0] exec_data;
  logic        send;
  request_t    head_request;
  request_t    exec_request;

  assign head_index = head_pointer[2:0];
  assign exec_index = exec_pointer[2:0];
  assign tail_index = tail_pointer[2:0];
  assign queue_full = (tail_pointer - head_pointer) == 4'(DEPTH);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        request_clk;
    logic        data_clk;
    request_t    stored_request;
    logic [15:0] stored_data;

    mds_clock_gate u_request_gate (
      .clk(clk),
      .enable(reset_q | (accept & (tail_index == 3'(i)))),
      .test_enable(scan_en),
      .gclk(request_clk)
    );

    always_ff @(posedge request_clk) begin
      stored_request <= incoming;
    end

    mds_clock_gate u_data_gate (
      .clk(clk),
      .enable(reset_q | (accept & (tail_index == 3'(i))) | (exec_done & (exec_index == 3'(i)))),
      .test_enable(scan_en),
      .gclk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (exec_done & (exec_index == 3'(i))) begin
        stored_data <= exec_data;
      end else begin
        stored_data <= '0;
      end
    end

    logic [1:0] waited;

    assign waited = 2'(stats_retire) + 2'(withdrawn & (pending[i] == in_flight));

    always_ff @(posedge clk) begin
      if (accept & (tail_index == 3'(i))) begin
        pending[i] <= in_flight_next;
      end else if (pending[i] > 5'(waited)) begin
        pending[i] <= pending[i] - 5'(waited);
      end else begin
        pending[i] <= '0;
      end
    end

    assign request[i] = stored_request;
    assign response_data[i] = stored_data;
  end

  assign head_request = request[head_index];
  assign exec_request = request[exec_index];
  assign rsp_valid = head_pointer != exec_pointer;
  assign rsp_data = {mds_pkg::RECORD_RESPONSE, head_request.kind, head_request.tag, head_request.address, 22'd0,
                     response_data[head_index]};
  assign send = rsp_valid & rsp_ready;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      head_pointer <= '0;
      exec_pointer <= '0;
      tail_pointer <= '0;
    end else begin
      if (accept) begin
        tail_pointer <= tail_pointer + 4'd1;
      end
      if (exec_done) begin
        exec_pointer <= exec_pointer + 4'd1;
      end
      if (send) begin
        head_pointer <= head_pointer + 4'd1;
      end
    end
  end

  // execution, one packet at a time in order

  exec_state_t exec_state;
  logic        bist_finished;
  logic        exec_waiting;
  logic        exec_ready;
  logic        exec_histogram;
  logic [15:0] register_value;

  assign exec_waiting = exec_pointer != tail_pointer;
  assign exec_ready = exec_waiting & (pending[exec_index] == 5'd0);
  assign exec_histogram = (exec_request.address[13:12] == 2'b01) | (exec_request.address[13:12] == 2'b10);

  // The BIST keeps bist_done from its last test until the cycle after bist_start, so the
  // start cycle itself never ends the command.
  assign bist_finished = bist_done & ~bist_start;

  always_comb begin
    exec_done = 1'b0;
    exec_data = '0;
    case (exec_state)
      EXEC_IDLE: begin
        exec_done = exec_waiting & (exec_request.action == ACTION_NONE);
      end
      EXEC_REGISTER: begin
        exec_done = 1'b1;
        exec_data = register_value;
      end
      EXEC_HIST_WAIT: begin
        exec_done = hist_rsp_valid;
        exec_data = hist_rsp_data;
      end
      EXEC_EOS_WAIT: begin
        exec_done = eos_done & (exec_request.action == ACTION_END_OF_SCAN);
      end
      EXEC_BIST_RUN: begin
        exec_done = bist_finished;
      end
      default: begin
        exec_done = 1'b0;
      end
    endcase
  end

  assign hist_req_valid = exec_state == EXEC_HIST_REQUEST;
  assign hist_req_clear = exec_request.address[13];
  assign hist_req_index = exec_request.address[11:0];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      exec_state <= EXEC_IDLE;
      eos_request <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      eos_request <= 1'b0;
      bist_start <= 1'b0;
      case (exec_state)
        EXEC_IDLE: begin
          if (exec_ready) begin
            case (exec_request.action)
              ACTION_READ: begin
                if (~stats_clearing) begin
                  if (exec_histogram) begin
                    exec_state <= EXEC_HIST_REQUEST;
                  end else begin
                    exec_state <= EXEC_SELECT;
                  end
                end
              end
              ACTION_END_OF_SCAN: begin
                eos_request <= 1'b1;
                exec_state <= EXEC_EOS_WAIT;
              end
              ACTION_BIST: begin
                eos_request <= 1'b1;
                exec_state <= EXEC_EOS_WAIT;
              end
              default: begin
                exec_state <= EXEC_IDLE;
              end
            endcase
          end
        end
        EXEC_SELECT: begin
          exec_state <= EXEC_REGISTER;
        end
        EXEC_REGISTER: begin
          exec_state <= EXEC_IDLE;
        end
        EXEC_HIST_REQUEST: begin
          if (hist_req_ready) begin
            exec_state <= EXEC_HIST_WAIT;
          end
        end
        EXEC_HIST_WAIT: begin
          if (hist_rsp_valid) begin
            exec_state <= EXEC_IDLE;
          end
        end
        EXEC_EOS_WAIT: begin
          if (eos_done) begin
            if (exec_request.action == ACTION_BIST) begin
              exec_state <= EXEC_BIST_IDLE;
            end else begin
              exec_state <= EXEC_IDLE;
            end
          end
        end
        EXEC_BIST_IDLE: begin
          if (stats_idle) begin
            bist_start <= 1'b1;
            exec_state <= EXEC_BIST_RUN;
          end
        end
        default: begin
          if (bist_finished) begin
            exec_state <= EXEC_IDLE;
          end
        end
      endcase
    end
  end

  // commands hold later codewords in the statistics unit until they complete

  logic       fence_push;
  logic       fence_complete;
  logic [3:0] bist_count;

  assign fence_push = accept & (command_end_of_scan | command_bist);
  assign fence_complete = exec_done & ((exec_request.action == ACTION_END_OF_SCAN) | (exec_request.action == ACTION_BIST));

  always_ff @(posedge clk) begin
    if (reset_q) begin
      cmd_fence <= 1'b0;
      cmd_fence_done <= 1'b0;
      bist_count <= '0;
    end else begin
      cmd_fence <= fence_push;
      cmd_fence_done <= fence_complete;
      bist_count <= bist_count + 4'(accept & command_bist) - 4'(exec_done & (exec_request.action == ACTION_BIST));
    end
  end

  assign cfg_hold = (bist_count != 4'd0) | stats_congested;

  // counters and status

  logic [31:0] decoded;
  logic [15:0] skipped;
  logic [15:0] response_overflow;
  logic [15:0] run_overflow;
  logic        bist_status_done;
  logic        bist_status_fail;
  logic [26:0] bist_failures;
  logic        bist_clk;

  // clearing reads: the counter restarts from the events of the read's own cycle
  logic [13:0] read_address;
  logic select_cycle;
  logic clear_skipped;
  logic clear_response_overflow;
  logic clear_run_overflow;

  // Only register reads reach the select cycle, and their addresses differ in bits 6:0, so
  // the clear decodes those alone; the upper bits lie at the far end of the band.
  assign select_cycle = exec_state == EXEC_SELECT;
  assign clear_skipped = select_cycle & (read_address[6:0] == REG_SKIPPED_CLEAR[6:0]);
  assign clear_response_overflow = select_cycle & (read_address[6:0] == REG_RESPONSE_OVERFLOW_CLEAR[6:0]);
  assign clear_run_overflow = select_cycle & (read_address[6:0] == REG_RUN_OVERFLOW_CLEAR[6:0]);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      decoded <= '0;
      skipped <= '0;
      response_overflow <= '0;
      run_overflow <= '0;
    end else begin
      decoded <= decoded + 32'(stats_decoded);
      skipped <= saturating_add(clear_skipped ? 16'd0 : skipped,
                                13'(runs_skipped) + 13'(stats_skipped) + 13'(stats_lost));
      response_overflow <= saturating_add(clear_response_overflow ? 16'd0 : response_overflow, 13'(dropped));
      run_overflow <= saturating_add(clear_run_overflow ? 16'd0 : run_overflow, 13'(runs_overflow));
    end
  end

  mds_clock_gate u_bist_gate (
    .clk(clk),
    .enable(reset_q | bist_start | ((exec_state == EXEC_BIST_RUN) & bist_finished)),
    .test_enable(scan_en),
    .gclk(bist_clk)
  );

  always_ff @(posedge bist_clk) begin
    if (reset_q | bist_start) begin
      bist_status_done <= 1'b0;
      bist_status_fail <= 1'b0;
      bist_failures <= '0;
    end else begin
      bist_status_done <= 1'b1;
      bist_status_fail <= |bist_fail_map;
      bist_failures <= bist_fail_map;
    end
  end

  // register read

  logic [15:0] register_mux;
  logic [13:0] plain_address;

  logic [15:0] read_setting;

  always_ff @(posedge clk) begin
    read_address <= exec_request.address;
    read_setting <= exec_request.setting;
  end

  // the mux ignores address bit 6, so a clearing read returns what the plain read returns;
  // only mapped addresses reach it
  assign plain_address = {read_address[13:7], 1'b0, read_address[5:0]};

  always_comb begin
    register_mux = '0;
    case (plain_address)
      REG_ID: begin
        register_mux = mds_pkg::BLOCK_ID;
      end
      REG_OFFSET: begin
        register_mux = read_setting;
      end
      REG_LOW_THRESHOLD: begin
        register_mux = read_setting;
      end
      REG_RUN_THRESHOLD: begin
        register_mux = read_setting;
      end
      REG_PAD: begin
        register_mux = read_setting;
      end
      REG_SECTORS_PER_WEDGE: begin
        register_mux = read_setting;
      end
      REG_LANE_PARITY: begin
        register_mux = read_setting;
      end
      REG_BIST_STATUS: begin
        register_mux = {14'd0, bist_status_fail, bist_status_done};
      end
      REG_BIST_FAIL_LOW: begin
        register_mux = bist_failures[15:0];
      end
      REG_BIST_FAIL_HIGH: begin
        register_mux = 16'(bist_failures[26:16]);
      end
      REG_DECODED_LOW: begin
        register_mux = decoded[15:0];
      end
      REG_DECODED_HIGH: begin
        register_mux = decoded[31:16];
      end
      REG_SKIPPED: begin
        register_mux = skipped;
      end
      REG_RESPONSE_OVERFLOW: begin
        register_mux = response_overflow;
      end
      REG_RUN_OVERFLOW: begin
        register_mux = run_overflow;
      end
      REG_UNSATISFIED: begin
        register_mux = 16'(stats_unsatisfied[11:0]);
      end
      REG_UNSATISFIED + 14'd1: begin
        register_mux = 16'(stats_unsatisfied[23:12]);
      end
      REG_UNSATISFIED + 14'd2: begin
        register_mux = 16'(stats_unsatisfied[35:24]);
      end
      REG_UNSATISFIED + 14'd3: begin
        register_mux = 16'(stats_unsatisfied[47:36]);
      end
      REG_UNSATISFIED + 14'd4: begin
        register_mux = 16'(stats_unsatisfied[59:48]);
      end
      default: begin
        register_mux = '0;
      end
    endcase
    if (read_address[6:0] == REG_REVISION[6:0]) begin
      register_mux[3:0] = register_mux[3:0] | LAYOUT_REVISION;
    end
  end

  always_ff @(posedge clk) begin
    register_value <= register_mux;
  end

endmodule
