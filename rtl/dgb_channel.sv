// Channel partition of the data gearbox
module dgb_channel #(
  parameter int ALIGN_FIFO_DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [255:0] dfi_wrdata,
  input  logic [3:0]   dfi_wrdata_en,
  output logic         dfi_retry_stall,
  output logic         dfi_wrdata_sent,
  output logic [5:0]   dfi_wrdata_slot,
  input  logic [3:0]   dfi_rddata_en,
  output logic [255:0] dfi_rddata,
  output logic [3:0]   dfi_rddata_valid,
  output logic         dfi_rddata_crc_error,
  output logic [287:0] phy_wrdata,
  output logic [15:0]  phy_wrdata_en,
  input  logic [319:0] phy_rddata,
  input  logic         phy_rddata_valid,
  input  logic [31:0]  cfg_req_data,
  input  logic         cfg_req_valid,
  output logic         cfg_req_ready,
  output logic [31:0]  cfg_rsp_data,
  output logic         cfg_rsp_valid,
  input  logic         cfg_rsp_ready
);

  // Scan chains are stitched by the flow
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0] scan_in_unused;
  // verilator lint_on UNUSEDSIGNAL

  assign scan_in_unused = scan_in;
  assign scan_out = 8'h00;

  // Reset pin register
  logic rst_pin_q;

  always_ff @(posedge clk) begin
    rst_pin_q <= rst_n;
  end

  // Register block
  logic        datapath_reset;
  logic        stall_request;
  logic [5:0]  cfg_wr_shift;
  logic [4:0]  cfg_edc_lat;
  logic [3:0]  cfg_retry_limit;
  logic [3:0]  cfg_slip_edc0;
  logic [3:0]  cfg_slip_edc1;
  logic        cfg_wr_dbi_en;
  logic        cfg_edc_check_en;
  logic [79:0] cfg_slip;
  logic [5:0]  cfg_rd_lat;
  logic        cfg_rd_dbi_en;
  logic        cfg_rd_crc_en;
  logic        evt_retired;
  logic [5:0]  retired_slot;
  logic        evt_edc_collision;
  logic        evt_wr_en_error;
  logic        evt_replay_start;
  logic        evt_edc_fail;
  logic [6:0]  history_valid;
  logic [5:0]  newest_slot;
  logic        evt_fifo_overflow;
  logic        evt_fifo_underflow;
  logic        evt_read_unmatched;
  logic        evt_rd_en_error;
  logic        evt_rd_crc_error;
  logic        reads_outstanding;

  dgb_regs u_regs (
    .clk                (clk),
    .rst_n              (rst_pin_q),
    .cfg_req_data       (cfg_req_data),
    .cfg_req_valid      (cfg_req_valid),
    .cfg_req_ready      (cfg_req_ready),
    .cfg_rsp_data       (cfg_rsp_data),
    .cfg_rsp_valid      (cfg_rsp_valid),
    .cfg_rsp_ready      (cfg_rsp_ready),
    .evt_retired        (evt_retired),
    .retired_slot       (retired_slot),
    .evt_edc_collision  (evt_edc_collision),
    .evt_wr_en_error    (evt_wr_en_error),
    .evt_replay_start   (evt_replay_start),
    .evt_edc_fail       (evt_edc_fail),
    .history_valid      (history_valid),
    .newest_slot        (newest_slot),
    .evt_fifo_overflow  (evt_fifo_overflow),
    .evt_fifo_underflow (evt_fifo_underflow),
    .evt_read_unmatched (evt_read_unmatched),
    .evt_rd_en_error    (evt_rd_en_error),
    .evt_rd_crc_error   (evt_rd_crc_error),
    .reads_outstanding  (reads_outstanding),
    .cfg_wr_shift       (cfg_wr_shift),
    .cfg_edc_lat        (cfg_edc_lat),
    .cfg_retry_limit    (cfg_retry_limit),
    .cfg_slip_edc0      (cfg_slip_edc0),
    .cfg_slip_edc1      (cfg_slip_edc1),
    .cfg_wr_dbi_en      (cfg_wr_dbi_en),
    .cfg_edc_check_en   (cfg_edc_check_en),
    .cfg_slip           (cfg_slip),
    .cfg_rd_lat         (cfg_rd_lat),
    .cfg_rd_dbi_en      (cfg_rd_dbi_en),
    .cfg_rd_crc_en      (cfg_rd_crc_en),
    .datapath_reset     (datapath_reset),
    .stall_request      (stall_request)
  );

  // Read path
  logic [31:0] edc_word_q;
  logic [31:0] edc_word_q2;
  logic        rd_valid_q;
  logic        rd_valid_q2;

  dgb_rd_path #(
    .ALIGN_FIFO_DEPTH (ALIGN_FIFO_DEPTH)
  ) u_rd_path (
    .clk                  (clk),
    .rst_n                (rst_pin_q),
    .datapath_reset       (datapath_reset),
    .scan_en              (scan_en),
    .phy_rddata           (phy_rddata),
    .phy_rddata_valid     (phy_rddata_valid),
    .dfi_rddata_en        (dfi_rddata_en),
    .cfg_slip             (cfg_slip),
    .cfg_rd_lat           (cfg_rd_lat),
    .cfg_rd_dbi_en        (cfg_rd_dbi_en),
    .cfg_rd_crc_en        (cfg_rd_crc_en),
    .dfi_rddata           (dfi_rddata),
    .dfi_rddata_valid     (dfi_rddata_valid),
    .dfi_rddata_crc_error (dfi_rddata_crc_error),
    .edc_word_q           (edc_word_q),
    .edc_word_q2          (edc_word_q2),
    .rd_valid_q           (rd_valid_q),
    .rd_valid_q2          (rd_valid_q2),
    .reads_outstanding    (reads_outstanding),
    .evt_fifo_overflow    (evt_fifo_overflow),
    .evt_fifo_underflow   (evt_fifo_underflow),
    .evt_read_unmatched   (evt_read_unmatched),
    .evt_rd_en_error      (evt_rd_en_error),
    .evt_rd_crc_error     (evt_rd_crc_error)
  );

  // Write path and retry
  dgb_wr_side u_wr_side (
    .clk               (clk),
    .rst_n             (rst_pin_q),
    .datapath_reset    (datapath_reset),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .dfi_wrdata        (dfi_wrdata),
    .dfi_wrdata_en     (dfi_wrdata_en),
    .edc_word_q        (edc_word_q),
    .edc_word_q2       (edc_word_q2),
    .rd_valid_q        (rd_valid_q),
    .rd_valid_q2       (rd_valid_q2),
    .cfg_wr_shift      (cfg_wr_shift),
    .cfg_edc_lat       (cfg_edc_lat),
    .cfg_retry_limit   (cfg_retry_limit),
    .cfg_slip_edc0     (cfg_slip_edc0),
    .cfg_slip_edc1     (cfg_slip_edc1),
    .cfg_wr_dbi_en     (cfg_wr_dbi_en),
    .cfg_edc_check_en  (cfg_edc_check_en),
    .stall_request     (stall_request),
    .dfi_retry_stall   (dfi_retry_stall),
    .dfi_wrdata_sent  (dfi_wrdata_sent),
    .dfi_wrdata_slot   (dfi_wrdata_slot),
    .phy_wrdata        (phy_wrdata),
    .phy_wrdata_en     (phy_wrdata_en),
    .evt_retired       (evt_retired),
    .retired_slot      (retired_slot),
    .evt_edc_collision (evt_edc_collision),
    .evt_wr_en_error   (evt_wr_en_error),
    .evt_replay_start  (evt_replay_start),
    .evt_edc_fail      (evt_edc_fail),
    .history_valid     (history_valid),
    .newest_slot       (newest_slot)
  );

endmodule
