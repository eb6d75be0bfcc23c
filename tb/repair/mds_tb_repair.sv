module mds_tb_repair;

  timeunit 1ns;
  timeprecision 1ps;

  import mds_pkg::*;

  // +plan=FILE holds parts of the case's stream until an event, stalls bm_ready, resets the read
  // channel and bounds the time of responses; +skip_log=FILE lists the SKIP records taken and
  // +record_log=FILE every record; +probe turns off the bench's verdict for a run that is judged
  // from these lists, and this module then ends the run
  string plan_path = "";
  string skip_log = "";
  string record_log = "";
  int    skip_file = 0;
  int    record_file = 0;
  bit    probe = 1'b0;

  // the bench's clocks, read channel and link
  wire        clk = mds_tb.clk;
  wire        rc_clk = mds_tb.rc_clk;
  wire        rst_n = mds_tb.rst_n;
  wire        running = mds_tb.rst_n & mds_tb.rc_rst_n;
  wire        offered = mds_tb.bm_valid === 1'b1;
  wire        taken = rst_n & offered & (mds_tb.bm_ready === 1'b1);
  wire [63:0] record = mds_tb.bm_data;
  wire [23:0] word = mds_tb.rc_data;
  wire        word_valid = running & (mds_tb.rc_valid === 1'b1);

  typedef enum {ON_RESPONSE, ON_STALL} release_t;
  typedef enum {AT_PACKET, AT_LINE, AT_TRACK} trigger_t;

  typedef struct {
    release_t    kind;
    int          line;
    logic [5:0]  tag;
    logic [13:0] address;
    bit          answered;
  } hold_t;

  typedef struct {
    trigger_t    kind;
    int          cycles;
    int          number;
    logic [5:0]  tag;
    logic [13:0] address;
    int          fired;
  } stall_t;

  // least is a lower bound on the response time, most an upper one, and records the records
  // that must have been taken before the response; -1 for none
  typedef struct {
    int          least;
    int          most;
    int          records;
    logic [5:0]  tag;
    logic [13:0] address;
    int          sent;
    int          measured;
    bit          overdue;
  } latency_t;

  typedef struct {
    int line;
    int cycles;
    bit done;
  } reset_t;

  int       stream_lines = 0;
  hold_t    holds[$];
  stall_t   stalls[$];
  latency_t latencies[$];
  reset_t   resets[$];

  function automatic void read_plan();
    int       descriptor;
    string    text;
    string    keyword;
    string    kind;
    int       values[4];
    hold_t    hold;
    stall_t   stall;
    latency_t latency;
    reset_t   reset;
    descriptor = $fopen(plan_path, "r");
    if (descriptor == 0) begin
      mds_tb.fail($sformatf("the plan %s cannot be read", plan_path));
      return;
    end
    while ($fgets(text, descriptor) > 0) begin
      values = '{0, 0, 0, -1};
      if ($sscanf(text, "%s %d", keyword, values[0]) == 2 && keyword == "lines") begin
        stream_lines = values[0];
      end else if ($sscanf(text, "%s %s %d %d %d %d", keyword, kind, values[0], values[1], values[2], values[3]) >= 3)
      begin
        if (keyword == "hold") begin
          hold = '{kind == "stall" ? ON_STALL : ON_RESPONSE, values[0], values[1][5:0], values[2][13:0], 1'b0};
          holds.push_back(hold);
        end else if (keyword == "stall") begin
          stall = '{kind == "packet" ? AT_PACKET : kind == "line" ? AT_LINE : AT_TRACK, values[0], values[1],
                    values[1][5:0], values[2][13:0], 0};
          stalls.push_back(stall);
        end else if (keyword == "latency") begin
          latency = '{values[0], -1, -1, values[1][5:0], values[2][13:0], -1, -1, 1'b0};
          latencies.push_back(latency);
        end else if (keyword == "deadline") begin
          latency = '{-1, values[0], values[3], values[1][5:0], values[2][13:0], -1, -1, 1'b0};
          latencies.push_back(latency);
        end else if (keyword == "reset" && kind == "rc_rst_n") begin
          reset = '{values[0], values[1], 1'b0};
          resets.push_back(reset);
        end else begin
          mds_tb.fail($sformatf("the plan %s has a line of an unknown kind: %s", plan_path, text));
        end
      end
    end
    $fclose(descriptor);
    if (stream_lines == 0) begin
      mds_tb.fail($sformatf("the plan %s gives no stream length", plan_path));
    end
  endfunction

  // core cycles
  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  // stream held back from each hold's line until its event
  logic [25:0] held[$];
  int          held_entries[$];
  int          released = 0;
  bit          split = 1'b0;

  function automatic int entry_lines(input logic [25:0] entry);
    return entry[25] ? int'(entry[23:0]) : 1;
  endfunction

  function automatic void split_stream();
    int queued;
    int line;
    int boundary[$];
    int index;
    queued = 0;
    foreach (mds_tb.source.queue[k]) begin
      queued += entry_lines(mds_tb.source.queue[k]);
    end
    line = stream_lines - queued;
    index = 0;
    foreach (holds[k]) begin
      while (line < holds[k].line && index < mds_tb.source.queue.size()) begin
        line += entry_lines(mds_tb.source.queue[index]);
        index++;
      end
      if (line != holds[k].line) begin
        mds_tb.fail($sformatf("hold %0d at stream line %0d falls inside an idle stretch or has been sent", k,
                              holds[k].line));
        return;
      end
      boundary.push_back(index);
    end
    boundary.push_back(mds_tb.source.queue.size());
    for (int k = 0; k < holds.size(); k++) begin
      held_entries.push_back(boundary[k + 1] - boundary[k]);
    end
    while (mds_tb.source.queue.size() > boundary[0]) begin
      held.push_front(mds_tb.source.queue.pop_back());
    end
    split = 1'b1;
  endfunction

  // the next hold is released once its event has happened and the hold before it is released
  function automatic void release_due();
    bit due;
    while (split && released < holds.size()) begin
      due = (holds[released].kind == ON_RESPONSE) ? holds[released].answered : stalls_ended();
      if (!due) begin
        return;
      end
      repeat (held_entries[released]) begin
        mds_tb.source.queue.push_back(held.pop_front());
      end
      $display("REPAIR stream released from line %0d at cycle %0d", holds[released].line, cycle);
      released++;
    end
  endfunction

  // stalls
  int stall_index = -1;
  int stall_left = 0;
  int stall_start = 0;
  int low_cycles = 0;
  int stall_count = 0;
  int pending[$];
  int track_offers = 0;
  bit offered_before = 1'b0;
  bit taken_before = 1'b0;

  function automatic bit stalls_ended();
    foreach (stalls[k]) begin
      if (!(stalls[k].kind == AT_TRACK && stalls[k].number == 0) && stalls[k].fired != 2) begin
        return 1'b0;
      end
    end
    return stall_index < 0;
  endfunction

  function automatic void trigger(input int k);
    if (stalls[k].fired == 0 || (stalls[k].kind == AT_TRACK && stalls[k].number == 0 && stall_index != k)) begin
      stalls[k].fired = 1;
      pending.push_back(k);
    end
  endfunction

  always @(posedge rc_clk) begin
    if (word_valid && (word[23:20] == WORD_CFG_READ || word[23:20] == WORD_CFG_WRITE)) begin
      foreach (stalls[k]) begin
        if (stalls[k].kind == AT_PACKET && stalls[k].tag == word[19:14] && stalls[k].address == word[13:0]) begin
          trigger(k);
        end
      end
      foreach (latencies[k]) begin
        if (latencies[k].tag == word[19:14] && latencies[k].address == word[13:0]) begin
          latencies[k].sent = cycle;
        end
      end
    end
  end

  // bm_ready moves on the falling edge, as the bench's own patterns do, so a record first offered
  // after a rising edge is held from the next one
  always @(negedge clk) begin
    if (offered && (!offered_before || taken_before) && record[63:60] == RECORD_TRACK) begin
      track_offers++;
      foreach (stalls[k]) begin
        if (stalls[k].kind == AT_TRACK && (stalls[k].number == track_offers || stalls[k].number == 0)) begin
          trigger(k);
        end
      end
    end
    foreach (stalls[k]) begin
      if (stalls[k].kind == AT_LINE && mds_tb.stream_sent > stalls[k].number) begin
        trigger(k);
      end
    end
    offered_before = offered;

    if (stall_index >= 0 && stall_left == 0) begin
      mds_tb.bm_ready = 1'b1;
      $display("REPAIR stall %0d: bm_ready low for %0d cycles from cycle %0d", stall_count, cycle - stall_start,
               stall_start);
      stalls[stall_index].fired = (stalls[stall_index].kind == AT_TRACK && stalls[stall_index].number == 0) ? 0 : 2;
      stall_index = -1;
      release_due();
    end
    if (stall_index < 0 && pending.size() != 0) begin
      stall_index = pending.pop_front();
      stall_left = stalls[stall_index].cycles;
      stall_start = cycle;
      stall_count++;
      mds_tb.bm_ready = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (stall_index >= 0 && stall_left > 0) begin
      stall_left--;
      low_cycles++;
    end
    taken_before = taken;
  end

  // records as the buffer manager takes them
  int skips = 0;
  int skipped_codewords = 0;
  int tracks = 0;
  int regions = 0;
  int responses = 0;
  int quiet = 0;

  function automatic string register_name(input logic [13:0] address);
    case (address)
      REG_BIST_STATUS: return "BIST_STATUS";
      REG_DECODED_LOW: return "DECODED_LOW";
      REG_SKIPPED: return "SKIPPED";
      REG_RESPONSE_OVERFLOW: return "RESPONSE_OVERFLOW";
      REG_RUN_OVERFLOW: return "RUN_OVERFLOW";
      REG_UNSATISFIED: return "UNSATISFIED_1";
      default: return $sformatf("%04h", address);
    endcase
  endfunction

  function automatic string packet_name(input logic [13:0] address);
    case (address)
      REG_BIST_START: return "BIST_START";
      REG_END_OF_SCAN: return "END_OF_SCAN";
      default: return register_name(address);
    endcase
  endfunction

  function automatic void response(input logic [63:0] value);
    int elapsed;
    string name;
    responses++;
    if (value[59:58] == RESPONSE_READ) begin
      $display("REPAIR read %s %0d", register_name(value[51:38]), value[15:0]);
    end
    foreach (holds[k]) begin
      if (holds[k].kind == ON_RESPONSE && holds[k].tag == value[57:52] && holds[k].address == value[51:38]) begin
        holds[k].answered = 1'b1;
      end
    end
    foreach (latencies[k]) begin
      if (latencies[k].tag == value[57:52] && latencies[k].address == value[51:38] && latencies[k].measured < 0) begin
        elapsed = cycle - latencies[k].sent;
        latencies[k].measured = elapsed;
        name = packet_name(value[51:38]);
        $display("REPAIR response to %s (tag %0d) %0d cycles after its packet", name, value[57:52], elapsed);
        if (latencies[k].sent < 0 || elapsed < latencies[k].least) begin
          $display("REPAIR FAIL the response to %s (tag %0d) came %0d cycles after its packet, within %0d", name,
                   value[57:52], elapsed, latencies[k].least);
          mds_tb.fail($sformatf("the response to %s (tag %0d) came %0d cycles after its packet, within %0d", name,
                                value[57:52], elapsed, latencies[k].least));
        end
        if (skips + tracks + regions < latencies[k].records) begin
          $display("REPAIR FAIL the response to %s (tag %0d) came after %0d records, ahead of record %0d", name,
                   value[57:52], skips + tracks + regions, latencies[k].records);
          mds_tb.fail($sformatf("the response to %s (tag %0d) came after %0d records, ahead of record %0d", name,
                                value[57:52], skips + tracks + regions, latencies[k].records));
        end
      end
    end
  endfunction

  always @(posedge clk) begin
    if (taken && record_file != 0) begin
      $fdisplay(record_file, "%016h", record);
    end
    if (taken) begin
      case (record[63:60])
        RECORD_RESPONSE: response(record);
        RECORD_TRACK: begin
          tracks++;
          $display("REPAIR TRACK cylinder %05h head %0d runs %0d merged %0d at cycle %0d", record[59:40],
                   record[39:36], record[35:27], record[25], cycle);
        end
        RECORD_REGION: regions++;
        RECORD_SKIP: begin
          skips++;
          skipped_codewords += int'(record[11:0]);
          $display("REPAIR SKIP cylinder %05h head %0d first %0d count %0d at cycle %0d", record[59:40], record[39:36],
                   record[35:12], record[11:0], cycle);
          if (skip_file != 0) begin
            $fdisplay(skip_file, "0x%05h %0d %0d %0d", record[59:40], record[39:36], record[35:12], record[11:0]);
            $fflush(skip_file);
          end
        end
        default: begin
        end
      endcase
    end
    quiet = offered ? 0 : quiet + 1;
    release_due();
  end

  // a response still missing at its deadline fails at once, so a run that waits for ever names it
  always @(posedge clk) begin
    foreach (latencies[k]) begin
      if (latencies[k].most >= 0 && latencies[k].sent >= 0 && latencies[k].measured < 0 && !latencies[k].overdue
          && cycle - latencies[k].sent > latencies[k].most) begin
        latencies[k].overdue = 1'b1;
        $display("REPAIR FAIL no response to %s (tag %0d) within %0d cycles of its packet",
                 packet_name(latencies[k].address), latencies[k].tag, latencies[k].most);
        mds_tb.fail($sformatf("no response to %s (tag %0d) within %0d cycles of its packet",
                              packet_name(latencies[k].address), latencies[k].tag, latencies[k].most));
      end
    end
  end

  // rc_rst_n falls just after the rc_clk edge that takes the line before the window, as the
  // bench's reset windows do, and rises after the window's last edge, so the read channel may
  // drive again at the line three edges later
  initial begin
    wait (split);
    foreach (resets[k]) begin
      wait (mds_tb.stream_sent >= resets[k].line);
      if (mds_tb.stream_sent != resets[k].line) begin
        mds_tb.fail($sformatf("the reset at stream line %0d falls inside an idle stretch", resets[k].line));
        break;
      end
      #0.05;
      mds_tb.rc_rst_n = 1'b0;
      repeat (resets[k].cycles) begin
        @(posedge rc_clk);
      end
      #0.05;
      mds_tb.rc_rst_n = 1'b1;
      resets[k].done = 1'b1;
      $display("REPAIR rc_rst_n low for %0d rc_clk cycles from stream line %0d", resets[k].cycles, resets[k].line);
    end
  end

  // start: the plan, and the stream split once the bench has queued the case
  initial begin
    void'($value$plusargs("plan=%s", plan_path));
    void'($value$plusargs("skip_log=%s", skip_log));
    void'($value$plusargs("record_log=%s", record_log));
    probe = $test$plusargs("probe");
    if (skip_log != "") begin
      skip_file = $fopen(skip_log, "w");
      if (skip_file == 0) begin
        $display("REPAIR FAIL cannot write %s", skip_log);
      end
    end
    if (record_log != "") begin
      record_file = $fopen(record_log, "w");
      if (record_file == 0) begin
        $display("REPAIR FAIL cannot write %s", record_log);
      end
    end
    if (plan_path == "") begin
      $display("REPAIR FAIL no +plan given");
      mds_tb.fail("no +plan given");
    end else begin
      read_plan();
    end
    #0.001;

    // The model's files of a probe run hold none of the skips that it is to find, so the bench's
    // verdict is switched off through its flag of a finished run.
    if (probe) begin
      mds_tb.finished = 1'b1;
    end
    while (mds_tb.source == null || mds_tb.source.pushed < stream_lines) begin
      @(posedge clk);
    end
    if (mds_tb.source.pushed != stream_lines) begin
      mds_tb.fail($sformatf("the bench queued %0d stream lines, the plan gives %0d", mds_tb.source.pushed, stream_lines));
    end
    split_stream();
    release_due();
  end

  // A probe ends once the stream is sent, no stall is left and the link has been quiet for 20,000
  // cycles, which is longer than a decode and a merge.
  localparam int QUIET_CYCLES = 20000;

  initial begin
    realtime limit;
    if (probe) begin
      wait (split);
      limit = $realtime + 1000.0 * (stream_lines * 1.1111 / 1000.0 + 400.0);
      foreach (stalls[k]) begin
        limit += stalls[k].cycles * 1.0;
      end
      while (!(released == holds.size() && mds_tb.stream_sent >= mds_tb.source.pushed && stall_index < 0
               && pending.size() == 0 && quiet >= QUIET_CYCLES)) begin
        if ($realtime > limit) begin
          $display("REPAIR probe stopped at %0.1f us with the stream or the link still busy", $realtime / 1000.0);
          break;
        end
        @(posedge clk);
      end
      $finish;
    end
  end

  final begin
    if (released < holds.size()) begin
      $display("REPAIR FAIL the stream was still held at line %0d", holds[released].line);
    end
    foreach (stalls[k]) begin
      if (stalls[k].fired == 0 && !(stalls[k].kind == AT_TRACK && stalls[k].number == 0)) begin
        $display("REPAIR FAIL stall %0d of the plan never started", k);
      end
    end
    if (stalls.size() != 0 && stall_count == 0) begin
      $display("REPAIR FAIL no stall started");
    end
    foreach (latencies[k]) begin
      if (latencies[k].measured < 0) begin
        $display("REPAIR FAIL no response to %s (tag %0d)", packet_name(latencies[k].address), latencies[k].tag);
      end
    end
    foreach (resets[k]) begin
      if (!resets[k].done) begin
        $display("REPAIR FAIL the reset at stream line %0d was not played", resets[k].line);
      end
    end
    $display("REPAIR %0d SKIP records for %0d codewords, %0d TRACK and %0d REGION records, %0d responses", skips,
             skipped_codewords, tracks, regions, responses);
    $display("REPAIR bm_ready low for %0d cycles in %0d stalls", low_cycles, stall_count);
    if (skip_file != 0) begin
      $fclose(skip_file);
    end
    if (record_file != 0) begin
      $fclose(record_file);
    end
  end

endmodule
