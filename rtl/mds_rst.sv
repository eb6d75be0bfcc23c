module mds_rst (
  input  logic clk,
  input  logic rc_clk,
  input  logic rst_n,
  input  logic rc_rst_n,
  input  logic test_mode,
  output logic core_rst,
  output logic link_rst,
  output logic rc_rst
);

  logic core_in_clk;
  logic rc_in_clk;
  logic core_in_rc;
  logic rc_in_rc;

  // core clock domain
  mds_sync #(.WIDTH(1)) u_sync_core (
    .clk(clk),
    .d(~rst_n),
    .q(core_in_clk)
  );

  mds_sync #(.WIDTH(1)) u_sync_rc_to_core (
    .clk(clk),
    .d(~rc_rst_n),
    .q(rc_in_clk)
  );

  // read-channel clock domain
  mds_sync #(.WIDTH(1)) u_sync_rc (
    .clk(rc_clk),
    .d(~rc_rst_n),
    .q(rc_in_rc)
  );

  mds_sync #(.WIDTH(1)) u_sync_core_to_rc (
    .clk(rc_clk),
    .d(~rst_n),
    .q(core_in_rc)
  );

  // shift mode keeps every reset inactive so the chains see no clears
  assign core_rst = core_in_clk & ~test_mode;
  assign link_rst = (core_in_clk | rc_in_clk) & ~test_mode;
  assign rc_rst = (rc_in_rc | core_in_rc) & ~test_mode;

endmodule
