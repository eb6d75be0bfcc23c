module mds_compare_check (
  input logic        clk,
  input logic        reset,
  input logic        wait_body,
  input logic        cw_valid,
  input logic        cw_header,
  input logic        cw_skip,
  input logic        memory_free,
  input logic        track_has_memory,
  input logic        codeword_in_order,
  input logic [16:0] codeword_index,
  input logic [16:0] track_first_codeword,
  input logic [16:0] track_last_codeword,
  input logic        codeword_ahead,
  input logic        codeword_before_first
);

  // decision cycles
  logic body_arrives;
  logic store_decision;
  logic discard_decision;
  logic decision;

  assign body_arrives = wait_body & cw_valid & ~cw_header & ~cw_skip;
  assign store_decision = body_arrives & (track_has_memory | memory_free);
  assign discard_decision = body_arrives & ~(~track_has_memory & ~memory_free);
  assign decision = (store_decision | discard_decision) & track_has_memory;

  // registered comparisons against their inputs
  assert property (@(posedge clk) disable iff (reset)
                   decision |-> codeword_ahead == (codeword_index > track_last_codeword))
    else $error("compare check: codeword_ahead is %b at a decision, index %0d against last stored %0d",
                $sampled(codeword_ahead), $sampled(codeword_index), $sampled(track_last_codeword));

  assert property (@(posedge clk) disable iff (reset)
                   decision |-> codeword_before_first == (codeword_index < track_first_codeword))
    else $error("compare check: codeword_before_first is %b at a decision, index %0d against first stored %0d",
                $sampled(codeword_before_first), $sampled(codeword_index), $sampled(track_first_codeword));

  // decisions seen
  int decisions;
  int discards;

  cover property (@(posedge clk) disable iff (reset) decision) begin
    decisions++;
    if (!$sampled(codeword_in_order)) begin
      discards++;
    end
  end

  final begin
    $display("compare check: %0d decisions checked, %0d of them discarded", decisions, discards);
    if (decisions == 0) begin
      $error("compare check: no decision was checked");
    end
  end

endmodule

bind mds_runs mds_compare_check u_compare_check (
  .clk(clk),
  .reset(reset_q),
  .wait_body(state == RUNS_WAIT_BODY),
  .cw_valid(cw_valid),
  .cw_header(cw_header),
  .cw_skip(cw_skip),
  .memory_free(memory_free),
  .track_has_memory(track_has_memory),
  .codeword_in_order(codeword_in_order),
  .codeword_index(codeword_index[16:0]),
  .track_first_codeword(track_first_codeword),
  .track_last_codeword(track_last_codeword),
  .codeword_ahead(codeword_ahead),
  .codeword_before_first(codeword_before_first)
);
