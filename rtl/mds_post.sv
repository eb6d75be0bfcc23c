module mds_post #(
  parameter int unsigned LATENCY = 37
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         read_valid,
  input  logic [8:0]   read_column,
  output logic [383:0] read_data,

  input  logic         write_valid,
  input  logic [8:0]   write_column,
  input  logic [383:0] write_data,

  input  logic         copy_mode,
  input  logic         copy_valid,
  input  logic [7:0]   copy_addr,
  input  logic [639:0] copy_llr,

  input  logic         bist_mode,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_clear,
  output logic [5:0]   bist_fail
);

  // channel LLR to posterior, -16 clipped to -15
  function automatic logic [383:0] channel_word(input logic [319:0] llrs);
    logic [383:0] word;
    for (int i = 0; i < 64; i++) begin
      word[6*i +: 6] = (llrs[5*i +: 5] == 5'b10000) ? 6'b110001 : {llrs[5*i+4], llrs[5*i +: 5]};
    end
    return word;
  endfunction

  // bank requests for the next cycle
  logic [1:0]   request_read;
  logic [1:0]   request_write;
  logic [7:0]   write_addr;

  assign request_read[0] = read_valid && !read_column[0];
  assign request_read[1] = read_valid && read_column[0];
  assign request_write[0] = copy_valid || (write_valid && !write_column[0]);
  assign request_write[1] = copy_valid || (write_valid && write_column[0]);

  // Write data and address follow copy_mode, a register that is 1 while the decoder is idle,
  // so that the copy port drives no wide select.
  assign write_addr = copy_mode ? copy_addr : write_column[8:1];

  // bank commands, one register stage before the macros
  logic [1:0]   bank_ce;
  logic [1:0]   bank_we;
  logic [7:0]   bank_addr [2];
  logic [383:0] bank_wdata [2];
  logic [383:0] rdata_a;
  logic [383:0] rdata_b;
  logic         access_read;
  logic         access_bank;
  logic         result_read;
  logic         result_bank;
  logic         read_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_ce <= '0;
      access_read <= 1'b0;
      result_read <= 1'b0;
    end else begin
      bank_ce <= request_read | request_write;
      access_read <= read_valid;
      result_read <= access_read;
    end
  end

  always_ff @(posedge clk) begin
    bank_we <= request_write;
    access_bank <= read_column[0];
    result_bank <= access_bank;
    for (int b = 0; b < 2; b++) begin
      bank_addr[b] <= request_write[b] ? write_addr : read_column[8:1];
    end
  end

  // write data beside each bank
  for (genvar b = 0; b < 2; b++) begin : g_wdata
    logic         wdata_clk;
    logic [383:0] wdata;

    mds_clock_gate u_gate_wdata (
      .clk(clk),
      .enable(request_write[b] | reset),
      .test_enable(scan_en),
      .gclk(wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      wdata <= copy_mode ? channel_word(copy_llr[320*b +: 320]) : write_data;
    end

    assign bank_wdata[b] = wdata;
  end

  // bank A: even block columns
  mds_ram256x128 u_bank_a0 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(bank_ce[0]),
    .we(bank_we[0]),
    .addr(bank_addr[0]),
    .wdata(bank_wdata[0][127:0]),
    .rdata(rdata_a[127:0]),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[0])
  );

  mds_ram256x128 u_bank_a1 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(bank_ce[0]),
    .we(bank_we[0]),
    .addr(bank_addr[0]),
    .wdata(bank_wdata[0][255:128]),
    .rdata(rdata_a[255:128]),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[1])
  );

  mds_ram256x128 u_bank_a2 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(bank_ce[0]),
    .we(bank_we[0]),
    .addr(bank_addr[0]),
    .wdata(bank_wdata[0][383:256]),
    .rdata(rdata_a[383:256]),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[2])
  );

  // bank B: odd block columns
  mds_ram256x128 u_bank_b0 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(bank_ce[1]),
    .we(bank_we[1]),
    .addr(bank_addr[1]),
    .wdata(bank_wdata[1][127:0]),
    .rdata(rdata_b[127:0]),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[3])
  );

  mds_ram256x128 u_bank_b1 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(bank_ce[1]),
    .we(bank_we[1]),
    .addr(bank_addr[1]),
    .wdata(bank_wdata[1][255:128]),
    .rdata(rdata_b[255:128]),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[4])
  );

  mds_ram256x128 u_bank_b2 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(bank_ce[1]),
    .we(bank_we[1]),
    .addr(bank_addr[1]),
    .wdata(bank_wdata[1][383:256]),
    .rdata(rdata_b[383:256]),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[5])
  );

  // read data beside the banks
  mds_clock_gate u_gate_read (
    .clk(clk),
    .enable(result_read | reset),
    .test_enable(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= result_bank ? rdata_b : rdata_a;
  end

  // A read issued before a reset is never written back, so the check that every read returns
  // starts a full latency after the reset.
  logic [6:0] settled;

  always_ff @(posedge clk) begin
    if (reset) begin
      settled <= '0;
    end else if (settled != 7'(LATENCY)) begin
      settled <= settled + 7'd1;
    end
  end

  // every column written back exactly LATENCY cycles after its read
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    settled == 7'(LATENCY) && $past(read_valid, LATENCY) |-> write_valid && write_column == $past(read_column, LATENCY));

  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    write_valid |-> $past(read_valid, LATENCY) && $past(read_column, LATENCY) == write_column);

  // no read of a column with its write-back pending
  for (genvar k = 1; k <= LATENCY; k++) begin : g_pending
    assert property (@(posedge clk) disable iff (reset !== 1'b0)
      read_valid |-> !($past(read_valid, k) && $past(read_column, k) == read_column));
  end

  // never a read and a write in one bank
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(read_valid && write_valid && read_column[0] == write_column[0]));

  // copies only while idle
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!copy_valid || (copy_mode && !read_valid && !write_valid));
    end
  end

endmodule
