module mds_tb_stall;

  timeunit 1ns;
  timeprecision 1ps;

  import mds_pkg::*;

  // +stall_codeword=N: bm_ready falls when the statistics of the Nth codeword complete, which
  // releases the reads that wait for it, and rises +stall_cycles=L cycles after the next track
  // end has reached the merger
  int    stall_codeword = 0;
  int    stall_cycles = 0;
  string skip_log = "";
  int    skip_file = 0;

  // the bench's clock and link, and the design's run detector and merger
  wire       clk = mds_tb.clk;
  wire       rst_n = mds_tb.rst_n;
  wire       taken = rst_n & (mds_tb.bm_valid === 1'b1) & (mds_tb.bm_ready === 1'b1);
  wire       retire = mds_tb.dut.u_stats.stats_retire;
  wire       track_end = mds_tb.dut.u_merge.queue_push & mds_tb.dut.u_merge.event_track;
  wire [1:0] held = mds_tb.dut.u_merge.merge_held;
  wire       judged = mds_tb.dut.u_runs.next_load;
  wire       stored = mds_tb.dut.u_runs.store_codeword;

  typedef enum {WAITING, ARMED, LOW, RELEASED} phase_t;

  phase_t     phase = WAITING;
  int         cycle = 0;
  int         retired = 0;
  int         fall_cycle = 0;
  int         end_cycle = 0;
  int         rise_cycle = 0;
  int         release_cycle = -1;
  int         judged_cycle = -1;
  bit         first_stored = 1'b0;
  bit         window_shown = 1'b0;
  int         taken_low = 0;
  int         responses_after = 0;
  int         records_after = 0;
  int         skips = 0;
  int         skipped_codewords = 0;
  logic [1:0] held_before = '0;

  function automatic string register_name(input logic [13:0] address);
    case (address)
      REG_DECODED_LOW: return "DECODED_LOW";
      REG_SKIPPED: return "SKIPPED";
      REG_RESPONSE_OVERFLOW: return "RESPONSE_OVERFLOW";
      REG_RUN_OVERFLOW: return "RUN_OVERFLOW";
      default: return "";
    endcase
  endfunction

  initial begin
    void'($value$plusargs("stall_codeword=%d", stall_codeword));
    void'($value$plusargs("stall_cycles=%d", stall_cycles));
    if ($value$plusargs("skip_log=%s", skip_log)) begin
      skip_file = $fopen(skip_log, "w");
      if (skip_file == 0) begin
        $display("STALL FAIL cannot write %s", skip_log);
      end
    end
    if (stall_codeword > 0 && stall_cycles > 0) begin
      phase = ARMED;
    end
  end

  // the stall, applied on the falling edge as the bench's own bm_ready patterns are
  always @(negedge clk) begin
    if (phase == ARMED && retired == stall_codeword) begin
      mds_tb.bm_ready = 1'b0;
      fall_cycle = cycle;
      phase = LOW;
    end else if (phase == LOW && end_cycle != 0 && cycle - end_cycle >= stall_cycles) begin
      mds_tb.bm_ready = 1'b1;
      rise_cycle = cycle;
      phase = RELEASED;
      $display("STALL bm_ready low for %0d cycles, from the completion of codeword %0d, %0d cycles before the track end reached the merger, to %0d cycles after it",
               rise_cycle - fall_cycle, stall_codeword, end_cycle - fall_cycle, rise_cycle - end_cycle);
    end
  end

  // the window from the track end to the new track's first codeword at the run detector
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      retired = 0;
    end else begin
      retired += retire;
      if (phase == LOW && end_cycle == 0 && track_end) begin
        end_cycle = cycle;
      end
      if (end_cycle != 0 && release_cycle < 0 && (held_before & ~held) != '0) begin
        release_cycle = cycle;
      end
      if (end_cycle != 0 && judged_cycle < 0 && judged) begin
        judged_cycle = cycle;
        first_stored = stored;
      end
      if (!window_shown && judged_cycle >= 0 && release_cycle >= 0) begin
        window_shown = 1'b1;
        $display("STALL window %0d cycles from the track end to the counts of the new track's first codeword, previous track's memory released after %0d, margin %0d, first codeword %s",
                 judged_cycle - end_cycle, release_cycle - end_cycle, judged_cycle - release_cycle,
                 first_stored ? "stored" : "not stored");
      end
    end
    held_before = held;
  end

  // records on the link while bm_ready is low and in the 600 cycles after it rises
  always @(posedge clk) begin
    if (phase == LOW && taken) begin
      taken_low++;
    end
    if (phase == RELEASED && cycle - rise_cycle <= 600 && taken) begin
      if (mds_tb.bm_data[63:60] == RECORD_RESPONSE) begin
        responses_after++;
      end else begin
        records_after++;
      end
    end
    if (phase == RELEASED && cycle - rise_cycle == 600) begin
      $display("STALL %0d records taken while bm_ready was low, %0d responses and %0d records in the 600 cycles after it rose",
               taken_low, responses_after, records_after);
    end
  end

  // SKIP records and the loss counters, as the buffer manager sees them
  always @(posedge clk) begin
    if (taken && mds_tb.bm_data[63:60] == RECORD_SKIP) begin
      skips++;
      skipped_codewords += int'(mds_tb.bm_data[11:0]);
      $display("STALL SKIP cylinder %05h head %0d first %0d count %0d", mds_tb.bm_data[59:40], mds_tb.bm_data[39:36],
               mds_tb.bm_data[35:12], mds_tb.bm_data[11:0]);
      if (skip_file != 0) begin
        $fdisplay(skip_file, "0x%05h %0d %0d %0d", mds_tb.bm_data[59:40], mds_tb.bm_data[39:36], mds_tb.bm_data[35:12],
                  mds_tb.bm_data[11:0]);
        $fflush(skip_file);
      end
    end
    if (taken && phase == RELEASED && cycle - rise_cycle > 600 && mds_tb.bm_data[63:60] == RECORD_RESPONSE
        && mds_tb.bm_data[59:58] == RESPONSE_READ && register_name(mds_tb.bm_data[51:38]) != "") begin
      $display("STALL read %s %0d", register_name(mds_tb.bm_data[51:38]), mds_tb.bm_data[15:0]);
    end
  end

  final begin
    if (phase == WAITING) begin
      $display("STALL FAIL no stall was armed");
    end else if (phase != RELEASED) begin
      $display("STALL FAIL the stall was not completed (%0d codewords retired)", retired);
    end else if (!window_shown) begin
      $display("STALL FAIL the window was not seen (first codeword of the new track at %0d, memory released at %0d)",
               judged_cycle, release_cycle);
    end
    $display("STALL %0d SKIP records for %0d codewords", skips, skipped_codewords);
    if (skip_file != 0) begin
      $fclose(skip_file);
    end
  end

endmodule
