// One register stage of a synchronous reset, kept as a module of its own so that synthesis does not
// merge it with another register of the same input
module dgb_reset_stage (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  always_ff @(posedge clk) begin
    reset_out_n <= reset_in_n;
  end

endmodule
