// PHY read input register and second lane word
module dgb_rd_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [319:0] phy_rddata,
  input  logic         phy_rddata_valid,
  output logic [319:0] word_q,
  output logic [319:0] word_q2,
  output logic         rd_valid_q,
  output logic         rd_valid_q2,
  output logic [31:0]  edc_word_q,
  output logic [31:0]  edc_word_q2
);

  // Lane words
  always_ff @(posedge clk) begin
    word_q <= phy_rddata;
    word_q2 <= word_q;
  end

  // First word markers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_q <= 1'b0;
      rd_valid_q2 <= 1'b0;
    end else begin
      rd_valid_q <= phy_rddata_valid;
      rd_valid_q2 <= rd_valid_q;
    end
  end

  // EDC lanes for the write side
  assign edc_word_q = word_q[319:288];
  assign edc_word_q2 = word_q2[319:288];

endmodule
