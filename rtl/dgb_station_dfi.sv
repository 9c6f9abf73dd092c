// One spine stage of a channel's DFI signals, in both directions
// Enables toward the partition are cleared by the reset that travels with the
// data, so a station refuses exactly the cycles in which rst_n was low at the
// port. Stall and valid bits toward the controller are held at their reset
// values while any reset input is low, which keeps them covered until the
// stage behind them has itself been reset. Burst data loads only with its
// enable or valid, through a clock gate, and has no reset. Each gate's enable
// comes registered from the stage before it (wrdata_load_in, rddata_load_in),
// which registers the OR of its own enable or valid inputs beside those
// registers (wrdata_load_out, rddata_load_out), so that the long spine wire
// between the stations ends on the gate's enable without an OR gate after it.
module dgb_station_dfi (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset_in_n,
  input  logic         hold_n,
  output logic         reset_out_n,

  input  logic [255:0] dfi_wrdata_in,
  input  logic [3:0]   dfi_wrdata_en_in,
  input  logic [3:0]   dfi_rddata_en_in,
  input  logic         wrdata_load_in,
  output logic [255:0] dfi_wrdata_out,
  output logic [3:0]   dfi_wrdata_en_out,
  output logic [3:0]   dfi_rddata_en_out,
  output logic         wrdata_load_out,

  input  logic [255:0] dfi_rddata_in,
  input  logic [3:0]   dfi_rddata_valid_in,
  input  logic         dfi_rddata_crc_error_in,
  input  logic         dfi_retry_stall_in,
  input  logic         dfi_wrdata_sent_in,
  input  logic [5:0]   dfi_wrdata_slot_in,
  input  logic         rddata_load_in,
  output logic [255:0] dfi_rddata_out,
  output logic [3:0]   dfi_rddata_valid_out,
  output logic         dfi_rddata_crc_error_out,
  output logic         dfi_retry_stall_out,
  output logic         dfi_wrdata_sent_out,
  output logic [5:0]   dfi_wrdata_slot_out,
  output logic         rddata_load_out
);

  logic down_reset_n;
  logic wrdata_load;
  logic wrdata_clk;
  logic rddata_load;
  logic rddata_clk;

  // Reset distribution
  always_ff @(posedge clk) begin
    reset_out_n <= reset_in_n;
  end

  // Toward the partition
  always_ff @(posedge clk) begin
    if (!reset_in_n) begin
      dfi_wrdata_en_out <= 4'b0000;
      dfi_rddata_en_out <= 4'b0000;
      wrdata_load_out <= 1'b0;
    end else begin
      dfi_wrdata_en_out <= dfi_wrdata_en_in;
      dfi_rddata_en_out <= dfi_rddata_en_in;
      wrdata_load_out <= |dfi_wrdata_en_in;
    end
  end

  // Equal to |dfi_wrdata_en_in in every cycle: wrdata_load_out of the stage
  // before is the OR of its dfi_wrdata_en_out, under the same reset.
  assign wrdata_load = wrdata_load_in;

  dgb_clock_gate u_wrdata_gate (
    .clk         (clk),
    .enable      (wrdata_load),
    .test_enable (scan_en),
    .gated_clk   (wrdata_clk)
  );

  always_ff @(posedge wrdata_clk) begin
    dfi_wrdata_out <= dfi_wrdata_in;
  end

  // Toward the controller
  assign down_reset_n = reset_in_n && reset_out_n && hold_n;

  always_ff @(posedge clk) begin
    if (!down_reset_n) begin
      dfi_retry_stall_out <= 1'b1;
      dfi_rddata_valid_out <= 4'b0000;
      rddata_load_out <= 1'b0;
      dfi_rddata_crc_error_out <= 1'b0;
      dfi_wrdata_sent_out <= 1'b0;
    end else begin
      dfi_retry_stall_out <= dfi_retry_stall_in;
      dfi_rddata_valid_out <= dfi_rddata_valid_in;
      rddata_load_out <= |dfi_rddata_valid_in;
      dfi_rddata_crc_error_out <= dfi_rddata_crc_error_in;
      dfi_wrdata_sent_out <= dfi_wrdata_sent_in;
    end
  end

  always_ff @(posedge clk) begin
    dfi_wrdata_slot_out <= dfi_wrdata_slot_in;
  end

  // Equal to |dfi_rddata_valid_in in every cycle: rddata_load_out of the
  // stage before is the OR of its dfi_rddata_valid_out, under the same reset.
  assign rddata_load = rddata_load_in;

  dgb_clock_gate u_rddata_gate (
    .clk         (clk),
    .enable      (rddata_load),
    .test_enable (scan_en),
    .gated_clk   (rddata_clk)
  );

  always_ff @(posedge rddata_clk) begin
    dfi_rddata_out <= dfi_rddata_in;
  end

endmodule
