module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 24;
  localparam int GROUPS = 4;
  localparam int MOST_BITS = 4096;
  localparam realtime PERIOD = 4.0;
  localparam realtime START = 8.0;
  // scan_in is driven and scan_out sampled 1.5 ns before each rising edge, where no clock moves
  localparam realtime SAMPLE_LEAD = 1.5;

  // shift mode: functional clocks and inputs low, resets inactive
  logic [GROUPS-1:0] scan_clk = '0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              bm_valid;
  logic [63:0]       bm_data;

  mds_top dut (
    .clk(1'b0),
    .rc_clk(1'b0),
    .scan_clk0(scan_clk[0]),
    .scan_clk1(scan_clk[1]),
    .scan_clk2(scan_clk[2]),
    .scan_clk3(scan_clk[3]),
    .rst_n(1'b1),
    .rc_rst_n(1'b1),
    .rc_valid(1'b0),
    .rc_data(24'd0),
    .bm_valid(bm_valid),
    .bm_data(bm_data),
    .bm_ready(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(1'b1),
    .test_mode(1'b1)
  );

  // chain description
  string chains_file = "";
  int    length [CHAINS];
  int    group_of [CHAINS];
  int    inverted [CHAINS];
  string clock_of [CHAINS];
  string in_port [CHAINS];
  string out_port [CHAINS];
  int    chains_found = 0;
  int    failures = 0;

  function automatic void result(bit passed, string key, string detail);
    $display("check: %s  %s: %s", passed ? "pass" : "FAIL", key, detail);
    if (!passed) begin
      failures++;
    end
  endfunction

  function automatic void finish_run();
    $display("check: %0d failed", failures);
    if (failures > 0) begin
      $fatal(1, "shift simulation failed");
    end
    $finish;
  endfunction

  task automatic read_description();
    int    file;
    int    chain = -1;
    string line;
    string key;
    string value;

    for (int k = 0; k < CHAINS; k++) begin
      length[k] = 0;
      inverted[k] = -1;
      group_of[k] = -1;
    end
    if (!$value$plusargs("chains=%s", chains_file)) begin
      result(0, "description", "no +chains=FILE given");
      finish_run();
    end
    file = $fopen(chains_file, "r");
    if (file == 0) begin
      result(0, "description", $sformatf("cannot open %s", chains_file));
      finish_run();
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#" || $sscanf(line, "%s %s", key, value) != 2) begin
        continue;
      end
      if (key == "chain") begin
        chain = value.atoi();
        if (chain < 0 || chain >= CHAINS) begin
          result(0, "description", $sformatf("chain number %s out of range", value));
          finish_run();
        end
        chains_found++;
      end else if (chain >= 0) begin
        case (key)
          "group": group_of[chain] = value.atoi();
          "clock": clock_of[chain] = value;
          "scan_in": in_port[chain] = value;
          "scan_out": out_port[chain] = value;
          "length": length[chain] = value.atoi();
          "parity": inverted[chain] = value == "inverted" ? 1 : value == "true" ? 0 : -1;
          default: ;
        endcase
      end
    end
    $fclose(file);

    result(chains_found == CHAINS, "description", $sformatf("%0d chains in %s", chains_found, chains_file));
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] < 1 || length[k] > MOST_BITS / 4 || inverted[k] < 0 || group_of[k] != k / 6
          || clock_of[k] != $sformatf("scan_clk%0d", k / 6)
          || in_port[k] != $sformatf("scan_in[%0d]", k) || out_port[k] != $sformatf("scan_out[%0d]", k)) begin
        result(0, $sformatf("chain_%0d", k), $sformatf("description incomplete or wrong: group %0d, clock '%s', ports '%s' '%s', length %0d, parity %0d",
          group_of[k], clock_of[k], in_port[k], out_port[k], length[k], inverted[k]));
      end
    end
    if (failures > 0) begin
      finish_run();
    end
  endtask

  // stimulus and results
  int   edges = 0;
  logic shifted [CHAINS][MOST_BITS];
  int   compared [CHAINS];
  int   mismatches [CHAINS];
  int   unknowns [CHAINS];
  int   first_error [CHAINS];
  int   unknown_start [CHAINS];
  int   groups_done = 0;

  // clock g rises at START + g + 4n
  for (genvar g = 0; g < GROUPS; g++) begin : g_clock
    initial begin
      #(START + g);
      forever begin
        scan_clk[g] = 1'b1;
        #(PERIOD / 2);
        scan_clk[g] = 1'b0;
        #(PERIOD / 2);
      end
    end
  end

  // Before rising edge n, scan_out must hold the bit driven before edge n - length,
  // inverted by the chain's parity. The first length samples come from the unknown start.
  task automatic shift_group(int group);
    #(START + group - SAMPLE_LEAD);
    for (int n = 0; n <= edges; n++) begin
      for (int k = 6 * group; k < 6 * group + 6; k++) begin
        if (n < length[k] && $isunknown(scan_out[k])) begin
          unknown_start[k]++;
        end
        if (n >= length[k]) begin
          logic expected;
          expected = shifted[k][n - length[k]] ^ inverted[k][0];
          compared[k]++;
          if ($isunknown(scan_out[k])) begin
            unknowns[k]++;
          end
          if (scan_out[k] !== expected) begin
            if (mismatches[k] == 0) begin
              first_error[k] = n;
            end
            mismatches[k]++;
          end
        end
        if (n < edges) begin
          shifted[k][n] = $urandom_range(0, 1);
          scan_in[k] = shifted[k][n];
        end
      end
      #PERIOD;
    end
    groups_done++;
  endtask

  // two chain lengths of data behind the first flush, with two spare cycles
  initial begin
    int seed;
    int longest;
    realtime limit;

    read_description();
    seed = 1;
    longest = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int k = 0; k < CHAINS; k++) begin
      longest = length[k] > longest ? length[k] : longest;
      compared[k] = 0;
      mismatches[k] = 0;
      unknowns[k] = 0;
      unknown_start[k] = 0;
    end
    edges = 3 * longest + 2;
    limit = START + (edges + 4) * PERIOD;
    $display("scan_tb: %0d chains, longest %0d, %0d shift cycles, seed %0d", CHAINS, longest, edges, seed);

    for (int g = 0; g < GROUPS; g++) begin
      fork
        automatic int group = g;
        shift_group(group);
      join_none
    end

    fork
      wait (groups_done == GROUPS);
      begin
        #limit;
        result(0, "watchdog", $sformatf("shift not finished at %.1f ns", limit));
        finish_run();
      end
    join_any
    disable fork;

    for (int k = 0; k < CHAINS; k++) begin
      string detail;
      detail = $sformatf("group %0d, length %0d, parity %s, %0d bits compared, %0d unknown before the flush",
        group_of[k], length[k], inverted[k] ? "inverted" : "true", compared[k], unknown_start[k]);
      if (mismatches[k] > 0) begin
        detail = {detail, $sformatf(", %0d mismatches (%0d unknown), first before edge %0d", mismatches[k], unknowns[k], first_error[k])};
      end
      result(mismatches[k] == 0 && compared[k] >= 2 * length[k], $sformatf("chain_%0d", k), detail);
    end
    finish_run();
  end

endmodule
