// Shift a random stream through every scan chain of a netlist and measure each chain
`timescale 1ns / 1ps

module dgb_scan_flush #(
  parameter int CHAINS = 8,
  parameter int MAX_LENGTH = 2048,
  parameter int WINDOW = 128
);

  localparam int CYCLES = MAX_LENGTH + WINDOW;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  `DUT u_dut (
    .clk       (clk),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // One xorshift stream per chain, so that a swapped or merged chain shows
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0]       state [CHAINS];

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h9E3779B9 ^ (c * 32'h01000193);
    end
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = state[c] ^ (state[c] << 13);
        state[c] = state[c] ^ (state[c] >> 17);
        state[c] = state[c] ^ (state[c] << 5);
        scan_in[c] = state[c][0];
      end
      sent[t] = scan_in;
    end
    check();
    $finish;
  end

  // Bit t of scan_in comes out at cycle t + L, inverted when L is odd, since SDFH drives only QN
  task automatic check();
    int failures = 0;
    int total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int length = 0;
      for (int l = 1; l <= MAX_LENGTH && length == 0; l++) begin
        bit match = 1;
        for (int t = MAX_LENGTH; t < CYCLES && match; t++) begin
          match = seen[t][c] === (sent[t - l][c] ^ l[0]);
        end
        if (match) begin
          length = l;
        end
      end
      if (length == 0) begin
        int unknown = 0;
        for (int t = MAX_LENGTH; t < CYCLES; t++) begin
          logic [CHAINS-1:0] output_bits;
          output_bits = seen[t];
          unknown += $isunknown(output_bits[c]);
        end
        $display("SCAN chain %0d: no length up to %0d carries the stream (%0d of the last %0d outputs unknown)",
                 c, MAX_LENGTH, unknown, WINDOW);
        failures++;
      end else begin
        $display("SCAN chain %0d: length %0d", c, length);
        total += length;
      end
    end
    $display("SCAN flops on chains: %0d", total);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains broken", failures, CHAINS);
    end
  endtask

endmodule
