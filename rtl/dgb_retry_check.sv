// EDC alignment and compare of the retry controller.
// The two EDC words of a due check are aligned by the slips of lanes 18 and 19
// and compared with the expected codes. Read data on the EDC lanes in either
// cycle counts as a mismatch. The outcome is registered for the decision.
module dgb_retry_check
  import dgb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [31:0]                edc_word_q,
  input  logic [31:0]                edc_word_q2,
  input  logic                       rd_valid_q,
  input  logic                       rd_valid_q2,
  input  logic [3:0]                 cfg_slip_edc0,
  input  logic [3:0]                 cfg_slip_edc1,
  input  logic                       due_valid,
  input  logic [31:0]                due_edc,
  input  logic [5:0]                 due_slot,
  input  logic [GENERATION_BITS-1:0] due_generation,
  input  logic                       due_check,
  output logic                       result_valid,
  output logic                       result_failed,
  output logic                       result_collision,
  output logic [5:0]                 result_slot,
  output logic [GENERATION_BITS-1:0] result_generation
);

  // Alignment per EDC lane
  logic [31:0] edc_pair0;
  logic [31:0] edc_pair1;
  logic [31:0] edc_aligned;

  assign edc_pair0 = {edc_word_q[15:0], edc_word_q2[15:0]};
  assign edc_pair1 = {edc_word_q[31:16], edc_word_q2[31:16]};
  assign edc_aligned[15:0] = 16'(edc_pair0 >> cfg_slip_edc0);
  assign edc_aligned[31:16] = 16'(edc_pair1 >> cfg_slip_edc1);

  // Compare
  logic mismatch;
  logic collision;

  assign mismatch = edc_aligned != due_edc;
  assign collision = due_check & (rd_valid_q | rd_valid_q2);

  // Mismatch register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= due_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_failed <= due_check & mismatch | collision;
    result_collision <= collision;
    result_slot <= due_slot;
    result_generation <= due_generation;
  end

endmodule
