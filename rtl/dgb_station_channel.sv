// Spine station beside a channel's partition
// It holds the second DFI stage of the channel, the station buffers of the
// channel's configuration and sideband links, the router's TRAIN_CTRL
// register of the channel and the registered training status. A copy of the
// partition's reset pin register keeps the stall and valid bits toward the
// controller at their reset values until the partition drives its own, so
// even a one-cycle rst_n pulse shows no stale stall. The links and TRAIN_CTRL
// take the partition's reset too. Like the router's, it is rst_n registered
// twice, and both ends of every link leave reset in the same cycle.
module dgb_station_channel (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset_in_n,
  output logic         reset_out_n,

  // DFI from station 0 and to the partition; wrdata_load_in is station 0's
  // registered OR of the write data enables, which opens this stage's gate
  input  logic [255:0] dfi_wrdata_in,
  input  logic [3:0]   dfi_wrdata_en_in,
  input  logic [3:0]   dfi_rddata_en_in,
  input  logic         wrdata_load_in,
  output logic [255:0] dfi_wrdata_out,
  output logic [3:0]   dfi_wrdata_en_out,
  output logic [3:0]   dfi_rddata_en_out,

  // DFI from the partition and to station 0
  input  logic [255:0] dfi_rddata_in,
  input  logic [3:0]   dfi_rddata_valid_in,
  input  logic         dfi_rddata_crc_error_in,
  input  logic         dfi_retry_stall_in,
  input  logic         dfi_wrdata_sent_in,
  input  logic [5:0]   dfi_wrdata_slot_in,
  output logic [255:0] dfi_rddata_out,
  output logic [3:0]   dfi_rddata_valid_out,
  output logic         dfi_rddata_crc_error_out,
  output logic         dfi_retry_stall_out,
  output logic         dfi_wrdata_sent_out,
  output logic [5:0]   dfi_wrdata_slot_out,
  // Registered OR of the valid bits, which opens station 0's read data gate
  output logic         rddata_load_out,

  // Configuration link, router side
  input  logic [31:0]  router_cfg_req_data,
  input  logic         router_cfg_req_valid,
  output logic         router_cfg_req_ready,
  output logic [31:0]  router_cfg_rsp_data,
  output logic         router_cfg_rsp_valid,
  input  logic         router_cfg_rsp_ready,

  // Configuration link, partition side
  output logic [31:0]  cfg_req_data,
  output logic         cfg_req_valid,
  input  logic         cfg_req_ready,
  input  logic [31:0]  cfg_rsp_data,
  input  logic         cfg_rsp_valid,
  output logic         cfg_rsp_ready,

  // Sideband link, router side
  input  logic [31:0]  router_sb_tx_data,
  input  logic         router_sb_tx_valid,
  output logic         router_sb_tx_ready,
  output logic [31:0]  router_sb_rx_data,
  output logic         router_sb_rx_valid,
  input  logic         router_sb_rx_ready,

  // Sideband link, PHY side
  output logic [31:0]  phy_sb_tx_data,
  output logic         phy_sb_tx_valid,
  input  logic         phy_sb_tx_ready,
  input  logic [31:0]  phy_sb_rx_data,
  input  logic         phy_sb_rx_valid,
  output logic         phy_sb_rx_ready,

  // Training buses
  input  logic         train_ctrl_write,
  input  logic [7:0]   train_ctrl_data,
  output logic [7:0]   phy_train_ctrl,
  input  logic [7:0]   phy_train_status,
  output logic [7:0]   train_status
);

  logic partition_reset_q;
  logic sb_tx_valid;
  logic sb_rx_ready;

  // Partition reset pin copy
  always_ff @(posedge clk) begin
    partition_reset_q <= reset_out_n;
  end

  // DFI stage
  dgb_station_dfi u_dfi (
    .clk                      (clk),
    .scan_en                  (scan_en),
    .reset_in_n               (reset_in_n),
    .hold_n                   (partition_reset_q),
    .reset_out_n              (reset_out_n),
    .dfi_wrdata_in            (dfi_wrdata_in),
    .dfi_wrdata_en_in         (dfi_wrdata_en_in),
    .dfi_rddata_en_in         (dfi_rddata_en_in),
    .wrdata_load_in           (wrdata_load_in),
    .dfi_wrdata_out           (dfi_wrdata_out),
    .dfi_wrdata_en_out        (dfi_wrdata_en_out),
    .dfi_rddata_en_out        (dfi_rddata_en_out),
    .wrdata_load_out          (),
    .dfi_rddata_in            (dfi_rddata_in),
    .dfi_rddata_valid_in      (dfi_rddata_valid_in),
    .dfi_rddata_crc_error_in  (dfi_rddata_crc_error_in),
    .dfi_retry_stall_in       (dfi_retry_stall_in),
    .dfi_wrdata_sent_in      (dfi_wrdata_sent_in),
    .dfi_wrdata_slot_in       (dfi_wrdata_slot_in),
    .rddata_load_in           (|dfi_rddata_valid_in),
    .dfi_rddata_out           (dfi_rddata_out),
    .dfi_rddata_valid_out     (dfi_rddata_valid_out),
    .dfi_rddata_crc_error_out (dfi_rddata_crc_error_out),
    .dfi_retry_stall_out      (dfi_retry_stall_out),
    .dfi_wrdata_sent_out     (dfi_wrdata_sent_out),
    .dfi_wrdata_slot_out      (dfi_wrdata_slot_out),
    .rddata_load_out          (rddata_load_out)
  );

  // Configuration link buffers
  dgb_skid_buffer #(
    .WIDTH (32)
  ) u_cfg_req_buffer (
    .clk       (clk),
    .rst_n     (reset_out_n),
    .in_data   (router_cfg_req_data),
    .in_valid  (router_cfg_req_valid),
    .in_ready  (router_cfg_req_ready),
    .out_data  (cfg_req_data),
    .out_valid (cfg_req_valid),
    .out_ready (cfg_req_ready)
  );

  dgb_skid_buffer #(
    .WIDTH (32)
  ) u_cfg_rsp_buffer (
    .clk       (clk),
    .rst_n     (reset_out_n),
    .in_data   (cfg_rsp_data),
    .in_valid  (cfg_rsp_valid),
    .in_ready  (cfg_rsp_ready),
    .out_data  (router_cfg_rsp_data),
    .out_valid (router_cfg_rsp_valid),
    .out_ready (router_cfg_rsp_ready)
  );

  // Sideband link buffers
  // The handshakes at the phy_sb_ ports are gated with the reset as well, so
  // no word moves there while the buffers are held.
  dgb_skid_buffer #(
    .WIDTH (32)
  ) u_sb_tx_buffer (
    .clk       (clk),
    .rst_n     (reset_out_n),
    .in_data   (router_sb_tx_data),
    .in_valid  (router_sb_tx_valid),
    .in_ready  (router_sb_tx_ready),
    .out_data  (phy_sb_tx_data),
    .out_valid (sb_tx_valid),
    .out_ready (phy_sb_tx_ready)
  );

  assign phy_sb_tx_valid = sb_tx_valid && reset_out_n;

  dgb_skid_buffer #(
    .WIDTH (32)
  ) u_sb_rx_buffer (
    .clk       (clk),
    .rst_n     (reset_out_n),
    .in_data   (phy_sb_rx_data),
    .in_valid  (phy_sb_rx_valid),
    .in_ready  (sb_rx_ready),
    .out_data  (router_sb_rx_data),
    .out_valid (router_sb_rx_valid),
    .out_ready (router_sb_rx_ready)
  );

  assign phy_sb_rx_ready = sb_rx_ready && reset_out_n;

  // Training control
  always_ff @(posedge clk) begin
    if (!reset_out_n) begin
      phy_train_ctrl <= 8'h00;
    end else if (train_ctrl_write) begin
      phy_train_ctrl <= train_ctrl_data;
    end
  end

  // Training status
  always_ff @(posedge clk) begin
    train_status <= phy_train_status;
  end

endmodule
