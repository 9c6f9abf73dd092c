// Read enable input register and RD_LAT pop schedule.
// An accepted enable sets bit RD_LAT - 1 of a queue that shifts toward bit 0,
// and bit 0 pops the alignment FIFO. Inserting at the programmed position
// keeps the pop a register output, where a tapped delay line would put a
// 64:1 multiplexer in front of the FIFO controls.
module dgb_rd_enable (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] dfi_rddata_en,
  input  logic [5:0] cfg_rd_lat,
  output logic       enable_request,
  output logic       pop,
  output logic       pops_pending,
  output logic       evt_rd_en_error
);

  // DFI input register
  logic [3:0] enable_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 4'b0000;
    end else begin
      enable_q <= dfi_rddata_en;
    end
  end

  assign enable_request = &enable_q;
  assign evt_rd_en_error = (|enable_q) & ~enable_request;

  // Pop queue
  logic [62:0] pop_queue_q;
  logic [63:0] queue_shift;

  assign queue_shift = {1'b0, pop_queue_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_queue_q <= '0;
    end else begin
      for (int i = 0; i < 63; i++) begin
        pop_queue_q[i] <= queue_shift[i + 1] | (enable_request & (cfg_rd_lat == 6'(i + 1)));
      end
    end
  end

  // Enable register pops directly at RD_LAT 0
  assign pop = pop_queue_q[0] | (enable_request & (cfg_rd_lat == 6'd0));
  assign pops_pending = |pop_queue_q;

endmodule
