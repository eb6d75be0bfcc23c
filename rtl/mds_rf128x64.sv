module mds_rf128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        bist_mode,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        bist_clk;
  logic        mode_q;
  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic        data_q;
  logic        check_q;
  logic        clear_q;
  logic        bist_access;
  logic        read_access;
  logic        write_access;
  logic        read_clk;
  logic        write_clk;
  logic        macro_ren;
  logic        macro_wen;
  logic [6:0]  macro_raddr;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;
  logic        check_pending;
  logic        expected;
  logic        mismatch;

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
  assign bist_access = ce_q & (addr_q[7] == '0);
  assign read_access = mode_q ? bist_access & ~we_q : ren;
  assign write_access = mode_q ? bist_access & we_q : wen;
  assign macro_ren = read_access & ~scan_en;
  assign macro_wen = write_access & ~scan_en;
  assign macro_raddr = mode_q ? addr_q[6:0] : raddr;
  assign macro_waddr = mode_q ? addr_q[6:0] : waddr;
  assign macro_wdata = mode_q ? {64{data_q}} : wdata;

  mds_clock_gate u_gate_read (
    .clk(clk),
    .enable(read_access),
    .test_enable(scan_en),
    .gclk(read_clk)
  );

  mds_clock_gate u_gate_write (
    .clk(clk),
    .enable(write_access),
    .test_enable(scan_en),
    .gclk(write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk(read_clk),
    .ren_in(macro_ren),
    .raddr_in(macro_raddr),
    .rdata_out(macro_rdata),
    .wclk(write_clk),
    .wen_in(macro_wen),
    .waddr_in(macro_waddr),
    .wdata_in(macro_wdata),
    .wmask_in({64{1'b1}})
  );

  assign rdata = macro_rdata;

  // the macro gives no defined result for a read and a write of one word in one cycle
  always_ff @(posedge clk) begin
    if (ren && wen && !mode_q) begin
      assert (raddr != waddr);
    end
  end

  // bist compare
  always_ff @(posedge bist_clk) begin
    check_pending <= mode_q & bist_access & ~we_q & check_q;
    expected <= data_q;
  end

  assign mismatch = check_pending & (macro_rdata != {64{expected}});

  always_ff @(posedge bist_clk) begin
    if (clear_q) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
