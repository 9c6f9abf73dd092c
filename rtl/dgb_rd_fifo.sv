// Read alignment FIFO, outstanding-enable count and DFI read output register.
// A decoded burst enters the FIFO input register. In the following cycle it is
// matched to the oldest unmatched read enable and either goes straight to the
// output register, when its pop is due and no entry is waiting, or is written
// to one of DEPTH entries. A burst without an enable, or one that finds every
// entry full, is dropped and reported.
module dgb_rd_fifo #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [255:0] burst_q,
  input  logic         burst_crc_error_q,
  input  logic         burst_valid_q,
  input  logic         enable_request,
  input  logic         pop,
  output logic [255:0] dfi_rddata,
  output logic [3:0]   dfi_rddata_valid,
  output logic         dfi_rddata_crc_error,
  output logic         enables_unmatched,
  output logic         entries_held,
  output logic         evt_fifo_overflow,
  output logic         evt_fifo_underflow,
  output logic         evt_read_unmatched,
  output logic         evt_rd_crc_error
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int LEVEL_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);
  localparam logic [LEVEL_BITS-1:0] FULL_LEVEL = LEVEL_BITS'(DEPTH);

  // FIFO input register
  logic [256:0] arrival_q;
  logic         arrival_valid_q;

  always_ff @(posedge clk) begin
    arrival_q <= {burst_crc_error_q, burst_q};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid_q <= 1'b0;
    end else begin
      arrival_valid_q <= burst_valid_q;
    end
  end

  // Matching, bypass and entry control
  logic [6:0]              unmatched_q;
  logic [LEVEL_BITS-1:0]   level_q;
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic                    fifo_empty;
  logic                    fifo_full;
  logic                    matched;
  logic                    deliver;
  logic                    underflow;
  logic                    write;
  logic                    read;
  logic                    consume;

  assign enables_unmatched = |unmatched_q;
  assign entries_held = ~fifo_empty;
  assign fifo_empty = level_q == '0;
  assign fifo_full = level_q == FULL_LEVEL;
  assign matched = arrival_valid_q & enables_unmatched;
  assign read = pop & ~fifo_empty;
  assign deliver = read | (pop & matched);
  assign underflow = pop & fifo_empty & ~matched;
  assign write = matched & ~(pop & fifo_empty) & (~fifo_full | pop);

  // An underflowing pop uses up its enable, so the late burst is not matched
  // to the next one.
  assign consume = matched | (underflow & (enables_unmatched | enable_request));

  assign evt_read_unmatched = arrival_valid_q & ~enables_unmatched;
  assign evt_fifo_overflow = matched & ~pop & fifo_full;
  assign evt_fifo_underflow = underflow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unmatched_q <= '0;
      level_q <= '0;
      write_pointer_q <= '0;
      read_pointer_q <= '0;
    end else begin
      unmatched_q <= unmatched_q + 7'(enable_request) - 7'(consume);
      level_q <= level_q + LEVEL_BITS'(write) - LEVEL_BITS'(read);
      if (write) begin
        write_pointer_q <= (write_pointer_q == LAST_ENTRY) ? '0 : write_pointer_q + 1'b1;
      end
      if (read) begin
        read_pointer_q <= (read_pointer_q == LAST_ENTRY) ? '0 : read_pointer_q + 1'b1;
      end
    end
  end

  // Entries
  logic [256:0] entry_data [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [256:0] stored_q;

    dgb_clock_gate u_gate (
      .clk         (clk),
      .enable      (write & (write_pointer_q == POINTER_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_q <= arrival_q;
    end

    assign entry_data[i] = stored_q;
  end

  // DFI output register
  logic [256:0] head;
  logic [256:0] selected;
  logic         output_clk;

  assign head = entry_data[read_pointer_q];
  assign selected = fifo_empty ? arrival_q : head;

  dgb_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    dfi_rddata <= selected[255:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dfi_rddata_valid <= 4'b0000;
      dfi_rddata_crc_error <= 1'b0;
    end else begin
      dfi_rddata_valid <= {4{deliver}};
      dfi_rddata_crc_error <= deliver & selected[256];
    end
  end

  assign evt_rd_crc_error = dfi_rddata_valid[0] & dfi_rddata_crc_error;

endmodule
