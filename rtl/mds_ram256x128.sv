module mds_ram256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_mode,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_clear,
  output logic         bist_fail
);

  logic         bist_clk;
  logic         mode_q;
  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic         data_q;
  logic         check_q;
  logic         clear_q;
  logic         access;
  logic         macro_clk;
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;
  logic         check_pending;
  logic         expected;
  logic         mismatch;

  // bist bus, registered beside the macro
  mds_clock_gate u_gate_bist (
    .clk(clk),
    .enable(bist_mode | mode_q | bist_clear | clear_q),
    .test_enable(scan_en),
    .gclk(bist_clk)
  );

  always_ff @(posedge bist_clk) begin
    mode_q <= bist_mode;
    ce_q <= bist_ce;
    we_q <= bist_we;
    addr_q <= bist_addr;
    data_q <= bist_data;
    check_q <= bist_check;
    clear_q <= bist_clear;
  end

  // request select
  assign access = mode_q ? ce_q : ce;
  assign macro_ce = access & ~scan_en;
  assign macro_we = mode_q ? we_q : we;
  assign macro_addr = mode_q ? addr_q : addr;
  assign macro_wdata = mode_q ? {128{data_q}} : wdata;

  mds_clock_gate u_gate (
    .clk(clk),
    .enable(access),
    .test_enable(scan_en),
    .gclk(macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk(macro_clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(macro_rdata)
  );

  assign rdata = macro_rdata;

  // bist compare
  always_ff @(posedge bist_clk) begin
    check_pending <= mode_q & ce_q & ~we_q & check_q;
    expected <= data_q;
  end

  assign mismatch = check_pending & (macro_rdata != {128{expected}});

  always_ff @(posedge bist_clk) begin
    if (clear_q) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
