// Retry controller of the write side.
// Bursts take consecutive slots of the history as they are written, and the
// write EDC of every burst sent is checked in order. The first counted mismatch
// starts a go-back-N replay from its slot. The RAM's read address latch is the
// decision register, so the read enable and address come from registered state.
module dgb_retry_ctrl
  import dgb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Write path
  input  logic                       new_valid,
  input  logic                       coded_valid,
  input  logic [31:0]                coded_edc,
  input  logic [5:0]                 coded_slot,
  input  logic [GENERATION_BITS-1:0] coded_generation,
  output logic [5:0]                 write_slot,
  output logic                       replay_active,
  output logic                       replay_select,
  output logic [5:0]                 replay_slot,
  output logic [GENERATION_BITS-1:0] generation,

  // EDC lanes
  input  logic [31:0]                edc_word_q,
  input  logic [31:0]                edc_word_q2,
  input  logic                       rd_valid_q,
  input  logic                       rd_valid_q2,

  // Settings
  input  logic [4:0]                 cfg_edc_lat,
  input  logic [3:0]                 cfg_retry_limit,
  input  logic [3:0]                 cfg_slip_edc0,
  input  logic [3:0]                 cfg_slip_edc1,
  input  logic                       cfg_edc_check_en,
  input  logic                       stall_request,

  // History read
  output logic                       ram_read_enable,
  output logic [5:0]                 ram_read_address,

  // Stall and status
  output logic                       dfi_retry_stall,
  output logic                       evt_retired,
  output logic [5:0]                 retired_slot,
  output logic                       evt_edc_collision,
  output logic                       evt_replay_start,
  output logic                       evt_edc_fail,
  output logic [6:0]                 history_valid,
  output logic [5:0]                 newest_slot
);

  // EDC check queue
  logic                       due_valid;
  logic [31:0]                due_edc;
  logic [5:0]                 due_slot;
  logic [GENERATION_BITS-1:0] due_generation;
  logic                       due_check;

  dgb_retry_queue u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_edc_lat      (cfg_edc_lat),
    .cfg_edc_check_en (cfg_edc_check_en),
    .coded_valid      (coded_valid),
    .coded_edc        (coded_edc),
    .coded_slot       (coded_slot),
    .coded_generation (coded_generation),
    .due_valid        (due_valid),
    .due_edc          (due_edc),
    .due_slot         (due_slot),
    .due_generation   (due_generation),
    .due_check        (due_check)
  );

  // EDC alignment and compare
  logic                       result_valid;
  logic                       result_failed;
  logic                       result_collision;
  logic [5:0]                 result_slot;
  logic [GENERATION_BITS-1:0] result_generation;

  dgb_retry_check u_check (
    .clk               (clk),
    .rst_n             (rst_n),
    .edc_word_q        (edc_word_q),
    .edc_word_q2       (edc_word_q2),
    .rd_valid_q        (rd_valid_q),
    .rd_valid_q2       (rd_valid_q2),
    .cfg_slip_edc0     (cfg_slip_edc0),
    .cfg_slip_edc1     (cfg_slip_edc1),
    .due_valid         (due_valid),
    .due_edc           (due_edc),
    .due_slot          (due_slot),
    .due_generation    (due_generation),
    .due_check         (due_check),
    .result_valid      (result_valid),
    .result_failed     (result_failed),
    .result_collision  (result_collision),
    .result_slot       (result_slot),
    .result_generation (result_generation)
  );

  // Outcome of the result
  // A result counts only with the current generation tag, and a counted result
  // always belongs to the oldest unchecked slot.
  logic [6:0] unchecked;
  logic [3:0] retries;
  logic       counted;
  logic       failed;
  logic       at_limit;
  logic       retire;
  logic       passed;
  logic       newest_retired;
  logic       replay_start;

  assign counted = result_valid & (result_generation == generation);
  assign failed = counted & result_failed;
  assign at_limit = retries == cfg_retry_limit;
  assign retire = failed & at_limit;
  assign passed = counted & (~result_failed | at_limit);
  assign newest_retired = at_limit & (unchecked == 7'd1);
  assign replay_start = failed & ~newest_retired;

  // Replay start slot
  // The start slot is formed only here, from the registered failing slot, so
  // that the decision stage keeps its setup slack for a longer start rule.
  logic [5:0] replay_start_slot;

  assign replay_start_slot = result_slot + {5'd0, retire};

  // Decision, sampled by the RAM
  // A replay never reads the slot that is written in the same edge. When it
  // has caught up with the slot counter it waits for a burst being written, or
  // ends when there is none.
  logic [5:0] replay_next;
  logic       replay_caught_up;
  logic       replay_active_next;

  assign replay_caught_up = replay_next == write_slot;
  assign ram_read_enable = replay_start | (replay_active & ~replay_caught_up);
  assign ram_read_address = replay_start ? replay_start_slot : replay_next;
  assign replay_active_next = replay_start | (replay_active & (~replay_caught_up | new_valid));

  // Replay state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_active <= 1'b0;
      replay_select <= 1'b0;
      replay_next <= 6'd0;
      generation <= '0;
    end else begin
      replay_active <= replay_active_next;
      replay_select <= ram_read_enable;
      if (ram_read_enable) begin
        replay_next <= ram_read_address + 6'd1;
      end
      if (replay_start) begin
        generation <= generation + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    replay_slot <= ram_read_address;
  end

  // Slot counter and history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 6'd0;
      newest_slot <= 6'd0;
      history_valid <= 7'd0;
    end else if (new_valid) begin
      write_slot <= write_slot + 6'd1;
      newest_slot <= write_slot;
      if (!history_valid[6]) begin
        history_valid <= history_valid + 7'd1;
      end
    end
  end

  // Unchecked count and retry count of the oldest slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unchecked <= 7'd0;
      retries <= 4'd0;
    end else begin
      unchecked <= unchecked + {6'd0, new_valid} - {6'd0, passed};
      if (passed) begin
        retries <= 4'd0;
      end else if (failed) begin
        retries <= retries + 4'd1;
      end
    end
  end

  // Stall at the DFI pins
  // The threshold leaves room for the bursts still in the stations, the
  // controller's honour window and the delay stages, plus the two slots kept
  // before the oldest unchecked one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dfi_retry_stall <= 1'b1;
    end else begin
      dfi_retry_stall <= stall_request | replay_active_next | (unchecked >= 7'(FULL_UNCHECKED));
    end
  end

  // Status events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_retired <= 1'b0;
      retired_slot <= 6'd0;
      evt_edc_fail <= 1'b0;
      evt_replay_start <= 1'b0;
      evt_edc_collision <= 1'b0;
    end else begin
      evt_retired <= retire;
      if (retire) begin
        retired_slot <= result_slot;
      end
      evt_edc_fail <= failed;
      evt_replay_start <= replay_start;
      evt_edc_collision <= result_valid & result_collision;
    end
  end

endmodule
