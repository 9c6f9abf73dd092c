// Subsystem top: eight channel partitions around the spine
// Each channel's DFI signals pass two spine stations, station 0 in the DFI
// band and station 1 beside the partition, in both directions, and rst_n takes
// the same path so that every partition leaves reset in the same cycle. The
// configuration router at the far end of the spine reaches each channel's
// register block and PHY sideband through the channel's station, and it takes
// its reset from a station 0 so that it leaves reset with every station 1.
module dgb_top (
  input  logic          clk,
  input  logic          rst_n,

  // DFI
  input  logic [2047:0] dfi_wrdata,
  input  logic [31:0]   dfi_wrdata_en,
  output logic [7:0]    dfi_retry_stall,
  output logic [7:0]    dfi_wrdata_sent,
  output logic [47:0]   dfi_wrdata_slot,
  input  logic [31:0]   dfi_rddata_en,
  output logic [2047:0] dfi_rddata,
  output logic [31:0]   dfi_rddata_valid,
  output logic [7:0]    dfi_rddata_crc_error,

  // PHY lanes
  output logic [2303:0] phy_wrdata,
  output logic [127:0]  phy_wrdata_en,
  input  logic [2559:0] phy_rddata,
  input  logic [7:0]    phy_rddata_valid,

  // PHY sideband and training
  output logic [255:0]  phy_sb_tx_data,
  output logic [7:0]    phy_sb_tx_valid,
  input  logic [7:0]    phy_sb_tx_ready,
  input  logic [255:0]  phy_sb_rx_data,
  input  logic [7:0]    phy_sb_rx_valid,
  output logic [7:0]    phy_sb_rx_ready,
  output logic [63:0]   phy_train_ctrl,
  input  logic [63:0]   phy_train_status,

  // Configuration
  input  logic [31:0]   cfg_req_data,
  input  logic          cfg_req_valid,
  output logic          cfg_req_ready,
  output logic [31:0]   cfg_rsp_data,
  output logic          cfg_rsp_valid,
  input  logic          cfg_rsp_ready,

  // Test
  input  logic          scan_en,
  input  logic          test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [71:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [71:0]   scan_out
);

  logic         station0_reset_n [8];
  logic [255:0] station0_wrdata [8];
  logic [3:0]   station0_wrdata_en [8];
  logic [3:0]   station0_rddata_en [8];

  logic [255:0] station1_rddata [8];
  logic [3:0]   station1_rddata_valid [8];
  logic         station1_rddata_load [8];
  logic         station0_wrdata_load [8];
  logic         station1_rddata_crc_error [8];
  logic         station1_retry_stall [8];
  logic         station1_replay_valid [8];
  logic [5:0]   station1_replay_slot [8];

  logic         channel_reset_n [8];
  logic [255:0] channel_wrdata [8];
  logic [3:0]   channel_wrdata_en [8];
  logic [3:0]   channel_rddata_en [8];
  logic [255:0] channel_rddata [8];
  logic [3:0]   channel_rddata_valid [8];
  logic         channel_rddata_crc_error [8];
  logic         channel_retry_stall [8];
  logic         channel_replay_valid [8];
  logic [5:0]   channel_replay_slot [8];
  logic [31:0]  channel_cfg_req_data [8];
  logic         channel_cfg_req_valid [8];
  logic         channel_cfg_req_ready [8];
  logic [31:0]  channel_cfg_rsp_data [8];
  logic         channel_cfg_rsp_valid [8];
  logic         channel_cfg_rsp_ready [8];

  logic [511:0] link_req_data;
  logic [15:0]  link_req_valid;
  logic [15:0]  link_req_ready;
  logic [511:0] link_rsp_data;
  logic [15:0]  link_rsp_valid;
  logic [15:0]  link_rsp_ready;
  logic [7:0]   train_ctrl_write;
  logic [7:0]   train_ctrl_data;
  logic [63:0]  train_status;

  logic [63:0]  scan_in_q;
  logic [63:0]  scan_out_q;
  logic [63:0]  channel_scan_out;

  // Spine stations
  for (genvar c = 0; c < 8; c++) begin : g_spine
    dgb_station_dfi u_station0 (
      .clk                      (clk),
      .scan_en                  (scan_en),
      .reset_in_n               (rst_n),
      .hold_n                   (1'b1),
      .reset_out_n              (station0_reset_n[c]),
      .dfi_wrdata_in            (dfi_wrdata[256*c +: 256]),
      .dfi_wrdata_en_in         (dfi_wrdata_en[4*c +: 4]),
      .dfi_rddata_en_in         (dfi_rddata_en[4*c +: 4]),
      .wrdata_load_in           (|dfi_wrdata_en[4*c +: 4]),
      .dfi_wrdata_out           (station0_wrdata[c]),
      .dfi_wrdata_en_out        (station0_wrdata_en[c]),
      .dfi_rddata_en_out        (station0_rddata_en[c]),
      .wrdata_load_out          (station0_wrdata_load[c]),
      .dfi_rddata_in            (station1_rddata[c]),
      .dfi_rddata_valid_in      (station1_rddata_valid[c]),
      .dfi_rddata_crc_error_in  (station1_rddata_crc_error[c]),
      .dfi_retry_stall_in       (station1_retry_stall[c]),
      .dfi_wrdata_sent_in      (station1_replay_valid[c]),
      .dfi_wrdata_slot_in       (station1_replay_slot[c]),
      .rddata_load_in           (station1_rddata_load[c]),
      .dfi_rddata_out           (dfi_rddata[256*c +: 256]),
      .dfi_rddata_valid_out     (dfi_rddata_valid[4*c +: 4]),
      .dfi_rddata_crc_error_out (dfi_rddata_crc_error[c]),
      .dfi_retry_stall_out      (dfi_retry_stall[c]),
      .dfi_wrdata_sent_out     (dfi_wrdata_sent[c]),
      .dfi_wrdata_slot_out      (dfi_wrdata_slot[6*c +: 6]),
      .rddata_load_out          ()
    );

    dgb_station_channel u_station1 (
      .clk                      (clk),
      .scan_en                  (scan_en),
      .reset_in_n               (station0_reset_n[c]),
      .reset_out_n              (channel_reset_n[c]),
      .dfi_wrdata_in            (station0_wrdata[c]),
      .dfi_wrdata_en_in         (station0_wrdata_en[c]),
      .dfi_rddata_en_in         (station0_rddata_en[c]),
      .wrdata_load_in           (station0_wrdata_load[c]),
      .dfi_wrdata_out           (channel_wrdata[c]),
      .dfi_wrdata_en_out        (channel_wrdata_en[c]),
      .dfi_rddata_en_out        (channel_rddata_en[c]),
      .dfi_rddata_in            (channel_rddata[c]),
      .dfi_rddata_valid_in      (channel_rddata_valid[c]),
      .dfi_rddata_crc_error_in  (channel_rddata_crc_error[c]),
      .dfi_retry_stall_in       (channel_retry_stall[c]),
      .dfi_wrdata_sent_in      (channel_replay_valid[c]),
      .dfi_wrdata_slot_in       (channel_replay_slot[c]),
      .dfi_rddata_out           (station1_rddata[c]),
      .dfi_rddata_valid_out     (station1_rddata_valid[c]),
      .dfi_rddata_crc_error_out (station1_rddata_crc_error[c]),
      .dfi_retry_stall_out      (station1_retry_stall[c]),
      .dfi_wrdata_sent_out     (station1_replay_valid[c]),
      .dfi_wrdata_slot_out      (station1_replay_slot[c]),
      .rddata_load_out          (station1_rddata_load[c]),
      .router_cfg_req_data      (link_req_data[32*c +: 32]),
      .router_cfg_req_valid     (link_req_valid[c]),
      .router_cfg_req_ready     (link_req_ready[c]),
      .router_cfg_rsp_data      (link_rsp_data[32*c +: 32]),
      .router_cfg_rsp_valid     (link_rsp_valid[c]),
      .router_cfg_rsp_ready     (link_rsp_ready[c]),
      .cfg_req_data             (channel_cfg_req_data[c]),
      .cfg_req_valid            (channel_cfg_req_valid[c]),
      .cfg_req_ready            (channel_cfg_req_ready[c]),
      .cfg_rsp_data             (channel_cfg_rsp_data[c]),
      .cfg_rsp_valid            (channel_cfg_rsp_valid[c]),
      .cfg_rsp_ready            (channel_cfg_rsp_ready[c]),
      .router_sb_tx_data        (link_req_data[32*(c+8) +: 32]),
      .router_sb_tx_valid       (link_req_valid[c+8]),
      .router_sb_tx_ready       (link_req_ready[c+8]),
      .router_sb_rx_data        (link_rsp_data[32*(c+8) +: 32]),
      .router_sb_rx_valid       (link_rsp_valid[c+8]),
      .router_sb_rx_ready       (link_rsp_ready[c+8]),
      .phy_sb_tx_data           (phy_sb_tx_data[32*c +: 32]),
      .phy_sb_tx_valid          (phy_sb_tx_valid[c]),
      .phy_sb_tx_ready          (phy_sb_tx_ready[c]),
      .phy_sb_rx_data           (phy_sb_rx_data[32*c +: 32]),
      .phy_sb_rx_valid          (phy_sb_rx_valid[c]),
      .phy_sb_rx_ready          (phy_sb_rx_ready[c]),
      .train_ctrl_write         (train_ctrl_write[c]),
      .train_ctrl_data          (train_ctrl_data),
      .phy_train_ctrl           (phy_train_ctrl[8*c +: 8]),
      .phy_train_status         (phy_train_status[8*c +: 8]),
      .train_status             (train_status[8*c +: 8])
    );
  end

  // Configuration router
  // Channel 6's station 0 sits next to the middle of the DFI band, and its
  // reset wire already runs up the spine to the farthest pair.
  dgb_cfg_router u_router (
    .clk              (clk),
    .reset_in_n       (station0_reset_n[6]),
    .cfg_req_data     (cfg_req_data),
    .cfg_req_valid    (cfg_req_valid),
    .cfg_req_ready    (cfg_req_ready),
    .cfg_rsp_data     (cfg_rsp_data),
    .cfg_rsp_valid    (cfg_rsp_valid),
    .cfg_rsp_ready    (cfg_rsp_ready),
    .link_req_data    (link_req_data),
    .link_req_valid   (link_req_valid),
    .link_req_ready   (link_req_ready),
    .link_rsp_data    (link_rsp_data),
    .link_rsp_valid   (link_rsp_valid),
    .link_rsp_ready   (link_rsp_ready),
    .train_ctrl_write (train_ctrl_write),
    .train_ctrl_data  (train_ctrl_data),
    .train_status     (train_status)
  );

  // Channel partitions
  dgb_channel u_channel0 (
    .clk                  (clk),
    .rst_n                (channel_reset_n[0]),
    .dfi_wrdata           (channel_wrdata[0]),
    .dfi_wrdata_en        (channel_wrdata_en[0]),
    .dfi_retry_stall      (channel_retry_stall[0]),
    .dfi_wrdata_sent     (channel_replay_valid[0]),
    .dfi_wrdata_slot      (channel_replay_slot[0]),
    .dfi_rddata_en        (channel_rddata_en[0]),
    .dfi_rddata           (channel_rddata[0]),
    .dfi_rddata_valid     (channel_rddata_valid[0]),
    .dfi_rddata_crc_error (channel_rddata_crc_error[0]),
    .phy_wrdata           (phy_wrdata[287:0]),
    .phy_wrdata_en        (phy_wrdata_en[15:0]),
    .phy_rddata           (phy_rddata[319:0]),
    .phy_rddata_valid     (phy_rddata_valid[0]),
    .cfg_req_data         (channel_cfg_req_data[0]),
    .cfg_req_valid        (channel_cfg_req_valid[0]),
    .cfg_req_ready        (channel_cfg_req_ready[0]),
    .cfg_rsp_data         (channel_cfg_rsp_data[0]),
    .cfg_rsp_valid        (channel_cfg_rsp_valid[0]),
    .cfg_rsp_ready        (channel_cfg_rsp_ready[0]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in_q[7:0]),
    .scan_out             (channel_scan_out[7:0])
  );

  dgb_channel u_channel1 (
    .clk                  (clk),
    .rst_n                (channel_reset_n[1]),
    .dfi_wrdata           (channel_wrdata[1]),
    .dfi_wrdata_en        (channel_wrdata_en[1]),
    .dfi_retry_stall      (channel_retry_stall[1]),
    .dfi_wrdata_sent     (channel_replay_valid[1]),
    .dfi_wrdata_slot      (channel_replay_slot[1]),
    .dfi_rddata_en        (channel_rddata_en[1]),
    .dfi_rddata           (channel_rddata[1]),
    .dfi_rddata_valid     (channel_rddata_valid[1]),
    .dfi_rddata_crc_error (channel_rddata_crc_error[1]),
    .phy_wrdata           (phy_wrdata[575:288]),
    .phy_wrdata_en        (phy_wrdata_en[31:16]),
    .phy_rddata           (phy_rddata[639:320]),
    .phy_rddata_valid     (phy_rddata_valid[1]),
    .cfg_req_data         (channel_cfg_req_data[1]),
    .cfg_req_valid        (channel_cfg_req_valid[1]),
    .cfg_req_ready        (channel_cfg_req_ready[1]),
    .cfg_rsp_data         (channel_cfg_rsp_data[1]),
    .cfg_rsp_valid        (channel_cfg_rsp_valid[1]),
    .cfg_rsp_ready        (channel_cfg_rsp_ready[1]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in_q[15:8]),
    .scan_out             (channel_scan_out[15:8])
  );

  dgb_channel u_channel2 (
    .clk                  (clk),
    .rst_n                (channel_reset_n[2]),
    .dfi_wrdata           (channel_wrdata[2]),
    .dfi_wrdata_en        (channel_wrdata_en[2]),
    .dfi_retry_stall      (channel_retry_stall[2]),
    .dfi_wrdata_sent     (channel_replay_valid[2]),
    .dfi_wrdata_slot      (channel_replay_slot[2]),
    .dfi_rddata_en        (channel_rddata_en[2]),
    .dfi_rddata           (channel_rddata[2]),
    .dfi_rddata_valid     (channel_rddata_valid[2]),
    .dfi_rddata_crc_error (channel_rddata_crc_error[2]),
    .phy_wrdata           (phy_wrdata[863:576]),
    .phy_wrdata_en        (phy_wrdata_en[47:32]),
    .phy_rddata           (phy_rddata[959:640]),
    .phy_rddata_valid     (phy_rddata_valid[2]),
    .cfg_req_data         (channel_cfg_req_data[2]),
    .cfg_req_valid        (channel_cfg_req_valid[2]),
    .cfg_req_ready        (channel_cfg_req_ready[2]),
    .cfg_rsp_data         (channel_cfg_rsp_data[2]),
    .cfg_rsp_valid        (channel_cfg_rsp_valid[2]),
    .cfg_rsp_ready        (channel_cfg_rsp_ready[2]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in_q[23:16]),
    .scan_out             (channel_scan_out[23:16])
  );

  dgb_channel u_channel3 (
    .clk                  (clk),
    .rst_n                (channel_reset_n[3]),
    .dfi_wrdata           (channel_wrdata[3]),
    .dfi_wrdata_en        (channel_wrdata_en[3]),
    .dfi_retry_stall      (channel_retry_stall[3]),
    .dfi_wrdata_sent     (channel_replay_valid[3]),
    .dfi_wrdata_slot      (channel_replay_slot[3]),
    .dfi_rddata_en        (channel_rddata_en[3]),
    .dfi_rddata           (channel_rddata[3]),
    .dfi_rddata_valid     (channel_rddata_valid[3]),
    .dfi_rddata_crc_error (channel_rddata_crc_error[3]),
    .phy_wrdata           (phy_wrdata[1151:864]),
    .phy_wrdata_en        (phy_wrdata_en[63:48]),
    .phy_rddata           (phy_rddata[1279:960]),
    .phy_rddata_valid     (phy_rddata_valid[3]),
    .cfg_req_data         (channel_cfg_req_data[3]),
    .cfg_req_valid        (channel_cfg_req_valid[3]),
    .cfg_req_ready        (channel_cfg_req_ready[3]),
    .cfg_rsp_data         (channel_cfg_rsp_data[3]),
    .cfg_rsp_valid        (channel_cfg_rsp_valid[3]),
    .cfg_rsp_ready        (channel_cfg_rsp_ready[3]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in_q[31:24]),
    .scan_out             (channel_scan_out[31:24])
  );

  dgb_channel u_channel4 (
    .clk                  (clk),
    .rst_n                (channel_reset_n[4]),
    .dfi_wrdata           (channel_wrdata[4]),
    .dfi_wrdata_en        (channel_wrdata_en[4]),
    .dfi_retry_stall      (channel_retry_stall[4]),
    .dfi_wrdata_sent     (channel_replay_valid[4]),
    .dfi_wrdata_slot      (channel_replay_slot[4]),
    .dfi_rddata_en        (channel_rddata_en[4]),
    .dfi_rddata           (channel_rddata[4]),
    .dfi_rddata_valid     (channel_rddata_valid[4]),
    .dfi_rddata_crc_error (channel_rddata_crc_error[4]),
    .phy_wrdata           (phy_wrdata[1439:1152]),
    .phy_wrdata_en        (phy_wrdata_en[79:64]),
    .phy_rddata           (phy_rddata[1599:1280]),
    .phy_rddata_valid     (phy_rddata_valid[4]),
    .cfg_req_data         (channel_cfg_req_data[4]),
    .cfg_req_valid        (channel_cfg_req_valid[4]),
    .cfg_req_ready        (channel_cfg_req_ready[4]),
    .cfg_rsp_data         (channel_cfg_rsp_data[4]),
    .cfg_rsp_valid        (channel_cfg_rsp_valid[4]),
    .cfg_rsp_ready        (channel_cfg_rsp_ready[4]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in_q[39:32]),
    .scan_out             (channel_scan_out[39:32])
  );

  dgb_channel u_channel5 (
    .clk                  (clk),
    .rst_n                (channel_reset_n[5]),
    .dfi_wrdata           (channel_wrdata[5]),
    .dfi_wrdata_en        (channel_wrdata_en[5]),
    .dfi_retry_stall      (channel_retry_stall[5]),
    .dfi_wrdata_sent     (channel_replay_valid[5]),
    .dfi_wrdata_slot      (channel_replay_slot[5]),
    .dfi_rddata_en        (channel_rddata_en[5]),
    .dfi_rddata           (channel_rddata[5]),
    .dfi_rddata_valid     (channel_rddata_valid[5]),
    .dfi_rddata_crc_error (channel_rddata_crc_error[5]),
    .phy_wrdata           (phy_wrdata[1727:1440]),
    .phy_wrdata_en        (phy_wrdata_en[95:80]),
    .phy_rddata           (phy_rddata[1919:1600]),
    .phy_rddata_valid     (phy_rddata_valid[5]),
    .cfg_req_data         (channel_cfg_req_data[5]),
    .cfg_req_valid        (channel_cfg_req_valid[5]),
    .cfg_req_ready        (channel_cfg_req_ready[5]),
    .cfg_rsp_data         (channel_cfg_rsp_data[5]),
    .cfg_rsp_valid        (channel_cfg_rsp_valid[5]),
    .cfg_rsp_ready        (channel_cfg_rsp_ready[5]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in_q[47:40]),
    .scan_out             (channel_scan_out[47:40])
  );

  dgb_channel u_channel6 (
    .clk                  (clk),
    .rst_n                (channel_reset_n[6]),
    .dfi_wrdata           (channel_wrdata[6]),
    .dfi_wrdata_en        (channel_wrdata_en[6]),
    .dfi_retry_stall      (channel_retry_stall[6]),
    .dfi_wrdata_sent     (channel_replay_valid[6]),
    .dfi_wrdata_slot      (channel_replay_slot[6]),
    .dfi_rddata_en        (channel_rddata_en[6]),
    .dfi_rddata           (channel_rddata[6]),
    .dfi_rddata_valid     (channel_rddata_valid[6]),
    .dfi_rddata_crc_error (channel_rddata_crc_error[6]),
    .phy_wrdata           (phy_wrdata[2015:1728]),
    .phy_wrdata_en        (phy_wrdata_en[111:96]),
    .phy_rddata           (phy_rddata[2239:1920]),
    .phy_rddata_valid     (phy_rddata_valid[6]),
    .cfg_req_data         (channel_cfg_req_data[6]),
    .cfg_req_valid        (channel_cfg_req_valid[6]),
    .cfg_req_ready        (channel_cfg_req_ready[6]),
    .cfg_rsp_data         (channel_cfg_rsp_data[6]),
    .cfg_rsp_valid        (channel_cfg_rsp_valid[6]),
    .cfg_rsp_ready        (channel_cfg_rsp_ready[6]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in_q[55:48]),
    .scan_out             (channel_scan_out[55:48])
  );

  dgb_channel u_channel7 (
    .clk                  (clk),
    .rst_n                (channel_reset_n[7]),
    .dfi_wrdata           (channel_wrdata[7]),
    .dfi_wrdata_en        (channel_wrdata_en[7]),
    .dfi_retry_stall      (channel_retry_stall[7]),
    .dfi_wrdata_sent     (channel_replay_valid[7]),
    .dfi_wrdata_slot      (channel_replay_slot[7]),
    .dfi_rddata_en        (channel_rddata_en[7]),
    .dfi_rddata           (channel_rddata[7]),
    .dfi_rddata_valid     (channel_rddata_valid[7]),
    .dfi_rddata_crc_error (channel_rddata_crc_error[7]),
    .phy_wrdata           (phy_wrdata[2303:2016]),
    .phy_wrdata_en        (phy_wrdata_en[127:112]),
    .phy_rddata           (phy_rddata[2559:2240]),
    .phy_rddata_valid     (phy_rddata_valid[7]),
    .cfg_req_data         (channel_cfg_req_data[7]),
    .cfg_req_valid        (channel_cfg_req_valid[7]),
    .cfg_req_ready        (channel_cfg_req_ready[7]),
    .cfg_rsp_data         (channel_cfg_rsp_data[7]),
    .cfg_rsp_valid        (channel_cfg_rsp_valid[7]),
    .cfg_rsp_ready        (channel_cfg_rsp_ready[7]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in_q[63:56]),
    .scan_out             (channel_scan_out[63:56])
  );

  // Partition chain ends
  // Each partition chain starts and ends in a plain register beside the scan
  // ports, so the long wires to the partition pins are register to register.
  // Scan insertion must leave these registers out, because a top chain
  // through one of them would cut the partition chain that it carries.
  always_ff @(posedge clk) begin
    scan_in_q <= scan_in[63:0];
    scan_out_q <= channel_scan_out;
  end

  assign scan_out[63:0] = scan_out_q;

  // Top scan chains
  // Chains 64 to 71 run through the top's own registers once the flow has
  // stitched them, so their outputs are tied here.
  assign scan_out[71:64] = 8'h00;

endmodule
