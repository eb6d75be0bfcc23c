module mds_sched #(
  parameter int unsigned SLICES = 1
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,
  input  logic       start,
  output logic       slot_valid,
  output logic       slot_slice,
  output logic [4:0] slot_j,
  output logic       slot_first,
  output logic       slot_last,
  output logic [9:0] slot_edge,
  output logic [8:0] slot_column,
  output logic [5:0] slot_shift,
  output logic       slot_low,
  output logic [2:0] slot_iteration,
  output logic [4:0] slot_order,
  output logic       slot_final
);

  localparam int unsigned LAYERS = mds_schedule_pkg::LAYERS;
  localparam int unsigned ROW_WEIGHT = mds_schedule_pkg::ROW_WEIGHT;
  localparam int unsigned ITERATIONS = mds_pkg::ITERATIONS;
  localparam logic [4:0] LAST_J = 5'(ROW_WEIGHT - 1);
  localparam logic [4:0] LAST_ORDER = 5'(LAYERS - 1);
  localparam logic [2:0] LAST_ITERATION = 3'(ITERATIONS - 1);
  localparam logic LAST_SLICE = 1'(SLICES - 1);

  logic       issuing;
  logic [9:0] edge_index;
  logic [4:0] j;
  logic [4:0] order;
  logic [2:0] iteration;
  logic       slice;
  logic [4:0] bubbles;
  logic       issue;
  logic       edge_done;
  logic       layer_done;
  logic       iteration_done;
  logic [4:0] next_order;
  logic       record_clk;

  assign issue = issuing && bubbles == '0;
  assign edge_done = issue && slice == LAST_SLICE;
  assign layer_done = edge_done && j == LAST_J;
  assign iteration_done = layer_done && order == LAST_ORDER;
  assign next_order = (order == LAST_ORDER) ? '0 : order + 5'd1;

  // Counters of the slot being prepared. Bubbles, whole edge slots read from the ROM, come only
  // before a layer's first read, and an edge takes one slot per slice.
  always_ff @(posedge clk) begin
    if (reset) begin
      issuing <= 1'b0;
      edge_index <= '0;
      j <= '0;
      order <= '0;
      iteration <= '0;
      slice <= 1'b0;
      bubbles <= '0;
    end else if (start && !issuing) begin
      issuing <= 1'b1;
      edge_index <= '0;
      j <= '0;
      order <= '0;
      iteration <= '0;
      slice <= 1'b0;
      bubbles <= '0;
    end else if (issuing) begin
      if (bubbles != '0) begin
        bubbles <= bubbles - 5'd1;
      end else if (slice != LAST_SLICE) begin
        slice <= slice + 1'b1;
      end else begin
        slice <= 1'b0;
        if (j != LAST_J) begin
          j <= j + 5'd1;
          edge_index <= edge_index + 10'd1;
        end else begin
          j <= '0;
          order <= next_order;
          edge_index <= (order == LAST_ORDER) ? '0 : edge_index + 10'd1;
          bubbles <= 5'(mds_schedule_pkg::LAYER_BUBBLES[next_order] * SLICES);
          if (order == LAST_ORDER) begin
            iteration <= iteration + 3'd1;
            if (iteration == LAST_ITERATION) begin
              issuing <= 1'b0;
            end
          end
        end
      end
    end
  end

  // The ROM is read in two steps to keep a ten-bit decode out of one cycle. The group of 32 edges
  // is decoded first, then each group's table is looked up with the low five bits.
  localparam int unsigned GROUPS = (mds_schedule_pkg::EDGES + 31) / 32;

  logic              prepared_valid;
  logic              prepared_slice;
  logic [4:0]        prepared_j;
  logic [9:0]        prepared_edge;
  logic [GROUPS-1:0] prepared_group;
  logic [2:0]        prepared_iteration;
  logic [4:0]        prepared_order;
  logic              prepared_final;
  logic              prepared_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      prepared_valid <= 1'b0;
      slot_valid <= 1'b0;
    end else begin
      prepared_valid <= issue;
      slot_valid <= prepared_valid;
    end
  end

  mds_clock_gate u_gate_prepared (
    .clk(clk),
    .enable(issuing | reset),
    .test_enable(scan_en),
    .gclk(prepared_clk)
  );

  always_ff @(posedge prepared_clk) begin
    prepared_slice <= slice;
    prepared_j <= j;
    prepared_edge <= edge_index;
    for (int h = 0; h < GROUPS; h++) begin
      prepared_group[h] <= edge_index[9:5] == 5'(h);
    end
    prepared_iteration <= iteration;
    prepared_order <= order;
    prepared_final <= iteration_done && iteration == LAST_ITERATION;
  end

  logic [8:0] column;
  logic [5:0] shift;
  logic       last_touch;

  always_comb begin
    column = '0;
    shift = '0;
    last_touch = 1'b0;
    for (int h = 0; h < GROUPS; h++) begin
      if (32*h + int'(prepared_edge[4:0]) < mds_schedule_pkg::EDGES) begin
        column = column | ({9{prepared_group[h]}} & mds_schedule_pkg::EDGE_COLUMN[32*h + int'(prepared_edge[4:0])]);
        shift = shift | ({6{prepared_group[h]}} & mds_schedule_pkg::EDGE_SHIFT[32*h + int'(prepared_edge[4:0])]);
        last_touch = last_touch | (prepared_group[h] & mds_schedule_pkg::EDGE_LAST[32*h + int'(prepared_edge[4:0])]);
      end
    end
  end

  mds_clock_gate u_gate_record (
    .clk(clk),
    .enable(issuing | prepared_valid | reset),
    .test_enable(scan_en),
    .gclk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    slot_slice <= prepared_slice;
    slot_j <= prepared_j;
    slot_first <= prepared_j == '0;
    slot_last <= prepared_j == LAST_J;
    slot_edge <= prepared_edge;
    slot_column <= column;
    slot_shift <= shift;
    slot_low <= last_touch && prepared_iteration == LAST_ITERATION;
    slot_iteration <= prepared_iteration;
    slot_order <= prepared_order;
    slot_final <= prepared_final;
  end

  // edge index inside the ROM
  assert property (@(posedge clk) disable iff (reset !== 1'b0) issue |-> edge_index < 10'(mds_schedule_pkg::EDGES));

endmodule
