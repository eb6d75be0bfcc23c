module mds_mbist
  import mds_pkg::*;
(
  input  logic               clk,
  input  logic               core_rst,
  input  logic               bist_start,
  output logic               bist_done,
  output logic [MACROS-1:0]  bist_fail_map,
  output logic               bist_mode,
  output logic               bist_ce,
  output logic               bist_we,
  output logic [7:0]         bist_addr,
  output logic               bist_data,
  output logic               bist_check,
  output logic               bist_clear,
  input  logic [MACROS-1:0]  bist_fail
);

  // March C- elements in order: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
  localparam int unsigned ELEMENTS = 6;
  localparam int unsigned DRAIN_CYCLES = 6;

  logic       rst_q;
  logic       running;
  logic       draining;
  logic [2:0] element;
  logic [7:0] address;
  logic       write_step;
  logic [2:0] drain_count;
  logic       element_reads;
  logic       element_writes;
  logic       read_value;
  logic       write_value;
  logic       descending;
  logic       last_step;
  logic       last_address;
  logic       starting;
  logic       finishing;

  always_ff @(posedge clk) begin
    rst_q <= core_rst;
  end

  // element table
  always_comb begin
    element_reads = 1'b1;
    element_writes = 1'b1;
    read_value = 1'b0;
    write_value = 1'b1;
    descending = 1'b0;
    case (element)
      3'd0: begin
        element_reads = 1'b0;
        write_value = 1'b0;
      end
      3'd1: descending = 1'b0;
      3'd2: begin
        read_value = 1'b1;
        write_value = 1'b0;
      end
      3'd3: descending = 1'b1;
      3'd4: begin
        read_value = 1'b1;
        write_value = 1'b0;
        descending = 1'b1;
      end
      default: element_writes = 1'b0;
    endcase
  end

  // the register files have separate ports, yet every element still reads and writes in different cycles
  assign last_step = !(element_reads && element_writes) || write_step;
  assign last_address = descending ? address == 8'd0 : address == 8'd255;

  assign starting = bist_start & ~running & ~draining;
  assign finishing = draining && drain_count == 3'(DRAIN_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      running <= 1'b0;
      draining <= 1'b0;
      element <= '0;
      address <= '0;
      write_step <= 1'b0;
      drain_count <= '0;
    end else if (starting) begin
      running <= 1'b1;
      element <= '0;
      address <= '0;
      write_step <= 1'b0;
    end else if (running) begin
      if (!last_step) begin
        write_step <= 1'b1;
      end else begin
        write_step <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else if (element == 3'(ELEMENTS - 1)) begin
          running <= 1'b0;
          draining <= 1'b1;
          drain_count <= '0;
        end else begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
        end
      end
    end else if (draining) begin
      drain_count <= drain_count + 3'd1;
      if (finishing) begin
        draining <= 1'b0;
      end
    end
  end

  // bus to the wrappers
  always_ff @(posedge clk) begin
    if (rst_q) begin
      bist_mode <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_check <= 1'b0;
      bist_clear <= 1'b1;
    end else begin
      bist_mode <= (running | draining | starting) & ~finishing;
      bist_ce <= running;
      bist_we <= running & (write_step | ~element_reads);
      bist_check <= running & element_reads & ~write_step;
      bist_clear <= starting;
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      bist_addr <= address;
      bist_data <= (element_reads && !write_step) ? read_value : write_value;
    end
  end

  // result
  always_ff @(posedge clk) begin
    if (rst_q) begin
      bist_done <= 1'b0;
      bist_fail_map <= '0;
    end else if (starting) begin
      bist_done <= 1'b0;
    end else if (finishing) begin
      bist_done <= 1'b1;
      bist_fail_map <= bist_fail;
    end
  end

endmodule
