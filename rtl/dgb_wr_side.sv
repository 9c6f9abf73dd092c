// Write side of a channel: write path, retry controller and retry history.
// The history is four 64 x 64 memories. Memory m keeps DQ 4m to 4m+3 of a
// burst for all 16 UIs, unencoded, at the burst's slot.
module dgb_wr_side
  import dgb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         datapath_reset,
  input  logic         scan_en,
  input  logic         test_mode,

  // DFI write pins
  input  logic [255:0] dfi_wrdata,
  input  logic [3:0]   dfi_wrdata_en,

  // EDC lanes from the read side
  input  logic [31:0]  edc_word_q,
  input  logic [31:0]  edc_word_q2,
  input  logic         rd_valid_q,
  input  logic         rd_valid_q2,

  // Settings
  input  logic [5:0]   cfg_wr_shift,
  input  logic [4:0]   cfg_edc_lat,
  input  logic [3:0]   cfg_retry_limit,
  input  logic [3:0]   cfg_slip_edc0,
  input  logic [3:0]   cfg_slip_edc1,
  input  logic         cfg_wr_dbi_en,
  input  logic         cfg_edc_check_en,
  input  logic         stall_request,

  // DFI and PHY outputs
  output logic         dfi_retry_stall,
  output logic         dfi_wrdata_sent,
  output logic [5:0]   dfi_wrdata_slot,
  output logic [287:0] phy_wrdata,
  output logic [15:0]  phy_wrdata_en,

  // Status
  output logic         evt_retired,
  output logic [5:0]   retired_slot,
  output logic         evt_edc_collision,
  output logic         evt_wr_en_error,
  output logic         evt_replay_start,
  output logic         evt_edc_fail,
  output logic [6:0]   history_valid,
  output logic [5:0]   newest_slot
);

  // Channel datapath reset
  logic datapath_rst_n;

  assign datapath_rst_n = rst_n & ~datapath_reset;

  // Write path
  logic                       new_valid;
  logic [255:0]               new_data;
  logic [5:0]                 write_slot;
  logic                       replay_active;
  logic                       replay_select;
  logic [5:0]                 replay_slot;
  logic [GENERATION_BITS-1:0] generation;
  logic [255:0]               ram_read_data;
  logic                       coded_valid;
  logic [31:0]                coded_edc;
  logic [5:0]                 coded_slot;
  logic [GENERATION_BITS-1:0] coded_generation;

  dgb_wr_path u_wr_path (
    .clk              (clk),
    .rst_n            (datapath_rst_n),
    .scan_en          (scan_en),
    .dfi_wrdata       (dfi_wrdata),
    .dfi_wrdata_en    (dfi_wrdata_en),
    .cfg_wr_shift     (cfg_wr_shift),
    .cfg_wr_dbi_en    (cfg_wr_dbi_en),
    .new_valid        (new_valid),
    .new_data         (new_data),
    .write_slot       (write_slot),
    .replay_active    (replay_active),
    .replay_select    (replay_select),
    .replay_slot      (replay_slot),
    .generation       (generation),
    .ram_read_data    (ram_read_data),
    .coded_valid      (coded_valid),
    .coded_edc        (coded_edc),
    .coded_slot       (coded_slot),
    .coded_generation (coded_generation),
    .dfi_wrdata_sent (dfi_wrdata_sent),
    .dfi_wrdata_slot  (dfi_wrdata_slot),
    .phy_wrdata       (phy_wrdata),
    .phy_wrdata_en    (phy_wrdata_en),
    .evt_wr_en_error  (evt_wr_en_error)
  );

  // Retry controller
  logic       ram_read_enable;
  logic [5:0] ram_read_address;

  dgb_retry_ctrl u_retry_ctrl (
    .clk               (clk),
    .rst_n             (datapath_rst_n),
    .new_valid         (new_valid),
    .coded_valid       (coded_valid),
    .coded_edc         (coded_edc),
    .coded_slot        (coded_slot),
    .coded_generation  (coded_generation),
    .edc_word_q        (edc_word_q),
    .edc_word_q2       (edc_word_q2),
    .rd_valid_q        (rd_valid_q),
    .rd_valid_q2       (rd_valid_q2),
    .cfg_edc_lat       (cfg_edc_lat),
    .cfg_retry_limit   (cfg_retry_limit),
    .cfg_slip_edc0     (cfg_slip_edc0),
    .cfg_slip_edc1     (cfg_slip_edc1),
    .cfg_edc_check_en  (cfg_edc_check_en),
    .stall_request     (stall_request),
    .write_slot        (write_slot),
    .replay_active     (replay_active),
    .replay_select     (replay_select),
    .replay_slot       (replay_slot),
    .generation        (generation),
    .ram_read_enable   (ram_read_enable),
    .ram_read_address  (ram_read_address),
    .dfi_retry_stall   (dfi_retry_stall),
    .evt_retired       (evt_retired),
    .retired_slot      (retired_slot),
    .evt_edc_collision (evt_edc_collision),
    .evt_replay_start  (evt_replay_start),
    .evt_edc_fail      (evt_edc_fail),
    .history_valid     (history_valid),
    .newest_slot       (newest_slot)
  );

  // Retry history
  for (genvar m = 0; m < 4; m++) begin : g_ram
    logic [63:0] write_word;
    logic [63:0] read_word;

    for (genvar u = 0; u < 16; u++) begin : g_ui
      assign write_word[4 * u +: 4] = new_data[16 * u + 4 * m +: 4];
      assign ram_read_data[16 * u + 4 * m +: 4] = read_word[4 * u +: 4];
    end

    dgb_retry_ram u_ram (
      .clk           (clk),
      .test_mode     (test_mode),
      .write_enable  (new_valid),
      .write_address (write_slot),
      .write_data    (write_word),
      .read_enable   (ram_read_enable),
      .read_address  (ram_read_address),
      .read_data     (read_word)
    );
  end

endmodule
