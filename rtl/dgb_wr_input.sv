// DFI write input register, enable check and whole-cycle write delay.
// A burst is accepted when all four phase enables are set. It then passes
// through as many delay stages as WR_SHIFT[5:4] asks for. The output is the
// burst that the next edge writes to the history.
module dgb_wr_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [255:0] dfi_wrdata,
  input  logic [3:0]   dfi_wrdata_en,
  input  logic [1:0]   shift_cycles,
  output logic         new_valid,
  output logic [255:0] new_data,
  output logic         evt_wr_en_error
);

  // DFI input register
  logic [255:0] wrdata_q;
  logic [3:0]   wrdata_en_q;

  always_ff @(posedge clk) begin
    wrdata_q <= dfi_wrdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wrdata_en_q <= 4'b0000;
    end else begin
      wrdata_en_q <= dfi_wrdata_en;
    end
  end

  // Enable check
  logic [3:0]         stage_valid;
  logic [3:0][255:0]  stage_data;

  assign stage_valid[0] = &wrdata_en_q;
  assign stage_data[0] = wrdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_wr_en_error <= 1'b0;
    end else begin
      evt_wr_en_error <= (|wrdata_en_q) & ~(&wrdata_en_q);
    end
  end

  // Cycle delay stages
  for (genvar k = 1; k < 4; k++) begin : g_delay
    logic         stage_enable;
    logic         stage_clk;
    logic [255:0] data_q;
    logic         valid_q;

    assign stage_enable = stage_valid[k - 1] & (shift_cycles >= 2'(k));

    dgb_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      data_q <= stage_data[k - 1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= stage_enable;
      end
    end

    assign stage_data[k] = data_q;
    assign stage_valid[k] = valid_q;
  end

  // Stage of the programmed delay
  assign new_valid = stage_valid[shift_cycles];
  assign new_data = stage_data[shift_cycles];

endmodule
