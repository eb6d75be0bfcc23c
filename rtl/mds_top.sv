module mds_top
  import mds_pkg::*;
#(
  parameter int unsigned LANES = 64
) (
  input  logic        clk,
  input  logic        rc_clk,
  input  logic        scan_clk0,
  input  logic        scan_clk1,
  input  logic        scan_clk2,
  input  logic        scan_clk3,
  input  logic        rst_n,
  input  logic        rc_rst_n,

  input  logic        rc_valid,
  input  logic [23:0] rc_data,

  output logic        bm_valid,
  output logic [63:0] bm_data,
  input  logic        bm_ready,

  input  logic [23:0] scan_in,
  output logic [23:0] scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // resets
  logic core_rst;
  logic link_rst;
  logic rc_rst;

  // read-channel words
  logic rx_valid;
  logic [23:0] rx_data;
  logic word_valid;
  logic word_header;
  logic [19:0] word_llr;
  logic word_first;
  logic word_last;
  logic [19:0] word_cylinder;
  logic [3:0] word_head;
  logic [8:0] word_wedge;
  logic [6:0] word_sector;
  logic word_codeword;

  // configuration
  logic cmd_valid;
  logic cmd_write;
  logic [13:0] cmd_addr;
  logic [5:0] cmd_tag;
  logic [15:0] cmd_data;
  logic [3:0] cfg_offset;
  logic [4:0] cfg_low_threshold;
  logic [8:0] cfg_run_threshold;
  logic [7:0] cfg_pad;
  logic [6:0] cfg_sectors_per_wedge;
  logic [1:0] cfg_lane_parity;
  logic cfg_hold;
  logic cmd_fence;
  logic cmd_fence_done;
  logic rsp_valid;
  logic [63:0] rsp_data;
  logic rsp_ready;

  // codeword descriptors
  logic desc_valid;
  logic desc_skip;
  logic desc_drop;
  logic [19:0] desc_cylinder;
  logic [3:0] desc_head;
  logic [8:0] desc_wedge;
  logic [6:0] desc_sector;
  logic desc_codeword;
  logic [8:0] desc_run_threshold;
  logic [7:0] desc_pad;
  logic [6:0] desc_sectors_per_wedge;

  // copy and decode
  logic copy_valid;
  logic [7:0] copy_addr;
  logic [639:0] copy_llr;
  logic dec_start;
  logic [3:0] dec_offset;
  logic [4:0] dec_low_threshold;
  logic dec_idle;

  // decoder results
  logic par_valid;
  logic [2:0] par_iteration;
  logic [63:0] par_bits;
  logic low_valid;
  logic [8:0] low_column;
  logic [63:0] low_flags;
  logic dec_done;

  // statistics
  logic hist_req_valid;
  logic hist_req_clear;
  logic [11:0] hist_req_index;
  logic cw_valid;
  logic cw_header;
  logic cw_skip;
  logic [19:0] cw_cylinder;
  logic [3:0] cw_head;
  logic [8:0] cw_wedge;
  logic [6:0] cw_sector;
  logic cw_codeword;
  logic [8:0] cw_run_threshold;
  logic [7:0] cw_pad;
  logic [6:0] cw_sectors_per_wedge;
  logic [11:0] cw_count;
  logic [8:0] seg_count;
  logic stats_retire;
  logic stats_absorbed;
  logic stats_lost;
  logic [11:0] stats_skipped;
  logic stats_decoded;
  logic stats_idle;
  logic stats_clearing;
  logic stats_congested;
  logic [59:0] stats_unsatisfied;
  logic hist_req_ready;
  logic hist_rsp_valid;
  logic [15:0] hist_rsp_data;
  logic [1:0] stats_bist_fail;
  logic cw_ready;

  // runs and merger
  logic eos_request;
  logic runmem_write;
  logic runmem_select;
  logic [7:0] runmem_addr;
  logic [63:0] runmem_data;
  logic event_valid;
  logic event_track;
  logic [63:0] event_record;
  logic event_has_memory;
  logic event_memory;
  logic [7:0] event_wrap;
  logic [8:0] event_count;
  logic event_end_of_scan;
  logic eos_done;
  logic runs_skipped;
  logic runs_overflow;
  logic event_ready;
  logic [1:0] merge_held;
  logic merge_idle;

  // memory bist
  logic bist_start;
  logic [2:0] llr_bist_fail;
  logic [19:0] dec_bist_fail;
  logic [1:0] merge_bist_fail;
  logic bist_done;
  logic [MACROS-1:0] bist_fail_map;
  logic [MACROS-1:0] bist_fail;
  logic bist_mode;
  logic bist_ce;
  logic bist_we;
  logic [7:0] bist_addr;
  logic bist_data;
  logic bist_check;
  logic bist_clear;

  mds_rst u_rst (
    .clk       (clk),
    .rc_clk    (rc_clk),
    .rst_n     (rst_n),
    .rc_rst_n  (rc_rst_n),
    .test_mode (test_mode),
    .core_rst  (core_rst),
    .link_rst  (link_rst),
    .rc_rst    (rc_rst)
  );

  mds_rx u_rx (
    .clk      (clk),
    .rc_clk   (rc_clk),
    .scan_en  (scan_en),
    .rc_rst   (rc_rst),
    .link_rst (link_rst),
    .rc_valid (rc_valid),
    .rc_data  (rc_data),
    .rx_valid (rx_valid),
    .rx_data  (rx_data)
  );

  mds_parser u_parser (
    .clk           (clk),
    .link_rst      (link_rst),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .cmd_valid     (cmd_valid),
    .cmd_write     (cmd_write),
    .cmd_addr      (cmd_addr),
    .cmd_tag       (cmd_tag),
    .cmd_data      (cmd_data),
    .word_valid    (word_valid),
    .word_header   (word_header),
    .word_llr      (word_llr),
    .word_first    (word_first),
    .word_last     (word_last),
    .word_cylinder (word_cylinder),
    .word_head     (word_head),
    .word_wedge    (word_wedge),
    .word_sector   (word_sector),
    .word_codeword (word_codeword)
  );

  mds_cfg u_cfg (
    .clk                   (clk),
    .core_rst              (core_rst),
    .scan_en               (scan_en),
    .cmd_valid             (cmd_valid),
    .cmd_write             (cmd_write),
    .cmd_addr              (cmd_addr),
    .cmd_tag               (cmd_tag),
    .cmd_data              (cmd_data),
    .desc_valid            (desc_valid),
    .cfg_offset            (cfg_offset),
    .cfg_low_threshold     (cfg_low_threshold),
    .cfg_run_threshold     (cfg_run_threshold),
    .cfg_pad               (cfg_pad),
    .cfg_sectors_per_wedge (cfg_sectors_per_wedge),
    .cfg_lane_parity       (cfg_lane_parity),
    .cfg_hold              (cfg_hold),
    .stats_retire          (stats_retire),
    .stats_absorbed        (stats_absorbed),
    .stats_lost            (stats_lost),
    .stats_skipped         (stats_skipped),
    .stats_decoded         (stats_decoded),
    .stats_idle            (stats_idle),
    .stats_clearing        (stats_clearing),
    .stats_congested       (stats_congested),
    .stats_unsatisfied     (stats_unsatisfied),
    .cmd_fence             (cmd_fence),
    .cmd_fence_done        (cmd_fence_done),
    .hist_req_valid        (hist_req_valid),
    .hist_req_ready        (hist_req_ready),
    .hist_req_clear        (hist_req_clear),
    .hist_req_index        (hist_req_index),
    .hist_rsp_valid        (hist_rsp_valid),
    .hist_rsp_data         (hist_rsp_data),
    .runs_skipped          (runs_skipped),
    .runs_overflow         (runs_overflow),
    .eos_request           (eos_request),
    .eos_done              (eos_done),
    .rsp_valid             (rsp_valid),
    .rsp_data              (rsp_data),
    .rsp_ready             (rsp_ready),
    .bist_start            (bist_start),
    .bist_done             (bist_done),
    .bist_fail_map         (bist_fail_map)
  );

  mds_llr #(
    .LANES(LANES)
  ) u_llr (
    .clk                    (clk),
    .scan_en                (scan_en),
    .core_rst               (core_rst),
    .link_rst               (link_rst),
    .word_valid             (word_valid),
    .word_header            (word_header),
    .word_llr               (word_llr),
    .word_first             (word_first),
    .word_last              (word_last),
    .word_cylinder          (word_cylinder),
    .word_head              (word_head),
    .word_wedge             (word_wedge),
    .word_sector            (word_sector),
    .word_codeword          (word_codeword),
    .cfg_offset             (cfg_offset),
    .cfg_low_threshold      (cfg_low_threshold),
    .cfg_run_threshold      (cfg_run_threshold),
    .cfg_pad                (cfg_pad),
    .cfg_sectors_per_wedge  (cfg_sectors_per_wedge),
    .cfg_lane_parity        (cfg_lane_parity),
    .cfg_hold               (cfg_hold),
    .desc_valid             (desc_valid),
    .desc_skip              (desc_skip),
    .desc_drop              (desc_drop),
    .desc_cylinder          (desc_cylinder),
    .desc_head              (desc_head),
    .desc_wedge             (desc_wedge),
    .desc_sector            (desc_sector),
    .desc_codeword          (desc_codeword),
    .desc_run_threshold     (desc_run_threshold),
    .desc_pad               (desc_pad),
    .desc_sectors_per_wedge (desc_sectors_per_wedge),
    .dec_idle               (dec_idle),
    .copy_valid             (copy_valid),
    .copy_addr              (copy_addr),
    .copy_llr               (copy_llr),
    .dec_start              (dec_start),
    .dec_offset             (dec_offset),
    .dec_low_threshold      (dec_low_threshold),
    .bist_mode              (bist_mode),
    .bist_ce                (bist_ce),
    .bist_we                (bist_we),
    .bist_addr              (bist_addr),
    .bist_data              (bist_data),
    .bist_check             (bist_check),
    .bist_clear             (bist_clear),
    .bist_fail              (llr_bist_fail)
  );

  mds_dec #(
    .LANES(LANES)
  ) u_dec (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .copy_valid        (copy_valid),
    .copy_addr         (copy_addr),
    .copy_llr          (copy_llr),
    .dec_start         (dec_start),
    .dec_offset        (dec_offset),
    .dec_low_threshold (dec_low_threshold),
    .dec_idle          (dec_idle),
    .par_valid         (par_valid),
    .par_iteration     (par_iteration),
    .par_bits          (par_bits),
    .low_valid         (low_valid),
    .low_column        (low_column),
    .low_flags         (low_flags),
    .dec_done          (dec_done),
    .bist_mode         (bist_mode),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_check        (bist_check),
    .bist_clear        (bist_clear),
    .bist_fail         (dec_bist_fail)
  );

  mds_stats u_stats (
    .clk                    (clk),
    .core_rst               (core_rst),
    .scan_en                (scan_en),
    .desc_valid             (desc_valid),
    .desc_skip              (desc_skip),
    .desc_drop              (desc_drop),
    .desc_cylinder          (desc_cylinder),
    .desc_head              (desc_head),
    .desc_wedge             (desc_wedge),
    .desc_sector            (desc_sector),
    .desc_codeword          (desc_codeword),
    .desc_run_threshold     (desc_run_threshold),
    .desc_pad               (desc_pad),
    .desc_sectors_per_wedge (desc_sectors_per_wedge),
    .par_valid              (par_valid),
    .par_iteration          (par_iteration),
    .par_bits               (par_bits),
    .low_valid              (low_valid),
    .low_column             (low_column),
    .low_flags              (low_flags),
    .dec_done               (dec_done),
    .cw_valid               (cw_valid),
    .cw_ready               (cw_ready),
    .cw_header              (cw_header),
    .cw_skip                (cw_skip),
    .cw_cylinder            (cw_cylinder),
    .cw_head                (cw_head),
    .cw_wedge               (cw_wedge),
    .cw_sector              (cw_sector),
    .cw_codeword            (cw_codeword),
    .cw_run_threshold       (cw_run_threshold),
    .cw_pad                 (cw_pad),
    .cw_sectors_per_wedge   (cw_sectors_per_wedge),
    .cw_count               (cw_count),
    .seg_count              (seg_count),
    .cmd_fence              (cmd_fence),
    .cmd_fence_done         (cmd_fence_done),
    .stats_retire           (stats_retire),
    .stats_absorbed         (stats_absorbed),
    .stats_lost             (stats_lost),
    .stats_skipped          (stats_skipped),
    .stats_decoded          (stats_decoded),
    .stats_idle             (stats_idle),
    .stats_clearing         (stats_clearing),
    .stats_congested        (stats_congested),
    .stats_unsatisfied      (stats_unsatisfied),
    .hist_req_valid         (hist_req_valid),
    .hist_req_ready         (hist_req_ready),
    .hist_req_clear         (hist_req_clear),
    .hist_req_index         (hist_req_index),
    .hist_rsp_valid         (hist_rsp_valid),
    .hist_rsp_data          (hist_rsp_data),
    .bist_mode              (bist_mode),
    .bist_ce                (bist_ce),
    .bist_we                (bist_we),
    .bist_addr              (bist_addr),
    .bist_data              (bist_data),
    .bist_check             (bist_check),
    .bist_clear             (bist_clear),
    .bist_fail              (stats_bist_fail)
  );

  mds_runs u_runs (
    .clk                  (clk),
    .core_rst             (core_rst),
    .scan_en              (scan_en),
    .cw_valid             (cw_valid),
    .cw_ready             (cw_ready),
    .cw_header            (cw_header),
    .cw_skip              (cw_skip),
    .cw_cylinder          (cw_cylinder),
    .cw_head              (cw_head),
    .cw_wedge             (cw_wedge),
    .cw_sector            (cw_sector),
    .cw_codeword          (cw_codeword),
    .cw_run_threshold     (cw_run_threshold),
    .cw_pad               (cw_pad),
    .cw_sectors_per_wedge (cw_sectors_per_wedge),
    .cw_count             (cw_count),
    .seg_count            (seg_count),
    .runmem_write         (runmem_write),
    .runmem_select        (runmem_select),
    .runmem_addr          (runmem_addr),
    .runmem_data          (runmem_data),
    .merge_held           (merge_held),
    .merge_idle           (merge_idle),
    .event_valid          (event_valid),
    .event_ready          (event_ready),
    .event_track          (event_track),
    .event_record         (event_record),
    .event_has_memory     (event_has_memory),
    .event_memory         (event_memory),
    .event_wrap           (event_wrap),
    .event_count          (event_count),
    .event_end_of_scan    (event_end_of_scan),
    .eos_request          (eos_request),
    .eos_done             (eos_done),
    .runs_skipped         (runs_skipped),
    .runs_overflow        (runs_overflow)
  );

  mds_merge u_merge (
    .clk               (clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .runmem_write      (runmem_write),
    .runmem_select     (runmem_select),
    .runmem_addr       (runmem_addr),
    .runmem_data       (runmem_data),
    .event_valid       (event_valid),
    .event_ready       (event_ready),
    .event_track       (event_track),
    .event_record      (event_record),
    .event_has_memory  (event_has_memory),
    .event_memory      (event_memory),
    .event_wrap        (event_wrap),
    .event_count       (event_count),
    .event_end_of_scan (event_end_of_scan),
    .merge_held        (merge_held),
    .merge_idle        (merge_idle),
    .rsp_valid         (rsp_valid),
    .rsp_data          (rsp_data),
    .rsp_ready         (rsp_ready),
    .bm_valid          (bm_valid),
    .bm_data           (bm_data),
    .bm_ready          (bm_ready),
    .bist_mode         (bist_mode),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_check        (bist_check),
    .bist_clear        (bist_clear),
    .bist_fail         (merge_bist_fail)
  );

  mds_mbist u_mbist (
    .clk           (clk),
    .core_rst      (core_rst),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail_map (bist_fail_map),
    .bist_mode     (bist_mode),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail)
  );

  // bist fail map in macro-number order
  assign bist_fail = {merge_bist_fail, dec_bist_fail[19:14], dec_bist_fail[13:7], stats_bist_fail, dec_bist_fail[6], dec_bist_fail[5:3], dec_bist_fail[2:0], llr_bist_fail};

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
