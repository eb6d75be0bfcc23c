module mds_esign #(
  parameter int unsigned SLICES = 1
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 read_valid,
  input  logic [9:0]           read_edge,
  input  logic                 sign_load,
  output logic [63:0]          sign_old,

  input  logic                 write_valid,
  input  logic                 write_slice,
  input  logic [9:0]           write_edge,
  input  logic [64/SLICES-1:0] write_signs,

  input  logic                 bist_mode,
  input  logic                 bist_ce,
  input  logic                 bist_we,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_check,
  input  logic                 bist_clear,
  output logic [6:0]           bist_fail
);

  localparam int unsigned MACROS = 7;
  localparam logic LAST_SLICE = 1'(SLICES - 1);

  // macro commands, edge e at word e mod 128 of macro e / 128
  logic [MACROS-1:0] read_enable;
  logic [6:0]        read_address;
  logic [MACROS-1:0] read_select;
  logic [MACROS-1:0] write_enable;
  logic [6:0]        write_address;
  logic [63:0]       write_word;
  logic [63:0]       rdata [MACROS];
  logic [63:0]       selected;
  logic              sign_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= '0;
      read_select <= '0;
      write_enable <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        read_enable[m] <= read_valid && read_edge[9:7] == 3'(m);
        write_enable[m] <= write_valid && write_slice == LAST_SLICE && write_edge[9:7] == 3'(m);
      end
      read_select <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= read_edge[6:0];
    write_address <= write_edge[6:0];
  end

  // Old signs registered beside the lanes. No read is issued in the first iteration, so the
  // select is 0 there and every old sign reads as 0.
  always_comb begin
    selected = '0;
    for (int m = 0; m < MACROS; m++) begin
      selected = selected | (rdata[m] & {64{read_select[m]}});
    end
  end

  mds_clock_gate u_gate_sign (
    .clk(clk),
    .enable(sign_load | reset),
    .test_enable(scan_en),
    .gclk(sign_clk)
  );

  always_ff @(posedge sign_clk) begin
    sign_old <= selected;
  end

  // With 32 lanes the signs of rows 0 to 31 are held for a cycle and written with rows 32 to 63.
  if (SLICES == 1) begin : g_whole
    assign write_word = write_signs;
  end else begin : g_halves
    logic        hold_load;
    logic        hold_clk;
    logic [31:0] held;

    always_ff @(posedge clk) begin
      if (reset) begin
        hold_load <= 1'b0;
      end else begin
        hold_load <= write_valid && !write_slice;
      end
    end

    mds_clock_gate u_gate_hold (
      .clk(clk),
      .enable(hold_load | reset),
      .test_enable(scan_en),
      .gclk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      held <= write_signs;
    end

    assign write_word = {write_signs, held};
  end

  mds_rf128x64 u_mem0 (
    .clk(clk),
    .scan_en(scan_en),
    .ren(read_enable[0]),
    .raddr(read_address),
    .rdata(rdata[0]),
    .wen(write_enable[0]),
    .waddr(write_address),
    .wdata(write_word),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[0])
  );

  mds_rf128x64 u_mem1 (
    .clk(clk),
    .scan_en(scan_en),
    .ren(read_enable[1]),
    .raddr(read_address),
    .rdata(rdata[1]),
    .wen(write_enable[1]),
    .waddr(write_address),
    .wdata(write_word),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[1])
  );

  mds_rf128x64 u_mem2 (
    .clk(clk),
    .scan_en(scan_en),
    .ren(read_enable[2]),
    .raddr(read_address),
    .rdata(rdata[2]),
    .wen(write_enable[2]),
    .waddr(write_address),
    .wdata(write_word),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[2])
  );

  mds_rf128x64 u_mem3 (
    .clk(clk),
    .scan_en(scan_en),
    .ren(read_enable[3]),
    .raddr(read_address),
    .rdata(rdata[3]),
    .wen(write_enable[3]),
    .waddr(write_address),
    .wdata(write_word),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[3])
  );

  mds_rf128x64 u_mem4 (
    .clk(clk),
    .scan_en(scan_en),
    .ren(read_enable[4]),
    .raddr(read_address),
    .rdata(rdata[4]),
    .wen(write_enable[4]),
    .waddr(write_address),
    .wdata(write_word),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[4])
  );

  mds_rf128x64 u_mem5 (
    .clk(clk),
    .scan_en(scan_en),
    .ren(read_enable[5]),
    .raddr(read_address),
    .rdata(rdata[5]),
    .wen(write_enable[5]),
    .waddr(write_address),
    .wdata(write_word),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[5])
  );

  mds_rf128x64 u_mem6 (
    .clk(clk),
    .scan_en(scan_en),
    .ren(read_enable[6]),
    .raddr(read_address),
    .rdata(rdata[6]),
    .wen(write_enable[6]),
    .waddr(write_address),
    .wdata(write_word),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[6])
  );

  // never a read and a write of one word
  for (genvar m = 0; m < MACROS; m++) begin : g_collision
    assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !(read_enable[m] && write_enable[m] && read_address == write_address));
  end

endmodule
