// Write datapath from the DFI pins to the PHY lane words.
// New bursts are registered, delayed by whole cycles of the write shift, and
// handed to the history. The replay select then takes either the new burst or
// the history's read data, and the burst is inverted, coded, transposed and
// placed at its UI offset in the PHY output register.
module dgb_wr_path
  import dgb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // DFI write pins
  input  logic [255:0]               dfi_wrdata,
  input  logic [3:0]                 dfi_wrdata_en,

  // Settings
  input  logic [5:0]                 cfg_wr_shift,
  input  logic                       cfg_wr_dbi_en,

  // History write
  output logic                       new_valid,
  output logic [255:0]               new_data,

  // Replay from the retry controller
  input  logic [5:0]                 write_slot,
  input  logic                       replay_active,
  input  logic                       replay_select,
  input  logic [5:0]                 replay_slot,
  input  logic [GENERATION_BITS-1:0] generation,
  input  logic [255:0]               ram_read_data,

  // Burst entering the PHY output register
  output logic                       coded_valid,
  output logic [31:0]                coded_edc,
  output logic [5:0]                 coded_slot,
  output logic [GENERATION_BITS-1:0] coded_generation,

  // Burst marks and PHY write pins
  output logic                       dfi_wrdata_sent,
  output logic [5:0]                 dfi_wrdata_slot,
  output logic [287:0]               phy_wrdata,
  output logic [15:0]                phy_wrdata_en,

  output logic                       evt_wr_en_error
);

  // Input register and delay stages
  dgb_wr_input u_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .dfi_wrdata      (dfi_wrdata),
    .dfi_wrdata_en   (dfi_wrdata_en),
    .shift_cycles    (cfg_wr_shift[5:4]),
    .new_valid       (new_valid),
    .new_data        (new_data),
    .evt_wr_en_error (evt_wr_en_error)
  );

  // Replay select and inversion
  logic                       encoded_valid;
  logic [255:0]               encoded_data;
  logic [31:0]                encoded_dbi;
  logic [5:0]                 encoded_slot;
  logic [GENERATION_BITS-1:0] encoded_generation;

  dgb_wr_encode u_encode (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .dbi_enable         (cfg_wr_dbi_en),
    .new_valid          (new_valid),
    .new_data           (new_data),
    .write_slot         (write_slot),
    .replay_active      (replay_active),
    .replay_select      (replay_select),
    .replay_slot        (replay_slot),
    .ram_data           (ram_read_data),
    .generation         (generation),
    .encoded_valid      (encoded_valid),
    .encoded_data       (encoded_data),
    .encoded_dbi        (encoded_dbi),
    .encoded_slot       (encoded_slot),
    .encoded_generation (encoded_generation),
    .dfi_wrdata_sent   (dfi_wrdata_sent),
    .dfi_wrdata_slot    (dfi_wrdata_slot)
  );

  // CRC-8 and transposition
  logic [287:0] coded_lanes;

  dgb_wr_crc u_crc (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .encoded_valid      (encoded_valid),
    .encoded_data       (encoded_data),
    .encoded_dbi        (encoded_dbi),
    .encoded_slot       (encoded_slot),
    .encoded_generation (encoded_generation),
    .coded_valid        (coded_valid),
    .coded_lanes        (coded_lanes),
    .coded_edc          (coded_edc),
    .coded_slot         (coded_slot),
    .coded_generation   (coded_generation)
  );

  // UI shift and PHY output register
  dgb_wr_shift u_shift (
    .clk           (clk),
    .rst_n         (rst_n),
    .ui_shift      (cfg_wr_shift[3:0]),
    .coded_valid   (coded_valid),
    .coded_lanes   (coded_lanes),
    .phy_wrdata    (phy_wrdata),
    .phy_wrdata_en (phy_wrdata_en)
  );

endmodule
