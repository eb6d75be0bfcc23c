module mds_cstate (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic          layer_start,
  input  logic [4:0]    layer_order,
  input  logic [2:0]    layer_iteration,

  input  logic [895:0]  final_state,
  output logic          load_valid,
  output logic [2:0]    load_word,
  output logic [111:0]  load_data,

  input  logic          bist_mode,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic          bist_data,
  input  logic          bist_check,
  input  logic          bist_clear,
  output logic          bist_fail
);

  localparam logic [4:0] LAST_ORDER = 5'(mds_schedule_pkg::LAYERS - 1);
  localparam logic [2:0] LAST_ITERATION = 3'(mds_pkg::ITERATIONS - 1);

  // The previous layer's state is written 6 to 13 cycles after a layer's first read and the next
  // layer's state is read 14 to 21 cycles after it. Commands are registered a cycle ahead.
  localparam logic [4:0] WRITE_FIRST = 5'd5;
  localparam logic [4:0] READ_FIRST = 5'd13;
  localparam logic [4:0] PHASE_LAST = 5'd20;

  logic       active;
  logic [4:0] phase;
  logic       write_wanted;
  logic       read_wanted;
  logic [4:0] write_layer;
  logic [4:0] read_layer;
  logic [4:0] previous_order;
  logic [4:0] next_order;
  logic       previous_needed;
  logic       next_needed;

  assign previous_order = (layer_order == '0) ? LAST_ORDER : layer_order - 5'd1;
  assign next_order = (layer_order == LAST_ORDER) ? '0 : layer_order + 5'd1;

  // The previous layer's state is kept unless it came from the last iteration, and the next layer
  // needs a state unless it is in the first.
  assign previous_needed = (layer_order == '0) ? layer_iteration != '0 : layer_iteration != LAST_ITERATION;
  assign next_needed = (layer_order == LAST_ORDER) ? layer_iteration != LAST_ITERATION : layer_iteration != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      phase <= '0;
      write_wanted <= 1'b0;
      read_wanted <= 1'b0;
    end else if (layer_start) begin
      active <= 1'b1;
      phase <= 5'd1;
      write_wanted <= previous_needed;
      read_wanted <= next_needed;
    end else if (active) begin
      phase <= phase + 5'd1;
      if (phase == PHASE_LAST) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (layer_start) begin
      write_layer <= mds_schedule_pkg::LAYER_ID[previous_order];
      read_layer <= mds_schedule_pkg::LAYER_ID[next_order];
    end
  end

  // macro commands
  logic         writing;
  logic         reading;
  logic [2:0]   write_word;
  logic [2:0]   read_word;
  logic         command_ce;
  logic         command_we;
  logic [7:0]   command_addr;
  logic [127:0] command_wdata;
  logic         wdata_clk;

  assign writing = active && write_wanted && phase >= WRITE_FIRST && phase < WRITE_FIRST + 5'd8;
  assign reading = active && read_wanted && phase >= READ_FIRST && phase < READ_FIRST + 5'd8;
  assign write_word = 3'(phase - WRITE_FIRST);
  assign read_word = 3'(phase - READ_FIRST);

  always_ff @(posedge clk) begin
    if (reset) begin
      command_ce <= 1'b0;
    end else begin
      command_ce <= writing || reading;
    end
  end

  always_ff @(posedge clk) begin
    command_we <= writing;
    command_addr <= writing ? {write_layer, write_word} : {read_layer, read_word};
  end

  mds_clock_gate u_gate_wdata (
    .clk(clk),
    .enable(writing | reset),
    .test_enable(scan_en),
    .gclk(wdata_clk)
  );

  // A word holds rows 8w to 8w + 7, row i at bits 16i + 15 to 16i as {min1, min2, index, sign} in
  // 5 + 5 + 5 + 1 bits. The lanes keep 4-bit magnitudes, so each magnitude's top bit is 0.
  always_ff @(posedge wdata_clk) begin
    for (int i = 0; i < 8; i++) begin
      command_wdata[16*i +: 16] <= {1'b0, final_state[14*(8*write_word + i) + 10 +: 4],
                                    1'b0, final_state[14*(8*write_word + i) + 6 +: 4],
                                    final_state[14*(8*write_word + i) +: 6]};
    end
  end

  logic [127:0] rdata;

  mds_ram256x128 u_mem (
    .clk(clk),
    .scan_en(scan_en),
    .ce(command_ce),
    .we(command_we),
    .addr(command_addr),
    .wdata(command_wdata),
    .rdata(rdata),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  // read data registered beside the macro, then loaded into the lanes
  logic       read_issued;
  logic [2:0] issued_word;
  logic       rdata_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      read_issued <= command_ce && !command_we;
      load_valid <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    issued_word <= command_addr[2:0];
    load_word <= issued_word;
  end

  mds_clock_gate u_gate_rdata (
    .clk(clk),
    .enable(read_issued | reset),
    .test_enable(scan_en),
    .gclk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    for (int i = 0; i < 8; i++) begin
      load_data[14*i +: 14] <= {rdata[16*i + 11 +: 4], rdata[16*i + 6 +: 4], rdata[16*i +: 6]};
    end
  end

  // one access a cycle, and a layer's accesses done before the next layer starts
  assert property (@(posedge clk) disable iff (reset !== 1'b0) layer_start |-> !active);

  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(writing && reading));

  // top bits of the magnitudes read back as written
  for (genvar i = 0; i < 8; i++) begin : g_range
    assert property (@(posedge clk) disable iff (reset !== 1'b0)
      read_issued |-> !rdata[16*i + 15] && !rdata[16*i + 10]);
  end

endmodule
