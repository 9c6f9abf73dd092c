// Router register map: training control write strobes and the read select
module dgb_cfg_regmap (
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  output logic [7:0]  train_ctrl_write,

  input  logic [7:0]  read_address,
  output logic [31:0] read_data,

  input  logic [63:0] train_ctrl,
  input  logic [63:0] train_status
);

  logic       ctrl_write;
  logic       ctrl_read;
  logic       status_read;
  logic [7:0] ctrl_value;
  logic [7:0] status_value;

  // Training control strobes
  assign ctrl_write = write_enable && (write_address[7:3] == dgb_pkg::ADDR_TRAIN_CTRL[7:3]);

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      train_ctrl_write[c] = ctrl_write && (write_address[2:0] == 3'(c));
    end
  end

  // Read select
  assign ctrl_read = (read_address[7:3] == dgb_pkg::ADDR_TRAIN_CTRL[7:3]);
  assign status_read = (read_address[7:3] == dgb_pkg::ADDR_TRAIN_STATUS[7:3]);
  assign ctrl_value = train_ctrl[8*read_address[2:0] +: 8];
  assign status_value = train_status[8*read_address[2:0] +: 8];

  always_comb begin
    if (read_address == dgb_pkg::ADDR_ROUTER_ID) begin
      read_data = dgb_pkg::ROUTER_ID_VALUE;
    end else if (ctrl_read) begin
      read_data = {24'h000000, ctrl_value};
    end else if (status_read) begin
      read_data = {24'h000000, status_value};
    end else begin
      read_data = 32'h0000_0000;
    end
  end

endmodule
