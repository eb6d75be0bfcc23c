module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];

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

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
        if (fault_on && addr_in == fault_word && fault_bit < $bits(rd_out)) begin
          rd_out[fault_bit] <= 1'(fault_value);
        end
      end
    end
  end

endmodule
