// Two-entry valid/ready buffer with registered ready and valid
// The output entry feeds the consumer, and a second entry catches the word
// that was already on its way when the consumer stopped. Both sides therefore
// see only registers, and the link still moves one word per cycle.
module dgb_skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,

  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  logic             in_ready_q;
  logic             out_valid_q;
  logic [WIDTH-1:0] out_data_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             in_take;
  logic             out_load;

  assign in_take = in_valid && in_ready_q;
  assign out_load = !out_valid_q || out_ready;

  // Entry state and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready_q <= 1'b0;
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_load) begin
      in_ready_q <= 1'b1;
      out_valid_q <= skid_valid_q || in_take;
      skid_valid_q <= 1'b0;
    end else begin
      in_ready_q <= !(skid_valid_q || in_take);
      skid_valid_q <= skid_valid_q || in_take;
    end
  end

  // Entry data
  always_ff @(posedge clk) begin
    if (out_load && skid_valid_q) begin
      out_data_q <= skid_data_q;
    end else if (out_load && in_take) begin
      out_data_q <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_load && in_take) begin
      skid_data_q <= in_data;
    end
  end

  assign in_ready = in_ready_q;
  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

endmodule
