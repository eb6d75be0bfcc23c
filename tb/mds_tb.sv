module mds_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mds_pkg::*;
  import mds_tb_pkg::*;

  localparam int LANES = 64;
  localparam realtime RC_PERIOD = 1.1111;
  localparam realtime RC_OFFSET = 0.3791;
  localparam realtime SCAN_PERIOD = 4.0;
  localparam int MOST_ERRORS = 12;
  localparam int SHIFT_CYCLES = 1400;
  localparam int SHIFT_FLUSH = 1100;

  // ports
  logic        clk = 1'b0;
  logic        rc_clk = 1'b0;
  logic [3:0]  scan_clk = 4'b0000;
  logic        rst_n = 1'b1;
  logic        rc_rst_n = 1'b1;
  logic        rc_valid = 1'b0;
  logic [23:0] rc_data = '0;
  logic        bm_valid;
  logic [63:0] bm_data;
  logic        bm_ready = 1'b1;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

  mds_top dut (
    .clk(clk),
    .rc_clk(rc_clk),
    .scan_clk0(scan_clk[0]),
    .scan_clk1(scan_clk[1]),
    .scan_clk2(scan_clk[2]),
    .scan_clk3(scan_clk[3]),
    .rst_n(rst_n),
    .rc_rst_n(rc_rst_n),
    .rc_valid(rc_valid),
    .rc_data(rc_data),
    .bm_valid(bm_valid),
    .bm_data(bm_data),
    .bm_ready(bm_ready),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // run settings
`ifdef HISTOGRAM_PRELOAD
  localparam bit PRELOAD = 1'b1;
`else
  localparam bit PRELOAD = 1'b0;
`endif
  string   test_name = "";
  string   case_name = "";
  string   case_root = "tests/cases";
  realtime clk_period = 0.8333;
  int      seed = 1;
  realtime watchdog_us = 400.0;
  realtime reset_released = 0.0;

  // verdict
  int    errors = 0;
  string first_error = "";
  bit    finished = 1'b0;

  function automatic void fail(input string message);
    if (finished) begin
      return;
    end
    if (errors == 0) begin
      first_error = message;
    end
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= MOST_ERRORS) begin
      conclude();
    end
  endfunction

  function automatic void note(input string message);
    if (!finished) begin
      $display("%0.3f ns: %s", $realtime, message);
    end
  endfunction

  // expected records
  scoreboard  board;
  case_reader reader;
  stimulus    source;
  int         records_taken = 0;
  int         responses_taken = 0;
  bit         forbid_skip = 1'b0;

  function automatic void collect();
    while (board.messages.size() != 0) begin
      fail(board.messages.pop_front());
    end
    while (reader.messages.size() != 0) begin
      fail(reader.messages.pop_front());
    end
  endfunction

  // decode time at the ports
  typedef struct {
    logic [5:0]  tag;
    logic [13:0] address;
    realtime     start;
  } timed_read_t;

  timed_read_t timed_reads[$];
  realtime     last_llr_time = 0.0;
  bit          llr_since_packet = 1'b0;
  int          decode_cycles_most = 0;
  int          decode_samples = 0;

  function automatic void time_response(input logic [63:0] record);
    int cycles;
    foreach (timed_reads[k]) begin
      if (timed_reads[k].tag == record[57:52] && timed_reads[k].address == record[51:38]) begin
        if (record[59:58] == RESPONSE_READ || record[59:58] == RESPONSE_COMMAND) begin
          cycles = $rtoi(($realtime - timed_reads[k].start) / clk_period + 0.999);
          if (cycles > decode_cycles_most) begin
            decode_cycles_most = cycles;
          end
          decode_samples++;
        end
        timed_reads.delete(k);
        break;
      end
    end
  endfunction

  // read-channel stream
  localparam int LONG_IDLE = 1000;

  int          stream_sent = 0;
  bit          stream_driving = 1'b0;
  int          words_sent = 0;
  int          packets_sent = 0;
  int          link_quiet = 0;


  // a long idle stretch ends early once every packet before it is answered and the link has been quiet
  int idle_left = 0;
  int idle_played = 0;

  always @(negedge rc_clk) begin
    if (idle_left != 0) begin
      rc_valid <= 1'b0;
      rc_data <= '0;
      idle_left--;
      idle_played++;
      if (idle_played >= 256 && packets_sent == responses_taken && link_quiet >= 256) begin
        stream_sent += idle_left;
        idle_left = 0;
      end
      stream_driving <= 1'b1;
    end else if (source.queue.size() != 0 && source.queue[0][25]) begin
      idle_left = int'(source.queue.pop_front()[23:0]) - 1;
      idle_played = 1;
      rc_valid <= 1'b0;
      rc_data <= '0;
      stream_driving <= 1'b1;
    end else if (source.queue.size() != 0) begin
      {rc_valid, rc_data} <= source.queue.pop_front()[24:0];
      stream_driving <= 1'b1;
    end else begin
      rc_valid <= 1'b0;
      rc_data <= '0;
      stream_driving <= 1'b0;
    end
  end

  always @(posedge rc_clk) begin
    if (stream_driving) begin
      stream_sent++;
    end
    if (rc_valid === 1'b1) begin
      words_sent++;
      case (rc_data[23:20])
        WORD_LLR: begin
          last_llr_time = $realtime;
          llr_since_packet = 1'b1;
        end
        WORD_CFG_READ: begin
          packets_sent += (rst_n && rc_rst_n) ? 1 : 0;
          if (llr_since_packet) begin
            timed_reads.push_back('{rc_data[19:14], rc_data[13:0], last_llr_time});
          end
          llr_since_packet = 1'b0;
        end
        WORD_CFG_WRITE: begin
          packets_sent += (rst_n && rc_rst_n) ? 1 : 0;
          if (llr_since_packet) begin
            timed_reads.push_back('{rc_data[19:14], rc_data[13:0], last_llr_time});
          end
          llr_since_packet = 1'b0;
        end
        default: begin
        end
      endcase
    end
  end

  // buffer-manager link
  bit          link_armed = 1'b0;
  int          reset_edges = 0;
  bit          hold_pending = 1'b0;
  logic [63:0] hold_data = '0;

  always @(negedge rst_n) begin
    reset_edges = 0;
  end

  // packets sent before a core reset are answered or lost by its release
  always @(posedge rst_n) begin
    packets_sent = responses_taken;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 3) begin
        link_armed = 1'b1;
        if (bm_valid !== 1'b0) begin
          fail($sformatf("bm_valid is %b at the clk edge %0d after rst_n fell", bm_valid, reset_edges));
        end
      end
    end
    if (link_armed && !(!rst_n && reset_edges >= 3)) begin
      if ($isunknown(bm_valid)) begin
        fail("bm_valid is unknown after reset");
      end else begin
        if (hold_pending && rst_n && (bm_valid !== 1'b1 || bm_data !== hold_data)) begin
          fail($sformatf("bm_data changed from %h to %h (bm_valid %b) while bm_ready was 0", hold_data, bm_data, bm_valid));
        end
        if (bm_valid && bm_ready) begin
          take(bm_data);
        end
      end
    end
    link_quiet = (bm_valid === 1'b1) ? 0 : link_quiet + 1;
    hold_pending = link_armed && rst_n && bm_valid === 1'b1 && bm_ready === 1'b0;
    hold_data = bm_data;
  end

  // bm_valid and bm_data move only with a rising clk edge, also when rst_n falls in mid-cycle
  logic [64:0] link_after_rise = '0;
  logic [64:0] link_at_fall = '0;
  bit          link_rise_sampled = 1'b0;
  bit          link_fall_sampled = 1'b0;

  always @(posedge clk) begin
    #0.001;
    link_after_rise = {bm_valid, bm_data};
    link_rise_sampled = link_armed;
  end

  always @(negedge clk) begin
    if (link_rise_sampled && {bm_valid, bm_data} !== link_after_rise) begin
      fail($sformatf("bm_valid and bm_data changed after a rising clk edge, from %b %h to %b %h at the falling edge",
                     link_after_rise[64], link_after_rise[63:0], bm_valid, bm_data));
    end
    link_at_fall = {bm_valid, bm_data};
    link_fall_sampled = link_rise_sampled;
  end

  function automatic void check_link_before_rise();
    if (link_fall_sampled && {bm_valid, bm_data} !== link_at_fall) begin
      fail($sformatf("bm_valid and bm_data changed after a falling clk edge, from %b %h to %b %h before the rising edge",
                     link_at_fall[64], link_at_fall[63:0], bm_valid, bm_data));
    end
  endfunction

  function automatic void take(input logic [63:0] record);
    if ($isunknown(record)) begin
      fail($sformatf("bm_data is unknown in a transfer: %h", record));
      return;
    end
    case (record[63:60])
      RECORD_RESPONSE: begin
        responses_taken++;
        time_response(record);
        board.receive(RESPONSES, record, $realtime);
        collect();
      end
      RECORD_TRACK, RECORD_REGION, RECORD_SKIP: begin
        records_taken++;
        if (forbid_skip && record[63:60] == RECORD_SKIP) begin
          fail($sformatf("%s at %0d lanes and full input rate", describe(record), LANES));
        end
        board.receive(RECORDS, record, $realtime);
        collect();
      end
      default: begin
        fail($sformatf("record of an undefined type: %h", record));
      end
    endcase
  endfunction

  // bm_ready patterns
  int ready_percent = 100;

  always @(negedge clk) begin
    if (ready_percent < 100) begin
      bm_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  task automatic set_ready(input bit level);
    @(negedge clk);
    ready_percent = 100;
    bm_ready = level;
  endtask

  // waiting
  task automatic wait_sent();
    while (stream_sent != source.pushed) begin
      @(posedge rc_clk);
    end
  endtask

  task automatic wait_settled(input realtime limit_us, input string what);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (!board.settled()) begin
      if ($realtime > deadline) begin
        fail($sformatf("timed out after %0.1f us waiting for %s", limit_us, what));
        board.report_missing();
        collect();
        board.flush(1'b0, $realtime);
        return;
      end
      @(posedge clk);
    end
  endtask

  // end of run
  function automatic void conclude();
    if (finished) begin
      return;
    end
    if (errors == 0) begin
      board.report_missing();
      collect();
    end
    if (finished) begin
      return;
    end
    note($sformatf("records taken %0d, responses taken %0d, words sent %0d", records_taken, responses_taken, words_sent));
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors in test %s)", first_error, errors, test_name);
    end
    $finish;
  endfunction

  task automatic drain(input realtime limit_us, input string what);
    wait_sent();
    wait_settled(limit_us, what);
    repeat (500) begin
      @(posedge clk);
    end
  endtask

  // clocks
  task automatic run_functional_clocks();
    fork
      begin : core_clock
        realtime edge_time;
        edge_time = clk_period / 2.0;
        forever begin
          #(edge_time - $realtime);
          if (!clk) begin
            check_link_before_rise();
          end
          clk = ~clk;
          edge_time += clk_period / 2.0;
        end
      end
      begin : read_channel_clock
        realtime edge_time;
        edge_time = RC_OFFSET;
        forever begin
          #(edge_time - $realtime);
          rc_clk = ~rc_clk;
          edge_time += RC_PERIOD / 2.0;
        end
      end
    join_none
  endtask

  // resets
  task automatic fall_rc_reset();
    @(posedge rc_clk);
    #0.1;
    rc_rst_n = 1'b0;
  endtask

  // releases sit just after an rc_clk edge; the reset ends at the third edge after it, so a word
  // queued on return is the first one that the interface lets the read channel send
  task automatic rise_core_reset();
    @(posedge rc_clk);
    #0.05;
    rst_n = 1'b1;
    reset_released = $realtime;
    end_of_reset();
  endtask

  task automatic rise_rc_reset();
    @(posedge rc_clk);
    #0.05;
    rc_rst_n = 1'b1;
    end_of_reset();
  endtask

  task automatic end_of_reset();
    repeat (3) begin
      @(posedge rc_clk);
    end
    #0.05;
  endtask

  task automatic start_functional();
    run_functional_clocks();
    #0.1;
    rst_n = 1'b0;
    rc_rst_n = 1'b0;
    repeat (24) begin
      @(posedge clk);
    end
    @(posedge rc_clk);
    #0.05;
    rst_n = 1'b1;
    rc_rst_n = 1'b1;
  endtask

  // the histogram clear after a core reset holds reads for 256 cycles
  task automatic settle_after_reset();
    repeat (300) begin
      @(posedge clk);
    end
  endtask

  // a case of the reference model, optionally with one reset over the lines that its meta.txt names
  task automatic play_case(input string name, input string reset_input = "");
    string     folder;
    string     variant;
    int        first;
    int        last;
    int        base;
    int        count;
    bit        loaded;
    bit [63:0] answered_before;
    folder = {case_root, "/", name};
    variant = (reset_input == "rst_n") ? "core_reset_" : (reset_input == "rc_rst_n") ? "rc_reset_" : "";
    first = 0;
    last = 0;
    if (reset_input != "") begin
      first = reader.meta_value({folder, "/meta.txt"}, "reset_first");
      last = reader.meta_value({folder, "/meta.txt"}, "reset_last");
      if (first < 3 || last < first + 8) begin
        fail($sformatf("%s/meta.txt: no usable reset window", folder));
        collect();
        conclude();
        return;
      end
    end

    // stream, with long idle stretches as one entry
    base = source.pushed;
    count = reader.read_stream({folder, "/stream.hex"});
    loaded = count > 0;
    reader.feed(source, count, LONG_IDLE);
    watchdog_us += count * RC_PERIOD / 1000.0 + 60.0;
    answered_before = loaded ? reader.tags_until(last) : '0;
    if (loaded && reset_input != "" && reader.line(last + 1) != '0) begin
      fail($sformatf("%s: line %0d after the reset window is not idle", folder, last + 1));
      loaded = 1'b0;
    end

    // expected files; before a core reset the output is a prefix of the one without reset
    if (loaded && reset_input == "rst_n") begin
      loaded = reader.read_expected({folder, "/records.hex"}, 1'b0, 1'b1, board)
               && reader.read_expected({folder, "/responses.hex"}, 1'b1, 1'b1, board);
    end
    loaded = loaded && reader.read_expected({folder, "/", variant, "records.hex"}, 1'b0, 1'b0, board)
             && reader.read_expected({folder, "/", variant, "responses.hex"}, 1'b1, 1'b0, board);
    collect();
    if (!loaded) begin
      conclude();
      return;
    end
    if (reset_input != "") begin
      void'(board.insert_response(response_record(RESPONSE_READ, 6'd63, REG_ID, BLOCK_ID), "read in the first rc_clk cycle after the reset",
                                  answered_before));
    end
    note($sformatf("case %s%s", name, (reset_input == "") ? "" : {" with ", reset_input, " over its reset window"}));

    // the access in the first cycle after the reset goes where the window's first idle line was
    if (reset_input != "") begin
      wait (stream_sent == base + first);
      #0.05;
      if (reset_input == "rst_n") begin
        rst_n = 1'b0;
        repeat (3) begin
          @(posedge clk);
        end
        board.flush(1'b1, $realtime);
      end else begin
        rc_rst_n = 1'b0;
      end
      wait (stream_sent == base + last + 1);
      #0.05;
      rst_n = 1'b1;
      rc_rst_n = 1'b1;
      end_of_reset();
      source.queue[0] = {2'b01, cfg_read(REG_ID, 6'd63)};
    end
    drain(60.0, {"the records of case ", name});
  endtask

  // both resets between cases and phases, so that each starts from a cleared block
  task automatic restart();
    if (!board.settled()) begin
      fail("expected records left over before a restart");
      board.report_missing();
      collect();
    end
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    rc_rst_n = 1'b0;
    repeat (24) begin
      @(posedge clk);
    end
    @(posedge rc_clk);
    #0.05;
    rst_n = 1'b1;
    rc_rst_n = 1'b1;
  endtask

  // scan shift, one process per phase group
  bit shift_running = 1'b0;
  int shift_groups_done = 0;

  for (genvar g = 0; g < 4; g++) begin : phase
    initial begin
      realtime edge_time;
      int      cycle;
      wait (shift_running);
      edge_time = 10.0 + g;
      cycle = 0;
      while (cycle < SHIFT_CYCLES) begin
        #(edge_time - $realtime);
        if (cycle >= SHIFT_FLUSH && $isunknown(scan_out[6 * g +: 6])) begin
          fail($sformatf("scan_out[%0d +: 6] is %b after %0d shift cycles", 6 * g, scan_out[6 * g +: 6], cycle));
        end
        scan_clk[g] = 1'b1;
        edge_time += SCAN_PERIOD / 2.0;
        #(edge_time - $realtime);
        scan_clk[g] = 1'b0;
        scan_in[6 * g +: 6] = 6'($urandom);
        edge_time += SCAN_PERIOD / 2.0;
        cycle++;
      end
      shift_groups_done++;
    end
  end

  // runs
  task automatic test_cases(input string names, input bit workload);
    int first;
    int cases;
    forbid_skip = workload;
    cases = 0;
    first = 0;
    for (int k = 0; k <= names.len(); k++) begin
      if (k == names.len() || names[k] == ",") begin
        if (k > first) begin
          if (cases != 0) begin
            restart();
          end
          play_case(names.substr(first, k - 1));
          cases++;
        end
        first = k + 1;
      end
    end
    if (workload) begin
      if (decode_samples == 0) begin
        fail("no decode time was measured: the case has no register read or command right after a codeword");
      end
      $display("FIGURE codeword_cycles %0d", decode_cycles_most);
      $display("FIGURE lanes %0d", LANES);
      note($sformatf("%0d decode times measured, largest %0d cycles of %0.4f ns", decode_samples, decode_cycles_most, clk_period));
    end
  endtask

  task automatic test_shift();
    scan_en = 1'b1;
    test_mode = 1'b1;
    shift_running = 1'b1;
    wait (shift_groups_done == 4);
    note($sformatf("shifted %0d cycles in four phases", SHIFT_CYCLES));
  endtask

  task automatic test_config();
    int item;
    int kept;
    int first_lost;
    int overflow_items[12];

    // reset values, before any header
    void'(source.read(REG_ID, BLOCK_ID, "ID"));
    void'(source.read(REG_OFFSET, 16'(RESET_OFFSET), "OFFSET reset value"));
    void'(source.read(REG_LOW_THRESHOLD, 16'(RESET_LOW_THRESHOLD), "LOW_THRESHOLD reset value"));
    void'(source.read(REG_RUN_THRESHOLD, 16'(RESET_RUN_THRESHOLD), "RUN_THRESHOLD reset value"));
    void'(source.read(REG_PAD, 16'(RESET_PAD), "PAD reset value"));
    void'(source.read(REG_SECTORS_PER_WEDGE, 16'(RESET_SECTORS_PER_WEDGE), "SECTORS_PER_WEDGE reset value"));
    void'(source.read(REG_LANE_PARITY, 16'h0000, "LANE_PARITY reset value"));
    void'(source.read(REG_BIST_STATUS, 16'h0000, "BIST_STATUS reset value"));
    wait_sent();
    wait_settled(5.0, "register reset values");
    void'(source.read(REG_DECODED_LOW, 16'h0000, "DECODED_LOW reset value"));
    void'(source.read(REG_DECODED_HIGH, 16'h0000, "DECODED_HIGH reset value"));
    void'(source.read(REG_SKIPPED, 16'h0000, "SKIPPED reset value"));
    void'(source.read(REG_RESPONSE_OVERFLOW, 16'h0000, "RESPONSE_OVERFLOW reset value"));
    void'(source.read(REG_RUN_OVERFLOW, 16'h0000, "RUN_OVERFLOW reset value"));
    void'(source.read(REG_BIST_FAIL_LOW, 16'h0000, "BIST_FAIL_LOW reset value"));
    void'(source.read(REG_BIST_FAIL_HIGH, 16'h0000, "BIST_FAIL_HIGH reset value"));
    void'(source.read(REG_UNSATISFIED, 16'h0000, "UNSATISFIED_1 reset value"));
    wait_sent();
    wait_settled(5.0, "counter reset values");

    // unmapped and one-way addresses
    item = source.next_tag();
    source.send(cfg_read(14'h0100, 6'(item)));
    void'(board.expect_response(response_record(RESPONSE_UNMAPPED, 6'(item), 14'h0100, 16'h0000), "read of an unmapped address"));
    item = source.next_tag();
    source.send(cfg_write(14'h0777, 6'(item)));
    source.send(cfg_data(16'h5a5a));
    void'(board.expect_response(response_record(RESPONSE_UNMAPPED, 6'(item), 14'h0777, 16'h0000), "write to an unmapped address"));
    void'(source.write(REG_ID, 16'h1234, "write to a read-only address"));
    void'(source.read(REG_ID, BLOCK_ID, "read-only address unchanged"));
    void'(source.read(REG_END_OF_SCAN, 16'h0000, "read of a write-only address"));
    void'(source.write(REG_OFFSET, 16'd5, "OFFSET 5"));
    void'(source.read(REG_OFFSET, 16'd5, "OFFSET read back"));
    wait_sent();
    wait_settled(5.0, "answers on unmapped and one-way addresses");
    void'(source.write(REG_OFFSET, 16'(RESET_OFFSET), "OFFSET back to 1"));

    // words that the parser drops
    source.send(cfg_data(16'h0007));
    item = source.next_tag();
    source.send(cfg_write(REG_PAD, 6'(item)));
    void'(source.read(REG_PAD, 16'(RESET_PAD), "read after a CFG_WRITE without CFG_DATA"));
    source.send(24'h5_00001);
    source.send(24'hf_fffff);
    source.llr_words(12);
    void'(source.read(REG_DECODED_LOW, 16'd0, "LLR words outside a sector form no codeword"));
    wait_sent();
    wait_settled(10.0, "answers after dropped words");

    // a full response queue drops packets and counts them
    set_ready(1'b0);
    for (int k = 0; k < 12; k++) begin
      overflow_items[k] = source.read(REG_ID, BLOCK_ID, $sformatf("read %0d into a full response queue", k), 1'b1);
    end
    wait_sent();
    repeat (200) begin
      @(posedge clk);
    end
    set_ready(1'b1);
    repeat (500) begin
      @(posedge clk);
    end
    kept = 0;
    first_lost = -1;
    for (int k = 0; k < 12; k++) begin
      if (board.pool[overflow_items[k]].matched) begin
        kept++;
        if (first_lost >= 0) begin
          fail($sformatf("read %0d was answered after read %0d had been dropped", k, first_lost));
        end
      end else if (first_lost < 0) begin
        first_lost = k;
      end
    end
    if (kept < 8) begin
      fail($sformatf("only %0d of 12 reads were answered with bm_ready low, the queue holds 8", kept));
    end
    note($sformatf("%0d of 12 reads answered with bm_ready low", kept));
    void'(source.read(REG_RESPONSE_OVERFLOW, 16'(12 - kept), "RESPONSE_OVERFLOW counts dropped packets"));
    drain(10.0, "RESPONSE_OVERFLOW");
  endtask

  task automatic test_bist();
    logic [19:0] cylinder = 20'h33333;
    logic [3:0]  head = 4'd2;

    // at OFFSET 15 the second codeword's five bit errors give 15 unsatisfied checks in every iteration
    void'(source.read(REG_BIST_STATUS, 16'h0000, "BIST_STATUS before the test"));
    void'(source.write(REG_LOW_THRESHOLD, 16'd31, "LOW_THRESHOLD 31"));
    void'(source.write(REG_OFFSET, 16'd15, "OFFSET 15"));
    source.sector_with_errors(cylinder, head, 4, 0, 0, 5);
    void'(board.expect_record(track_record(cylinder, head, 1, 1'b0, 1'b0), "open track closed by BIST_START"));
    void'(source.expect_sectors(4, 0, 0, RESET_PAD, 1'b0, "region of the track closed by BIST_START"));

    // BIST_START right behind the last word of a codeword whose copy has begun, and the next sector
    // at once, whose codewords start after the command and are skipped
    void'(source.command(REG_BIST_START, "BIST_START"));
    source.sector(cylinder, head, 4, 1);
    wait_sent();
    wait_settled(300.0, "the memory BIST");

    void'(source.read(REG_BIST_STATUS, 16'h0001, "BIST_STATUS done, no failure"));
    void'(source.read(REG_BIST_FAIL_LOW, 16'h0000, "BIST_FAIL_LOW"));
    void'(source.read(REG_BIST_FAIL_HIGH, 16'h0000, "BIST_FAIL_HIGH"));
    void'(source.read(REG_UNSATISFIED, 16'd15, "UNSATISFIED_1 of the codeword decoded ahead of the BIST"));
    wait_sent();
    wait_settled(5.0, "the BIST status");
    void'(source.read(histogram_address(4, 0), 16'h0000, "histogram bin 0 after the BIST"));
    void'(source.read(histogram_address(4, 2), 16'h0000, "histogram bin 2 after the BIST"));
    void'(source.read(REG_SKIPPED, 16'd2, "SKIPPED counts the codewords during the BIST"));
    void'(source.read(REG_DECODED_LOW, 16'd2, "DECODED_LOW after the BIST"));
    void'(source.read(REG_LOW_THRESHOLD, 16'd31, "registers kept through the BIST"));
    void'(board.expect_record(skip_record(cylinder, head, position(4, 1, 0, 0), 2), "codewords skipped during the BIST"));
    void'(board.expect_record(track_record(cylinder, head, 0, 1'b0, 1'b0), "skipped track after the BIST has no runs and no previous track"));
    void'(source.command(REG_END_OF_SCAN, "END_OF_SCAN after the BIST"));
    drain(20.0, "the records after the BIST");
  endtask

  // wrapper instances in BIST number order
  string bist_macros[27] = '{
    "u_llr.u_mem0", "u_llr.u_mem1", "u_llr.u_mem2",
    "u_dec.u_post.u_bank_a0", "u_dec.u_post.u_bank_a1", "u_dec.u_post.u_bank_a2",
    "u_dec.u_post.u_bank_b0", "u_dec.u_post.u_bank_b1", "u_dec.u_post.u_bank_b2",
    "u_dec.u_cstate.u_mem", "u_stats.u_hist0", "u_stats.u_hist1",
    "u_dec.u_esign.u_mem0", "u_dec.u_esign.u_mem1", "u_dec.u_esign.u_mem2", "u_dec.u_esign.u_mem3",
    "u_dec.u_esign.u_mem4", "u_dec.u_esign.u_mem5", "u_dec.u_esign.u_mem6",
    "u_dec.u_v2c.u_mem0", "u_dec.u_v2c.u_mem1", "u_dec.u_v2c.u_mem2", "u_dec.u_v2c.u_mem3",
    "u_dec.u_v2c.u_mem4", "u_dec.u_v2c.u_mem5",
    "u_merge.u_runmem0", "u_merge.u_runmem1"
  };

  // the same match as the SRAM models make against their own path
  function automatic bit names_macro(input string names, input string path);
    string name;
    int    start;
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        name = names.substr(start, i - 1);
        for (int p = 0; name.len() > 0 && p + name.len() <= path.len(); p++) begin
          if (path.substr(p, p + name.len() - 1) == name) begin
            return 1'b1;
          end
        end
        start = i + 1;
      end
    end
    return 1'b0;
  endfunction

  // the SRAM models hold one bit stuck in each macro that +macro_fault names
  task automatic test_bist_fault();
    string       names;
    logic [26:0] expected;

    expected = '0;
    if ($value$plusargs("macro_fault=%s", names)) begin
      foreach (bist_macros[k]) begin
        expected[k] = names_macro(names, {"mds_tb.dut.", bist_macros[k], ".u_macro"});
      end
    end
    if (expected == '0) begin
      fail("test bist_fault needs +macro_fault naming at least one macro");
      return;
    end
    note($sformatf("faulty macros %07h", expected));

    void'(source.read(REG_BIST_STATUS, 16'h0000, "BIST_STATUS before the test"));
    void'(source.command(REG_BIST_START, "BIST_START"));
    wait_sent();
    wait_settled(300.0, "the memory BIST");
    void'(source.read(REG_BIST_STATUS, 16'h0003, "BIST_STATUS done, failure"));
    void'(source.read(REG_BIST_FAIL_LOW, expected[15:0], "BIST_FAIL_LOW, the faulty macros"));
    void'(source.read(REG_BIST_FAIL_HIGH, 16'(expected[26:16]), "BIST_FAIL_HIGH, the faulty macros"));
    drain(10.0, "the BIST result");
  endtask

  task automatic test_backpressure();
    realtime release_time;
    realtime end_of_scan_time;
    int      last_track;

    // random bm_ready under bursts of responses (R2)
    ready_percent = 60;
    for (int burst = 0; burst < 8; burst++) begin
      for (int k = 0; k < 8; k++) begin
        if (k == 3) begin
          void'(source.write(REG_OFFSET, 16'(RESET_OFFSET), "write under random bm_ready"));
        end else begin
          void'(source.read(k[0] ? REG_ID : REG_PAD, k[0] ? BLOCK_ID : 16'(RESET_PAD), "read under random bm_ready"));
        end
      end
      wait_sent();
      wait_settled(5.0, "a burst of packets under random bm_ready");
    end

    // three one-sector tracks back to back on a ready link, none skipped
    // at OFFSET 15 the posteriors keep their channel values, so the bit errors put the ten codewords
    // in six histogram bins of wedge 6
    // the third track's padded run reaches the first track's but not the second's, so a region built
    // from the wrong track's runs shows as joined
    set_ready(1'b1);
    forbid_skip = 1'b1;
    void'(source.write(REG_LOW_THRESHOLD, 16'd31, "LOW_THRESHOLD 31"));
    void'(source.write(REG_OFFSET, 16'd15, "OFFSET 15"));
    source.sector_with_errors(20'h00020, 4'd0, 6, 1, 0, 1);

    // the clear waits for the update of the codeword just sent while the next codeword of the wedge is counted
    void'(source.read(histogram_address(6, 1, 1'b1), 16'd1, "HISTOGRAM_CLEAR behind the first track"));
    source.sector_with_errors(20'h00021, 4'd0, 6, 4, 1, 2);
    source.sector_with_errors(20'h00022, 4'd0, 6, 0, 8, 30);
    void'(board.expect_record(track_record(20'h00020, 4'd0, 1, 1'b0, 1'b0), "first ready track"));
    void'(source.expect_sectors(6, 1, 1, RESET_PAD, 1'b0, "region of the first ready track"));
    void'(board.expect_record(track_record(20'h00021, 4'd0, 1, 1'b0, 1'b1), "second ready track"));
    void'(source.expect_sectors(6, 4, 4, RESET_PAD, 1'b0, "region of the second ready track"));
    void'(board.expect_record(track_record(20'h00022, 4'd0, 1, 1'b0, 1'b1), "third ready track, first held"));
    void'(source.expect_sectors(6, 0, 0, RESET_PAD, 1'b0, "region of the third ready track"));

    // bm_ready low from the end of the third track across two track changes (R5)
    wait_sent();
    forbid_skip = 1'b0;
    set_ready(1'b0);
    source.sector_with_errors(20'h00023, 4'd0, 6, 0, 0, 2);
    void'(source.read(REG_ID, BLOCK_ID, "read queued while bm_ready is low"));

    // release 6.5 us after the first codeword of the fifth track, 2.5 us clear of the decisions on both its codewords
    release_time = $realtime + (source.pushed - stream_sent + 2 + WORDS_PER_CODEWORD) * RC_PERIOD + 6500.0;
    source.sector_with_errors(20'h00024, 4'd0, 6, 0, 0, CODEWORD_BITS);
    void'(board.expect_record(track_record(20'h00023, 4'd0, 1, 1'b0, 1'b1), "second held track"));
    void'(source.expect_sectors(6, 0, 0, RESET_PAD, 1'b1, "region of the second held track"));
    void'(board.expect_record(skip_record(20'h00024, 4'd0, position(6, 0, 0, 0), 1), "codeword skipped while both run memories are held"));
    last_track = board.expect_record(track_record(20'h00024, 4'd0, 1, 1'b0, 1'b1), "track that opened after the release");
    void'(board.expect_record(source.span(position(6, 0, 0, 0), position(6, 0, 1, SEGMENTS - 1), RESET_PAD, 1'b1),
                        "region joined across the skipped codeword"));
    #(release_time - $realtime);
    set_ready(1'b1);
    wait_sent();
    end_of_scan_time = $realtime;
    void'(source.command(REG_END_OF_SCAN, "END_OF_SCAN after the held tracks"));
    void'(source.read(REG_SKIPPED, 16'd1, "SKIPPED after the held tracks"));
    void'(source.read(REG_RUN_OVERFLOW, 16'h0000, "RUN_OVERFLOW after the held tracks"));
    drain(20.0, "the records of the held tracks");
    if (board.pool[last_track].matched && board.pool[last_track].taken < end_of_scan_time) begin
      fail("the last track of the scan was sent before END_OF_SCAN");
    end

    // histogram after the held tracks, the skipped codeword in bin 0 and one update of bin 1 after its clear
    // ten reads sent at once lost one to the full response queue, since histogram reads take several
    // cycles each, so they go four at a time
    for (int bin = 0; bin < 8; bin++) begin
      void'(source.read(histogram_address(6, bin), (bin == 0) ? 16'd3 : (bin == 2) ? 16'd2 : (bin == 5 || bin == 6) ? 16'd0 : 16'd1,
                        $sformatf("histogram bin %0d after the held tracks", bin)));
      if (bin % 4 == 3) begin
        wait_sent();
        wait_settled(5.0, "histogram reads after the held tracks");
      end
    end
    void'(source.read(REG_UNSATISFIED, 16'd2048, "UNSATISFIED_1 of a codeword with every bit wrong"));
    void'(source.read(REG_DECODED_LOW, 16'd10, "DECODED_LOW counts the skipped codeword"));
    drain(10.0, "the histogram after the held tracks");
  endtask

  task automatic test_reset_core();
    int         items[5];
    realtime    release_time;
    logic [5:0] lost_tag;

    // acknowledgements held on the link and a write in the FIFO when rst_n falls (R3, R4)
    void'(source.write(REG_LOW_THRESHOLD, 16'd31, "LOW_THRESHOLD 31 before the core reset"));
    wait_sent();
    wait_settled(5.0, "the write before the core reset");
    set_ready(1'b0);
    for (int k = 0; k < 4; k++) begin
      void'(source.write(REG_RUN_THRESHOLD, 16'd40, "acknowledgement held on the link at the core reset", 1'b1));
    end
    wait_sent();
    repeat (400) begin
      @(posedge clk);
    end
    @(posedge rc_clk);
    #0.1;
    source.send(cfg_write(REG_PAD, source.next_tag()));
    source.send(cfg_data(16'd9));
    wait_sent();
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    bm_ready = 1'b1;
    repeat (4) begin
      @(posedge rc_clk);
    end
    lost_tag = source.next_tag();
    source.send(cfg_read(REG_ID, lost_tag));
    repeat (16) begin
      @(posedge clk);
    end
    rise_core_reset();
    release_time = reset_released;

    // first cycle after the release, then the cleared registers (R11)
    items[0] = source.read(REG_DECODED_LOW, 16'h0000, "read in the first rc_clk cycle after the core reset");
    items[1] = source.read(REG_PAD, 16'(RESET_PAD), "PAD after the core reset");
    items[2] = source.read(REG_LOW_THRESHOLD, 16'(RESET_LOW_THRESHOLD), "LOW_THRESHOLD after the core reset");
    items[3] = source.read(REG_RUN_THRESHOLD, 16'(RESET_RUN_THRESHOLD), "RUN_THRESHOLD after the core reset");
    items[4] = source.read(histogram_address(7, 7), 16'h0000, "histogram bin after the core reset");
    wait_sent();
    wait_settled(10.0, "reads after the core reset");
    foreach (items[k]) begin
      if (board.pool[items[k]].matched && board.pool[items[k]].taken - release_time < 256 * clk_period) begin
        fail($sformatf("a read was answered %0.1f ns after the core reset, inside the histogram clear",
                       board.pool[items[k]].taken - release_time));
      end
    end

    // stray LLR words are dropped until a header
    source.llr_words(200);
    void'(source.read(REG_DECODED_LOW, 16'h0000, "LLR words after the core reset form no codeword"));
    void'(source.command(REG_END_OF_SCAN, "END_OF_SCAN with no track after the core reset"));
    drain(10.0, "the answers after the core reset");

    // rst_n falling at other points of the clk cycle while records move on a ready link
    for (int step = 0; step < 3; step++) begin
      set_ready(1'b0);
      for (int k = 0; k < 6; k++) begin
        void'(source.write(REG_RUN_THRESHOLD, 16'd40, "acknowledgement on the link as rst_n falls", 1'b1));
      end
      wait_sent();
      repeat (300) begin
        @(posedge clk);
      end
      set_ready(1'b1);
      @(posedge clk);
      #(0.3 + 0.2 * step);
      if (bm_valid !== 1'b1) begin
        fail("bm_valid is not 1 as rst_n falls with acknowledgements waiting");
      end
      rst_n = 1'b0;
      repeat (12) begin
        @(posedge clk);
      end
      board.flush(1'b1, $realtime);
      rise_core_reset();

      // configuration before any header is applied and answered
      void'(source.write(REG_PAD, 16'(3 + step), "PAD write in the first cycle after the core reset"));
      void'(source.read(REG_PAD, 16'(3 + step), "PAD read back before any header"));
      void'(source.read(REG_RUN_THRESHOLD, 16'(RESET_RUN_THRESHOLD), "RUN_THRESHOLD after the core reset"));
      drain(10.0, "configuration after the core reset");
    end
  endtask

  task automatic test_reset_rc();
    logic [19:0] cylinder = 20'h1b00f;
    logic [3:0]  head = 4'd6;
    int          acknowledged;
    int          skip_item;
    int          track_item;
    int          item;
    logic [5:0]  lost_tag;
    realtime     end_of_scan_time;

    // a write inside the FIFO when rc_rst_n falls (R3)
    void'(source.write(REG_LOW_THRESHOLD, 16'd31, "LOW_THRESHOLD 31"));
    wait_sent();
    wait_settled(5.0, "the write before the read-channel reset");
    acknowledged = source.write(REG_PAD, 16'd5, "write inside the FIFO at the read-channel reset", 1'b1);
    wait_sent();
    fall_rc_reset();
    repeat (4) begin
      @(posedge rc_clk);
    end
    lost_tag = source.next_tag();
    source.send(cfg_read(REG_ID, lost_tag));
    repeat (12) begin
      @(posedge rc_clk);
    end
    rise_rc_reset();
    item = source.read(REG_PAD, 16'd5, "read in the first rc_clk cycle after the read-channel reset");
    board.depend_on(item, acknowledged, response_record(RESPONSE_READ, source.tag, REG_PAD, 16'(RESET_PAD)));
    void'(source.read(REG_LOW_THRESHOLD, 16'd31, "LOW_THRESHOLD kept through the read-channel reset"));
    wait_sent();
    wait_settled(5.0, "reads after the read-channel reset");

    // a reset in mid-codeword drops the partial codeword
    source.send(header_a(cylinder));
    source.send(header_b(head, 9'd9, 7'd0));
    source.llr_words(WORDS_PER_CODEWORD + 1000);
    wait_sent();
    fall_rc_reset();
    source.llr_words(500);
    repeat (10) begin
      @(posedge rc_clk);
    end
    rise_rc_reset();

    // configuration in mid-scan, before the next header
    void'(source.write(REG_RUN_THRESHOLD, 16'd77, "RUN_THRESHOLD write after the read-channel reset in mid-scan"));
    void'(source.read(REG_RUN_THRESHOLD, 16'd77, "RUN_THRESHOLD read back in mid-scan"));

    // the partial codeword may be reported as skipped, and the run ends before it either way
    skip_item = board.expect_record(skip_record(cylinder, head, position(9, 0, 1, 0), 1), "partial codeword reported as skipped", 1'b1);
    track_item = board.expect_record(track_record(cylinder, head, 1, 1'b0, 1'b0), "track of the partial sector");
    item = board.expect_record(source.span(position(9, 0, 0, 0), position(9, 0, 0, SEGMENTS - 1), 5, 1'b0),
                         "region before the partial codeword");
    board.depend_on(item, acknowledged, source.span(position(9, 0, 0, 0), position(9, 0, 0, SEGMENTS - 1), RESET_PAD, 1'b0));
    wait_sent();
    end_of_scan_time = $realtime;
    void'(source.command(REG_END_OF_SCAN, "END_OF_SCAN after the partial sector"));
    wait_sent();
    wait_settled(20.0, "the records after the read-channel resets");
    if (board.pool[track_item].matched && board.pool[track_item].taken < end_of_scan_time) begin
      fail("the only track of the scan was sent before END_OF_SCAN");
    end
    void'(source.read(REG_DECODED_LOW, 16'd1, "DECODED_LOW counts the complete codeword only"));
    item = source.read(REG_SKIPPED, 16'd1, "SKIPPED after the read-channel resets");
    board.depend_on(item, skip_item, response_record(RESPONSE_READ, source.tag, REG_SKIPPED, 16'd0));
    void'(source.read(histogram_address(9, 0), 16'd1, "histogram after the read-channel resets"));
    drain(10.0, "reads after the read-channel resets");
  endtask

`ifdef HISTOGRAM_PRELOAD
  // no run can send the 65,535 codewords of one wedge that saturate a bin, so this run preloads the
  // bin in the histogram macro. It exists only under HISTOGRAM_PRELOAD, on the RTL, because the bench
  // also runs on netlists and must not reach inside the design there.
  localparam int SATURATION_WEDGE = 300;
  localparam logic [15:0] NEIGHBOUR_VALUE = 16'ha5c3;

  // wedge w holds bin b in bits 16b to 16b + 15 of word w mod 256 of macro w / 256
  task automatic preload_bin(input int wedge, input int bin, input logic [15:0] value);
    @(negedge clk);
    if (wedge < 256) begin
      dut.u_stats.u_hist0.u_macro.mem[wedge % 256][16 * bin +: 16] = value;
    end else begin
      dut.u_stats.u_hist1.u_macro.mem[wedge % 256][16 * bin +: 16] = value;
    end
  endtask

  task automatic test_saturation();
    logic [19:0] cylinder = 20'h05a5a;
    logic [3:0]  head = 4'd3;
    int          reads[$];
    string       remark;

    // a read is held until the clear after reset ends, so the macro is idle once it is answered
    reads.push_back(source.read(histogram_address(SATURATION_WEDGE, 0), 16'h0000, "bin 0 cleared after the core reset"));
    wait_sent();
    wait_settled(5.0, "the read after the histogram clear");

    // bin 0 one below saturation, bin 1 of the same word at a known value
    preload_bin(SATURATION_WEDGE, 0, 16'hfffe);
    preload_bin(SATURATION_WEDGE, 1, NEIGHBOUR_VALUE);
    reads.push_back(source.read(histogram_address(SATURATION_WEDGE, 0), 16'hfffe, "bin 0 preloaded at 65534"));
    reads.push_back(source.read(histogram_address(SATURATION_WEDGE, 1), NEIGHBOUR_VALUE, "bin 1 preloaded"));
    wait_sent();
    wait_settled(5.0, "the preloaded bins");

    // four codewords of the wedge without errors, all in bin 0
    source.sector(cylinder, head, SATURATION_WEDGE, 0);
    source.sector(cylinder, head, SATURATION_WEDGE, 1);
    reads.push_back(source.read(histogram_address(SATURATION_WEDGE, 0), 16'hffff, "bin 0 saturated at 65535 after four codewords"));
    reads.push_back(source.read(histogram_address(SATURATION_WEDGE, 1), NEIGHBOUR_VALUE, "bin 1 kept through the updates"));
    reads.push_back(source.read(REG_DECODED_LOW, 16'd4, "DECODED_LOW after four codewords"));
    wait_sent();
    wait_settled(60.0, "the reads after four codewords");

    // the clear returns the saturated bin and leaves its neighbour
    reads.push_back(source.read(histogram_address(SATURATION_WEDGE, 0, 1'b1), 16'hffff, "HISTOGRAM_CLEAR of the saturated bin 0"));
    reads.push_back(source.read(histogram_address(SATURATION_WEDGE, 0), 16'h0000, "bin 0 after HISTOGRAM_CLEAR"));
    reads.push_back(source.read(histogram_address(SATURATION_WEDGE, 1), NEIGHBOUR_VALUE, "bin 1 kept through HISTOGRAM_CLEAR"));
    wait_sent();
    wait_settled(5.0, "the reads around HISTOGRAM_CLEAR");

    void'(board.expect_record(track_record(cylinder, head, 0, 1'b0, 1'b0), "track of the saturating codewords, no runs"));
    void'(source.command(REG_END_OF_SCAN, "END_OF_SCAN after the saturation"));
    drain(20.0, "the end of the scan");
    foreach (reads[k]) begin
      remark = board.pool[reads[k]].matched ? "" : " (not as expected)";
      note($sformatf("read %s: %0d%s", board.pool[reads[k]].label, board.pool[reads[k]].actual[15:0], remark));
    end
  endtask
`endif

  // main
  initial begin : main
    board = new();
    reader = new();
    source = new(board);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("period_ns=%f", clk_period));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    note($sformatf("test %s, clk period %0.4f ns, rc_clk period %0.4f ns", test_name, clk_period, RC_PERIOD));

    watchdog_us = (test_name == "shift") ? 20.0 : 200.0;
    fork
      begin : watchdog
        realtime limit;
        limit = watchdog_us;
        #(limit * 1000.0);
        while (watchdog_us > limit) begin
          #((watchdog_us - limit) * 1000.0);
          limit = watchdog_us;
        end
        fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, watchdog_us));
        board.report_missing();
        collect();
        conclude();
      end
    join_none

    if (!(test_name inside {"shift", "workload", "decode", "grading", "config", "bist", "bist_fault", "backpressure",
                            "reset_core", "reset_rc"})
        && !(test_name == "saturation" && PRELOAD) && case_name == "") begin
      fail((test_name == "saturation") ? "test saturation needs the bench built with HISTOGRAM_PRELOAD, on the RTL"
                                       : $sformatf("unknown test '%s'", test_name));
      conclude();
    end
    if (test_name != "shift") begin
      start_functional();
    end
    case (test_name)
      "shift": running = SHIFT;
      "decode": running = (case_name == "") ? DECODE : CASES;
      "config": running = CONFIG;
      "bist": running = BIST;
      "bist_fault": running = BIST_FAULT;
      "backpressure": running = BACKPRESSURE;
      "reset_core": running = RESET_CORE;
      "reset_rc": running = RESET_RC;
      "saturation": running = SATURATION;
      default: running = CASES;
    endcase
  end

  // one process per run keeps each process small for the simulator's code generator
  typedef enum {IDLE, SHIFT, CASES, DECODE, CONFIG, BIST, BIST_FAULT, BACKPRESSURE, RESET_CORE, RESET_RC, SATURATION} run_t;

  run_t running = IDLE;

  initial begin : shift_run
    wait (running == SHIFT);
    test_shift();
    conclude();
  end

  initial begin : case_run
    string names;
    wait (running == CASES);
    if (case_name != "") begin
      names = case_name;
    end else if (test_name == "workload") begin
      names = "workload";
    end else begin
      names = "grading";
      ready_percent = 75;
    end
    test_cases(names, test_name == "workload");
    conclude();
  end

  // the read-channel reset leaves the core alone, so the decode case's whole output is compared
  initial begin : decode_run
    wait (running == DECODE);
    play_case("decode", "rc_rst_n");
    conclude();
  end

  initial begin : config_run
    wait (running == CONFIG);
    play_case("decode", "rst_n");
    restart();
    settle_after_reset();
    test_config();
    conclude();
  end

  initial begin : bist_run
    wait (running == BIST);
    settle_after_reset();
    test_bist();
    conclude();
  end

  initial begin : bist_fault_run
    wait (running == BIST_FAULT);
    settle_after_reset();
    test_bist_fault();
    conclude();
  end

  initial begin : backpressure_run
    wait (running == BACKPRESSURE);
    settle_after_reset();
    test_backpressure();
    conclude();
  end

  initial begin : reset_core_run
    wait (running == RESET_CORE);
    settle_after_reset();
    test_reset_core();
    conclude();
  end

  initial begin : reset_rc_run
    wait (running == RESET_RC);
    settle_after_reset();
    test_reset_rc();
    conclude();
  end

`ifdef HISTOGRAM_PRELOAD
  initial begin : saturation_run
    wait (running == SATURATION);
    settle_after_reset();
    test_saturation();
    conclude();
  end
`endif

endmodule
