// Replay select and DC bus inversion of the write path.
// Each cycle either a new burst or a burst read back from the history enters
// this register, and it is marked at the DFI pins with its slot. During a
// replay new bursts go only to the history, so the replay keeps slot order
// ahead of them. A byte with more than four zeros in a UI is sent inverted.
module dgb_wr_encode
  import dgb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       dbi_enable,
  input  logic                       new_valid,
  input  logic [255:0]               new_data,
  input  logic [5:0]                 write_slot,
  input  logic                       replay_active,
  input  logic                       replay_select,
  input  logic [5:0]                 replay_slot,
  input  logic [255:0]               ram_data,
  input  logic [GENERATION_BITS-1:0] generation,
  output logic                       encoded_valid,
  output logic [255:0]               encoded_data,
  output logic [31:0]                encoded_dbi,
  output logic [5:0]                 encoded_slot,
  output logic [GENERATION_BITS-1:0] encoded_generation,
  output logic                       dfi_wrdata_sent,
  output logic [5:0]                 dfi_wrdata_slot
);

  // Replay select
  logic         next_valid;
  logic [255:0] select_data;
  logic [5:0]   select_slot;

  assign next_valid = replay_select | (new_valid & ~replay_active);
  assign select_data = replay_select ? ram_data : new_data;
  assign select_slot = replay_select ? replay_slot : write_slot;

  // Inversion per byte and UI
  logic [31:0]  invert;
  logic [255:0] next_data;
  logic [31:0]  next_dbi;

  always_comb begin
    for (int u = 0; u < 16; u++) begin
      for (int b = 0; b < 2; b++) begin
        invert[16 * b + u] = dbi_enable & dgb_dbi_invert(select_data[16 * u + 8 * b +: 8]);
        next_data[16 * u + 8 * b +: 8] = select_data[16 * u + 8 * b +: 8] ^ {8{invert[16 * b + u]}};
      end
    end
  end

  assign next_dbi = ~invert;

  // Encode register
  logic encode_clk;

  dgb_clock_gate u_gate (
    .clk         (clk),
    .enable      (next_valid),
    .test_enable (scan_en),
    .gated_clk   (encode_clk)
  );

  always_ff @(posedge encode_clk) begin
    encoded_data <= next_data;
    encoded_dbi <= next_dbi;
    encoded_slot <= select_slot;
    encoded_generation <= generation;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      encoded_valid <= 1'b0;
    end else begin
      encoded_valid <= next_valid;
    end
  end

  // Burst marks at the DFI pins
  // They leave two cycles ahead of the burst's UI 0 at the PHY pins, which the
  // two spine stations make up on the way to the controller.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dfi_wrdata_sent <= 1'b0;
      dfi_wrdata_slot <= 6'd0;
    end else begin
      dfi_wrdata_sent <= next_valid;
      dfi_wrdata_slot <= select_slot;
    end
  end

endmodule
