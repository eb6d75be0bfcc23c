module mds_dec #(
  parameter int unsigned LANES = 64
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         copy_valid,
  input  logic [7:0]   copy_addr,
  input  logic [639:0] copy_llr,
  input  logic         dec_start,
  input  logic [3:0]   dec_offset,
  input  logic [4:0]   dec_low_threshold,
  output logic         dec_idle,

  output logic         par_valid,
  output logic [2:0]   par_iteration,
  output logic [63:0]  par_bits,
  output logic         low_valid,
  output logic [8:0]   low_column,
  output logic [63:0]  low_flags,
  output logic         dec_done,

  input  logic         bist_mode,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_clear,
  output logic [19:0]  bist_fail
);

  localparam int unsigned ROWS = 64;
  localparam int unsigned SLICES = ROWS / LANES;
  localparam int unsigned ROW_WEIGHT = mds_schedule_pkg::ROW_WEIGHT;
  localparam logic LAST_SLICE = 1'(SLICES - 1);

  // Stages count from a slot's posterior read. A layer's final state is ready when its last slot
  // leaves stage 5, the new message follows at NEW_STAGE, and the write-back 5 cycles later.
  localparam int unsigned NEW_STAGE = SLICES * ROW_WEIGHT + 5;
  localparam int unsigned LAST_STAGE = NEW_STAGE + 5;
  localparam int unsigned LATENCY = LAST_STAGE + SLICES - 1;

  logic reset;

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // decode control
  logic       idle;
  logic [3:0] offset;
  logic [4:0] low_threshold;
  logic [5:0] low_floor;
  logic       start;
  logic       starting;
  logic       done;

  assign start = dec_start && idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b1;
      starting <= 1'b0;
      dec_done <= 1'b0;
    end else begin
      starting <= start;
      dec_done <= done;
      if (start) begin
        idle <= 1'b0;
      end else if (done) begin
        idle <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      offset <= dec_offset;
      low_threshold <= dec_low_threshold;
      low_floor <= -{1'b0, dec_low_threshold};
    end
  end

  assign dec_idle = idle;

  // schedule
  logic       slot_valid;
  logic       slot_slice;
  logic [4:0] slot_j;
  logic       slot_first;
  logic       slot_last;
  logic [9:0] slot_edge;
  logic [8:0] slot_column;
  logic [5:0] slot_shift;
  logic       slot_low;
  logic [2:0] slot_iteration;
  logic [4:0] slot_order;
  logic       slot_final;

  mds_sched #(
    .SLICES(SLICES)
  ) u_sched (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .start(start),
    .slot_valid(slot_valid),
    .slot_slice(slot_slice),
    .slot_j(slot_j),
    .slot_first(slot_first),
    .slot_last(slot_last),
    .slot_edge(slot_edge),
    .slot_column(slot_column),
    .slot_shift(slot_shift),
    .slot_low(slot_low),
    .slot_iteration(slot_iteration),
    .slot_order(slot_order),
    .slot_final(slot_final)
  );

  // slot records down the pipeline, in full to stage 5 and trimmed after it
  typedef struct packed {
    logic       slice;
    logic [4:0] j;
    logic       first;
    logic       last;
    logic [9:0] edge_index;
    logic [8:0] column;
    logic [5:0] shift;
    logic       low;
    logic [2:0] iteration;
    logic [4:0] order;
    logic       final_slot;
  } early_t;

  typedef struct packed {
    logic       slice;
    logic [4:0] j;
    logic [8:0] column;
    logic [5:0] inverse_shift;
    logic       low;
    logic       final_slot;
  } late_t;

  logic [LAST_STAGE:0] valid;
  early_t              early [0:5];
  late_t               late [6:LAST_STAGE];
  logic                pipe_clk;

  mds_clock_gate u_gate_pipe (
    .clk(clk),
    .enable(!idle | reset),
    .test_enable(scan_en),
    .gclk(pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[LAST_STAGE-1:0], slot_valid};
    end
  end

  always_ff @(posedge pipe_clk) begin
    early[0] <= '{slice: slot_slice, j: slot_j, first: slot_first, last: slot_last, edge_index: slot_edge,
                  column: slot_column, shift: slot_shift, low: slot_low, iteration: slot_iteration,
                  order: slot_order, final_slot: slot_final};
    for (int k = 1; k <= 5; k++) begin
      early[k] <= early[k-1];
    end
    late[6] <= '{slice: early[5].slice, j: early[5].j, column: early[5].column,
                 inverse_shift: 6'(-early[5].shift), low: early[5].low, final_slot: early[5].final_slot};
    for (int k = 7; k <= LAST_STAGE; k++) begin
      late[k] <= late[k-1];
    end
  end

  // posterior banks
  logic [383:0] read_data;
  logic [383:0] rotated;
  logic [383:0] posterior_new;
  logic [383:0] write_data;
  logic         write_valid;

  assign write_valid = valid[NEW_STAGE+4] && late[NEW_STAGE+4].slice == LAST_SLICE;

  mds_post #(
    .LATENCY(LATENCY)
  ) u_post (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .read_valid(slot_valid && !slot_slice),
    .read_column(slot_column),
    .read_data(read_data),
    .write_valid(write_valid),
    .write_column(late[NEW_STAGE+4].column),
    .write_data(write_data),
    .copy_mode(idle),
    .copy_valid(copy_valid),
    .copy_addr(copy_addr),
    .copy_llr(copy_llr),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[5:0])
  );

  // circulant rotators
  mds_rotator u_rot_fwd (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load_first(valid[2] && !early[2].slice),
    .shift(early[2].shift),
    .data_in(read_data),
    .load_second(valid[3] && !early[3].slice),
    .data_out(rotated)
  );

  mds_rotator u_rot_inv (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load_first(valid[NEW_STAGE+2] && late[NEW_STAGE+2].slice == LAST_SLICE),
    .shift(late[NEW_STAGE+2].inverse_shift),
    .data_in(posterior_new),
    .load_second(valid[NEW_STAGE+3] && late[NEW_STAGE+3].slice == LAST_SLICE),
    .data_out(write_data)
  );

  // edge signs
  logic [63:0]      sign_old;
  logic [LANES-1:0] q_sign;

  mds_esign #(
    .SLICES(SLICES)
  ) u_esign (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .read_valid(valid[1] && !early[1].slice && early[1].iteration != '0),
    .read_edge(early[1].edge_index),
    .sign_load(valid[3] && !early[3].slice),
    .sign_old(sign_old),
    .write_valid(valid[4]),
    .write_slice(early[4].slice),
    .write_edge(early[4].edge_index),
    .write_signs(q_sign),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[13:7])
  );

  // variable-to-check FIFO
  logic [6*LANES-1:0] q_all;
  logic [383:0]       fifo_data;

  mds_v2c #(
    .SLICES(SLICES)
  ) u_v2c (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .write_valid(valid[4]),
    .write_slice(early[4].slice),
    .write_data(q_all),
    .read_valid(valid[NEW_STAGE-2]),
    .read_slice(late[NEW_STAGE-2].slice),
    .read_data(fifo_data),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[19:14])
  );

  // check state
  logic [895:0] final_state;
  logic         load_valid;
  logic [2:0]   load_word;
  logic [111:0] load_data;

  mds_cstate u_cstate (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .layer_start(valid[0] && early[0].first && !early[0].slice),
    .layer_order(early[0].order),
    .layer_iteration(early[0].iteration),
    .final_state(final_state),
    .load_valid(load_valid),
    .load_word(load_word),
    .load_data(load_data),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[6])
  );

  // check-node lanes, lane i with rows i + LANES x k
  logic [7:0] load_row_group;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      load_row_group[w] = load_valid && load_word == 3'(w);
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [SLICES-1:0]    lane_load_enable;
    logic [14*SLICES-1:0] lane_load_state;
    logic [6*SLICES-1:0]  lane_posterior;
    logic [SLICES-1:0]    lane_sign_old;
    logic [5:0]           lane_q;
    logic [SLICES-1:0]    lane_parity;
    logic [14*SLICES-1:0] lane_final;
    logic [6*SLICES-1:0]  lane_fifo;
    logic [6*SLICES-1:0]  lane_posterior_new;

    for (genvar k = 0; k < SLICES; k++) begin : g_row
      localparam int unsigned ROW = i + LANES * k;

      assign lane_load_enable[k] = load_row_group[ROW / 8];
      assign lane_load_state[14*k +: 14] = load_data[14*(ROW % 8) +: 14];
      assign lane_posterior[6*k +: 6] = rotated[6*ROW +: 6];
      assign lane_sign_old[k] = sign_old[ROW];
      assign lane_fifo[6*k +: 6] = fifo_data[6*ROW +: 6];
      assign par_bits[ROW] = lane_parity[k];
      assign final_state[14*ROW +: 14] = lane_final[14*k +: 14];
      assign posterior_new[6*ROW +: 6] = lane_posterior_new[6*k +: 6];
    end

    assign q_all[6*i +: 6] = lane_q;
    assign q_sign[i] = lane_q[5];

    mds_lane #(
      .SLICES(SLICES)
    ) u_lane (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .active(!idle),
      .offset(offset),
      .load_enable(lane_load_enable),
      .load_state(lane_load_state),
      .swap(valid[2] && early[2].first && !early[2].slice),
      .old_slice(early[3].slice),
      .old_j(early[3].j),
      .old_zero(early[3].iteration == '0),
      .sub_valid(valid[4]),
      .sub_slice(early[4].slice),
      .sub_first(early[4].first),
      .sub_last(early[4].last),
      .posterior(lane_posterior),
      .sign_old(lane_sign_old),
      .q(lane_q),
      .parity(lane_parity),
      .min_valid(valid[5]),
      .min_slice(early[5].slice),
      .min_j(early[5].j),
      .min_last(early[5].last),
      .start(starting),
      .final_state(lane_final),
      .new_slice(late[NEW_STAGE].slice),
      .new_j(late[NEW_STAGE].j),
      .fifo_q(lane_fifo),
      .sum_valid(valid[NEW_STAGE+1]),
      .sum_slice(late[NEW_STAGE+1].slice),
      .posterior_new(lane_posterior_new)
    );
  end

  // statistics
  always_ff @(posedge clk) begin
    if (reset) begin
      par_valid <= 1'b0;
    end else begin
      par_valid <= valid[4] && early[4].last && early[4].slice == LAST_SLICE;
    end
  end

  always_ff @(posedge pipe_clk) begin
    par_iteration <= early[4].iteration;
  end

  logic low_load;
  logic low_clk;

  assign low_load = write_valid && late[NEW_STAGE+4].low;

  always_ff @(posedge clk) begin
    if (reset) begin
      low_valid <= 1'b0;
    end else begin
      low_valid <= low_load;
    end
  end

  mds_clock_gate u_gate_low (
    .clk(clk),
    .enable(low_load | reset),
    .test_enable(scan_en),
    .gclk(low_clk)
  );

  // a posterior is low when -threshold <= p <= threshold
  always_ff @(posedge low_clk) begin
    low_column <= late[NEW_STAGE+4].column;
    for (int b = 0; b < 64; b++) begin
      low_flags[b] <= (signed'(write_data[6*b +: 6]) <= signed'({1'b0, low_threshold}))
                      && (signed'(write_data[6*b +: 6]) >= signed'(low_floor));
    end
  end

  assign done = valid[LAST_STAGE] && late[LAST_STAGE].final_slot;

  // sizes the pipeline was built for
  assert property (@(posedge clk) disable iff (reset !== 1'b0) LANES == 64 || LANES == 32);

  assert property (@(posedge clk) disable iff (reset !== 1'b0) LANES != 64 || LATENCY == mds_schedule_pkg::WRITE_LATENCY);

  assert property (@(posedge clk) disable iff (reset !== 1'b0) LATENCY % 2 == 1);

  // inputs checked at the clock edge, where they still hold their sampled values
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!copy_valid || idle);
      assert (!dec_start || idle);
    end
  end

endmodule
