// Read CRC check, DBI decode and return to DFI bit order.
// The four codes are computed over the aligned pins before decoding and
// compared with the EDC lanes of the same burst. The DQ lanes are decoded per
// byte and UI and renamed to DFI bits, so the transposition costs no logic.
module dgb_rd_check
  import dgb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [319:0] aligned_q,
  input  logic         aligned_valid_q,
  input  logic         cfg_rd_dbi_en,
  input  logic         cfg_rd_crc_en,
  output logic [255:0] burst_q,
  output logic         burst_crc_error_q,
  output logic         burst_valid_q
);

  // CRC check per byte
  logic [1:0] mismatch;

  for (genvar b = 0; b < 2; b++) begin : g_byte
    logic [127:0] dq_lanes;
    logic [15:0]  dbi_lane;
    logic [15:0]  edc_lane;
    logic [7:0]   code_low;
    logic [7:0]   code_high;

    assign dq_lanes = aligned_q[128 * b +: 128];
    assign dbi_lane = aligned_q[16 * (LANE_DBI0 + b) +: 16];
    assign edc_lane = aligned_q[16 * (LANE_EDC0 + b) +: 16];
    assign code_low = dgb_crc8_lanes(dq_lanes, dbi_lane, 0);
    assign code_high = dgb_crc8_lanes(dq_lanes, dbi_lane, 1);
    assign mismatch[b] = dgb_edc_word(code_low, code_high) != edc_lane;
  end

  // DBI decode and transposition
  logic [255:0] decoded;

  always_comb begin
    for (int u = 0; u < UI_COUNT; u++) begin
      for (int d = 0; d < DQ_COUNT; d++) begin
        decoded[dgb_dfi_bit(u, d)] = aligned_q[16 * d + u]
                                   ^ (cfg_rd_dbi_en & ~aligned_q[16 * (LANE_DBI0 + d / 8) + u]);
      end
    end
  end

  always_ff @(posedge clk) begin
    burst_q <= decoded;
    burst_crc_error_q <= cfg_rd_crc_en & (|mismatch);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_valid_q <= 1'b0;
    end else begin
      burst_valid_q <= aligned_valid_q;
    end
  end

endmodule
