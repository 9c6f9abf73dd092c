// Four-state check that no control output is unknown from reset on
`timescale 1ns / 1ps

module dgb_xcheck #(
  parameter bit PARTITION = 0,
  parameter int RESET_CYCLES = 8,
  parameter int RUN_CYCLES = 300
);

  localparam int CHANNELS = PARTITION ? 1 : 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Idle inputs
  logic [256*CHANNELS-1:0] dfi_wrdata = '0;
  logic [4*CHANNELS-1:0]   dfi_wrdata_en = '0;
  logic [4*CHANNELS-1:0]   dfi_rddata_en = '0;
  logic [320*CHANNELS-1:0] phy_rddata = '0;
  logic [CHANNELS-1:0]     phy_rddata_valid = '0;
  logic [31:0]             cfg_req_data = '0;
  logic                    cfg_req_valid = 1'b0;
  logic                    cfg_rsp_ready = 1'b1;
  logic                    scan_en = 1'b0;
  logic                    test_mode = 1'b0;

  // Outputs
  logic [CHANNELS-1:0]     dfi_retry_stall;
  logic [CHANNELS-1:0]     dfi_wrdata_sent;
  logic [6*CHANNELS-1:0]   dfi_wrdata_slot;
  logic [256*CHANNELS-1:0] dfi_rddata;
  logic [4*CHANNELS-1:0]   dfi_rddata_valid;
  logic [CHANNELS-1:0]     dfi_rddata_crc_error;
  logic [288*CHANNELS-1:0] phy_wrdata;
  logic [16*CHANNELS-1:0]  phy_wrdata_en;
  logic                    cfg_req_ready;
  logic [31:0]             cfg_rsp_data;
  logic                    cfg_rsp_valid;
  logic [7:0]              phy_sb_tx_valid;
  logic [7:0]              phy_sb_rx_ready;
  logic [71:0]             scan_out;

  // Cycle from which each group must be known
  // Cycle n follows the n-th edge with rst_n low. Station 0 takes rst_n from the top port, so the DFI
  // outputs are known from cycle 1. The router and the sideband links take rst_n registered twice, so
  // theirs are known from cycle 2. A partition registers rst_n at its pin first, and at the top it sees
  // rst_n two stations late, so its unstationed outputs are known one edge after the reset reaches its
  // logic.
  localparam int HANDSHAKE_KNOWN = PARTITION ? 2 : 1;
  localparam int LINK_KNOWN = 2;
  localparam int PHY_KNOWN = PARTITION ? 2 : 4;

  if (PARTITION) begin : g_dut
    dgb_channel u_dut (
      .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .test_mode (test_mode),
      .scan_in (8'h00), .scan_out (scan_out[7:0]),
      .dfi_wrdata (dfi_wrdata), .dfi_wrdata_en (dfi_wrdata_en),
      .dfi_retry_stall (dfi_retry_stall), .dfi_wrdata_sent (dfi_wrdata_sent),
      .dfi_wrdata_slot (dfi_wrdata_slot), .dfi_rddata_en (dfi_rddata_en),
      .dfi_rddata (dfi_rddata), .dfi_rddata_valid (dfi_rddata_valid),
      .dfi_rddata_crc_error (dfi_rddata_crc_error),
      .phy_wrdata (phy_wrdata), .phy_wrdata_en (phy_wrdata_en),
      .phy_rddata (phy_rddata), .phy_rddata_valid (phy_rddata_valid),
      .cfg_req_data (cfg_req_data), .cfg_req_valid (cfg_req_valid), .cfg_req_ready (cfg_req_ready),
      .cfg_rsp_data (cfg_rsp_data), .cfg_rsp_valid (cfg_rsp_valid), .cfg_rsp_ready (cfg_rsp_ready)
    );
    assign scan_out[71:8] = '0;
    assign phy_sb_tx_valid = '0;
    assign phy_sb_rx_ready = '0;
  end else begin : g_dut
    dgb_top u_dut (
      .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .test_mode (test_mode),
      .scan_in (72'h0), .scan_out (scan_out),
      .dfi_wrdata (dfi_wrdata), .dfi_wrdata_en (dfi_wrdata_en),
      .dfi_retry_stall (dfi_retry_stall), .dfi_wrdata_sent (dfi_wrdata_sent),
      .dfi_wrdata_slot (dfi_wrdata_slot), .dfi_rddata_en (dfi_rddata_en),
      .dfi_rddata (dfi_rddata), .dfi_rddata_valid (dfi_rddata_valid),
      .dfi_rddata_crc_error (dfi_rddata_crc_error),
      .phy_wrdata (phy_wrdata), .phy_wrdata_en (phy_wrdata_en),
      .phy_rddata (phy_rddata), .phy_rddata_valid (phy_rddata_valid),
      .phy_sb_tx_data (), .phy_sb_tx_valid (phy_sb_tx_valid), .phy_sb_tx_ready (8'hFF),
      .phy_sb_rx_data (256'h0), .phy_sb_rx_valid (8'h00), .phy_sb_rx_ready (phy_sb_rx_ready),
      .phy_train_ctrl (), .phy_train_status (64'h0),
      .cfg_req_data (cfg_req_data), .cfg_req_valid (cfg_req_valid), .cfg_req_ready (cfg_req_ready),
      .cfg_rsp_data (cfg_rsp_data), .cfg_rsp_valid (cfg_rsp_valid), .cfg_rsp_ready (cfg_rsp_ready)
    );
  end

  // Per-signal record of unknown cycles
  int errors = 0;
  string names [10];
  int first_x [10];
  int last_x [10];
  int stall_low = -1;

  task automatic sample(input int index, input string name, input logic [127:0] value, input int known_from);
    names[index] = name;
    if (cycle >= known_from && $isunknown(value)) begin
      if (first_x[index] == 0) begin
        for (int b = 0; b < 128; b++) begin
          if ($isunknown(value[b]) && first_x[index] == 0) begin
            $display("XCHECK ERROR %s[%0d] unknown in cycle %0d", name, b, cycle);
            first_x[index] = cycle;
          end
        end
      end
      last_x[index] = cycle;
      errors++;
    end
  endtask

  always @(negedge clk) begin
    sample(0, "dfi_retry_stall", dfi_retry_stall, HANDSHAKE_KNOWN);
    sample(1, "dfi_wrdata_sent", dfi_wrdata_sent, HANDSHAKE_KNOWN);
    sample(2, "dfi_rddata_valid", dfi_rddata_valid, HANDSHAKE_KNOWN);
    sample(3, "dfi_rddata_crc_error", dfi_rddata_crc_error, HANDSHAKE_KNOWN);
    sample(4, "phy_wrdata_en", phy_wrdata_en, PHY_KNOWN);
    sample(5, "phy_sb_tx_valid", phy_sb_tx_valid, LINK_KNOWN);
    sample(6, "phy_sb_rx_ready", phy_sb_rx_ready, LINK_KNOWN);
    sample(7, "cfg_req_ready", cfg_req_ready, LINK_KNOWN);
    sample(8, "cfg_rsp_valid", cfg_rsp_valid, LINK_KNOWN);
    sample(9, "scan_out", scan_out, PHY_KNOWN);
    if (stall_low < 0 && cycle > RESET_CYCLES && dfi_retry_stall === '0) begin
      stall_low = cycle;
    end
  end

  // Reset, release and idle run
  initial begin
    string level;
    level = "dgb_top";
    if (PARTITION) begin
      level = "dgb_channel";
    end
    wait (cycle == RESET_CYCLES);
    @(negedge clk) rst_n = 1'b1;
    wait (cycle == RESET_CYCLES + RUN_CYCLES);
    @(negedge clk);
    for (int i = 0; i < 10; i++) begin
      if (first_x[i] != 0) begin
        $display("XCHECK %s unknown from cycle %0d to %0d", names[i], first_x[i], last_x[i]);
      end
    end
    $display("XCHECK %s: reset low in cycles 1 to %0d, %0d cycles run, stall low from cycle %0d",
             level, RESET_CYCLES, RESET_CYCLES + RUN_CYCLES, stall_low);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d signal-cycles unknown", errors);
    end
    $finish;
  end

endmodule
