module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];

  // stuck data bit, for the test of the memory BIST, in every instance that +macro_fault names
  // (a comma-separated list). A name may match any part of the path, because a flat netlist
  // names the macro with one escaped identifier.
  bit fault_on = 1'b0;
  int fault_word = 0;
  int fault_bit = 0;
  int fault_value = 1;

  initial begin
    string names;
    string path;
    string name;
    int    start;
    path = $sformatf("%m");
    if ($value$plusargs("macro_fault=%s", names)) begin
      start = 0;
      for (int i = 0; i <= names.len(); i++) begin
        if (i == names.len() || names[i] == ",") begin
          name = names.substr(start, i - 1);
          for (int p = 0; name.len() > 0 && p + name.len() <= path.len(); p++) begin
            if (path.substr(p, p + name.len() - 1) == name) begin
              fault_on = 1'b1;
            end
          end
          start = i + 1;
        end
      end
    end
    void'($value$plusargs("macro_fault_word=%d", fault_word));
    void'($value$plusargs("macro_fault_bit=%d", fault_bit));
    void'($value$plusargs("macro_fault_value=%d", fault_value));
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      if (fault_on && raddr_in == fault_word && fault_bit < $bits(rdata_out)) begin
        rdata_out[fault_bit] <= 1'(fault_value);
      end
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
