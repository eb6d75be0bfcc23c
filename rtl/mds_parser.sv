module mds_parser
  import mds_pkg::*;
(
  input  logic        clk,
  input  logic        link_rst,
  input  logic        rx_valid,
  input  logic [23:0] rx_data,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [13:0] cmd_addr,
  output logic [5:0]  cmd_tag,
  output logic [15:0] cmd_data,
  output logic        word_valid,
  output logic        word_header,
  output logic [19:0] word_llr,
  output logic        word_first,
  output logic        word_last,
  output logic [19:0] word_cylinder,
  output logic [3:0]  word_head,
  output logic [8:0]  word_wedge,
  output logic [6:0]  word_sector,
  output logic        word_codeword
);

  logic        rst_q;
  logic [3:0]  word_type;
  logic [19:0] payload;
  logic        is_llr;
  logic        is_header_a;
  logic        is_header_b;
  logic        is_write;
  logic        is_data;
  logic        is_read;
  logic        sector_open;
  logic        after_header_a;
  logic [19:0] next_cylinder;
  logic [12:0] word_count;
  logic        codeword;
  logic        take_llr;
  logic        count_last;
  logic        write_pending;
  logic [13:0] write_addr;
  logic [5:0]  write_tag;
  logic [19:0] clipped;

  always_ff @(posedge clk) begin
    rst_q <= link_rst;
  end

  // word decode
  assign word_type = rx_data[23:20];
  assign payload = rx_data[19:0];
  assign is_llr = rx_valid && word_type == WORD_LLR;
  assign is_header_a = rx_valid && word_type == WORD_HEADER_A;
  assign is_header_b = rx_valid && word_type == WORD_HEADER_B;
  assign is_write = rx_valid && word_type == WORD_CFG_WRITE;
  assign is_data = rx_valid && word_type == WORD_CFG_DATA;
  assign is_read = rx_valid && word_type == WORD_CFG_READ;

  // sector framing
  assign take_llr = is_llr && sector_open;
  assign count_last = word_count == 13'(WORDS_PER_CODEWORD - 1);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      sector_open <= 1'b0;
      after_header_a <= 1'b0;
      word_count <= '0;
      codeword <= 1'b0;
    end else begin
      if (rx_valid) begin
        after_header_a <= is_header_a;
      end
      if (is_header_a) begin
        sector_open <= 1'b0;
      end else if (is_header_b) begin
        sector_open <= after_header_a;
        word_count <= '0;
        codeword <= 1'b0;
      end else if (take_llr) begin
        if (count_last) begin
          word_count <= '0;
          codeword <= ~codeword;
          if (codeword) begin
            sector_open <= 1'b0;
          end
        end else begin
          word_count <= word_count + 13'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (is_header_a) begin
      next_cylinder <= payload;
    end
    if (is_header_b && after_header_a) begin
      word_cylinder <= next_cylinder;
      word_head <= payload[3:0];
      word_wedge <= payload[12:4];
      word_sector <= payload[19:13];
    end
  end

  // llr words, -16 clipped to -15
  for (genvar i = 0; i < 4; i++) begin : g_clip
    assign clipped[5*i +: 5] = (payload[5*i +: 5] == 5'b10000) ? 5'b10001 : payload[5*i +: 5];
  end

  // every header word closes the sector, so it also ends a codeword still being filled
  always_ff @(posedge clk) begin
    if (rst_q) begin
      word_valid <= 1'b0;
      word_header <= 1'b0;
    end else begin
      word_valid <= take_llr;
      word_header <= is_header_a | is_header_b;
    end
  end

  always_ff @(posedge clk) begin
    if (take_llr) begin
      word_llr <= clipped;
      word_first <= word_count == '0;
      word_last <= count_last;
      word_codeword <= codeword;
    end
  end

  // configuration packets
  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_pending <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      if (rx_valid) begin
        write_pending <= is_write;
      end
      cmd_valid <= is_read || (is_data && write_pending);
    end
  end

  always_ff @(posedge clk) begin
    if (is_write) begin
      write_addr <= payload[13:0];
      write_tag <= payload[19:14];
    end
    if (is_read || is_data) begin
      cmd_write <= is_data;
      cmd_addr <= is_data ? write_addr : payload[13:0];
      cmd_tag <= is_data ? write_tag : payload[19:14];
      cmd_data <= is_data ? payload[15:0] : 16'd0;
    end
  end

endmodule
