// CRC-8 and transposition of the write path.
// The encoded burst is renamed into 18 lane words (16 DQ, then DBI of byte 0
// and byte 1). Each byte lane gets two CRC-8 codes, over UIs 0 to 7 and 8 to 15,
// which are kept as the EDC lane words expected back from the DRAM.
module dgb_wr_crc
  import dgb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       encoded_valid,
  input  logic [255:0]               encoded_data,
  input  logic [31:0]                encoded_dbi,
  input  logic [5:0]                 encoded_slot,
  input  logic [GENERATION_BITS-1:0] encoded_generation,
  output logic                       coded_valid,
  output logic [287:0]               coded_lanes,
  output logic [31:0]                coded_edc,
  output logic [5:0]                 coded_slot,
  output logic [GENERATION_BITS-1:0] coded_generation
);

  // Transposition
  logic [287:0] lanes;

  always_comb begin
    for (int d = 0; d < 16; d++) begin
      for (int u = 0; u < 16; u++) begin
        lanes[16 * d + u] = encoded_data[16 * u + d];
      end
    end
    lanes[16 * LANE_DBI0 +: 16] = encoded_dbi[15:0];
    lanes[16 * LANE_DBI1 +: 16] = encoded_dbi[31:16];
  end

  // CRC-8 per byte lane and half
  logic [31:0] edc;

  for (genvar b = 0; b < 2; b++) begin : g_byte
    logic [7:0] code_low;
    logic [7:0] code_high;

    assign code_low = dgb_crc8_lanes(lanes[128 * b +: 128], lanes[16 * (LANE_DBI0 + b) +: 16], 0);
    assign code_high = dgb_crc8_lanes(lanes[128 * b +: 128], lanes[16 * (LANE_DBI0 + b) +: 16], 1);
    assign edc[16 * b +: 16] = dgb_edc_word(code_low, code_high);
  end

  // Code register
  logic coded_clk;

  dgb_clock_gate u_gate (
    .clk         (clk),
    .enable      (encoded_valid),
    .test_enable (scan_en),
    .gated_clk   (coded_clk)
  );

  always_ff @(posedge coded_clk) begin
    coded_lanes <= lanes;
    coded_edc <= edc;
    coded_slot <= encoded_slot;
    coded_generation <= encoded_generation;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coded_valid <= 1'b0;
    end else begin
      coded_valid <= encoded_valid;
    end
  end

endmodule
