// Integrated clock gate, the function of the ASAP7 ICG cells, which read_liberty leaves out
// The script gives a copy of it the name of each ICG cell in the netlist.
module ICG_CELL (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;
endmodule
