// Channel register block with its configuration link endpoint and resets.
// Requests arrive on the cfg_ link one word at a time, and every request is
// answered with one response word. The block also runs the datapath reset
// sequence and holds the stall for the quiet window after rst_n.
module dgb_regs
  import dgb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] cfg_req_data,
  input  logic        cfg_req_valid,
  output logic        cfg_req_ready,
  output logic [31:0] cfg_rsp_data,
  output logic        cfg_rsp_valid,
  input  logic        cfg_rsp_ready,
  input  logic        evt_retired,
  input  logic [5:0]  retired_slot,
  input  logic        evt_edc_collision,
  input  logic        evt_wr_en_error,
  input  logic        evt_replay_start,
  input  logic        evt_edc_fail,
  input  logic [6:0]  history_valid,
  input  logic [5:0]  newest_slot,
  input  logic        evt_fifo_overflow,
  input  logic        evt_fifo_underflow,
  input  logic        evt_read_unmatched,
  input  logic        evt_rd_en_error,
  input  logic        evt_rd_crc_error,
  input  logic        reads_outstanding,
  output logic [5:0]  cfg_wr_shift,
  output logic [4:0]  cfg_edc_lat,
  output logic [3:0]  cfg_retry_limit,
  output logic [3:0]  cfg_slip_edc0,
  output logic [3:0]  cfg_slip_edc1,
  output logic        cfg_wr_dbi_en,
  output logic        cfg_edc_check_en,
  output logic [79:0] cfg_slip,
  output logic [5:0]  cfg_rd_lat,
  output logic        cfg_rd_dbi_en,
  output logic        cfg_rd_crc_en,
  output logic        datapath_reset,
  output logic        stall_request
);

  // Link input registers
  logic [31:0] req_data_q;
  logic        req_valid_q;
  logic        rsp_ready_q;

  always_ff @(posedge clk) begin
    req_data_q <= cfg_req_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      rsp_ready_q <= 1'b0;
    end else begin
      req_valid_q <= cfg_req_valid;
      rsp_ready_q <= cfg_rsp_ready;
    end
  end

  // Link state
  // Both ends of the link are registered, so a transfer is only seen one
  // cycle after it happened. Ready and response valid are therefore shown at
  // most every other cycle, and a response that was not taken is shown again.
  typedef enum logic [1:0] {
    LINK_HEADER,
    LINK_DATA,
    LINK_RESPONSE
  } link_state_e;

  link_state_e link_state_q;
  link_state_e link_state_next;
  logic        ready_shown_q;
  logic        response_shown_q;
  logic        word_taken;
  logic        response_taken;
  logic        header_taken;
  logic        register_write;
  logic [7:0]  address_q;

  assign word_taken = req_valid_q & ready_shown_q;
  assign response_taken = rsp_ready_q & response_shown_q;
  assign header_taken = (link_state_q == LINK_HEADER) & word_taken;
  assign register_write = (link_state_q == LINK_DATA) & word_taken;

  always_comb begin
    link_state_next = link_state_q;
    case (link_state_q)
      LINK_HEADER: begin
        if (word_taken && req_data_q[HEADER_WRITE_BIT]) begin
          link_state_next = LINK_DATA;
        end
        else if (word_taken) begin
          link_state_next = LINK_RESPONSE;
        end
      end
      LINK_DATA: begin
        if (word_taken) begin
          link_state_next = LINK_RESPONSE;
        end
      end
      default: begin
        if (response_taken) begin
          link_state_next = LINK_HEADER;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_state_q <= LINK_HEADER;
      cfg_req_ready <= 1'b0;
      ready_shown_q <= 1'b0;
      cfg_rsp_valid <= 1'b0;
      response_shown_q <= 1'b0;
    end else begin
      link_state_q <= link_state_next;
      cfg_req_ready <= ~cfg_req_ready & (link_state_next != LINK_RESPONSE);
      ready_shown_q <= cfg_req_ready;
      cfg_rsp_valid <= ~cfg_rsp_valid & (link_state_next == LINK_RESPONSE);
      response_shown_q <= cfg_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (header_taken) begin
      address_q <= req_data_q[HEADER_ADDRESS_MSB:HEADER_ADDRESS_LSB];
    end
  end

  // Settings
  logic [3:0]  ctrl_q;
  logic [5:0]  wr_shift_q;
  logic [4:0]  edc_lat_q;
  logic [5:0]  rd_lat_q;
  logic [3:0]  retry_limit_q;
  logic [7:0]  drain_q;
  logic [79:0] slip_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_q <= CTRL_RESET;
      wr_shift_q <= WR_SHIFT_RESET;
      edc_lat_q <= EDC_LAT_RESET;
      rd_lat_q <= RD_LAT_RESET;
      retry_limit_q <= RETRY_LIMIT_RESET;
      drain_q <= DRAIN_RESET;
      slip_q <= '0;
    end else if (register_write) begin
      case (address_q)
        ADDR_CTRL:        ctrl_q <= req_data_q[3:0];
        ADDR_WR_SHIFT:    wr_shift_q <= req_data_q[5:0];
        ADDR_EDC_LAT:     edc_lat_q <= req_data_q[4:0];
        ADDR_RD_LAT:      rd_lat_q <= req_data_q[5:0];
        ADDR_RETRY_LIMIT: retry_limit_q <= req_data_q[3:0];
        ADDR_DRAIN:       drain_q <= req_data_q[7:0];
        ADDR_SLIP0:       slip_q[31:0] <= req_data_q;
        ADDR_SLIP1:       slip_q[63:32] <= req_data_q;
        ADDR_SLIP2:       slip_q[79:64] <= req_data_q[15:0];
        default:          ;
      endcase
    end
  end

  assign cfg_wr_dbi_en = ctrl_q[CTRL_WR_DBI_EN];
  assign cfg_rd_dbi_en = ctrl_q[CTRL_RD_DBI_EN];
  assign cfg_edc_check_en = ctrl_q[CTRL_EDC_CHECK_EN];
  assign cfg_rd_crc_en = ctrl_q[CTRL_RD_CRC_EN];
  assign cfg_wr_shift = wr_shift_q;
  assign cfg_edc_lat = edc_lat_q;
  assign cfg_rd_lat = rd_lat_q;
  assign cfg_retry_limit = retry_limit_q;
  assign cfg_slip = slip_q;
  assign cfg_slip_edc0 = slip_q[4 * LANE_EDC0 +: 4];
  assign cfg_slip_edc1 = slip_q[4 * LANE_EDC1 +: 4];

  // Datapath reset sequencer
  typedef enum logic [2:0] {
    SEQUENCE_IDLE,
    SEQUENCE_DRAIN,
    SEQUENCE_READS,
    SEQUENCE_RESET,
    SEQUENCE_RELEASE
  } sequence_state_e;

  sequence_state_e sequence_state_q;
  logic [7:0]      sequence_count_q;
  logic            sequence_start;
  logic            drain_timeout;

  assign sequence_start = register_write & (address_q == ADDR_DP_RESET) & req_data_q[0]
                        & (sequence_state_q == SEQUENCE_IDLE);
  assign drain_timeout = (sequence_state_q == SEQUENCE_READS) & reads_outstanding
                       & (sequence_count_q == 8'd254);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_state_q <= SEQUENCE_IDLE;
      sequence_count_q <= '0;
      datapath_reset <= 1'b0;
    end else begin
      case (sequence_state_q)
        SEQUENCE_IDLE: begin
          if (sequence_start) begin
            sequence_state_q <= SEQUENCE_DRAIN;
            sequence_count_q <= drain_q;
          end
        end
        SEQUENCE_DRAIN: begin
          sequence_count_q <= sequence_count_q - 1'b1;
          if (sequence_count_q <= 8'd1) begin
            sequence_state_q <= SEQUENCE_READS;
            sequence_count_q <= '0;
          end
        end
        SEQUENCE_READS: begin
          sequence_count_q <= sequence_count_q + 1'b1;
          if (!reads_outstanding || drain_timeout) begin
            sequence_state_q <= SEQUENCE_RESET;
            sequence_count_q <= '0;
            datapath_reset <= 1'b1;
          end
        end
        SEQUENCE_RESET: begin
          sequence_count_q <= sequence_count_q + 1'b1;
          if (sequence_count_q[0]) begin
            sequence_state_q <= SEQUENCE_RELEASE;
            sequence_count_q <= '0;
            datapath_reset <= 1'b0;
          end
        end
        default: begin
          sequence_count_q <= sequence_count_q + 1'b1;
          if (sequence_count_q[0]) begin
            sequence_state_q <= SEQUENCE_IDLE;
            sequence_count_q <= '0;
          end
        end
      endcase
    end
  end

  // Quiet window after rst_n
  // The reset pin register, this block's own reset and the stall register at
  // the DFI pin take three of the cycles, so the count ends three short.
  logic       quiet_q;
  logic [5:0] quiet_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_q <= 1'b1;
      quiet_count_q <= '0;
    end else if (quiet_q) begin
      quiet_count_q <= quiet_count_q + 1'b1;
      if (quiet_count_q == 6'(RESET_QUIET_CYCLES - 3)) begin
        quiet_q <= 1'b0;
      end
    end
  end

  assign stall_request = quiet_q | (sequence_state_q != SEQUENCE_IDLE);

  // Status and counters
  logic [7:0]  status_q;
  logic [7:0]  status_set;
  logic [7:0]  status_clear;
  logic [5:0]  retired_slot_q;
  logic [15:0] replay_count_q;
  logic [15:0] edc_fail_count_q;
  logic [15:0] rd_crc_count_q;

  always_comb begin
    status_set = '0;
    status_set[STATUS_RETIRED] = evt_retired;
    status_set[STATUS_FIFO_OVERFLOW] = evt_fifo_overflow;
    status_set[STATUS_FIFO_UNDERFLOW] = evt_fifo_underflow;
    status_set[STATUS_READ_UNMATCHED] = evt_read_unmatched;
    status_set[STATUS_EDC_COLLISION] = evt_edc_collision;
    status_set[STATUS_WR_EN_ERROR] = evt_wr_en_error;
    status_set[STATUS_RD_EN_ERROR] = evt_rd_en_error;
    status_set[STATUS_READ_DRAIN_TIMEOUT] = drain_timeout;
  end

  assign status_clear = (register_write && address_q == ADDR_STATUS) ? req_data_q[7:0] : '0;

  // A write that clears a counter and an event in the same cycle leave the
  // counter at 1, and a status bit set in the cycle of its clear stays set,
  // so no event is lost.
  function automatic logic [15:0] count_next(input logic [15:0] count,
                                             input logic clear,
                                             input logic event_seen);
    logic [15:0] base;
    base = clear ? 16'd0 : count;
    return (event_seen && base != 16'hFFFF) ? base + 16'd1 : base;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_q <= '0;
      retired_slot_q <= '0;
      replay_count_q <= '0;
      edc_fail_count_q <= '0;
      rd_crc_count_q <= '0;
    end else begin
      status_q <= (status_q & ~status_clear) | status_set;
      if (evt_retired) begin
        retired_slot_q <= retired_slot;
      end
      replay_count_q <= count_next(replay_count_q,
                                   register_write && address_q == ADDR_REPLAY_COUNT,
                                   evt_replay_start);
      edc_fail_count_q <= count_next(edc_fail_count_q,
                                     register_write && address_q == ADDR_EDC_FAIL_COUNT,
                                     evt_edc_fail);
      rd_crc_count_q <= count_next(rd_crc_count_q,
                                   register_write && address_q == ADDR_RD_CRC_COUNT,
                                   evt_rd_crc_error);
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (req_data_q[HEADER_ADDRESS_MSB:HEADER_ADDRESS_LSB])
      ADDR_CHANNEL_ID:     read_value = CHANNEL_ID_VALUE;
      ADDR_CTRL:           read_value[3:0] = ctrl_q;
      ADDR_WR_SHIFT:       read_value[5:0] = wr_shift_q;
      ADDR_EDC_LAT:        read_value[4:0] = edc_lat_q;
      ADDR_RD_LAT:         read_value[5:0] = rd_lat_q;
      ADDR_RETRY_LIMIT:    read_value[3:0] = retry_limit_q;
      ADDR_DRAIN:          read_value[7:0] = drain_q;
      ADDR_DP_RESET:       read_value[0] = sequence_state_q != SEQUENCE_IDLE;
      ADDR_SLIP0:          read_value = slip_q[31:0];
      ADDR_SLIP1:          read_value = slip_q[63:32];
      ADDR_SLIP2:          read_value[15:0] = slip_q[79:64];
      ADDR_STATUS:         read_value[7:0] = status_q;
      ADDR_RETIRED_SLOT:   read_value[5:0] = retired_slot_q;
      ADDR_REPLAY_COUNT:   read_value[15:0] = replay_count_q;
      ADDR_EDC_FAIL_COUNT: read_value[15:0] = edc_fail_count_q;
      ADDR_RD_CRC_COUNT:   read_value[15:0] = rd_crc_count_q;
      ADDR_HISTORY:        read_value[13:0] = {newest_slot, 1'b0, history_valid};
      default:             ;
    endcase
  end

  // Response word
  always_ff @(posedge clk) begin
    if (header_taken && !req_data_q[HEADER_WRITE_BIT]) begin
      cfg_rsp_data <= read_value;
    end else if (register_write) begin
      cfg_rsp_data <= RESPONSE_WRITE;
    end
  end

endmodule
