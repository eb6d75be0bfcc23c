module mds_merge_reader (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        start,
  input  logic [8:0]  count,
  input  logic [7:0]  wrap,

  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [63:0] read_data,

  output logic        head_valid,
  output logic [23:0] head_start,
  output logic [23:0] head_end,
  output logic        done,
  input  logic        pop
);

  localparam int unsigned DEPTH = 4;

  logic [8:0]  remaining;
  logic [7:0]  address;
  logic [7:0]  last_address;
  logic        issued;
  logic        raw_valid;
  logic [23:0] raw_start;
  logic [23:0] raw_end;
  logic [7:0]  raw_pad;
  logic        raw_clk;
  logic [24:0] padded_difference;
  logic [23:0] padded_start;
  logic [23:0] padded_end;
  logic [23:0] queue_start [DEPTH];
  logic [23:0] queue_end [DEPTH];
  logic [2:0]  queue_count;
  logic [2:0]  in_flight;

  // issue reads from the wrap point, one ahead of every free queue place
  assign in_flight = queue_count + 3'(issued) + 3'(raw_valid);
  assign read_enable = ~start & (remaining != 9'd0) & (in_flight < 3'(DEPTH));
  assign read_address = address;

  always_ff @(posedge clk) begin
    if (reset) begin
      remaining <= '0;
      issued <= 1'b0;
      raw_valid <= 1'b0;
    end else if (start) begin
      remaining <= count;
      issued <= 1'b0;
      raw_valid <= 1'b0;
    end else begin
      if (read_enable) begin
        remaining <= remaining - 9'd1;
      end
      issued <= read_enable;
      raw_valid <= issued;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      address <= wrap;
      last_address <= 8'(count - 9'd1);
    end else if (read_enable) begin
      if (address == last_address) begin
        address <= '0;
      end else begin
        address <= address + 8'd1;
      end
    end
  end

  mds_clock_gate u_raw_gate (
    .clk(clk),
    .enable(reset | issued),
    .test_enable(scan_en),
    .gclk(raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_start <= read_data[23:0];
    raw_end <= read_data[47:24];
    raw_pad <= read_data[55:48];
  end

  // padding, clipped at position 0
  assign padded_difference = {1'b0, raw_start} - {17'd0, raw_pad};
  assign padded_start = padded_difference[24] ? 24'd0 : padded_difference[23:0];
  assign padded_end = raw_end + {16'd0, raw_pad};

  // the head is always entry 0 to keep the queue mux out of the merge decision
  logic head_pop;

  assign head_pop = pop & head_valid;

  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    logic        entry_clk;
    logic        take_new;
    logic        load;
    logic [23:0] stored_start;
    logic [23:0] stored_end;

    assign take_new = raw_valid & (head_pop ? (queue_count == 3'(i + 1)) : (queue_count == 3'(i)));
    assign load = take_new | head_pop;

    mds_clock_gate u_gate (
      .clk(clk),
      .enable(reset | load),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    if (i == DEPTH - 1) begin : g_last
      always_ff @(posedge entry_clk) begin
        stored_start <= padded_start;
        stored_end <= padded_end;
      end
    end else begin : g_inner
      always_ff @(posedge entry_clk) begin
        if (take_new) begin
          stored_start <= padded_start;
          stored_end <= padded_end;
        end else begin
          stored_start <= queue_start[i + 1];
          stored_end <= queue_end[i + 1];
        end
      end
    end

    assign queue_start[i] = stored_start;
    assign queue_end[i] = stored_end;
  end

  always_ff @(posedge clk) begin
    if (reset | start) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 3'(raw_valid) - 3'(head_pop);
    end
  end

  assign head_valid = queue_count != 3'd0;
  assign head_start = queue_start[0];
  assign head_end = queue_end[0];
  assign done = (remaining == 9'd0) & ~issued & ~raw_valid & (queue_count == 3'd0);

endmodule
