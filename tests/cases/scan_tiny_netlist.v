// Two short chains stitched by hand from ASAP7 cells, in the form write_verilog gives
module dgb_scan_tiny (clk,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_root;
 wire clk_gated;
 wire gate_enable;
 wire scan_in_0_buffered;
 wire scan_in_1_buffered;
 wire q0_0;
 wire q0_1;
 wire q0_2;
 wire q1_0;
 wire q1_1;
 wire q1_1_buffered;
 wire q1_2;
 wire q1_3;
 wire d_logic;
 wire d_other;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clk_root));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_root),
    .ENA(gate_enable),
    .SE(scan_en),
    .GCLK(clk_gated));
 TIELOx1_ASAP7_75t_R gate_tie (.L(gate_enable));
 NAND2xp5_ASAP7_75t_R d_gate (.A(q0_1),
    .B(q1_2),
    .Y(d_logic));
 INVx1_ASAP7_75t_L d_inverter (.A(test_mode),
    .Y(d_other));
 BUFx2_ASAP7_75t_R scan_in_0_buffer (.A(scan_in[0]),
    .Y(scan_in_0_buffered));
 BUFx2_ASAP7_75t_R scan_in_1_buffer (.A(scan_in[1]),
    .Y(scan_in_1_buffered));
 SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk_root),
    .D(d_logic),
    .SE(scan_en),
    .SI(scan_in_0_buffered),
    .QN(q0_0));
 SDFHx2_ASAP7_75t_L chain0_flop1 (.CLK(clk_gated),
    .D(d_other),
    .SE(scan_en),
    .SI(q0_0),
    .QN(q0_1));
 SDFHx1_ASAP7_75t_SL chain0_flop2 (.CLK(clk_root),
    .D(q1_3),
    .SE(scan_en),
    .SI(q0_1),
    .QN(q0_2));
 SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk_gated),
    .D(d_logic),
    .SE(scan_en),
    .SI(scan_in_1_buffered),
    .QN(q1_0));
 SDFHx3_ASAP7_75t_R chain1_flop1 (.CLK(clk_root),
    .D(q0_2),
    .SE(scan_en),
    .SI(q1_0),
    .QN(q1_1));
 BUFx2_ASAP7_75t_SL hold_buffer (.A(q1_1),
    .Y(q1_1_buffered));
 SDFHx1_ASAP7_75t_L chain1_flop2 (.CLK(clk_root),
    .D(d_other),
    .SE(scan_en),
    .SI(q1_1_buffered),
    .QN(q1_2));
 SDFHx4_ASAP7_75t_R chain1_flop3 (.CLK(clk_gated),
    .D(q1_0),
    .SE(scan_en),
    .SI(q1_2),
    .QN(q1_3));
 BUFx2_ASAP7_75t_R scan_out_0_buffer (.A(q0_2),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R scan_out_1_buffer (.A(q1_3),
    .Y(scan_out[1]));
endmodule
