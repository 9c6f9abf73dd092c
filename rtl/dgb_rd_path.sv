// Read path from the PHY lanes to the DFI read outputs.
// Lane words are registered at the pins, joined with the next word, aligned by
// the per-lane slips, checked and decoded, and held in the alignment FIFO until
// the read enable, delayed by RD_LAT, pops them. PHY pin to DFI pin takes six
// cycles for a burst that is popped as it arrives.
module dgb_rd_path #(
  parameter int ALIGN_FIFO_DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         datapath_reset,
  input  logic         scan_en,
  input  logic [319:0] phy_rddata,
  input  logic         phy_rddata_valid,
  input  logic [3:0]   dfi_rddata_en,
  input  logic [79:0]  cfg_slip,
  input  logic [5:0]   cfg_rd_lat,
  input  logic         cfg_rd_dbi_en,
  input  logic         cfg_rd_crc_en,
  output logic [255:0] dfi_rddata,
  output logic [3:0]   dfi_rddata_valid,
  output logic         dfi_rddata_crc_error,
  output logic [31:0]  edc_word_q,
  output logic [31:0]  edc_word_q2,
  output logic         rd_valid_q,
  output logic         rd_valid_q2,
  output logic         reads_outstanding,
  output logic         evt_fifo_overflow,
  output logic         evt_fifo_underflow,
  output logic         evt_read_unmatched,
  output logic         evt_rd_en_error,
  output logic         evt_rd_crc_error
);

  logic path_rst_n;

  assign path_rst_n = rst_n & ~datapath_reset;

  // PHY input register and second word
  logic [319:0] word_q;
  logic [319:0] word_q2;

  dgb_rd_input u_input (
    .clk              (clk),
    .rst_n            (path_rst_n),
    .phy_rddata       (phy_rddata),
    .phy_rddata_valid (phy_rddata_valid),
    .word_q           (word_q),
    .word_q2          (word_q2),
    .rd_valid_q       (rd_valid_q),
    .rd_valid_q2      (rd_valid_q2),
    .edc_word_q       (edc_word_q),
    .edc_word_q2      (edc_word_q2)
  );

  // Slip alignment
  logic [319:0] aligned_q;
  logic         aligned_valid_q;

  dgb_rd_align u_align (
    .clk             (clk),
    .rst_n           (path_rst_n),
    .word_q          (word_q),
    .word_q2         (word_q2),
    .rd_valid_q2     (rd_valid_q2),
    .cfg_slip        (cfg_slip),
    .aligned_q       (aligned_q),
    .aligned_valid_q (aligned_valid_q)
  );

  // CRC check and DBI decode
  logic [255:0] burst_q;
  logic         burst_crc_error_q;
  logic         burst_valid_q;

  dgb_rd_check u_check (
    .clk               (clk),
    .rst_n             (path_rst_n),
    .aligned_q         (aligned_q),
    .aligned_valid_q   (aligned_valid_q),
    .cfg_rd_dbi_en     (cfg_rd_dbi_en),
    .cfg_rd_crc_en     (cfg_rd_crc_en),
    .burst_q           (burst_q),
    .burst_crc_error_q (burst_crc_error_q),
    .burst_valid_q     (burst_valid_q)
  );

  // Read enable and pop schedule
  logic enable_request;
  logic pop;
  logic pops_pending;

  dgb_rd_enable u_enable (
    .clk             (clk),
    .rst_n           (path_rst_n),
    .dfi_rddata_en   (dfi_rddata_en),
    .cfg_rd_lat      (cfg_rd_lat),
    .enable_request  (enable_request),
    .pop             (pop),
    .pops_pending    (pops_pending),
    .evt_rd_en_error (evt_rd_en_error)
  );

  // Alignment FIFO and DFI output register
  logic enables_unmatched;
  logic entries_held;

  dgb_rd_fifo #(
    .DEPTH (ALIGN_FIFO_DEPTH)
  ) u_fifo (
    .clk                  (clk),
    .rst_n                (path_rst_n),
    .scan_en              (scan_en),
    .burst_q              (burst_q),
    .burst_crc_error_q    (burst_crc_error_q),
    .burst_valid_q        (burst_valid_q),
    .enable_request       (enable_request),
    .pop                  (pop),
    .dfi_rddata           (dfi_rddata),
    .dfi_rddata_valid     (dfi_rddata_valid),
    .dfi_rddata_crc_error (dfi_rddata_crc_error),
    .enables_unmatched    (enables_unmatched),
    .entries_held         (entries_held),
    .evt_fifo_overflow    (evt_fifo_overflow),
    .evt_fifo_underflow   (evt_fifo_underflow),
    .evt_read_unmatched   (evt_read_unmatched),
    .evt_rd_crc_error     (evt_rd_crc_error)
  );

  // A read counts as outstanding until its pop, so a datapath reset never
  // cuts off a burst that the controller still expects.
  assign reads_outstanding = enable_request | pops_pending | enables_unmatched | entries_held;

endmodule
