module mds_v2c #(
  parameter int unsigned SLICES = 1
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  write_valid,
  input  logic                  write_slice,
  input  logic [384/SLICES-1:0] write_data,

  input  logic                  read_valid,
  input  logic                  read_slice,
  output logic [383:0]          read_data,

  input  logic                  bist_mode,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_data,
  input  logic                  bist_check,
  input  logic                  bist_clear,
  output logic [5:0]            bist_fail
);

  localparam int unsigned MACROS = 6;
  localparam int unsigned GROUP = MACROS / SLICES;
  localparam logic LAST_SLICE = 1'(SLICES - 1);

  // One entry per edge. With 32 lanes, rows 0 to 31 use macros 0 to 2 and rows 32 to 63 use
  // macros 3 to 5, each half written and read in its own slot.
  logic [5:0]        write_pointer;
  logic [5:0]        read_pointer;
  logic [MACROS-1:0] write_enable;
  logic [MACROS-1:0] read_enable;
  logic [5:0]        write_address;
  logic [5:0]        read_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      write_enable <= '0;
      read_enable <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        write_enable[m] <= write_valid && write_slice == 1'(m / GROUP);
        read_enable[m] <= read_valid && read_slice == 1'(m / GROUP);
      end
      if (write_valid && write_slice == LAST_SLICE) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (read_valid && read_slice == LAST_SLICE) begin
        read_pointer <= read_pointer + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_address <= write_pointer;
    read_address <= read_pointer;
  end

  mds_rf64x64 u_mem0 (
    .clk(clk),
    .scan_en(scan_en),
    .ren(read_enable[0]),
    .raddr(read_address),
    .rdata(read_data[63:0]),
    .wen(write_enable[0]),
    .waddr(write_address),
    .wdata(write_data[64*(0 % GROUP) +: 64]),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[0])
  );

  mds_rf64x64 u_mem1 (
    .clk(clk),
    .scan_en(scan_en),
    .ren(read_enable[1]),
    .raddr(read_address),
    .rdata(read_data[127:64]),
    .wen(write_enable[1]),
    .waddr(write_address),
    .wdata(write_data[64*(1 % GROUP) +: 64]),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[1])
  );

  mds_rf64x64 u_mem2 (
    .clk(clk),
    .scan_en(scan_en),
    .ren(read_enable[2]),
    .raddr(read_address),
    .rdata(read_data[191:128]),
    .wen(write_enable[2]),
    .waddr(write_address),
    .wdata(write_data[64*(2 % GROUP) +: 64]),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[2])
  );

  mds_rf64x64 u_mem3 (
    .clk(clk),
    .scan_en(scan_en),
    .ren(read_enable[3]),
    .raddr(read_address),
    .rdata(read_data[255:192]),
    .wen(write_enable[3]),
    .waddr(write_address),
    .wdata(write_data[64*(3 % GROUP) +: 64]),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[3])
  );

  mds_rf64x64 u_mem4 (
    .clk(clk),
    .scan_en(scan_en),
    .ren(read_enable[4]),
    .raddr(read_address),
    .rdata(read_data[319:256]),
    .wen(write_enable[4]),
    .waddr(write_address),
    .wdata(write_data[64*(4 % GROUP) +: 64]),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[4])
  );

  mds_rf64x64 u_mem5 (
    .clk(clk),
    .scan_en(scan_en),
    .ren(read_enable[5]),
    .raddr(read_address),
    .rdata(read_data[383:320]),
    .wen(write_enable[5]),
    .waddr(write_address),
    .wdata(write_data[64*(5 % GROUP) +: 64]),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[5])
  );

  // never full
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    write_valid && write_slice == LAST_SLICE |-> write_pointer + 6'd1 != read_pointer);

endmodule
