// Shared constants, register map and coding functions of the gearbox
package dgb_pkg;

  // Burst and lane sizes
  localparam int DQ_COUNT = 16;
  localparam int UI_COUNT = 16;
  localparam int LANE_DBI0 = 16;
  localparam int LANE_DBI1 = 17;
  localparam int LANE_EDC0 = 18;
  localparam int LANE_EDC1 = 19;

  // Write history
  localparam int FULL_UNCHECKED = 46;
  localparam int RESET_QUIET_CYCLES = 64;
  localparam int GENERATION_BITS = 1;

  // Configuration header fields
  localparam int HEADER_WRITE_BIT = 31;
  localparam int HEADER_TARGET_MSB = 30;
  localparam int HEADER_TARGET_LSB = 26;
  localparam int HEADER_ADDRESS_MSB = 7;
  localparam int HEADER_ADDRESS_LSB = 0;
  localparam logic [4:0] TARGET_ROUTER = 5'd16;
  localparam logic [31:0] RESPONSE_WRITE = 32'h0000_0000;
  localparam logic [31:0] RESPONSE_NO_TARGET = 32'hFFFF_FFFF;

  // Router registers
  localparam logic [7:0] ADDR_ROUTER_ID = 8'h00;
  localparam logic [7:0] ADDR_TRAIN_CTRL = 8'h10;
  localparam logic [7:0] ADDR_TRAIN_STATUS = 8'h20;
  localparam logic [31:0] ROUTER_ID_VALUE = 32'h4447_5201;

  // Channel registers
  localparam logic [7:0] ADDR_CHANNEL_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_WR_SHIFT = 8'h02;
  localparam logic [7:0] ADDR_EDC_LAT = 8'h03;
  localparam logic [7:0] ADDR_RD_LAT = 8'h04;
  localparam logic [7:0] ADDR_RETRY_LIMIT = 8'h05;
  localparam logic [7:0] ADDR_DRAIN = 8'h06;
  localparam logic [7:0] ADDR_DP_RESET = 8'h07;
  localparam logic [7:0] ADDR_SLIP0 = 8'h08;
  localparam logic [7:0] ADDR_SLIP1 = 8'h09;
  localparam logic [7:0] ADDR_SLIP2 = 8'h0A;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_RETIRED_SLOT = 8'h11;
  localparam logic [7:0] ADDR_REPLAY_COUNT = 8'h12;
  localparam logic [7:0] ADDR_EDC_FAIL_COUNT = 8'h13;
  localparam logic [7:0] ADDR_RD_CRC_COUNT = 8'h14;
  localparam logic [7:0] ADDR_HISTORY = 8'h15;

  // Channel register reset values
  localparam logic [31:0] CHANNEL_ID_VALUE = 32'h4447_4301;
  localparam logic [3:0] CTRL_RESET = 4'hF;
  localparam logic [5:0] WR_SHIFT_RESET = 6'd0;
  localparam logic [4:0] EDC_LAT_RESET = 5'd16;
  localparam logic [5:0] RD_LAT_RESET = 6'd0;
  localparam logic [3:0] RETRY_LIMIT_RESET = 4'd3;
  localparam logic [7:0] DRAIN_RESET = 8'd16;

  // CTRL fields
  localparam int CTRL_WR_DBI_EN = 0;
  localparam int CTRL_RD_DBI_EN = 1;
  localparam int CTRL_EDC_CHECK_EN = 2;
  localparam int CTRL_RD_CRC_EN = 3;

  // STATUS fields
  localparam int STATUS_RETIRED = 0;
  localparam int STATUS_FIFO_OVERFLOW = 1;
  localparam int STATUS_FIFO_UNDERFLOW = 2;
  localparam int STATUS_READ_UNMATCHED = 3;
  localparam int STATUS_EDC_COLLISION = 4;
  localparam int STATUS_WR_EN_ERROR = 5;
  localparam int STATUS_RD_EN_ERROR = 6;
  localparam int STATUS_READ_DRAIN_TIMEOUT = 7;

  // DFI bit of DQ d in UI u
  function automatic int dgb_dfi_bit(input int ui, input int dq);
    return 64 * (ui / 4) + 16 * (ui % 4) + dq;
  endfunction

  // Inversion decision of one byte
  // A byte with more than four zeros is sent inverted, with its DBI pin at 0.
  function automatic logic dgb_dbi_invert(input logic [7:0] data);
    int zeros;
    zeros = 0;
    for (int k = 0; k < 8; k++) begin
      zeros = zeros + int'(!data[k]);
    end
    return zeros > 4;
  endfunction

  // CRC-8 over 72 message bits
  // Polynomial 0x07, initial value 0, no reflection, no final XOR. Bit 71 is
  // the first bit shifted in, so nine bytes packed most significant bit first
  // (the ASCII string "123456789" gives 0xF4). Code bit i is the parity of the
  // message bits in its mask, the response of the serial CRC register to each
  // single message bit. Written this way it maps to balanced XOR trees.
  function automatic logic [71:0] dgb_crc8_mask(input int bit_index);
    case (bit_index)
      0: return 72'h3D9177298CD0AD51C1;
      1: return 72'h46B3997A9571F7F243;
      2: return 72'hB0F645DCA63342B547;
      3: return 72'h61EC8BB94C66856A8E;
      4: return 72'hC3D9177298CD0AD51C;
      5: return 72'h87B22EE5319A15AA38;
      6: return 72'h0F645DCA63342B5470;
      default: return 72'h1EC8BB94C66856A8E0;
    endcase
  endfunction

  function automatic logic [7:0] dgb_crc8_72(input logic [71:0] message);
    logic [7:0] crc;
    for (int i = 0; i < 8; i++) begin
      crc[i] = ^(message & dgb_crc8_mask(i));
    end
    return crc;
  endfunction

  // CRC-8 of one byte lane and half burst, in pin order
  // pins[9u+k] is pin k of UI u (k 0 to 7 the DQ of the byte, 8 the DBI). The
  // message sends UI 0 first and DQ 0 first within a UI, which is the bit
  // reversal of this vector.
  function automatic logic [7:0] dgb_crc8_pins(input logic [71:0] pins);
    logic [71:0] message;
    for (int i = 0; i < 72; i++) begin
      message[71 - i] = pins[i];
    end
    return dgb_crc8_72(message);
  endfunction

  // CRC-8 of one byte lane and half burst, from lane words
  // dq_lanes[16k+u] is DQ k of the byte in UI u, dbi_lane[u] its DBI pin.
  function automatic logic [7:0] dgb_crc8_lanes(input logic [127:0] dq_lanes,
                                                input logic [15:0] dbi_lane,
                                                input int half);
    logic [71:0] pins;
    for (int u = 0; u < 8; u++) begin
      for (int k = 0; k < 8; k++) begin
        pins[9 * u + k] = dq_lanes[16 * k + 8 * half + u];
      end
      pins[9 * u + 8] = dbi_lane[8 * half + u];
    end
    return dgb_crc8_pins(pins);
  endfunction

  // EDC lane word of one byte
  // Each code is sent most significant bit first, so code bit 7 of the first
  // half is in UI 0 (word bit 0) and that of the second half in UI 8.
  function automatic logic [15:0] dgb_edc_word(input logic [7:0] code_low,
                                               input logic [7:0] code_high);
    logic [15:0] word;
    for (int u = 0; u < 8; u++) begin
      word[u] = code_low[7 - u];
      word[8 + u] = code_high[7 - u];
    end
    return word;
  endfunction

endpackage
