module mds_rotator #(
  parameter int unsigned WIDTH = 6
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                load_first,
  input  logic [5:0]          shift,
  input  logic [64*WIDTH-1:0] data_in,
  input  logic                load_second,
  output logic [64*WIDTH-1:0] data_out
);

  localparam int unsigned ELEMENTS = 64;

  logic                first_clk;
  logic                second_clk;
  logic [64*WIDTH-1:0] first_rotated;
  logic [64*WIDTH-1:0] first_data;
  logic [2:0]          first_shift;
  logic [64*WIDTH-1:0] second_rotated;

  mds_clock_gate u_gate_first (
    .clk(clk),
    .enable(load_first | reset),
    .test_enable(scan_en),
    .gclk(first_clk)
  );

  mds_clock_gate u_gate_second (
    .clk(clk),
    .enable(load_second | reset),
    .test_enable(scan_en),
    .gclk(second_clk)
  );

  // Element r takes element r + shift mod 64, in a step of 0 to 7 and then a step of 0 to 56.
  always_comb begin
    for (int r = 0; r < ELEMENTS; r++) begin
      first_rotated[r*WIDTH +: WIDTH] = '0;
      for (int step = 0; step < 8; step++) begin
        if (shift[2:0] == step[2:0]) begin
          first_rotated[r*WIDTH +: WIDTH] = data_in[((r + step) % ELEMENTS)*WIDTH +: WIDTH];
        end
      end
    end
  end

  always_ff @(posedge first_clk) begin
    first_data <= first_rotated;
    first_shift <= shift[5:3];
  end

  always_comb begin
    for (int r = 0; r < ELEMENTS; r++) begin
      second_rotated[r*WIDTH +: WIDTH] = '0;
      for (int step = 0; step < 8; step++) begin
        if (first_shift == step[2:0]) begin
          second_rotated[r*WIDTH +: WIDTH] = first_data[((r + 8*step) % ELEMENTS)*WIDTH +: WIDTH];
        end
      end
    end
  end

  always_ff @(posedge second_clk) begin
    data_out <= second_rotated;
  end

endmodule
