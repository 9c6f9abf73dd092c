// Configuration router between the management link and the sixteen links
// A request is taken one word at a time: the header, then the data word of a
// write. Targets 0 to 15 get the words forwarded unchanged on their link
// (channel register blocks on 0 to 7, PHY sideband on 8 to 15) and the one
// word that comes back is the response. The router's own registers and the
// unused targets are answered locally. The request port only takes a word
// that the sequence will use in the next cycle, so one request is handled at
// a time and responses leave in request order.
module dgb_cfg_router (
  input  logic           clk,
  input  logic           reset_in_n,

  // Management link
  input  logic [31:0]    cfg_req_data,
  input  logic           cfg_req_valid,
  output logic           cfg_req_ready,
  output logic [31:0]    cfg_rsp_data,
  output logic           cfg_rsp_valid,
  input  logic           cfg_rsp_ready,

  // Links 0 to 7 to the channels, 8 to 15 to the PHY sideband
  output logic [511:0]   link_req_data,
  output logic [15:0]    link_req_valid,
  input  logic [15:0]    link_req_ready,
  input  logic [511:0]   link_rsp_data,
  input  logic [15:0]    link_rsp_valid,
  output logic [15:0]    link_rsp_ready,

  // Training registers in the stations
  output logic [7:0]     train_ctrl_write,
  output logic [7:0]     train_ctrl_data,
  input  logic [63:0]    train_status
);

  typedef enum logic [2:0] {
    TAKE_HEADER,
    TAKE_DATA,
    ANSWER_LOCAL,
    SEND_HEADER,
    SEND_DATA,
    WAIT_REPLY,
    RESPOND
  } state_t;

  logic        reset_q;
  logic        port_reset_q;
  state_t      state_q;
  state_t      state_next;
  logic        request_ready_q;
  logic        request_valid_q;
  logic [31:0] request_data_q;
  logic        request_take;
  logic [31:0] header_q;
  logic [31:0] data_q;
  logic [31:0] response_q;

  logic        response_valid;
  logic        response_ready;
  logic        response_port_valid;

  logic [31:0] send_data;
  logic [15:0] send_valid;
  logic [15:0] send_ready;
  logic [31:0] reply_data [16];
  logic [15:0] reply_valid;
  logic [15:0] reply_ready;

  logic        header_write;
  logic [4:0]  header_target;
  logic [7:0]  header_address;
  logic        target_is_link;
  logic [3:0]  link;
  logic [15:0] link_select;
  logic        link_busy;
  logic        register_write;
  logic [31:0] register_read_data;
  logic [31:0] local_response;
  logic [63:0] train_ctrl_q;

  // Local reset
  // The reset comes from a station 0 register in the DFI band, at the other
  // end of the spine, and is registered again here.
  always_ff @(posedge clk) begin
    reset_q <= reset_in_n;
  end

  // Port handshake gate
  // A twin of reset_q gates the ready and valid of the cfg_ ports, so nothing
  // moves on the link while the router is held. Taken from reset_q, the gate
  // sat behind its reset tree, 80 ps past the output budget of cfg_rsp_valid.
  dgb_reset_stage u_port_reset (
    .clk         (clk),
    .reset_in_n  (reset_in_n),
    .reset_out_n (port_reset_q)
  );

  // Request port
  // Its ready register is set only when a word taken in that cycle will be
  // used by the sequence in the next one, so the port holds no request words
  // of its own.
  assign cfg_req_ready = request_ready_q && port_reset_q;
  assign request_take = cfg_req_valid && cfg_req_ready;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      request_ready_q <= 1'b0;
      request_valid_q <= 1'b0;
    end else begin
      request_ready_q <= ((state_next == TAKE_HEADER) && (!request_take || cfg_req_data[dgb_pkg::HEADER_WRITE_BIT]))
                         || ((state_next == TAKE_DATA) && !request_take);
      request_valid_q <= request_take;
    end
  end

  always_ff @(posedge clk) begin
    if (request_take) begin
      request_data_q <= cfg_req_data;
    end
  end

  // Response port
  dgb_skid_buffer #(
    .WIDTH (32)
  ) u_response_buffer (
    .clk       (clk),
    .rst_n     (reset_q),
    .in_data   (response_q),
    .in_valid  (response_valid),
    .in_ready  (response_ready),
    .out_data  (cfg_rsp_data),
    .out_valid (response_port_valid),
    .out_ready (cfg_rsp_ready)
  );

  assign cfg_rsp_valid = response_port_valid && port_reset_q;

  // Link buffers at the router
  for (genvar k = 0; k < 16; k++) begin : g_link
    dgb_skid_buffer #(
      .WIDTH (32)
    ) u_req_buffer (
      .clk       (clk),
      .rst_n     (reset_q),
      .in_data   (send_data),
      .in_valid  (send_valid[k]),
      .in_ready  (send_ready[k]),
      .out_data  (link_req_data[32*k +: 32]),
      .out_valid (link_req_valid[k]),
      .out_ready (link_req_ready[k])
    );

    dgb_skid_buffer #(
      .WIDTH (32)
    ) u_rsp_buffer (
      .clk       (clk),
      .rst_n     (reset_q),
      .in_data   (link_rsp_data[32*k +: 32]),
      .in_valid  (link_rsp_valid[k]),
      .in_ready  (link_rsp_ready[k]),
      .out_data  (reply_data[k]),
      .out_valid (reply_valid[k]),
      .out_ready (reply_ready[k])
    );
  end

  // Header fields
  assign header_write = header_q[dgb_pkg::HEADER_WRITE_BIT];
  assign header_target = header_q[dgb_pkg::HEADER_TARGET_MSB:dgb_pkg::HEADER_TARGET_LSB];
  assign header_address = header_q[dgb_pkg::HEADER_ADDRESS_MSB:dgb_pkg::HEADER_ADDRESS_LSB];
  assign target_is_link = !header_target[4];
  assign link = header_target[3:0];
  assign link_select = 16'(1) << link;

  // Request sequence
  always_comb begin
    state_next = state_q;
    case (state_q)
      TAKE_HEADER: begin
        if (request_valid_q && request_data_q[dgb_pkg::HEADER_WRITE_BIT]) begin
          state_next = TAKE_DATA;
        end else if (request_valid_q && request_data_q[dgb_pkg::HEADER_TARGET_MSB]) begin
          state_next = ANSWER_LOCAL;
        end else if (request_valid_q) begin
          state_next = SEND_HEADER;
        end
      end
      TAKE_DATA: begin
        if (request_valid_q && target_is_link) begin
          state_next = SEND_HEADER;
        end else if (request_valid_q) begin
          state_next = ANSWER_LOCAL;
        end
      end
      ANSWER_LOCAL: begin
        state_next = RESPOND;
      end
      SEND_HEADER: begin
        if (send_ready[link] && header_write) begin
          state_next = SEND_DATA;
        end else if (send_ready[link]) begin
          state_next = WAIT_REPLY;
        end
      end
      SEND_DATA: begin
        if (send_ready[link]) begin
          state_next = WAIT_REPLY;
        end
      end
      WAIT_REPLY: begin
        if (reply_valid[link]) begin
          state_next = RESPOND;
        end
      end
      RESPOND: begin
        if (response_ready) begin
          state_next = TAKE_HEADER;
        end
      end
      default: begin
        state_next = TAKE_HEADER;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      state_q <= TAKE_HEADER;
    end else begin
      state_q <= state_next;
    end
  end

  assign response_valid = (state_q == RESPOND);

  // Request words
  always_ff @(posedge clk) begin
    if ((state_q == TAKE_HEADER) && request_valid_q) begin
      header_q <= request_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if ((state_q == TAKE_DATA) && request_valid_q) begin
      data_q <= request_data_q;
    end
  end

  // Link side
  // A link whose request is in progress holds its reply until the router
  // waits for it. Every other link is drained, so a word that nobody asked
  // for cannot stand in for a later response.
  assign link_busy = (state_q == SEND_HEADER) || (state_q == SEND_DATA) || (state_q == WAIT_REPLY);
  assign send_data = (state_q == SEND_DATA) ? data_q : header_q;
  assign send_valid = ((state_q == SEND_HEADER) || (state_q == SEND_DATA)) ? link_select : 16'h0000;
  assign reply_ready = (state_q == WAIT_REPLY) ? 16'hFFFF : ~(link_busy ? link_select : 16'h0000);

  // Router registers
  // TRAIN_CTRL drives the PHY pins from a register in each channel's
  // station. The strobe is sent while the data word is in the request
  // register, so phy_train_ctrl follows two cycles after the word was
  // accepted at the port. We keep a copy here, written by the same strobe,
  // and read that one, so the station registers drive only their PHY pins.
  assign register_write = (state_q == TAKE_DATA) && request_valid_q && (header_target == dgb_pkg::TARGET_ROUTER);
  assign train_ctrl_data = request_data_q[7:0];

  dgb_cfg_regmap u_regmap (
    .write_enable     (register_write),
    .write_address    (header_address),
    .train_ctrl_write (train_ctrl_write),
    .read_address     (header_address),
    .read_data        (register_read_data),
    .train_ctrl       (train_ctrl_q),
    .train_status     (train_status)
  );

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (!reset_q) begin
        train_ctrl_q[8*c +: 8] <= 8'h00;
      end else if (train_ctrl_write[c]) begin
        train_ctrl_q[8*c +: 8] <= train_ctrl_data;
      end
    end
  end

  // Response word
  always_comb begin
    if (header_target != dgb_pkg::TARGET_ROUTER) begin
      local_response = dgb_pkg::RESPONSE_NO_TARGET;
    end else if (header_write) begin
      local_response = dgb_pkg::RESPONSE_WRITE;
    end else begin
      local_response = register_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == ANSWER_LOCAL) begin
      response_q <= local_response;
    end else if ((state_q == WAIT_REPLY) && reply_valid[link]) begin
      response_q <= reply_data[link];
    end
  end

endmodule
