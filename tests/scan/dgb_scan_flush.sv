// Shift a random stream through every scan chain of a netlist and measure each chain
`timescale 1ns / 1ps

module dgb_scan_flush #(
  parameter int CHAINS = 8,
  parameter int MAX_LENGTH = 2048,
  parameter int WINDOW = 128
);

  localparam int CYCLES = MAX_LENGTH + WINDOW;
  localparam int LOAD = 4;

  // The tester's 100 MHz cycles; clk pulses only in those that the sequence asks for
  logic              tester_clk = 1'b0;
  logic              pulse = 1'b0;
  logic              clk;
  logic              scan_en = 1'b0;
  logic              test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #5 tester_clk = ~tester_clk;
  assign clk = tester_clk & pulse;

  `DUT u_dut (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Test protocol
  // No timing check covers a change of scan_en or test_mode, so the tester leaves at least one cycle without a
  // pulse after every change. +idle_edges=N sets how many the sequence leaves, and the check below fails on a
  // pulse at the first edge after a change.
  int idle_edges = 1;
  int edges_since_change = 0;
  bit changed = 1'b0;
  int changes = 0;
  int fewest_idle = CYCLES;
  int rule_failures = 0;

  always @(scan_en or test_mode) begin
    edges_since_change = 0;
    changed = 1'b1;
  end

  always @(posedge tester_clk) begin
    edges_since_change++;
    if (pulse && changed) begin
      changed = 1'b0;
      changes++;
      fewest_idle = edges_since_change - 1 < fewest_idle ? edges_since_change - 1 : fewest_idle;
      if (edges_since_change < 2) begin
        rule_failures++;
        $display("SCAN rule: clock pulse at %0d ns on the first edge after scan_en or test_mode changed", $time);
      end
    end
  end

  // Each step starts just after a falling edge and ends at the next one
  task automatic idle();
    pulse = 1'b0;
    @(negedge tester_clk);
  endtask

  task automatic pulsed();
    pulse = 1'b1;
    @(negedge tester_clk);
  endtask

  task automatic change(input logic next_scan_en, input logic next_test_mode);
    scan_en = next_scan_en;
    test_mode = next_test_mode;
    repeat (idle_edges) idle();
  endtask

  // One xorshift stream per chain, so that a swapped or merged chain shows
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0]       state [CHAINS];

  initial begin
    void'($value$plusargs("idle_edges=%d", idle_edges));
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h9E3779B9 ^ (c * 32'h01000193);
    end
    @(negedge tester_clk);
    idle();

    // Into test mode, a short load and one capture
    change(1'b1, 1'b1);
    repeat (LOAD) pulsed();
    change(1'b0, 1'b1);
    pulsed();
    change(1'b1, 1'b1);

    // Flush, which also unloads the capture
    for (int t = 0; t < CYCLES; t++) begin
      pulsed();
      seen[t] = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = state[c] ^ (state[c] << 13);
        state[c] = state[c] ^ (state[c] >> 17);
        state[c] = state[c] ^ (state[c] << 5);
        scan_in[c] = state[c][0];
      end
      sent[t] = scan_in;
    end
    idle();
    change(1'b0, 1'b0);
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
    $display("SCAN changes of scan_en or test_mode before a pulse: %0d, fewest idle edges between: %0d",
             changes, fewest_idle);
    if (rule_failures > 0) begin
      $display("SCAN FAIL: %0d clock pulses on the first edge after a change of scan_en or test_mode", rule_failures);
    end else if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains broken", failures, CHAINS);
    end
  endtask

endmodule
