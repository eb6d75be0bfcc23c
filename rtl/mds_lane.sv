module mds_lane #(
  parameter int unsigned SLICES = 1
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  active,
  input  logic [3:0]            offset,

  // check state of the previous iteration
  input  logic [SLICES-1:0]     load_enable,
  input  logic [14*SLICES-1:0]  load_state,
  input  logic                  swap,

  // stage 3, old message
  input  logic                  old_slice,
  input  logic [4:0]            old_j,
  input  logic                  old_zero,

  // stage 4, q and parity
  input  logic                  sub_valid,
  input  logic                  sub_slice,
  input  logic                  sub_first,
  input  logic                  sub_last,
  input  logic [6*SLICES-1:0]   posterior,
  input  logic [SLICES-1:0]     sign_old,
  output logic [5:0]            q,
  output logic [SLICES-1:0]     parity,

  // stage 5, running minimum
  input  logic                  min_valid,
  input  logic                  min_slice,
  input  logic [4:0]            min_j,
  input  logic                  min_last,
  input  logic                  start,
  output logic [14*SLICES-1:0]  final_state,

  // new message
  input  logic                  new_slice,
  input  logic [4:0]            new_j,
  input  logic [6*SLICES-1:0]   fifo_q,

  // posterior sum
  input  logic                  sum_valid,
  input  logic                  sum_slice,
  output logic [6*SLICES-1:0]   posterior_new
);

  // A state is {min1, min2, index, sign} in 4 + 4 + 5 + 1 bits, since magnitudes stop at 12.
  // The final state, and so the check state memory, holds min1 and min2 with the offset already
  // taken off and clipped at 0.
  localparam logic [3:0] MESSAGE_LIMIT = 4'd12;
  localparam logic [13:0] INITIAL_STATE = {MESSAGE_LIMIT, MESSAGE_LIMIT, 5'd0, 1'b0};

  function automatic logic [3:0] message_magnitude(input logic [13:1] state, input logic [4:0] edge_j);
    return (state[5:1] == edge_j) ? state[9:6] : state[13:10];
  endfunction

  function automatic logic [3:0] reduce(input logic [3:0] magnitude, input logic [3:0] edge_offset);
    logic [4:0] reduced;
    reduced = {1'b0, magnitude} - {1'b0, edge_offset};
    return reduced[4] ? 4'd0 : reduced[3:0];
  endfunction

  logic        pipe_clk;
  logic        current_clk;
  logic [13:0] old_states [SLICES];
  logic [13:0] running_states [SLICES];
  logic [13:0] final_states [SLICES];
  logic [13:0] updated;
  logic [13:0] reduced_state;
  logic        offset_clk;
  logic [3:0]  lane_offset;

  // Each lane keeps its own copy of the offset, so that no register drives every lane.
  mds_clock_gate u_gate_offset (
    .clk(clk),
    .enable(start | reset),
    .test_enable(scan_en),
    .gclk(offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    lane_offset <= offset;
  end

  mds_clock_gate u_gate_pipe (
    .clk(clk),
    .enable(active | reset),
    .test_enable(scan_en),
    .gclk(pipe_clk)
  );

  mds_clock_gate u_gate_current (
    .clk(clk),
    .enable(swap | reset),
    .test_enable(scan_en),
    .gclk(current_clk)
  );

  // per-row state registers
  for (genvar k = 0; k < SLICES; k++) begin : g_row
    logic        next_clk;
    logic        running_clk;
    logic        final_clk;
    logic [13:0] next_state;
    logic [13:0] current_state;
    logic [13:0] running_state;
    logic [13:0] final_state_row;

    mds_clock_gate u_gate_next (
      .clk(clk),
      .enable(load_enable[k] | reset),
      .test_enable(scan_en),
      .gclk(next_clk)
    );

    mds_clock_gate u_gate_running (
      .clk(clk),
      .enable((min_valid && min_slice == 1'(k)) | start | reset),
      .test_enable(scan_en),
      .gclk(running_clk)
    );

    mds_clock_gate u_gate_final (
      .clk(clk),
      .enable((min_valid && min_last && min_slice == 1'(k)) | reset),
      .test_enable(scan_en),
      .gclk(final_clk)
    );

    always_ff @(posedge next_clk) begin
      next_state <= load_state[14*k +: 14];
    end

    always_ff @(posedge current_clk) begin
      current_state <= next_state;
    end

    always_ff @(posedge running_clk) begin
      running_state <= (start || min_last) ? INITIAL_STATE : updated;
    end

    always_ff @(posedge final_clk) begin
      final_state_row <= reduced_state;
    end

    assign old_states[k] = current_state;
    assign running_states[k] = running_state;
    assign final_states[k] = final_state_row;
    assign final_state[14*k +: 14] = final_state_row;
  end

  // row of the slot
  logic [13:0]       old_row;
  logic signed [5:0] p;
  logic              e_old;
  logic [13:0]       running_row;
  logic [13:0]       final_row;
  logic [5:0]        fifo_row;

  always_comb begin
    old_row = old_states[0];
    p = posterior[5:0];
    e_old = sign_old[0];
    running_row = running_states[0];
    final_row = final_states[0];
    fifo_row = fifo_q[5:0];
    for (int k = 1; k < SLICES; k++) begin
      if (old_slice) begin
        old_row = old_states[k];
      end
      if (sub_slice) begin
        p = posterior[6*k +: 6];
        e_old = sign_old[k];
      end
      if (min_slice) begin
        running_row = running_states[k];
      end
      if (new_slice) begin
        final_row = final_states[k];
        fifo_row = fifo_q[6*k +: 6];
      end
    end
  end

  // old message
  logic [3:0] r_old_magnitude;
  logic       r_old_sign;

  always_ff @(posedge pipe_clk) begin
    r_old_magnitude <= old_zero ? 4'd0 : message_magnitude(old_row[13:1], old_j);
    r_old_sign <= old_zero ? 1'b0 : old_row[0];
  end

  // q = sat(p - r_old) in sign and magnitude. The four sums are formed side by side and the signs
  // choose among them, which keeps a second carry chain out of the cycle.
  logic              r_sign;
  logic signed [7:0] p_wide;
  logic signed [7:0] m_wide;
  logic signed [7:0] down;
  logic signed [7:0] down_negated;
  logic signed [7:0] up;
  logic signed [7:0] up_negated;
  logic              q_sign;
  logic [7:0]        q_magnitude;
  logic [SLICES-1:0] parity_sum;

  assign r_sign = r_old_sign ^ e_old;
  assign p_wide = 8'(p);
  assign m_wide = signed'({4'b0000, r_old_magnitude});
  assign down = p_wide - m_wide;
  assign down_negated = m_wide - p_wide;
  assign up = p_wide + m_wide;
  assign up_negated = -p_wide - m_wide;

  always_comb begin
    if (r_sign) begin
      q_sign = up[7];
      q_magnitude = up[7] ? up_negated : up;
    end else begin
      q_sign = down[7];
      q_magnitude = down[7] ? down_negated : down;
    end
  end

  // q whole for the FIFO, |q| limited to 12 for the running minimum
  logic [3:0] m;

  always_ff @(posedge pipe_clk) begin
    q <= {q_sign, (q_magnitude > 8'd31) ? 5'd31 : q_magnitude[4:0]};
    m <= (q_magnitude > 8'(MESSAGE_LIMIT)) ? MESSAGE_LIMIT : q_magnitude[3:0];
  end

  // parity of the hard decisions as read
  for (genvar k = 0; k < SLICES; k++) begin : g_parity
    always_ff @(posedge pipe_clk) begin
      if (sub_valid && sub_slice == 1'(k)) begin
        parity_sum[k] <= (sub_first ? 1'b0 : parity_sum[k]) ^ p[5];
        if (sub_last) begin
          parity[k] <= (sub_first ? 1'b0 : parity_sum[k]) ^ p[5];
        end
      end
    end
  end

  // running minimum, two compares and a select
  logic below_first;
  logic below_second;

  assign below_first = m < running_row[13:10];
  assign below_second = m < running_row[9:6];

  always_comb begin
    updated[13:10] = below_first ? m : running_row[13:10];
    updated[9:6] = below_first ? running_row[13:10] : (below_second ? m : running_row[9:6]);
    updated[5:1] = below_first ? min_j : running_row[5:1];
    updated[0] = running_row[0] ^ q[5];
  end

  // The offset is taken off every candidate beside the compares, so the select stays the last step.
  logic [3:0] q_reduced;
  logic [3:0] first_reduced;
  logic [3:0] second_reduced;

  assign q_reduced = reduce(m, lane_offset);
  assign first_reduced = reduce(running_row[13:10], lane_offset);
  assign second_reduced = reduce(running_row[9:6], lane_offset);

  always_comb begin
    reduced_state[13:10] = below_first ? q_reduced : first_reduced;
    reduced_state[9:6] = below_first ? first_reduced : (below_second ? q_reduced : second_reduced);
    reduced_state[5:0] = updated[5:0];
  end

  // new message
  logic [5:0] fifo_current;
  logic [3:0] r_new_magnitude;
  logic       r_new_sign;

  always_ff @(posedge pipe_clk) begin
    fifo_current <= fifo_row;
    r_new_magnitude <= message_magnitude(final_row[13:1], new_j);
    r_new_sign <= final_row[0];
  end

  // p = sat(q + r_new), where r_new has the sign of q when the row's sign product is 0
  logic [4:0]        q_back_magnitude;
  logic signed [7:0] q_back_wide;
  logic signed [7:0] r_new_wide;
  logic signed [7:0] total;
  logic signed [7:0] total_negated;
  logic signed [5:0] sum_saturated;

  assign q_back_magnitude = fifo_current[4:0];
  assign q_back_wide = signed'({3'b000, q_back_magnitude});
  assign r_new_wide = signed'({4'b0000, r_new_magnitude});
  assign total = q_back_wide + r_new_wide;
  assign total_negated = -q_back_wide - r_new_wide;

  always_comb begin
    case ({r_new_sign, fifo_current[5]})
      2'b00: sum_saturated = (total > 8'sd31) ? 6'sd31 : total[5:0];
      2'b01: sum_saturated = (total_negated < -8'sd31) ? -6'sd31 : total_negated[5:0];
      2'b10: sum_saturated = 6'(q_back_wide - r_new_wide);
      default: sum_saturated = 6'(r_new_wide - q_back_wide);
    endcase
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_sum
    logic       sum_clk;
    logic [5:0] sum_row;

    mds_clock_gate u_gate_sum (
      .clk(clk),
      .enable((sum_valid && sum_slice == 1'(k)) | reset),
      .test_enable(scan_en),
      .gclk(sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      sum_row <= sum_saturated;
    end

    assign posterior_new[6*k +: 6] = sum_row;
  end

endmodule
