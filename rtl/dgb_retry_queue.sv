// EDC check queue of the retry controller.
// Every burst that enters the PHY output register leaves an entry with its
// expected EDC lane words, slot and generation tag. Entries sit in a ring that
// is written once per cycle and read EDC_LAT + 1 cycles after the burst's UI 0
// was at the PHY pins, so the due register holds an entry when both of its EDC
// words have been captured.
module dgb_retry_queue
  import dgb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [4:0]                 cfg_edc_lat,
  input  logic                       cfg_edc_check_en,
  input  logic                       coded_valid,
  input  logic [31:0]                coded_edc,
  input  logic [5:0]                 coded_slot,
  input  logic [GENERATION_BITS-1:0] coded_generation,
  output logic                       due_valid,
  output logic [31:0]                due_edc,
  output logic [5:0]                 due_slot,
  output logic [GENERATION_BITS-1:0] due_generation,
  output logic                       due_check
);

  localparam int ENTRY_BITS = 32 + 6 + GENERATION_BITS + 1;

  // Entry register, in the edge of the PHY output register
  logic                  entry_valid;
  logic [ENTRY_BITS-1:0] entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= coded_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (coded_valid) begin
      entry <= {cfg_edc_check_en, coded_generation, coded_slot, coded_edc};
    end
  end

  // Ring pointers
  // The read pointer trails the write pointer by EDC_LAT + 1, and the ring of
  // 32 entries still holds an entry that is read 32 cycles after it was written.
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
    end else begin
      write_pointer <= write_pointer + 5'd1;
      read_pointer <= write_pointer - cfg_edc_lat;
    end
  end

  // Ring
  logic [31:0]           ring_valid;
  logic [ENTRY_BITS-1:0] ring [32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_valid <= 32'd0;
    end else begin
      ring_valid[write_pointer] <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      ring[write_pointer] <= entry;
    end
  end

  // Due register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due_valid <= 1'b0;
    end else begin
      due_valid <= ring_valid[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    {due_check, due_generation, due_slot, due_edc} <= ring[read_pointer];
  end

endmodule
