module mds_rx (
  input  logic        clk,
  input  logic        rc_clk,
  input  logic        scan_en,
  input  logic        rc_rst,
  input  logic        link_rst,
  input  logic        rc_valid,
  input  logic [23:0] rc_data,
  output logic        rx_valid,
  output logic [23:0] rx_data
);

  localparam int unsigned DEPTH = 8;

  logic        port_valid;
  logic [23:0] port_data;
  logic        rc_rst_q;
  logic [3:0]  write_ptr;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_rc;
  logic        full;
  logic        push;
  logic [23:0] entry [DEPTH];
  logic        link_rst_q;
  logic [3:0]  read_ptr;
  logic [3:0]  read_gray;
  logic [3:0]  write_gray_clk;
  logic        empty;
  logic        pop;

  // port register
  always_ff @(posedge rc_clk) begin
    port_valid <= rc_valid;
    port_data <= rc_data;
  end

  // write side
  always_ff @(posedge rc_clk) begin
    rc_rst_q <= rc_rst;
  end

  assign full = (write_gray[3:2] == ~read_gray_rc[3:2]) && (write_gray[1:0] == read_gray_rc[1:0]);

  // the synchronized reset stops a write in the cycle it rises, before the local stage follows
  assign push = port_valid & ~full & ~rc_rst & ~rc_rst_q;

  always_ff @(posedge rc_clk) begin
    if (rc_rst_q) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_ptr <= write_ptr + 4'd1;
      write_gray <= (write_ptr + 4'd1) ^ ((write_ptr + 4'd1) >> 1);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [23:0] word;

    mds_clock_gate u_gate (
      .clk(rc_clk),
      .enable((push && write_ptr[2:0] == i) || rc_rst_q),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= port_data;
    end

    assign entry[i] = word;
  end

  mds_sync #(.WIDTH(4)) u_sync_read_ptr (
    .clk(rc_clk),
    .d(read_gray),
    .q(read_gray_rc)
  );

  // read side
  always_ff @(posedge clk) begin
    link_rst_q <= link_rst;
  end

  mds_sync #(.WIDTH(4)) u_sync_write_ptr (
    .clk(clk),
    .d(write_gray),
    .q(write_gray_clk)
  );

  assign empty = write_gray_clk == read_gray;
  assign pop = ~empty & ~link_rst & ~link_rst_q;

  always_ff @(posedge clk) begin
    if (link_rst_q) begin
      read_ptr <= '0;
      read_gray <= '0;
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= pop;
      if (pop) begin
        read_ptr <= read_ptr + 4'd1;
        read_gray <= (read_ptr + 4'd1) ^ ((read_ptr + 4'd1) >> 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      rx_data <= entry[read_ptr[2:0]];
    end
  end

endmodule
