// Per-lane slip alignment of a read burst
module dgb_rd_align (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [319:0] word_q,
  input  logic [319:0] word_q2,
  input  logic         rd_valid_q2,
  input  logic [79:0]  cfg_slip,
  output logic [319:0] aligned_q,
  output logic         aligned_valid_q
);

  // UI u of lane l sits at bit SLIP[l] + u of the first word and the second
  // word continues it, so each lane is a 16-bit window into 32 bits.
  for (genvar lane = 0; lane < 20; lane++) begin : g_lane
    logic [31:0] pair;
    logic [3:0]  slip;

    assign pair = {word_q[16 * lane +: 16], word_q2[16 * lane +: 16]};
    assign slip = cfg_slip[4 * lane +: 4];

    always_ff @(posedge clk) begin
      aligned_q[16 * lane +: 16] <= pair[{1'b0, slip} +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_valid_q <= 1'b0;
    end else begin
      aligned_valid_q <= rd_valid_q2;
    end
  end

endmodule
