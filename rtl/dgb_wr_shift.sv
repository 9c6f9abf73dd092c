// UI shift of the write path and the PHY output register.
// A burst at a UI offset s fills bits s to 15 of the current lane words and
// spills its last s UIs into bits 0 to s-1 of the next words, where they are
// merged with the burst that follows.
module dgb_wr_shift (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   ui_shift,
  input  logic         coded_valid,
  input  logic [287:0] coded_lanes,
  output logic [287:0] phy_wrdata,
  output logic [15:0]  phy_wrdata_en
);

  // Shift per lane
  logic [287:0] first_part;
  logic [287:0] second_part;
  logic [15:0]  first_enable;
  logic [15:0]  second_enable;

  for (genvar l = 0; l < 18; l++) begin : g_lane
    logic [31:0] shifted;

    assign shifted = {16'h0000, coded_lanes[16 * l +: 16]} << ui_shift;
    assign first_part[16 * l +: 16] = shifted[15:0] & {16{coded_valid}};
    assign second_part[16 * l +: 16] = shifted[31:16] & {16{coded_valid}};
  end

  assign first_enable = (16'hFFFF << ui_shift) & {16{coded_valid}};
  assign second_enable = ~(16'hFFFF << ui_shift) & {16{coded_valid}};

  // Spill into the next words
  logic [287:0] spill_data;
  logic [15:0]  spill_enable;

  always_ff @(posedge clk) begin
    spill_data <= second_part;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_enable <= 16'h0000;
    end else begin
      spill_enable <= second_enable;
    end
  end

  // PHY output register
  always_ff @(posedge clk) begin
    phy_wrdata <= first_part | spill_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_wrdata_en <= 16'h0000;
    end else begin
      phy_wrdata_en <= first_enable | spill_enable;
    end
  end

endmodule
