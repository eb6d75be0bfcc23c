--- a/design.json
+++ b/design.json
@@ -96,8 +96,8 @@
       "+test=reset_core",
       "+test=reset_rc",
       "+test=shift",
-      "+test=revolutions +case=rev_one_revolution,rev_one_and_half,rev_two_and_half,rev_gap,rev_step_back",
-      "+test=revolutions +case=rev_header_change,rev_skipped_end,rev_run_overflow,rev_end_of_scan,rev_core_reset:rst_n"
+      "+test=revolutions +case=rev_one_revolution,rev_one_and_half,rev_two_and_half,rev_gap,rev_step_back,clearing_reads,new_addresses_after_reset:rst_n,new_addresses_after_reset:rc_rst_n",
+      "+test=revolutions +case=rev_header_change,rev_skipped_end,rev_run_overflow,rev_end_of_scan,rev_core_reset:rst_n,loss_counters"
     ]
   },
   "spec": "doc/spec.rst",
--- a/tb/mds_tb.sv
+++ b/tb/mds_tb.sv
@@ -605,7 +605,11 @@
           if (cases != 0) begin
             restart();
           end
-          play_case(entry, reset_input);
+          if (entry inside {"clearing_reads", "loss_counters", "new_addresses_after_reset"}) begin
+            play_sequence(entry, reset_input);
+          end else begin
+            play_case(entry, reset_input);
+          end
           cases++;
         end
         first = k + 1;
@@ -1119,6 +1123,525 @@
   endtask
 `endif
 
+  // metal revision 1: a clearing read of each loss counter at its address + 0x40, and REVISION
+  localparam logic [13:0] SKIPPED_CLEAR_ADDRESS = 14'h0062;
+  localparam logic [13:0] RESPONSE_OVERFLOW_CLEAR_ADDRESS = 14'h0063;
+  localparam logic [13:0] RUN_OVERFLOW_CLEAR_ADDRESS = 14'h0064;
+  localparam logic [13:0] REVISION_ADDRESS = 14'h0065;
+  localparam logic [15:0] REVISION_VALUE = 16'h0001;
+  localparam logic [15:0] SATURATED = 16'hffff;
+
+  // +revision=0 expects the base layers, on which the four addresses are not mapped
+  int revision = 1;
+
+  // a read of one of the four addresses: its value in metal revision 1, not mapped on the base layers
+  function automatic int read_new(input logic [13:0] address, input logic [15:0] data, input string label,
+                                  input bit optional = 1'b0);
+    logic [5:0] number;
+    if (revision != 0) begin
+      return source.read(address, data, label, optional);
+    end
+    number = source.next_tag();
+    source.send(cfg_read(address, number));
+    return board.expect_response(response_record(RESPONSE_UNMAPPED, number, address, 16'h0000), label, optional);
+  endfunction
+
+  function automatic int write_new(input logic [13:0] address, input logic [15:0] data, input string label,
+                                   input bit optional = 1'b0);
+    logic [5:0] number;
+    if (revision != 0) begin
+      return source.write(address, data, label, optional);
+    end
+    number = source.next_tag();
+    source.send(cfg_write(address, number));
+    source.send(cfg_data(data));
+    return board.expect_response(response_record(RESPONSE_UNMAPPED, number, address, 16'h0000), label, optional);
+  endfunction
+
+  // directed sequences that a list of +case may name, each played by a process of its own
+  typedef enum {NO_SEQUENCE, CLEARING_READS, LOSS_COUNTERS, NEW_ADDRESSES_AFTER_RESET} sequence_t;
+
+  sequence_t sequence_running = NO_SEQUENCE;
+  string     sequence_reset = "";
+
+  task automatic play_sequence(input string name, input string reset_input);
+    void'($value$plusargs("revision=%d", revision));
+    sequence_reset = reset_input;
+    case (name)
+      "clearing_reads": sequence_running = CLEARING_READS;
+      "loss_counters": sequence_running = LOSS_COUNTERS;
+      default: sequence_running = NEW_ADDRESSES_AFTER_RESET;
+    endcase
+    wait (sequence_running == NO_SEQUENCE);
+  endtask
+
+  // a read whose datum the sequence judges once it has arrived
+  function automatic int read_value(input logic [13:0] address, input string label);
+    logic [5:0] number;
+    int         item;
+    number = source.next_tag();
+    source.send(cfg_read(address, number));
+    item = board.add(response_record(RESPONSE_READ, number, address, 16'h0000), label, 1'b0, ~64'hffff);
+    board.waiting[RESPONSES].push_back(item);
+    return item;
+  endfunction
+
+  function automatic int value_of(input int item);
+    return board.pool[item].matched ? int'(board.pool[item].actual[15:0]) : -1;
+  endfunction
+
+  function automatic void read_unassigned(input logic [13:0] address);
+    logic [5:0] number;
+    number = source.next_tag();
+    source.send(cfg_read(address, number));
+    void'(board.expect_response(response_record(RESPONSE_UNMAPPED, number, address, 16'h0000),
+                                $sformatf("read of the unassigned address %h", address)));
+  endfunction
+
+  // reads sent towards a full response queue, each answered at most once; the first item is returned
+  function automatic int flood(input int count, input string label);
+    int first;
+    first = board.pool.size();
+    repeat (count) begin
+      void'(source.read(REG_ID, BLOCK_ID, label, 1'b1));
+    end
+    return first;
+  endfunction
+
+  function automatic int answered(input int first, input int count);
+    int total;
+    total = 0;
+    for (int k = first; k < first + count; k++) begin
+      total += board.pool[k].matched;
+    end
+    return total;
+  endfunction
+
+  // the reads of a flood that were dropped stay expected, so they are let go once the link is quiet
+  task automatic settle_flood(input realtime limit_us, input string what);
+    wait_sent();
+    wait_settled(limit_us, what);
+    repeat (300) begin
+      @(posedge clk);
+    end
+    board.flush(1'b1, $realtime);
+  endtask
+
+  // a clearing read returns the count as a plain read does, and the count after it holds exactly the
+  // events from the read's own cycle on, so the two add up to every event
+  function automatic void judge_clear(input string counter, input int previous, input int plain, input int clear, input int remaining,
+                                      input int events);
+    if (plain < 0 || clear < 0 || remaining < 0) begin
+      fail($sformatf("%s: a read around the clearing read was not answered", counter));
+      return;
+    end
+    note($sformatf("%s: %0d before, plain read %0d, clearing read %0d, %0d after, %0d events", counter, previous, plain, clear, remaining, events));
+    if (clear + remaining != previous + events) begin
+      fail($sformatf("%s: the clearing read returned %0d and %0d were counted after it, against %0d before and %0d events",
+                     counter, clear, remaining, previous, events));
+    end
+    if (plain > clear) begin
+      fail($sformatf("%s: the clearing read returned %0d, less than the plain read before it (%0d)", counter, clear, plain));
+    end
+    if (remaining == 0) begin
+      fail($sformatf("%s: the clearing read came after the last event, so it met none of them", counter));
+    end
+  endfunction
+
+  // a full response queue while a clearing read of RESPONSE_OVERFLOW executes: the entries ahead of
+  // the pair move the read's cycle against the read-channel clock from one point to the next
+  task automatic overflow_point(input int lead_writes, inout int known);
+    int plain;
+    int clear;
+    int remaining;
+    int first;
+    int dropped;
+    set_ready(1'b0);
+    for (int k = 0; k < 6; k++) begin
+      if (k < lead_writes) begin
+        void'(source.write(REG_ID, 16'h0000, "write ahead of the clearing read"));
+      end else begin
+        void'(source.read(REG_ID, BLOCK_ID, "read ahead of the clearing read"));
+      end
+    end
+    plain = read_value(REG_RESPONSE_OVERFLOW, "RESPONSE_OVERFLOW ahead of its clearing read");
+    clear = read_value(RESPONSE_OVERFLOW_CLEAR_ADDRESS, "RESPONSE_OVERFLOW_CLEAR among dropped packets");
+    first = flood(48, "read into a full response queue");
+    wait_sent();
+    repeat (100) begin
+      @(posedge clk);
+    end
+    set_ready(1'b1);
+    settle_flood(10.0, "the reads around a clearing read");
+    remaining = read_value(REG_RESPONSE_OVERFLOW, "RESPONSE_OVERFLOW after its clearing read");
+    wait_sent();
+    wait_settled(5.0, "RESPONSE_OVERFLOW after its clearing read");
+    dropped = 48 - answered(first, 48);
+    judge_clear($sformatf("RESPONSE_OVERFLOW, %0d writes ahead", lead_writes), known, value_of(plain), value_of(clear),
+                value_of(remaining), dropped);
+    known = value_of(remaining);
+  endtask
+
+  // odd segments bad at OFFSET 15 and LOW_THRESHOLD 14: 36 runs of one segment, the last one open at the end
+  function automatic void codeword_odd_runs();
+    for (int word = 0; word < WORDS_PER_CODEWORD; word++) begin
+      source.send(llr_word(((word / (WORDS_PER_CODEWORD / SEGMENTS)) % 2 == 1) ? 5'sd1 : 5'sd15));
+    end
+  endfunction
+
+  function automatic void sector_odd_runs(input logic [19:0] cylinder, input logic [3:0] head, input int number);
+    odd_runs_header(cylinder, head, number);
+    codeword_odd_runs();
+    codeword_odd_runs();
+  endfunction
+
+  function automatic int odd_run_position(input int number, input int codeword, input int segment);
+    return position(40 + number / RESET_SECTORS_PER_WEDGE, number % RESET_SECTORS_PER_WEDGE, codeword, segment);
+  endfunction
+
+  task automatic test_clearing_reads();
+    logic [19:0] cylinder = 20'h3a3a3;
+    logic [3:0]  head = 4'd5;
+    int          known;
+    int          plain;
+    int          clear;
+    int          remaining;
+    int          first;
+    int          dropped;
+
+    watchdog_us += 100.0;
+    settle_after_reset();
+
+    // the new addresses after reset, and their unassigned neighbours
+    void'(read_new(REVISION_ADDRESS, REVISION_VALUE, "REVISION"));
+    void'(read_new(SKIPPED_CLEAR_ADDRESS, 16'h0000, "SKIPPED_CLEAR after reset"));
+    void'(read_new(RESPONSE_OVERFLOW_CLEAR_ADDRESS, 16'h0000, "RESPONSE_OVERFLOW_CLEAR after reset"));
+    void'(read_new(RUN_OVERFLOW_CLEAR_ADDRESS, 16'h0000, "RUN_OVERFLOW_CLEAR after reset"));
+    read_unassigned(14'h0025);
+    read_unassigned(14'h0041);
+    read_unassigned(14'h0060);
+    read_unassigned(14'h0061);
+    read_unassigned(14'h0066);
+    read_unassigned(14'h0070);
+    read_unassigned(14'h00e2);
+    wait_sent();
+    wait_settled(5.0, "the new addresses after reset");
+
+    // clearing reads among dropped packets, in six phases against the read-channel clock
+    known = 0;
+    for (int point = 0; point < 6 && revision != 0; point++) begin
+      overflow_point(point, known);
+    end
+
+    // writes to the new addresses change nothing; plain reads do not clear
+    void'(write_new(SKIPPED_CLEAR_ADDRESS, 16'hffff, "write to SKIPPED_CLEAR"));
+    void'(write_new(RESPONSE_OVERFLOW_CLEAR_ADDRESS, 16'hffff, "write to RESPONSE_OVERFLOW_CLEAR"));
+    void'(write_new(RUN_OVERFLOW_CLEAR_ADDRESS, 16'hffff, "write to RUN_OVERFLOW_CLEAR"));
+    void'(write_new(REVISION_ADDRESS, 16'h0000, "write to REVISION"));
+    void'(source.read(REG_RESPONSE_OVERFLOW, 16'(known), "RESPONSE_OVERFLOW kept through the writes"));
+    void'(source.read(REG_RESPONSE_OVERFLOW, 16'(known), "RESPONSE_OVERFLOW kept through a plain read"));
+    void'(read_new(REVISION_ADDRESS, REVISION_VALUE, "REVISION after a write to it"));
+    void'(source.read(REG_OFFSET, 16'(RESET_OFFSET), "OFFSET after the writes to the new addresses"));
+    void'(source.read(REG_PAD, 16'(RESET_PAD), "PAD after the writes to the new addresses"));
+    wait_sent();
+    wait_settled(5.0, "the writes to the new addresses");
+    if (revision == 0) begin
+      return;
+    end
+
+    // mid-traffic: the pair waits for a sector's codewords while packets keep arriving
+    set_ready(1'b0);
+    source.sector(cylinder, head, 20, 0);
+    plain = read_value(REG_RESPONSE_OVERFLOW, "RESPONSE_OVERFLOW behind a sector");
+    clear = read_value(RESPONSE_OVERFLOW_CLEAR_ADDRESS, "RESPONSE_OVERFLOW_CLEAR behind a sector");
+    first = flood(5400, "read into a queue held by a decode");
+    wait_sent();
+    repeat (100) begin
+      @(posedge clk);
+    end
+    set_ready(1'b1);
+    settle_flood(20.0, "the reads behind a sector");
+    remaining = read_value(REG_RESPONSE_OVERFLOW, "RESPONSE_OVERFLOW after the reads behind a sector");
+    void'(source.read(REG_SKIPPED, 16'h0000, "SKIPPED after a ready sector"));
+    void'(source.read(REG_DECODED_LOW, 16'd2, "DECODED_LOW after a ready sector"));
+    void'(board.expect_record(track_record(cylinder, head, 0, 1'b0, 1'b0), "track of the sector behind the held queue"));
+    void'(source.command(REG_END_OF_SCAN, "END_OF_SCAN after the held queue"));
+    wait_sent();
+    wait_settled(10.0, "RESPONSE_OVERFLOW after the sector");
+    dropped = 5400 - answered(first, 5400);
+    judge_clear("RESPONSE_OVERFLOW behind a sector", known, value_of(plain), value_of(clear), value_of(remaining), dropped);
+    drain(10.0, "the end of the clearing reads");
+  endtask
+
+  // SKIPPED and RUN_OVERFLOW cleared while a full run memory loses runs and cut codewords are skipped, and
+  // RESPONSE_OVERFLOW cleared at saturation
+  localparam int FILL_SECTORS = 3;
+  localparam int CLEAR_POINTS = 4;
+  localparam int CUTS_PER_POINT = 3;
+
+  function automatic void odd_runs_header(input logic [19:0] cylinder, input logic [3:0] head, input int number);
+    source.send(header_a(cylinder));
+    source.send(header_b(head, 9'(40 + number / RESET_SECTORS_PER_WEDGE), 7'(number % RESET_SECTORS_PER_WEDGE)));
+  endfunction
+
+  task automatic test_loss_counters();
+    logic [19:0] cylinder = 20'h5c5c5;
+    logic [3:0]  head = 4'd9;
+    int          number;
+    int          runs_total;
+    int          cut_total;
+    int          skipped_sum;
+    int          overflow_sum;
+    int          items[$];
+    string       kinds[$];
+    int          final_skipped;
+    int          final_overflow;
+    int          stored;
+    int          kept;
+    int          overflow_items[12];
+
+    if (revision == 0) begin
+      note("loss_counters needs the clearing reads, so it is left out on the base layers");
+      return;
+    end
+    watchdog_us += 300.0;
+    settle_after_reset();
+    void'(source.write(REG_LOW_THRESHOLD, 16'd14, "LOW_THRESHOLD 14"));
+    void'(source.write(REG_OFFSET, 16'd15, "OFFSET 15"));
+    void'(source.write(REG_PAD, 16'd0, "PAD 0"));
+
+    // 36 runs a codeword; the first sector of the points fills the run memory of the track
+    number = 0;
+    repeat (FILL_SECTORS) begin
+      sector_odd_runs(cylinder, head, number);
+      number++;
+    end
+    runs_total = 36 * 2 * FILL_SECTORS;
+    cut_total = 0;
+
+    // each point: a sector whose reads wait for its codewords, then codewords cut short by the next one,
+    // whose skips close the last open run; writes move the clearing reads by a cycle from point to point
+    for (int point = 0; point < CLEAR_POINTS; point++) begin
+      sector_odd_runs(cylinder, head, number);
+      number++;
+      runs_total += 72;
+      items.push_back(read_value(REG_RUN_OVERFLOW, "RUN_OVERFLOW ahead of its clearing reads"));
+      kinds.push_back("plain");
+      for (int k = 0; k < point; k++) begin
+        void'(source.write(REVISION_ADDRESS, 16'h00ff, "write to REVISION between clearing reads"));
+      end
+      for (int k = 0; k < 7 - point; k++) begin
+        items.push_back(read_value(k[0] ? SKIPPED_CLEAR_ADDRESS : RUN_OVERFLOW_CLEAR_ADDRESS, "clearing read as runs are lost"));
+        kinds.push_back(k[0] ? "skip" : "run");
+      end
+      void'(board.expect_record(skip_record(cylinder, head, odd_run_position(number, 0, 0), CUTS_PER_POINT),
+                                "codewords cut short after the clearing reads"));
+      repeat (CUTS_PER_POINT) begin
+        odd_runs_header(cylinder, head, number);
+        source.llr_words(1);
+        number++;
+        cut_total++;
+      end
+    end
+
+    // a codeword starts only with its first LLR word, so a sector without runs cuts the last one short
+    odd_runs_header(cylinder, head, number);
+    source.llr_words(2 * WORDS_PER_CODEWORD);
+    number++;
+    wait_sent();
+    wait_settled(60.0, "the clearing reads as runs are lost");
+    skipped_sum = 0;
+    overflow_sum = 0;
+    foreach (items[k]) begin
+      if (value_of(items[k]) < 0) begin
+        fail($sformatf("read %0d around the clearing reads (%s) was not answered", k, kinds[k]));
+      end else if (kinds[k] == "skip") begin
+        skipped_sum += value_of(items[k]);
+      end else if (kinds[k] == "run") begin
+        overflow_sum += value_of(items[k]);
+      end
+    end
+
+    // the track's stored runs: seven whole codewords and the first four runs of the eighth
+    stored = 0;
+    void'(board.expect_record(track_record(cylinder, head, 256, 1'b1, 1'b0), "track with a full run memory"));
+    for (int codeword = 0; codeword < 8 && stored < 256; codeword++) begin
+      for (int segment = 1; segment < SEGMENTS && stored < 256; segment += 2) begin
+        void'(board.expect_record(region_record(odd_run_position(codeword / 2, codeword % 2, segment),
+                                                odd_run_position(codeword / 2, codeword % 2, segment), 1'b0, 1'b1),
+                                  "region of a stored run"));
+        stored++;
+      end
+    end
+
+    // RESPONSE_OVERFLOW saturates behind END_OF_SCAN, which waits for the link while it holds the regions
+    set_ready(1'b0);
+    void'(source.command(REG_END_OF_SCAN, "END_OF_SCAN held by the link"));
+    void'(source.read(REG_RESPONSE_OVERFLOW, SATURATED, "RESPONSE_OVERFLOW saturated"));
+    void'(source.read(RESPONSE_OVERFLOW_CLEAR_ADDRESS, SATURATED, "clearing read of the saturated RESPONSE_OVERFLOW"));
+    void'(source.read(REG_RESPONSE_OVERFLOW, 16'h0000, "RESPONSE_OVERFLOW after the clearing read at saturation"));
+    final_skipped = read_value(REG_SKIPPED, "SKIPPED after the clearing reads");
+    final_overflow = read_value(REG_RUN_OVERFLOW, "RUN_OVERFLOW after the clearing reads");
+    void'(source.read(REVISION_ADDRESS, REVISION_VALUE, "REVISION behind END_OF_SCAN"));
+    void'(source.read(REG_DECODED_LOW, 16'(2 * (FILL_SECTORS + CLEAR_POINTS + 1)), "DECODED_LOW after the clearing reads"));
+    repeat (65600) begin
+      source.send(cfg_read(REG_ID, 6'd0));
+    end
+    wait_sent();
+    repeat (100) begin
+      @(posedge clk);
+    end
+    set_ready(1'b1);
+    wait_settled(20.0, "the records and reads after saturation");
+
+    // every lost run and skipped codeword counted once over the clearing reads and the final reads
+    if (value_of(final_skipped) >= 0 && skipped_sum + value_of(final_skipped) != cut_total) begin
+      fail($sformatf("SKIPPED: the clearing reads gave %0d and %0d remain, against %0d codewords cut short", skipped_sum,
+                     value_of(final_skipped), cut_total));
+    end
+    if (value_of(final_overflow) >= 0 && overflow_sum + value_of(final_overflow) != runs_total - 256) begin
+      fail($sformatf("RUN_OVERFLOW: the clearing reads gave %0d and %0d remain, against %0d runs lost", overflow_sum,
+                     value_of(final_overflow), runs_total - 256));
+    end
+    note($sformatf("SKIPPED %0d + %0d of %0d, RUN_OVERFLOW %0d + %0d of %0d", skipped_sum, value_of(final_skipped), cut_total,
+                   overflow_sum, value_of(final_overflow), runs_total - 256));
+
+    // the counter counts again from 0 after the clearing read at saturation
+    set_ready(1'b0);
+    for (int k = 0; k < 12; k++) begin
+      overflow_items[k] = source.read(REG_ID, BLOCK_ID, $sformatf("read %0d into a full response queue", k), 1'b1);
+    end
+    wait_sent();
+    repeat (200) begin
+      @(posedge clk);
+    end
+    set_ready(1'b1);
+    settle_flood(10.0, "the reads into a full response queue");
+    kept = 0;
+    foreach (overflow_items[k]) begin
+      kept += board.pool[overflow_items[k]].matched;
+    end
+    void'(source.read(REG_RESPONSE_OVERFLOW, 16'(12 - kept), "RESPONSE_OVERFLOW counts again after saturation"));
+    drain(10.0, "RESPONSE_OVERFLOW after saturation");
+  endtask
+
+  // each reset alone in mid-traffic, then a read of one new address in the first cycle after it ends
+  task automatic test_new_addresses_after_reset(input string reset_input);
+    logic [13:0] address;
+    int          kept;
+    int          item;
+    int          value;
+    int          overflow_items[12];
+    bit          cleared;
+    realtime     release_time;
+
+    if (!(reset_input inside {"rst_n", "rc_rst_n"})) begin
+      fail("new_addresses_after_reset needs :rst_n or :rc_rst_n");
+      return;
+    end
+    watchdog_us += 60.0;
+    for (int index = 0; index < 4; index++) begin
+      address = SKIPPED_CLEAR_ADDRESS + 14'(index);
+      if (index != 0) begin
+        restart();
+      end
+      settle_after_reset();
+
+      // RESPONSE_OVERFLOW away from zero
+      set_ready(1'b0);
+      for (int k = 0; k < 12; k++) begin
+        overflow_items[k] = source.read(REG_ID, BLOCK_ID, $sformatf("read %0d into a full response queue", k), 1'b1);
+      end
+      wait_sent();
+      repeat (200) begin
+        @(posedge clk);
+      end
+      set_ready(1'b1);
+      settle_flood(10.0, "the reads into a full response queue");
+      kept = 0;
+      foreach (overflow_items[k]) begin
+        kept += board.pool[overflow_items[k]].matched;
+      end
+
+      // a write and a clearing read answered but held on the link, and a sector under way, when the reset falls
+      set_ready(1'b0);
+      void'(write_new(address, 16'h5555, "write to a new address held on the link at the reset", reset_input == "rst_n"));
+      void'(read_new(SKIPPED_CLEAR_ADDRESS, 16'h0000, "clearing read held on the link at the reset", reset_input == "rst_n"));
+      source.send(header_a(20'h0d0d0 + 20'(index)));
+      source.send(header_b(4'd1, 9'd3, 7'd0));
+      source.llr_words(1200);
+      while (stream_sent < source.pushed - 200) begin
+        @(posedge rc_clk);
+      end
+      if (reset_input == "rst_n") begin
+        @(posedge clk);
+        #0.1;
+        rst_n = 1'b0;
+        bm_ready = 1'b1;
+        wait_sent();
+        repeat (12) begin
+          @(posedge clk);
+        end
+        board.flush(1'b1, $realtime);
+        rise_core_reset();
+        release_time = reset_released;
+      end else begin
+        fall_rc_reset();
+        bm_ready = 1'b1;
+        wait_sent();
+        repeat (12) begin
+          @(posedge rc_clk);
+        end
+        rise_rc_reset();
+      end
+
+      // first cycle after the reset, then the counter's plain read
+      if (address == REVISION_ADDRESS || revision == 0) begin
+        item = read_new(address, REVISION_VALUE, $sformatf("read of %h in the first cycle after %s", address, reset_input));
+      end else begin
+        item = read_value(address, $sformatf("read of %h in the first cycle after %s", address, reset_input));
+      end
+      wait_sent();
+      wait_settled(10.0, "the read in the first cycle after the reset");
+      if (reset_input == "rst_n" && revision != 0 && board.pool[item].matched
+          && board.pool[item].taken - release_time < 256 * clk_period) begin
+        fail($sformatf("the read of %h was answered %0.1f ns after the core reset, inside the histogram clear", address,
+                       board.pool[item].taken - release_time));
+      end
+      value = (revision == 0) ? 0 : value_of(item);
+      note($sformatf("%h read %0d in the first cycle after %s", address, value, reset_input));
+
+      // the codeword cut short by the read-channel reset may count as skipped
+      if (address == SKIPPED_CLEAR_ADDRESS) begin
+        if (value < 0 || value > ((reset_input == "rc_rst_n") ? 1 : 0)) begin
+          fail($sformatf("SKIPPED_CLEAR read %0d in the first cycle after %s", value, reset_input));
+        end
+        item = read_value(REG_SKIPPED, "SKIPPED after the first read");
+      end else if (address == RESPONSE_OVERFLOW_CLEAR_ADDRESS) begin
+        if (value != ((reset_input == "rc_rst_n" && revision != 0) ? 12 - kept : 0)) begin
+          fail($sformatf("RESPONSE_OVERFLOW_CLEAR read %0d in the first cycle after %s, with %0d packets dropped before it", value,
+                         reset_input, 12 - kept));
+        end
+      end else if (address == RUN_OVERFLOW_CLEAR_ADDRESS) begin
+        if (value != 0) begin
+          fail($sformatf("RUN_OVERFLOW_CLEAR read %0d in the first cycle after %s", value, reset_input));
+        end
+        void'(source.read(REG_RUN_OVERFLOW, 16'h0000, "RUN_OVERFLOW after the first read"));
+      end
+      cleared = revision != 0 && address == RESPONSE_OVERFLOW_CLEAR_ADDRESS;
+      void'(source.read(REG_RESPONSE_OVERFLOW, 16'((reset_input == "rc_rst_n" && !cleared) ? 12 - kept : 0),
+                        $sformatf("RESPONSE_OVERFLOW after %s", reset_input)));
+      void'(read_new(REVISION_ADDRESS, REVISION_VALUE, $sformatf("REVISION after %s", reset_input)));
+      wait_sent();
+      wait_settled(10.0, "the reads after the first read");
+      if (address == SKIPPED_CLEAR_ADDRESS
+          && (value_of(item) < 0 || value_of(item) > ((revision == 0 && reset_input == "rc_rst_n") ? 1 : 0))) begin
+        fail($sformatf("SKIPPED read %0d after the first read after %s", value_of(item), reset_input));
+      end
+      drain(10.0, $sformatf("the reads after %s", reset_input));
+    end
+  endtask
+
   // main
   initial begin : main
     board = new();
@@ -1251,6 +1774,36 @@
     conclude();
   end
 
+  initial begin : clearing_reads_run
+    forever begin
+      wait (sequence_running == CLEARING_READS);
+      if (sequence_reset != "") begin
+        fail("clearing_reads takes no reset");
+      end
+      test_clearing_reads();
+      sequence_running = NO_SEQUENCE;
+    end
+  end
+
+  initial begin : loss_counters_run
+    forever begin
+      wait (sequence_running == LOSS_COUNTERS);
+      if (sequence_reset != "") begin
+        fail("loss_counters takes no reset");
+      end
+      test_loss_counters();
+      sequence_running = NO_SEQUENCE;
+    end
+  end
+
+  initial begin : new_addresses_after_reset_run
+    forever begin
+      wait (sequence_running == NEW_ADDRESSES_AFTER_RESET);
+      test_new_addresses_after_reset(sequence_reset);
+      sequence_running = NO_SEQUENCE;
+    end
+  end
+
 `ifdef HISTOGRAM_PRELOAD
   initial begin : saturation_run
     wait (running == SATURATION);
