// Self-checking testbench of dgb_top
`timescale 1ns/1ps

`define WAIT_UNTIL(condition, limit, what) \
  begin \
    int guard_cycles = 0; \
    while (!(condition)) begin \
      @(step_done); \
      guard_cycles++; \
      if (guard_cycles > (limit)) begin \
        fail($sformatf("timeout after %0d cycles waiting for %s", guard_cycles, what)); \
        break; \
      end \
    end \
  end

module dgb_tb;
  import dgb_ref_pkg::*;
  import dgb_env_pkg::*;

  localparam int CHANNELS = 8;
  // Alignment FIFO depth of the partition
  localparam int ALIGN_DEPTH = 2;
  localparam longint CYCLE_LIMIT = 60000;

  // Ports
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic [2047:0] dfi_wrdata = '0;
  logic [31:0]   dfi_wrdata_en = '0;
  logic [7:0]    dfi_retry_stall;
  logic [7:0]    dfi_wrdata_sent;
  logic [47:0]   dfi_wrdata_slot;
  logic [31:0]   dfi_rddata_en = '0;
  logic [2047:0] dfi_rddata;
  logic [31:0]   dfi_rddata_valid;
  logic [7:0]    dfi_rddata_crc_error;
  logic [2303:0] phy_wrdata;
  logic [127:0]  phy_wrdata_en;
  logic [2559:0] phy_rddata = '0;
  logic [7:0]    phy_rddata_valid = '0;
  logic [255:0]  phy_sb_tx_data;
  logic [7:0]    phy_sb_tx_valid;
  logic [7:0]    phy_sb_tx_ready = '0;
  logic [255:0]  phy_sb_rx_data = '0;
  logic [7:0]    phy_sb_rx_valid = '0;
  logic [7:0]    phy_sb_rx_ready;
  logic [63:0]   phy_train_ctrl;
  logic [63:0]   phy_train_status = '0;
  logic [31:0]   cfg_req_data = '0;
  logic          cfg_req_valid = 1'b0;
  logic          cfg_req_ready;
  logic [31:0]   cfg_rsp_data;
  logic          cfg_rsp_valid;
  logic          cfg_rsp_ready = 1'b0;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [71:0]   scan_in = '0;
  logic [71:0]   scan_out;

  dgb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .dfi_wrdata(dfi_wrdata),
    .dfi_wrdata_en(dfi_wrdata_en),
    .dfi_retry_stall(dfi_retry_stall),
    .dfi_wrdata_sent(dfi_wrdata_sent),
    .dfi_wrdata_slot(dfi_wrdata_slot),
    .dfi_rddata_en(dfi_rddata_en),
    .dfi_rddata(dfi_rddata),
    .dfi_rddata_valid(dfi_rddata_valid),
    .dfi_rddata_crc_error(dfi_rddata_crc_error),
    .phy_wrdata(phy_wrdata),
    .phy_wrdata_en(phy_wrdata_en),
    .phy_rddata(phy_rddata),
    .phy_rddata_valid(phy_rddata_valid),
    .phy_sb_tx_data(phy_sb_tx_data),
    .phy_sb_tx_valid(phy_sb_tx_valid),
    .phy_sb_tx_ready(phy_sb_tx_ready),
    .phy_sb_rx_data(phy_sb_rx_data),
    .phy_sb_rx_valid(phy_sb_rx_valid),
    .phy_sb_rx_ready(phy_sb_rx_ready),
    .phy_train_ctrl(phy_train_ctrl),
    .phy_train_status(phy_train_status),
    .cfg_req_data(cfg_req_data),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_ready(cfg_req_ready),
    .cfg_rsp_data(cfg_rsp_data),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_ready(cfg_rsp_ready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock from +period_ns
  real period_ns = 0.941;
  real high_ns;
  real low_ns;
  string test_name = "workload";
  int seed = 1;
  int trace_channel = -1;
  longint trace_from = 0;
  longint trace_to = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_channel=%d", trace_channel));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Models
  write_model wm[CHANNELS];
  read_model rm[CHANNELS];
  controller_model cm[CHANNELS];
  dram_model dm[CHANNELS];
  sideband_model sb[CHANNELS];
  cfg_master cfg;
  link_reset_model link;

  longint cycle = 0;
  event step_done;

  // Bench state shared by the cycle step and the tests
  bit rst_drive = 1'b0;
  bit rst_driven_before = 1'b0;
  bit reset_seen = 1'b0;
  longint reset_edge = -1;
  longint release_drive = -1;
  bit observe_on[CHANNELS];
  wr_lanes_t word_before[CHANNELS];
  logic [15:0] enable_before[CHANNELS];
  bit start_before[CHANNELS];
  bit start_before2[CHANNELS];
  bit marked_before[CHANNELS];
  int slot_before[CHANNELS];
  longint stall_fall_after_reset[CHANNELS];
  logic [31:0] shadow[CHANNELS][256];
  logic [7:0] train_expected[CHANNELS];
  logic [7:0] train_before[CHANNELS];
  bit train_changing[CHANNELS];
  longint train_first_new[CHANNELS];
  bit dp_pending[CHANNELS];
  bit dp_stall_seen[CHANNELS];
  bit dp_corrupt_first[CHANNELS];
  longint dp_done_at[CHANNELS];
  longint dp_stall_rise[CHANNELS];
  bit check_aligned = 0;
  rd_lanes_t typed_write_lanes[CHANNELS][$];
  logic [31:0] typed_write_codes[CHANNELS][$];
  dfi_burst_t typed_read_data[CHANNELS][$];
  bit check_reset_outputs = 1'b1;

  // Bursts with their lanes and codes written out by hand
  localparam logic [255:0] PATTERN_ZEROS = 256'h0;
  localparam logic [255:0] PATTERN_ONES = {256{1'b1}};
  localparam logic [255:0] PATTERN_FOUR_ZEROS = {32{8'hF0}};
  localparam logic [255:0] PATTERN_FIVE_ZEROS = {32{8'h07}};
  localparam logic [255:0] PATTERN_WALK = 256'h8000400020001000080004000200010000800040002000100008000400020001;
  localparam logic [255:0] PATTERN_MIXED = 256'h0123456789abcdeffedcba987654321000ff00ff0f0f3c3ca5a5a5a55a5a5a5a;
  // Both bytes carry the sixteen UIs of the worked inversion example
  localparam logic [255:0] PATTERN_EXAMPLE = 256'hf0f0dedebcbc9a9a78785656343412123c3c8080a5a5ffff07070f0f01010000;

  typedef struct {
    logic [255:0] data;
    bit dbi;
    logic [31:0] codes;
    logic [287:0] lanes;
  } typed_t;
  typed_t typed[14];

  // Lanes listed lane 17 first so that lane 0 lands in the low bits
  function automatic void fill_typed();
    typed[0] = '{PATTERN_ZEROS, 1, {8'h1d, 8'h1d, 8'h1d, 8'h1d},
                 {16'h0000, 16'h0000, {16{16'hffff}}}};
    typed[1] = '{PATTERN_ZEROS, 0, {8'hc5, 8'hc5, 8'hc5, 8'hc5},
                 {16'hffff, 16'hffff, {16{16'h0000}}}};
    typed[2] = '{PATTERN_ONES, 1, {8'hd8, 8'hd8, 8'hd8, 8'hd8}, {18{16'hffff}}};
    typed[3] = '{PATTERN_ONES, 0, {8'hd8, 8'hd8, 8'hd8, 8'hd8}, {18{16'hffff}}};
    typed[4] = '{PATTERN_FOUR_ZEROS, 1, {8'h1b, 8'h1b, 8'h1b, 8'h1b},
                 {16'hffff, 16'hffff, {4{16'hffff}}, {4{16'h0000}}, {4{16'hffff}}, {4{16'h0000}}}};
    typed[5] = '{PATTERN_FOUR_ZEROS, 0, {8'h1b, 8'h1b, 8'h1b, 8'h1b},
                 {16'hffff, 16'hffff, {4{16'hffff}}, {4{16'h0000}}, {4{16'hffff}}, {4{16'h0000}}}};
    typed[6] = '{PATTERN_FIVE_ZEROS, 1, {8'h36, 8'h36, 8'h36, 8'h36},
                 {16'h0000, 16'h0000, {5{16'hffff}}, {3{16'h0000}}, {5{16'hffff}}, {3{16'h0000}}}};
    typed[7] = '{PATTERN_FIVE_ZEROS, 0, {8'hee, 8'hee, 8'hee, 8'hee},
                 {16'hffff, 16'hffff, {5{16'h0000}}, {3{16'hffff}}, {5{16'h0000}}, {3{16'hffff}}}};
    typed[8] = '{PATTERN_WALK, 1, {8'h2b, 8'h1d, 8'h1d, 8'h2b},
                 {16'h0000, 16'h0000, 16'h7fff, 16'hbfff, 16'hdfff, 16'hefff, 16'hf7ff, 16'hfbff, 16'hfdff, 16'hfeff,
                  16'hff7f, 16'hffbf, 16'hffdf, 16'hffef, 16'hfff7, 16'hfffb, 16'hfffd, 16'hfffe}};
    typed[9] = '{PATTERN_WALK, 0, {8'hf3, 8'hc5, 8'hc5, 8'hf3},
                 {16'hffff, 16'hffff, 16'h8000, 16'h4000, 16'h2000, 16'h1000, 16'h0800, 16'h0400, 16'h0200, 16'h0100,
                  16'h0080, 16'h0040, 16'h0020, 16'h0010, 16'h0008, 16'h0004, 16'h0002, 16'h0001}};
    typed[10] = '{PATTERN_MIXED, 1, {8'hd4, 8'h17, 8'h4d, 8'h3a},
                  {16'h1e3f, 16'h78ff, 16'hddcc, 16'hbbc3, 16'heedc, 16'heed3, 16'hddf3, 16'hbbfc, 16'heee3, 16'h11ec,
                   16'hbbcc, 16'hddc3, 16'h77dc, 16'h88d3, 16'hbbf3, 16'hddfc, 16'h77e3, 16'h77ec}};
    typed[11] = '{PATTERN_MIXED, 0, {8'h09, 8'h8e, 8'h9a, 8'h3a},
                  {16'hffff, 16'hffff, 16'h3c0c, 16'h5a03, 16'h0f1c, 16'h0f13, 16'h3c33, 16'h5a3c, 16'h0f23, 16'hf02c,
                   16'h3ccc, 16'h5ac3, 16'hf0dc, 16'h0fd3, 16'h3cf3, 16'h5afc, 16'hf0e3, 16'hf0ec}};
    typed[12] = '{PATTERN_EXAMPLE, 1, {8'hac, 8'hb6, 8'hac, 8'hb6},
                  {16'hfcb4, 16'hfcb4, 16'hf33b, 16'hcf5b, 16'ha9fb, 16'hfcdb, 16'h7bdf, 16'h65f7, 16'h5657, 16'h0375,
                   16'hf33b, 16'hcf5b, 16'ha9fb, 16'hfcdb, 16'h7bdf, 16'h65f7, 16'h5657, 16'h0375}};
    typed[13] = '{PATTERN_EXAMPLE, 0, {8'hb7, 8'hd5, 8'hb7, 8'hd5},
                  {16'hffff, 16'hffff, 16'hf070, 16'hcc10, 16'haab0, 16'hff90, 16'h7894, 16'h66bc, 16'h551c, 16'h003e,
                   16'hf070, 16'hcc10, 16'haab0, 16'hff90, 16'h7894, 16'h66bc, 16'h551c, 16'h003e}};
  endfunction

  // One cycle of every model, at the falling edge
  function automatic void step_channel(int c);
    wr_lanes_t word = phy_wrdata[288*c +: 288];
    logic [15:0] enable = phy_wrdata_en[16*c +: 16];
    int s = wm[c].ui_shift();
    bit start = (enable[s] === 1'b1);
    bit stall = (dfi_retry_stall[c] === 1'b1);
    bit marked = (dfi_wrdata_sent[c] === 1'b1);
    int slot = int'(dfi_wrdata_slot[6*c +: 6]);
    logic [3:0] write_enable;
    logic [3:0] read_enable;
    dfi_burst_t write_data;
    bit valid;
    rd_lanes_t read_word;
    dram_model::burst_t finished_burst;

    if (trace_channel == c && cycle >= trace_from && cycle <= trace_to)
      $display("trace %0d ch%0d: stall %0b wr_en %04h replay %0b slot %0d rd_valid %0b dfi_valid %04b unchecked %0d",
               cycle, c, stall, enable, marked, slot, dm[c].valid_now, dfi_rddata_valid[4*c +: 4], wm[c].unchecked());

    // Write side, one cycle behind so that a shifted burst has both words
    if (observe_on[c]) begin
      rd_lanes_t lanes = extract_write(word_before[c], word, s);
      bit corrupt;
      int seq;
      wm[c].observe(cycle - 1, start_before[c], start_before2[c], enable_before[c],
                    marked_before[c], slot_before[c], lanes, seq, corrupt);
      if (start_before[c]) begin
        rd_lanes_t received = lanes;
        logic [31:0] codes;
        dm[c].write_on_dq(cycle - 1, s);
        if (corrupt) begin
          int bad_bit = $urandom_range(287);
          received[bad_bit] = !received[bad_bit];
        end
        codes = burst_codes(received);
        if (typed_write_lanes[c].size() > 0) begin
          rd_lanes_t typed_lanes = typed_write_lanes[c].pop_front();
          logic [31:0] typed_codes = typed_write_codes[c].pop_front();
          if (lanes[287:0] !== typed_lanes[287:0])
            fail($sformatf("ch%0d: typed burst differs at phy_wrdata:%s", c, lane_diff(typed_lanes, lanes, 18)));
          if (!corrupt)
            codes = typed_codes;
        end
        dm[c].write_edc(cycle - 1 + wm[c].edc_lat, codes);

        // The PHY pairs write data with the controller's write commands in order
        if (cm[c].write_commands.size() == 0)
          fail($sformatf("ch%0d: write data at phy_wrdata in cycle %0d with no write command to pair it with", c, cycle - 1));
        else begin
          controller_model::command_t command = cm[c].write_commands.pop_front();
          dfi_burst_t paired = wm[c].stale_sent ? wm[c].history_data(seq) : cm[c].slot_data[command.slot];
          if (dbi_decode(lanes, wm[c].wr_dbi_en) !== paired)
            fail($sformatf("ch%0d: data at phy_wrdata in cycle %0d paired with the write command of slot %0d (mark in cycle %0d) is another burst",
                           c, cycle - 1, command.slot, command.cycle));
          dm[c].store(command.address, received, wm[c].wr_dbi_en);
        end
      end
    end
    start_before2[c] = start_before[c];
    start_before[c] = start;
    enable_before[c] = enable;
    word_before[c] = word;
    marked_before[c] = marked;
    slot_before[c] = slot;

    // At the end of a datapath reset the history restarts at slot 0, before
    // the controller may send again in this very cycle.
    if (dp_pending[c]) begin
      if (stall && !dp_stall_seen[c])
        dp_stall_rise[c] = cycle;
      if (stall)
        dp_stall_seen[c] = 1;
      else if (dp_stall_seen[c]) begin
        if (wm[c].sent_max != wm[c].newest())
          fail($sformatf("ch%0d: datapath reset lost bursts: %0d accepted, %0d sent", c,
                         wm[c].newest() + 1, wm[c].sent_max + 1));
        check_memory(c);
        wm[c].restart();
        wm[c].hold_until = cycle;
        rm[c].restart();
        rm[c].lenient = 0;
        cm[c].restart_slots();
        cm[c].outcome_known_at = cycle;
        cm[c].stall_view = '0;
        cm[c].first_read_cycle = -1;
        if (dp_corrupt_first[c])
          wm[c].corrupt_attempt(0, 1);
        dp_pending[c] = 0;
        dp_stall_seen[c] = 0;
        dp_done_at[c] = cycle;
      end
    end

    // Controller
    cm[c].step(cycle, stall, marked, slot, write_enable, write_data, read_enable);
    if (write_enable == 4'hF) begin
      wm[c].accept(write_data, cycle, cm[c].accepted_address);
      if (test_mode === 1'b1)
        wm[c].history_held[wm[c].newest()] = 1;
    end
    if (read_enable == 4'hF) begin
      rm[c].enable(cycle);
      dm[c].read_command(cycle);
    end
    dfi_wrdata[256*c +: 256] = write_data;
    dfi_wrdata_en[4*c +: 4] = write_enable;
    dfi_rddata_en[4*c +: 4] = read_enable;

    // PHY read lanes
    read_word = dm[c].drive(cycle, valid);
    phy_rddata[320*c +: 320] = read_word;
    phy_rddata_valid[c] = valid;
    if (dm[c].finished(cycle, finished_burst)) begin
      dfi_burst_t expected_data;
      bit expected_crc;
      expected_read(dm[c].word_before, dm[c].word_now, dm[c].slip, rm[c].rd_dbi_en, rm[c].rd_crc_en,
                    expected_data, expected_crc);
      if (typed_read_data[c].size() > 0) begin
        dfi_burst_t typed_data = typed_read_data[c].pop_front();
        if (expected_data !== typed_data)
          fail($sformatf("ch%0d: reference read data %h differs from typed %h", c, expected_data, typed_data));
      end
      rm[c].burst(cycle - 1, expected_data, expected_crc, finished_burst.tag);
    end

    wm[c].edc_results(cycle, dm[c].valid_before, dm[c].valid_now);
    rm[c].step(cycle, dfi_rddata_valid[4*c +: 4], dfi_rddata[256*c +: 256], dfi_rddata_crc_error[c]);
    if (observe_on[c])
      wm[c].check_stall(cycle, stall);
  endfunction

  function automatic void step_all();
    bit reset_sampled = !rst_driven_before;
    bit cfg_valid;
    logic [31:0] cfg_data;
    bit cfg_ready;

    // The DFI models restart with the first edge that samples rst_n low
    if (reset_sampled && !reset_seen) begin
      reset_edge = cycle;
      cfg.reset_edge = cycle;
      restart_models_for_reset();
    end
    reset_seen = reset_sampled;

    // The router and the sideband links lose their state two edges later
    link.sample(cycle, reset_sampled);
    if (link.state_lost(cycle)) begin
      cfg.lose_outstanding();
      for (int c = 0; c < CHANNELS; c++)
        sb[c].restart();
    end

    if (reset_sampled && check_reset_outputs && cycle > 1) begin
      if (dfi_retry_stall !== 8'hFF)
        fail($sformatf("dfi_retry_stall %02h in reset", dfi_retry_stall));
      if (dfi_rddata_valid !== 32'h0)
        fail($sformatf("dfi_rddata_valid %08h in reset", dfi_rddata_valid));
      if (dfi_wrdata_sent !== 8'h0)
        fail($sformatf("dfi_wrdata_sent %02h in reset", dfi_wrdata_sent));
      if (reset_edge >= 0 && cycle >= reset_edge + 5 && phy_wrdata_en !== '0)
        fail("phy_wrdata_en active in reset");
    end

    // Handshakes of the router and the sideband links around rst_n
    if (check_reset_outputs && cycle > 1 && link.quiet(cycle)) begin
      if (cfg_req_ready !== 1'b0 || cfg_rsp_valid !== 1'b0)
        fail($sformatf("link reset: cfg_req_ready %0b cfg_rsp_valid %0b in cycle %0d, rst_n low from edge %0d, released at edge %0d",
                       cfg_req_ready, cfg_rsp_valid, cycle, link.reset_edge, link.release_edge));
      if (phy_sb_rx_ready !== 8'h0 || phy_sb_tx_valid !== 8'h0)
        fail($sformatf("link reset: phy_sb_rx_ready %02h phy_sb_tx_valid %02h in cycle %0d, rst_n low from edge %0d, released at edge %0d",
                       phy_sb_rx_ready, phy_sb_tx_valid, cycle, link.reset_edge, link.release_edge));
    end
    if (check_reset_outputs && link.ready_rises(cycle) && (cfg_req_ready !== 1'b1 || phy_sb_rx_ready !== 8'hFF))
      fail($sformatf("link reset: cfg_req_ready %0b phy_sb_rx_ready %02h in cycle %0d, two cycles after the release edge %0d",
                     cfg_req_ready, phy_sb_rx_ready, cycle, link.release_edge));
    if (release_drive >= 0 && cycle > release_drive && cycle <= release_drive + 64)
      for (int c = 0; c < CHANNELS; c++)
        if (dfi_retry_stall[c] !== 1'b1)
          fail($sformatf("ch%0d: stall fell %0d cycles after rst_n release", c, cycle - release_drive));
    if (release_drive >= 0)
      for (int c = 0; c < CHANNELS; c++)
        if (stall_fall_after_reset[c] < 0 && cycle > release_drive + 1 && dfi_retry_stall[c] === 1'b0)
          stall_fall_after_reset[c] = cycle;

    for (int c = 0; c < CHANNELS; c++)
      step_channel(c);

    if (check_aligned)
      for (int c = 1; c < CHANNELS; c++)
        if (dfi_rddata_valid[4*c +: 4] !== dfi_rddata_valid[3:0]) begin
          fail($sformatf("ch%0d: dfi_rddata_valid %04b while ch0 shows %04b; channels out of step", c,
                         dfi_rddata_valid[4*c +: 4], dfi_rddata_valid[3:0]));
          break;
        end

    // The link's outputs hold from the cycle after rst_n is first sampled low, so a netlist that starts
    // from random or all-ones state may show a handshake in cycle 1. The link check above skips it too.
    cfg.step(cycle, cycle > 1 && cfg_req_ready === 1'b1, cycle > 1 && cfg_rsp_valid === 1'b1, cfg_rsp_data,
             cfg_valid, cfg_data, cfg_ready);
    cfg_req_valid = cfg_valid;
    cfg_req_data = cfg_data;
    cfg_rsp_ready = cfg_ready;

    for (int c = 0; c < CHANNELS; c++) begin
      bit tx_ready;
      bit rx_valid;
      logic [31:0] rx_data;
      sb[c].step(cycle, phy_sb_tx_valid[c] === 1'b1, phy_sb_tx_data[32*c +: 32], phy_sb_rx_ready[c] === 1'b1,
                 tx_ready, rx_valid, rx_data);
      phy_sb_tx_ready[c] = tx_ready;
      phy_sb_rx_valid[c] = rx_valid;
      phy_sb_rx_data[32*c +: 32] = rx_data;

      if (!reset_sampled && cycle > 2) begin
        logic [7:0] seen = phy_train_ctrl[8*c +: 8];
        if (!train_changing[c] && seen !== train_expected[c])
          fail($sformatf("ch%0d: phy_train_ctrl %02h, expected %02h", c, seen, train_expected[c]));
        if (train_changing[c]) begin
          if (seen === train_expected[c] && train_first_new[c] < 0)
            train_first_new[c] = cycle;
          else if (seen !== train_expected[c] && (train_first_new[c] >= 0 || seen !== train_before[c]))
            fail($sformatf("ch%0d: phy_train_ctrl %02h while changing from %02h to %02h", c, seen,
                           train_before[c], train_expected[c]));
        end
      end
    end

    rst_driven_before = rst_drive;
    rst_n = rst_drive;
  endfunction

  always @(negedge clk) begin
    cycle++;
    now = cycle;
    step_all();
    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: run exceeded its cycle limit");
      finish_run();
    end
    ->step_done;
  end

  // Test procedures

  task automatic run(int cycles);
    repeat (cycles) @(step_done);
  endtask

  function automatic logic [31:0] header_of(bit write, int target, int address);
    return {write, 5'(target), 18'd0, 8'(address)};
  endfunction

  function automatic logic [31:0] write_response(int target, int address, logic [31:0] data);
    if (target >= 8 && target < 16)
      return sideband_model::answer(target - 8, header_of(1, target, address), data);
    if (target > 16)
      return 32'hFFFF_FFFF;
    return 32'h0;
  endfunction

  task automatic cfg_access(bit write, int target, int address, logic [31:0] data,
                            logic [31:0] expected, logic [31:0] mask, output logic [31:0] value);
    int id = cfg.push(write, target, address, data, expected, mask);
    `WAIT_UNTIL(cfg.done(id), 3000, $sformatf("response to target %0d address %02h", target, address))
    value = cfg.done(id) ? cfg.result[id] : 32'hx;
  endtask

  task automatic cfg_write(int target, int address, logic [31:0] data);
    logic [31:0] value;
    cfg_access(1, target, address, data, write_response(target, address, data), '1, value);
  endtask

  task automatic cfg_check(int target, int address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] value;
    cfg_access(0, target, address, 32'h0, expected, mask, value);
  endtask

  task automatic cfg_read(int target, int address, output logic [31:0] value);
    cfg_access(0, target, address, 32'h0, 32'h0, 32'h0, value);
  endtask

  function automatic logic [31:0] register_mask(int address);
    case (address)
      8'h00: return 32'hFFFF_FFFF;
      8'h01: return 32'h0000_000F;
      8'h02: return 32'h0000_003F;
      8'h03: return 32'h0000_001F;
      8'h04: return 32'h0000_003F;
      8'h05: return 32'h0000_000F;
      8'h06: return 32'h0000_00FF;
      8'h07: return 32'h0000_0001;
      8'h08: return 32'hFFFF_FFFF;
      8'h09: return 32'hFFFF_FFFF;
      8'h0A: return 32'h0000_FFFF;
      8'h10: return 32'h0000_00FF;
      8'h11: return 32'h0000_003F;
      8'h12: return 32'h0000_FFFF;
      8'h13: return 32'h0000_FFFF;
      8'h14: return 32'h0000_FFFF;
      8'h15: return 32'h0000_3F7F;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void reset_shadow(int c);
    for (int a = 0; a < 256; a++)
      shadow[c][a] = 32'h0;
    shadow[c][8'h00] = 32'h4447_4301;
    shadow[c][8'h01] = 32'h0000_000F;
    shadow[c][8'h03] = 32'd16;
    shadow[c][8'h05] = 32'd3;
    shadow[c][8'h06] = 32'd16;
  endfunction

  // Settings as the models see them once the register holds them
  function automatic void apply_setting(int c, int address, logic [31:0] value);
    case (address)
      8'h01: begin
        wm[c].wr_dbi_en = value[0];
        rm[c].rd_dbi_en = value[1];
        wm[c].edc_check_en = value[2];
        rm[c].rd_crc_en = value[3];
      end
      8'h02: begin
        wm[c].shift = int'(value[5:0]);
        cm[c].shift = int'(value[5:0]);
      end
      8'h03: begin
        wm[c].edc_lat = int'(value[4:0]);
        cm[c].edc_lat = int'(value[4:0]);
        dm[c].edc_lat = int'(value[4:0]);
      end
      8'h04: rm[c].rd_lat = int'(value[5:0]);
      8'h05: wm[c].retry_limit = int'(value[3:0]);
      8'h08: for (int l = 0; l < 8; l++) dm[c].slip[l] = int'(value[4*l +: 4]);
      8'h09: for (int l = 0; l < 8; l++) dm[c].slip[8 + l] = int'(value[4*l +: 4]);
      8'h0A: for (int l = 0; l < 4; l++) dm[c].slip[16 + l] = int'(value[4*l +: 4]);
      default: ;
    endcase
    cm[c].read_slip_min = dm[c].slip_min();
    cm[c].read_slip_max = dm[c].slip_max();
    if (address inside {[8'h01:8'h06], [8'h08:8'h0A]})
      shadow[c][address] = value & register_mask(address);
  endfunction

  task automatic set_channel(int c, int address, logic [31:0] value);
    cfg_write(c, address, value);
    apply_setting(c, address, value);
  endtask

  task automatic set_slips(int c, int slip[20]);
    logic [31:0] word0 = 0;
    logic [31:0] word1 = 0;
    logic [31:0] word2 = 0;
    for (int l = 0; l < 8; l++) begin
      word0[4*l +: 4] = 4'(slip[l]);
      word1[4*l +: 4] = 4'(slip[8 + l]);
    end
    for (int l = 0; l < 4; l++)
      word2[4*l +: 4] = 4'(slip[16 + l]);
    set_channel(c, 8'h08, word0);
    set_channel(c, 8'h09, word1);
    set_channel(c, 8'h0A, word2);
  endtask

  // The DRAM of a channel with a skew returns data that many cycles early
  task automatic set_read_timing(int c, int read_lat, int skew);
    set_channel(c, 8'h04, read_lat);
    dm[c].read_latency = read_lat - 2 - skew;
    cm[c].read_latency = read_lat - 2 - skew;
  endtask

  // Every accepted burst is the last write of its own DRAM address, except
  // retired bursts and corrupted ones sent with the EDC check off
  function automatic void check_memory(int c);
    for (int seq = 0; seq <= wm[c].newest(); seq++) begin
      longint address = wm[c].address[seq];
      if (wm[c].retired_seq.exists(seq) || (wm[c].unprotected.exists(seq) && wm[c].unprotected[seq]))
        continue;
      if (!dm[c].memory.exists(address))
        fail($sformatf("ch%0d: burst of slot %0d accepted in cycle %0d was never written to the DRAM", c, seq % 64,
                       wm[c].accepted_at[seq]));
      else if (dm[c].memory[address] !== wm[c].data[seq])
        fail($sformatf("ch%0d: DRAM address of the burst of slot %0d accepted in cycle %0d holds other data", c,
                       seq % 64, wm[c].accepted_at[seq]));
    end
    if (cm[c].write_commands.size() > 0)
      fail($sformatf("ch%0d: %0d write commands left without write data", c, cm[c].write_commands.size()));
  endfunction

  function automatic bit all_quiet();
    for (int c = 0; c < CHANNELS; c++) begin
      if (cm[c].writes_to_send > 0 || cm[c].reads_to_send > 0)
        return 0;
      if (!wm[c].quiet() || !rm[c].idle())
        return 0;
      if (dm[c].bursts.size() > 0)
        return 0;
    end
    return 1;
  endfunction

  function automatic bit stalls_low();
    for (int c = 0; c < CHANNELS; c++)
      if (!(dfi_retry_stall[c] === 1'b0))
        return 0;
    return 1;
  endfunction

  task automatic wait_quiet(int limit = 4000);
    `WAIT_UNTIL(all_quiet(), limit, "all channels to drain")
    if (!all_quiet())
      for (int c = 0; c < CHANNELS; c++)
        $display("  %s; controller %0d writes %0d reads left; read model idle %0b; %0d DRAM bursts due",
                 wm[c].state(), cm[c].writes_to_send, cm[c].reads_to_send, rm[c].idle(), dm[c].bursts.size());
    run(40);
    `WAIT_UNTIL(stalls_low(), 200, "every stall to fall")
    for (int c = 0; c < CHANNELS; c++)
      if (observe_on[c])
        check_memory(c);
  endtask

  function automatic void restart_models_for_reset();
    for (int c = 0; c < CHANNELS; c++) begin
      wm[c].restart();
      wm[c].clear_counters();
      wm[c].retirements = 0;
      rm[c].restart();
      rm[c].clear_flags();
      cm[c].restart();
      cm[c].outcome_known_at = 0;
      observe_on[c] = 0;
      reset_shadow(c);
      apply_setting(c, 8'h01, 32'hF);
      apply_setting(c, 8'h02, 32'h0);
      apply_setting(c, 8'h03, 32'd16);
      apply_setting(c, 8'h04, 32'h0);
      apply_setting(c, 8'h05, 32'd3);
      apply_setting(c, 8'h08, 32'h0);
      apply_setting(c, 8'h09, 32'h0);
      apply_setting(c, 8'h0A, 32'h0);
      dm[c].read_latency = 10;
      cm[c].read_latency = 10;
      train_expected[c] = 8'h00;
      train_before[c] = 8'h00;
      train_changing[c] = 0;
      dp_pending[c] = 0;
      dp_stall_seen[c] = 0;
      dp_corrupt_first[c] = 0;
    end
  endfunction

  // rst_n pulse
  task automatic drive_reset_low();
    rst_drive = 1'b0;
    release_drive = -1;
  endtask

  task automatic release_reset();
    rst_drive = 1'b1;
    release_drive = cycle + 1;
    for (int c = 0; c < CHANNELS; c++) begin
      stall_fall_after_reset[c] = -1;
      wm[c].hold_until = release_drive + 64 + 8;
    end
  endtask

  task automatic observe_after_reset();
    run(2);
    for (int c = 0; c < CHANNELS; c++) begin
      start_before[c] = 0;
      start_before2[c] = 0;
      marked_before[c] = 0;
      observe_on[c] = 1;
    end
  endtask

  task automatic pulse_reset(int low_cycles);
    drive_reset_low();
    run(low_cycles);
    release_reset();
    observe_after_reset();
  endtask

  task automatic bring_up();
    pulse_reset(8);
    `WAIT_UNTIL(stalls_low(), 200, "the stalls to fall after rst_n")
  endtask

  // Sticky and counting registers against the models, then cleared
  task automatic check_channel_status(int c, logic [7:0] status_expected, logic [7:0] status_mask);
    logic [31:0] value;
    cfg_read(c, 8'h10, value);
    if ((value[7:0] & status_mask) !== (status_expected & status_mask))
      fail($sformatf("ch%0d: STATUS %02h, expected %02h under mask %02h", c, value[7:0], status_expected, status_mask));
    cfg_write(c, 8'h10, 32'hFF);
    cfg_check(c, 8'h10, 32'h0, 32'hFF);
  endtask

  task automatic check_retry_registers(int c);
    logic [31:0] value;
    int valid_count = wm[c].data.size() > 64 ? 64 : wm[c].data.size();
    cfg_read(c, 8'h12, value);
    if (value[15:0] !== 16'(wm[c].replays_started))
      fail($sformatf("ch%0d: REPLAY_COUNT %0d, model %0d", c, value[15:0], wm[c].replays_started));
    cfg_read(c, 8'h13, value);
    if (value[15:0] < wm[c].edc_mismatches || value[15:0] > wm[c].edc_mismatches + wm[c].discarded_mismatches)
      fail($sformatf("ch%0d: EDC_FAIL_COUNT %0d, model %0d (plus up to %0d discarded)", c, value[15:0],
                     wm[c].edc_mismatches, wm[c].discarded_mismatches));
    cfg_read(c, 8'h15, value);
    if (value[6:0] !== 7'(valid_count) || (valid_count > 0 && value[13:8] !== 6'((wm[c].data.size() - 1) % 64)))
      fail($sformatf("ch%0d: HISTORY valid %0d newest %0d, model valid %0d newest %0d", c, value[6:0], value[13:8],
                     valid_count, (wm[c].data.size() - 1) % 64));
    if (wm[c].retirements > 0)
      cfg_check(c, 8'h11, wm[c].retired_slot);
    cfg_write(c, 8'h12, 32'h0);
    cfg_write(c, 8'h13, 32'h0);
    cfg_check(c, 8'h12, 32'h0, 32'hFFFF);
    cfg_check(c, 8'h13, 32'h0, 32'hFFFF);
    wm[c].clear_counters();
  endtask

  task automatic check_read_registers(int c);
    cfg_check(c, 8'h14, rm[c].crc_errors, 32'hFFFF);
    cfg_write(c, 8'h14, 32'h0);
    cfg_check(c, 8'h14, 32'h0, 32'hFFFF);
    rm[c].crc_errors = 0;
  endtask

  function automatic logic [7:0] model_status(int c);
    logic [7:0] value = 8'h0;
    value[0] = wm[c].retirements > 0;
    value[1] = rm[c].overflow_seen;
    value[2] = rm[c].underflow_seen;
    value[3] = rm[c].unmatched_seen;
    value[4] = wm[c].collision_seen;
    return value;
  endfunction

  function automatic void clear_model_flags(int c);
    rm[c].clear_flags();
    wm[c].collision_seen = 0;
    wm[c].retirements = 0;
  endfunction

  // Datapath reset of one channel, started through its register
  task automatic start_dp_reset(int c, bit lenient_reads);
    wm[c].hold_until = 64'h7FFF_FFFF_FFFF;
    rm[c].lenient = lenient_reads;
    dp_stall_seen[c] = 0;
    dp_pending[c] = 1;
    dp_done_at[c] = -1;
    cfg_write(c, 8'h07, 32'h1);
  endtask

  // A read queued right behind the write returns the router's copy
  task automatic write_train_ctrl(int c, logic [7:0] value, bit read_back = 0);
    int id;
    int id_read;
    train_before[c] = train_expected[c];
    train_expected[c] = value;
    train_first_new[c] = -1;
    train_changing[c] = 1;
    id = cfg.push(1, 16, 8'h10 + c, {24'hA5C3E1, value}, 32'h0, '1);
    if (read_back) begin
      id_read = cfg.push(0, 16, 8'h10 + c, 32'h0, {24'h0, value}, '1);
      `WAIT_UNTIL(cfg.done(id_read), 3000, "TRAIN_CTRL read behind its write")
    end
    `WAIT_UNTIL(cfg.done(id), 3000, "TRAIN_CTRL write")
    run(3);
    if (value != train_before[c] && train_first_new[c] != cfg.data_accepted[id] + 2)
      fail($sformatf("ch%0d: phy_train_ctrl changed in cycle %0d, data word accepted in cycle %0d", c,
                     train_first_new[c], cfg.data_accepted[id]));
    train_changing[c] = 0;
  endtask

  function automatic real channel_rate(int bursts, longint first, longint last);
    if (bursts == 0)
      return 0.0;
    return (32.0 * bursts) / (real'(last - first + 1) * period_ns);
  endfunction

  // Sustained writes on every channel at one burst per cycle, then reads
  task automatic test_workload();
    int bursts = 1000;
    real write_rate = 0.0;
    real read_rate = 0.0;
    int slip[20];
    bring_up();
    for (int c = 0; c < CHANNELS; c++) begin
      foreach (slip[l])
        slip[l] = $urandom_range(15);
      set_slips(c, slip);
      set_channel(c, 8'h02, (c * 9 + 5) % 64);
      set_read_timing(c, 12, c % (ALIGN_DEPTH + 1));
    end

    for (int c = 0; c < CHANNELS; c++) begin
      wm[c].bursts_seen = 0;
      cm[c].writes_to_send = bursts;
    end
    wait_quiet();
    for (int c = 0; c < CHANNELS; c++) begin
      longint window = wm[c].last_burst_cycle - wm[c].first_burst_cycle + 1;
      if (wm[c].bursts_seen != bursts || window != bursts)
        fail($sformatf("ch%0d: %0d write bursts in %0d cycles at phy_wrdata, expected one per cycle", c,
                       wm[c].bursts_seen, window));
      write_rate += channel_rate(wm[c].bursts_seen, wm[c].first_burst_cycle, wm[c].last_burst_cycle);
    end
    $display("FIGURE write_bytes_per_ns %0.2f", write_rate);

    for (int c = 0; c < CHANNELS; c++) begin
      rm[c].valid_bursts = 0;
      cm[c].reads_to_send = bursts;
    end
    wait_quiet();
    for (int c = 0; c < CHANNELS; c++) begin
      longint window = rm[c].last_valid_cycle - rm[c].first_valid_cycle + 1;
      if (rm[c].valid_bursts != bursts || window != bursts)
        fail($sformatf("ch%0d: %0d read bursts in %0d cycles at dfi_rddata, expected one per cycle", c,
                       rm[c].valid_bursts, window));
      read_rate += channel_rate(rm[c].valid_bursts, rm[c].first_valid_cycle, rm[c].last_valid_cycle);
    end
    $display("FIGURE read_bytes_per_ns %0.2f", read_rate);

    for (int c = 0; c < CHANNELS; c++) begin
      check_channel_status(c, 8'h00, 8'hFF);
      check_retry_registers(c);
      check_read_registers(c);
    end
  endtask

  // Retry cases, one per channel, all at once
  task automatic test_retry();
    int slip[20];
    int worst = 0;
    int shifts[CHANNELS] = '{0, 63, 63, 17, 0, 48, 32, 5};
    int edc_slip0[CHANNELS] = '{0, 15, 0, 7, 0, 0, 15, 3};
    int edc_slip1[CHANNELS] = '{0, 15, 15, 3, 0, 0, 0, 12};
    int edc_lat[CHANNELS] = '{16, 16, 31, 16, 16, 31, 1, 8};
    int limit[CHANNELS] = '{3, 3, 3, 2, 0, 15, 3, 3};
    int writes[CHANNELS] = '{100, 100, 100, 100, 40, 150, 100, 200};
    int expected_replays[CHANNELS] = '{3, 3, 2, 3, 1, 4, 2, 3};
    bit history_checked = 0;
    bring_up();
    for (int c = 0; c < CHANNELS; c++) begin
      foreach (slip[l])
        slip[l] = 0;
      slip[18] = edc_slip0[c];
      slip[19] = edc_slip1[c];
      set_slips(c, slip);
      set_channel(c, 8'h02, shifts[c]);
      set_channel(c, 8'h03, edc_lat[c]);
      set_channel(c, 8'h05, limit[c]);
    end

    // Single and repeated mismatches
    wm[0].corrupt_attempt(10, 1);
    wm[0].corrupt_attempt(40, 1);
    wm[0].corrupt_attempt(40, 2);
    wm[1].corrupt_attempt(20, 1);
    wm[1].corrupt_attempt(50, 1);
    wm[1].corrupt_attempt(50, 2);
    // A mismatch of a replayed burst while its replay runs
    wm[2].corrupt_attempt(5, 1);
    wm[2].corrupt_attempt(8, 2);
    // Retry limit 2, so the third mismatch retires slot 12 and the replay starts at 13
    wm[3].corrupt_attempt(12, 1);
    wm[3].corrupt_attempt(12, 2);
    wm[3].corrupt_attempt(12, 3);
    // Retry limit 0, with a mismatch in a result that the replay discards
    wm[4].corrupt_attempt(5, 1);
    wm[4].corrupt_attempt(7, 1);
    // Slot 2 fails four times while the history fills
    for (int a = 1; a <= 4; a++)
      wm[5].corrupt_attempt(2, a);
    // EDC one cycle after the burst, replay over bursts still in the pipeline
    wm[6].corrupt_attempt(30, 1);
    wm[6].corrupt_attempt(60, 1);
    // Replays across the slot wrap
    wm[7].corrupt_attempt(63, 1);
    wm[7].corrupt_attempt(64, 2);
    wm[7].corrupt_attempt(130, 1);
    cm[7].write_permille = 700;

    for (int c = 0; c < CHANNELS; c++)
      cm[c].writes_to_send = writes[c];

    // While slot 2 keeps failing, the history still counts every burst since reset
    begin
      int newest_before;
      logic [31:0] value;
      `WAIT_UNTIL(wm[5].replays_started >= 2 && dfi_retry_stall[5] === 1'b1, 2000, "the second replay on channel 5")
      run(12);
      newest_before = wm[5].newest();
      cfg_read(5, 8'h15, value);
      if (wm[5].newest() == newest_before && wm[5].oldest_unchecked <= 2) begin
        if (value[6:0] !== 7'(newest_before + 1 > 64 ? 64 : newest_before + 1) || value[13:8] !== 6'(newest_before % 64))
          fail($sformatf("ch5: HISTORY %04h during the replays, model valid %0d newest slot %0d", value[13:0],
                         newest_before + 1, newest_before % 64));
        history_checked = 1;
      end
    end
    wait_quiet();
    if (!history_checked)
      fail("ch5: HISTORY was not read while slot 2 was unchecked");

    // Retirement of the newest burst, with no replay and later traffic
    wm[4].corrupt_attempt(40, 1);
    cm[4].writes_to_send = 1;
    wait_quiet();
    cm[4].writes_to_send = 30;
    wait_quiet();

    for (int c = 0; c < CHANNELS; c++) begin
      if (wm[c].replays_started != expected_replays[c])
        fail($sformatf("ch%0d: case ran %0d replays, meant %0d", c, wm[c].replays_started, expected_replays[c]));
      if (wm[c].worst_loop > worst)
        worst = wm[c].worst_loop;
      if (wm[c].loops_measured == 0)
        fail($sformatf("ch%0d: no retry loop measured", c));
    end
    if (wm[3].retirements != 1 || wm[3].retired_slot != 12)
      fail("ch3: slot 12 was not retired once");
    if (wm[4].retirements != 2 || wm[4].retired_slot != 40)
      fail("ch4: slots 5 and 40 were not retired");
    if (wm[5].max_unchecked < FULL_UNCHECKED)
      $display("NOTE ch5: at most %0d bursts were unchecked at once", wm[5].max_unchecked);
    $display("retry: %0d bursts unchecked at most on ch5, replayed bursts per channel %0d %0d %0d %0d %0d %0d %0d %0d",
             wm[5].max_unchecked, wm[0].replayed_bursts, wm[1].replayed_bursts, wm[2].replayed_bursts,
             wm[3].replayed_bursts, wm[4].replayed_bursts, wm[5].replayed_bursts, wm[6].replayed_bursts,
             wm[7].replayed_bursts);

    for (int c = 0; c < CHANNELS; c++) begin
      check_channel_status(c, model_status(c), 8'hFF);
      check_retry_registers(c);
      clear_model_flags(c);
    end

    // High retry limits on every channel: the first burst of a phase fails
    // one time more than the limit and is retired, then the first burst of
    // the next phase fails as often as the limit allows and passes.
    for (int c = 0; c < CHANNELS; c++) begin
      set_channel(c, 8'h03, 4 + c);
      set_channel(c, 8'h05, 8 + c);
      for (int a = 1; a <= 9 + c; a++)
        wm[c].corrupt_attempt(wm[c].newest() + 1, a);
      cm[c].write_permille = 1000;
      cm[c].writes_to_send = 30;
    end
    wait_quiet();
    for (int c = 0; c < CHANNELS; c++) begin
      if (wm[c].retirements != 1 || wm[c].replays_started != 9 + c)
        fail($sformatf("ch%0d: retry limit %0d case ran %0d replays and %0d retirements", c, 8 + c,
                       wm[c].replays_started, wm[c].retirements));
      check_channel_status(c, model_status(c), 8'hFF);
      check_retry_registers(c);
      clear_model_flags(c);
      for (int a = 1; a <= 8 + c; a++)
        wm[c].corrupt_attempt(wm[c].newest() + 1, a);
      cm[c].writes_to_send = 30;
    end
    wait_quiet();
    for (int c = 0; c < CHANNELS; c++) begin
      if (wm[c].retirements != 0 || wm[c].replays_started != 8 + c)
        fail($sformatf("ch%0d: retry limit %0d case ran %0d replays and %0d retirements", c, 8 + c,
                       wm[c].replays_started, wm[c].retirements));
      check_channel_status(c, model_status(c), 8'hFF);
      check_retry_registers(c);
      clear_model_flags(c);
    end

    replay_cases();
    history_limit();
    held_history();

    worst = 0;
    for (int c = 0; c < CHANNELS; c++)
      if (wm[c].worst_loop > worst)
        worst = wm[c].worst_loop;
    $display("FIGURE retry_loop_cycles %0d", worst);
  endtask

  function automatic void schedule_writes(int c, longint base, int offsets[$]);
    foreach (offsets[i])
      cm[c].scheduled_writes.push_back(base + offsets[i]);
  endfunction

  // Directed cases of the retry sequencer, one per channel and all at once.
  // Each is timed from its failing burst n, sent in cycle base, so that with
  // x as the decision edge a burst written at edge x + k is sent in cycle
  // base + 6 + EDC_LAT + k, whatever the shift.
  task automatic replay_cases();
    int shifts[CHANNELS] = '{63, 0, 16, 0, 63, 32, 5, 0};
    int edc_lat[CHANNELS] = '{4, 1, 8, 1, 2, 3, 5, 4};
    int limit[CHANNELS] = '{3, 3, 3, 3, 1, 0, 0, 3};
    int n[CHANNELS];
    longint base;
    longint rise;
    for (int c = 0; c < CHANNELS; c++) begin
      set_channel(c, 8'h02, shifts[c]);
      set_channel(c, 8'h03, edc_lat[c]);
      set_channel(c, 8'h05, limit[c]);
      cm[c].write_permille = 1000;
    end
    base = cycle + 12;
    for (int c = 0; c < CHANNELS; c++)
      n[c] = wm[c].newest() + 1;

    // Marks through the whole honour window: a burst in a back-to-back stream fails
    cm[0].write_start = base - 8;
    cm[0].writes_to_send = 40;
    n[0] += 8;
    wm[0].corrupt_attempt(n[0], 1);

    // Catch-up: the replay reaches slot n + 1 in its write edge x + 1 and waits
    schedule_writes(1, base, '{0, 8, 9, 10, 11, 12});
    cm[1].write_start = base + 13;
    cm[1].writes_to_send = 8;
    wm[1].corrupt_attempt(n[1], 1);

    // Catch-up twice, writes at x + 1, x + 2 and x + 4, the end of the replay
    // at x + 6, and a new burst at x + 7
    schedule_writes(2, base, '{-2, -1, 0, 15, 16, 18, 21, 23});
    n[2] += 2;
    wm[2].corrupt_attempt(n[2], 1);

    // n + 1 to n + 3 past the replay select at the decision, passing
    schedule_writes(3, base, '{0, 5, 6, 7});
    wm[3].corrupt_attempt(n[3], 1);

    // The same with n + 2 and n + 3 failing, whose results are discarded
    schedule_writes(4, base, '{0, 6, 7, 8});
    wm[4].corrupt_attempt(n[4], 1);
    wm[4].corrupt_attempt(n[4] + 2, 1);
    wm[4].corrupt_attempt(n[4] + 3, 1);

    // Retirement at the limit of 0 with n + 1 written in the decision edge,
    // then enough traffic to wrap the history
    schedule_writes(5, base, '{0, 9});
    wm[5].corrupt_attempt(n[5], 1);
    cm[5].write_start = base + 60;
    cm[5].writes_to_send = 70;

    // The same with n + 1 written one edge earlier, so the replay starts at n + 1
    schedule_writes(6, base, '{0, 10});
    wm[6].corrupt_attempt(n[6], 1);

    // A mismatch on the first replayed burst of a replay longer than EDC_LAT + 8,
    // and a mismatch of the abandoned replay that must be discarded
    cm[7].write_start = base;
    cm[7].writes_to_send = 22;
    wm[7].corrupt_attempt(n[7], 1);
    wm[7].corrupt_attempt(n[7], 2);
    wm[7].corrupt_attempt(n[7] + 3, 2);

    `WAIT_UNTIL(cycle >= base, 100, "the replay cases to start")
    `WAIT_UNTIL(dfi_retry_stall[0] === 1'b1, 200, "the replay stall on channel 0")
    rise = cycle;
    run(12);
    for (longint t = rise; t < rise + 9; t++) begin
      bit sent = 0;
      foreach (wm[0].accepted_at[i])
        if (wm[0].accepted_at[i] == t)
          sent = 1;
      if (sent && t >= rise + 4)
        fail($sformatf("ch0: controller sent a burst in cycle %0d, stall seen from cycle %0d", t, rise));
      if (!sent && t < rise + 4)
        fail($sformatf("ch0: controller left cycle %0d of its honour window unused, stall seen from cycle %0d", t, rise));
    end
    wait_quiet();

    if (wm[0].replays_started != 1 || wm[0].send_count[n[0]] != 2)
      fail("ch0: the honour window case did not replay the stream once");
    foreach (wm[0].accepted_at[i])
      if (wm[0].accepted_at[i] >= rise && wm[0].accepted_at[i] < rise + 4 && wm[0].send_count[i] != 1)
        fail($sformatf("ch0: burst sent in the honour window, cycle %0d, left %0d times", wm[0].accepted_at[i],
                       wm[0].send_count[i]));
    if (wm[1].waits_seen != 1 || wm[1].replays_started != 1)
      fail($sformatf("ch1: catch-up case with %0d waits and %0d replays, meant 1 and 1", wm[1].waits_seen,
                     wm[1].replays_started));
    if (wm[2].waits_seen != 2 || wm[2].replays_started != 1)
      fail($sformatf("ch2: catch-up case with %0d waits and %0d replays, meant 2 and 1", wm[2].waits_seen,
                     wm[2].replays_started));
    for (int c = 3; c <= 4; c++)
      for (int k = 0; k <= 3; k++)
        if (wm[c].send_count[n[c] + k] != 2 || wm[c].replays_started != 1)
          fail($sformatf("ch%0d: slot %0d sent %0d times in the bursts-in-flight case", c, (n[c] + k) % 64,
                         wm[c].send_count[n[c] + k]));
    if (wm[4].discarded_mismatches < 2)
      fail("ch4: the failing results of n + 2 and n + 3 were not discarded");
    if (wm[5].replays_started != 0 || wm[5].retirements != 1 || wm[5].send_count[n[5] + 1] != 1)
      fail("ch5: retirement with a write in the decision edge replayed");
    if (wm[6].replays_started != 1 || wm[6].retirements != 1 || wm[6].send_count[n[6] + 1] != 2
        || wm[6].worst_loop != RETRY_LOOP)
      fail("ch6: retirement with a write before the decision edge did not replay n + 1 in the loop time");
    if (wm[7].replays_started != 2 || wm[7].send_count[n[7]] != 3 || wm[7].discarded_mismatches < 1)
      fail("ch7: the abandoned replay case did not restart at n");
    $display("replay cases: waits %0d %0d, replayed bursts per channel %0d %0d %0d %0d %0d %0d %0d %0d",
             wm[1].waits_seen, wm[2].waits_seen, wm[0].replayed_bursts, wm[1].replayed_bursts, wm[2].replayed_bursts,
             wm[3].replayed_bursts, wm[4].replayed_bursts, wm[5].replayed_bursts, wm[6].replayed_bursts,
             wm[7].replayed_bursts);
    for (int c = 0; c < CHANNELS; c++) begin
      check_channel_status(c, model_status(c), 8'hFF);
      check_retry_registers(c);
      clear_model_flags(c);
      cm[c].write_start = 0;
    end
  endtask

  // The oldest burst keeps failing at EDC_LAT 31 while the controller sends
  // through every cycle of its honour window, so the history fills as far
  // as the stall lets it
  task automatic history_limit();
    int shifts[CHANNELS] = '{63, 63, 48, 0, 63, 32, 63, 16};
    int failures[CHANNELS] = '{16, 4, 1, 16, 9, 2, 16, 6};
    int reached = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      set_channel(c, 8'h02, shifts[c]);
      set_channel(c, 8'h03, 31);
      set_channel(c, 8'h05, 15);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int a = 1; a <= failures[c]; a++)
        wm[c].corrupt_attempt(wm[c].newest() + 1 + c, a);
      cm[c].writes_to_send = 160;
    end
    wait_quiet(8000);
    for (int c = 0; c < CHANNELS; c++) begin
      if (wm[c].max_unchecked >= FULL_UNCHECKED)
        reached++;
      if (wm[c].retirements != (failures[c] > 15))
        fail($sformatf("ch%0d: %0d retirements after %0d failures at the limit of 15", c, wm[c].retirements, failures[c]));
    end
    if (reached == 0)
      fail("history: no channel reached the stall threshold");
    $display("history: at most %0d %0d %0d %0d %0d %0d %0d %0d bursts unchecked", wm[0].max_unchecked,
             wm[1].max_unchecked, wm[2].max_unchecked, wm[3].max_unchecked, wm[4].max_unchecked,
             wm[5].max_unchecked, wm[6].max_unchecked, wm[7].max_unchecked);
    for (int c = 0; c < CHANNELS; c++) begin
      check_channel_status(c, model_status(c), 8'hFF);
      check_retry_registers(c);
      clear_model_flags(c);
    end
  endtask

  // With test_mode at 1 the history writes are held off, so a replay of a
  // burst accepted meanwhile sends what its slot held before. Every slot
  // already holds a burst of its own, so that content is known.
  task automatic held_history();
    int n[CHANNELS];
    for (int c = 0; c < CHANNELS; c++) begin
      if (wm[c].newest() < HISTORY_SLOTS)
        fail($sformatf("ch%0d: only %0d bursts before the test_mode case", c, wm[c].newest() + 1));
      set_channel(c, 8'h03, 16);
      set_channel(c, 8'h05, 3);
    end
    test_mode = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      n[c] = wm[c].newest() + 1;
      wm[c].corrupt_attempt(n[c] + c % 4, 1);
      cm[c].writes_to_send = 8;
    end
    wait_quiet();
    test_mode = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (wm[c].replays_started != 1 || wm[c].stale_replays != 8 - c % 4)
        fail($sformatf("ch%0d: test_mode case ran %0d replays with %0d stale bursts, meant 1 and %0d", c,
                       wm[c].replays_started, wm[c].stale_replays, 8 - c % 4));
      check_channel_status(c, model_status(c), 8'hFF);
      check_retry_registers(c);
      clear_model_flags(c);
    end

    // Once test_mode is 0 again a replay sends the bursts themselves
    for (int c = 0; c < CHANNELS; c++) begin
      wm[c].corrupt_attempt(wm[c].newest() + 1, 1);
      cm[c].writes_to_send = 4;
    end
    wait_quiet();
    for (int c = 0; c < CHANNELS; c++) begin
      if (wm[c].replays_started != 1 || wm[c].stale_replays != 0)
        fail($sformatf("ch%0d: after test_mode fell, %0d replays with %0d stale bursts, meant 1 and 0", c,
                       wm[c].replays_started, wm[c].stale_replays));
      check_channel_status(c, model_status(c), 8'hFF);
      check_retry_registers(c);
      clear_model_flags(c);
    end
  endtask

  // Read alignment at skews up to D, then D + 1
  task automatic test_align();
    int slip[20];
    int skews[CHANNELS] = '{ALIGN_DEPTH, 0, 1, ALIGN_DEPTH, 1, ALIGN_DEPTH, 0, 2};
    longint first_read;
    int latency_earliest;
    int latency_latest;
    bring_up();
    for (int c = 0; c < CHANNELS; c++) begin
      foreach (slip[l])
        slip[l] = (c == 5) ? $urandom_range(15) : 15;
      set_slips(c, slip);
      set_read_timing(c, 12, skews[c]);
    end

    // Back-to-back reads on all channels in the same cycles
    for (int c = 0; c < CHANNELS; c++) begin
      rm[c].valid_bursts = 0;
      cm[c].reads_to_send = 40;
    end
    check_aligned = 1;
    @(step_done);
    first_read = cm[0].last_read_cycle;
    wait_quiet();
    check_aligned = 0;
    latency_earliest = int'(rm[0].first_valid_cycle - (first_read + dm[0].read_latency));
    latency_latest = int'(rm[1].first_valid_cycle - (first_read + dm[1].read_latency));
    if (latency_earliest != PHY_TO_DFI + ALIGN_DEPTH)
      fail($sformatf("earliest channel: %0d cycles from phy_rddata to dfi_rddata, expected %0d", latency_earliest,
                     PHY_TO_DFI + ALIGN_DEPTH));
    if (latency_latest != PHY_TO_DFI)
      fail($sformatf("latest channel: %0d cycles from phy_rddata to dfi_rddata, expected %0d", latency_latest, PHY_TO_DFI));
    $display("FIGURE read_latency_cycles %0d", latency_earliest);
    $display("FIGURE align_fifo_depth %0d", ALIGN_DEPTH);
    for (int c = 0; c < CHANNELS; c++)
      check_channel_status(c, 8'h00, 8'hFF);

    // Skew D + 1 on two channels overflows their FIFO
    set_read_timing(3, 12, ALIGN_DEPTH + 1);
    set_read_timing(7, 12, ALIGN_DEPTH + 1);
    for (int c = 0; c < CHANNELS; c++)
      cm[c].reads_to_send = 8;
    wait_quiet();
    if (!rm[3].overflow_seen || !rm[7].overflow_seen)
      fail("skew D + 1 did not overflow in the model");
    for (int c = 0; c < CHANNELS; c++) begin
      check_channel_status(c, model_status(c), 8'hFF);
      clear_model_flags(c);
    end
    set_read_timing(3, 12, ALIGN_DEPTH);
    set_read_timing(7, 12, ALIGN_DEPTH);

    // Underflow from a burst that never comes, and a burst with no enable
    dm[2].drop_reads = 1;
    cm[2].reads_to_send = 1;
    dm[4].stray_burst(cycle + 5);
    run(40);
    wait_quiet();
    for (int c = 0; c < CHANNELS; c++) begin
      rm[c].valid_bursts = 0;
      cm[c].reads_to_send = 12;
    end
    dm[6].corrupt_next_read_crc = 2;
    wait_quiet();
    if (!rm[2].underflow_seen || !rm[4].unmatched_seen || rm[6].crc_errors != 2)
      fail($sformatf("underflow %0b, unmatched %0b or CRC case (%0d errors) did not happen in the model",
                     rm[2].underflow_seen, rm[4].unmatched_seen, rm[6].crc_errors));
    for (int c = 0; c < CHANNELS; c++) begin
      if (rm[c].valid_bursts != 12)
        fail($sformatf("ch%0d: %0d of 12 reads delivered after the error cases", c, rm[c].valid_bursts));
      check_channel_status(c, model_status(c), 8'hFF);
      check_read_registers(c);
      clear_model_flags(c);
    end

    read_latency_sweep();
  endtask

  // Every RD_LAT from 0 to 63, eight at a time. From 2 on the DRAM answers
  // so that the burst is popped as it arrives. At 0 and 1 it cannot arrive
  // in time, so the pop underflows and the burst comes unmatched.
  task automatic read_latency_sweep();
    for (int round = 0; round < 64 / CHANNELS; round++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        int read_lat = CHANNELS * round + (c + round) % CHANNELS;
        set_channel(c, 8'h04, read_lat);
        dm[c].read_latency = (read_lat < 2) ? 0 : read_lat - 2;
        cm[c].read_latency = dm[c].read_latency;
        rm[c].valid_bursts = 0;
        cm[c].reads_to_send = (read_lat < 2) ? 1 : 2;
      end
      wait_quiet();
      for (int c = 0; c < CHANNELS; c++) begin
        int read_lat = CHANNELS * round + (c + round) % CHANNELS;
        int expected = (read_lat < 2) ? 0 : 2;
        if (rm[c].valid_bursts != expected)
          fail($sformatf("ch%0d: RD_LAT %0d gave %0d read bursts at dfi_rddata, expected %0d", c, read_lat,
                         rm[c].valid_bursts, expected));
        if (round == 0 || round == 64 / CHANNELS - 1) begin
          check_channel_status(c, model_status(c), 8'hFF);
          clear_model_flags(c);
        end
      end
    end
    for (int c = 0; c < CHANNELS; c++)
      set_read_timing(c, 12, 0);
  endtask

  // The first request after rst_n is taken in the cycle in which ready rises
  function automatic void check_first_request(int id);
    longint rise = link.release_edge + LINK_RESET_LAG;
    if (!cfg.header_accepted.exists(id) || cfg.header_accepted[id] != rise)
      fail($sformatf("link reset: first request after rst_n taken in cycle %0d, cfg_req_ready rose in cycle %0d",
                     cfg.header_accepted.exists(id) ? cfg.header_accepted[id] : -1, rise));
    if (!cfg.done(id))
      fail("link reset: first request after rst_n not answered");
  endfunction

  // A request offered so that its header moves at edge k + offset and is lost
  // with the router's state. The request queued behind it is offered through
  // the reset and must be taken when ready rises, with its own answer. Returns
  // the edge of the lost request's last word, or k - 1 if none moved.
  task automatic lost_request_case(bit write, int target, int address, logic [31:0] data, logic [31:0] expected,
                                   int offset, int next_target, int next_address, logic [31:0] next_expected,
                                   output longint last_edge);
    int lost;
    int next;
    int first;
    longint edge_k;
    `WAIT_UNTIL(!cfg.busy(), 400, "an idle configuration link")
    run(4);
    drive_reset_low();
    edge_k = cycle + 2;
    run(offset);
    lost = cfg.push(write, target, address, data, expected, '1);
    `WAIT_UNTIL(cycle >= edge_k + LINK_RESET_LAG - 1, 10, "the router to lose its state")
    next = cfg.push(0, next_target, next_address, 32'h0, next_expected, '1);
    run(2);
    release_reset();
    observe_after_reset();
    `WAIT_UNTIL(!cfg.busy(), 300, "the requests after rst_n")

    if (link.reset_edge != edge_k)
      fail($sformatf("bench: rst_n sampled low at edge %0d, meant %0d", link.reset_edge, edge_k));
    last_edge = edge_k - 1;
    first = next;
    if (cfg.lost_edge.exists(lost)) begin
      last_edge = cfg.lost_edge[lost];
      if (!link.word_lost(last_edge))
        fail($sformatf("link reset: request %08h lost with its last word at edge %0d, rst_n low from edge %0d",
                       header_of(write, target, address), last_edge, edge_k));
      if (cfg.done(lost))
        fail($sformatf("link reset: request %08h lost in rst_n was answered", header_of(write, target, address)));
    end else
      first = lost;
    check_first_request(first);
    if (!cfg.done(next))
      fail("link reset: the request queued through rst_n was not answered");
  endtask

  // Requests caught by rst_n on the configuration and sideband links
  task automatic link_reset_cases();
    longint last_edge;
    int lost_at[LINK_RESET_LAG];
    int requests_before;
    int words_before;
    int id;
    int next;
    foreach (lost_at[i])
      lost_at[i] = 0;

    // Read header at edge k
    lost_request_case(0, 16, 8'h00, 32'h0, 32'h4447_5201, 0, 5, 8'h00, 32'h4447_4301, last_edge);
    if (link.word_lost(last_edge))
      lost_at[last_edge - link.reset_edge]++;

    // TRAIN_CTRL write with its header at edge k and its data at k + 1. The
    // register and its bus come back at their reset value, and a late answer
    // of 0 would not pass for ROUTER_ID.
    write_train_ctrl(6, 8'hC3);
    lost_request_case(1, 16, 8'h16, 32'h5A, 32'h0, 0, 16, 8'h00, 32'h4447_5201, last_edge);
    if (link.word_lost(last_edge))
      lost_at[last_edge - link.reset_edge]++;
    cfg_check(16, 8'h16, 32'h0);
    if (phy_train_ctrl[8*6 +: 8] !== 8'h00)
      fail($sformatf("ch6: phy_train_ctrl %02h after rst_n and a lost TRAIN_CTRL write", phy_train_ctrl[8*6 +: 8]));

    // Sideband read header at edge k + 1, which must never reach the PHY
    requests_before = sb[3].requests;
    lost_request_case(0, 11, 8'h21, 32'h0, sideband_model::answer(3, header_of(0, 11, 8'h21), 32'h0), 1,
                      12, 8'h65, sideband_model::answer(4, header_of(0, 12, 8'h65), 32'h0), last_edge);
    if (link.word_lost(last_edge)) begin
      lost_at[last_edge - link.reset_edge]++;
      if (sb[3].requests != requests_before)
        fail("link reset: a sideband request lost in rst_n reached phy_sb_tx");
    end

    // Write header at edge k + 1 with its data offered after the release. A
    // router that kept the header would take the next header as its data.
    lost_request_case(1, 2, 8'h02, 32'h15, 32'h0, 1, 2, 8'h00, 32'h4447_4301, last_edge);
    if (link.word_lost(last_edge)) begin
      lost_at[last_edge - link.reset_edge]++;
      cfg_check(2, 8'h02, 32'h0, 32'h3F);
    end else begin
      cfg_check(2, 8'h02, 32'h15, 32'h3F);
      cfg_write(2, 8'h02, 32'h0);
    end

    // A response that the fabric holds back across edge k is dropped with
    // the router's state, and the request offered through the reset gets its
    // own answer
    cfg.rsp_ready_permille = 0;
    id = cfg.push(0, 16, 8'h23, 32'h0, {24'h0, phy_train_status[8*3 +: 8]}, '1);
    `WAIT_UNTIL(cfg_rsp_valid === 1'b1, 100, "the held response")
    run(2);
    drive_reset_low();
    run(4);
    next = cfg.push(0, 7, 8'h00, 32'h0, 32'h4447_4301, '1);
    cfg.rsp_ready_permille = 1000;
    release_reset();
    observe_after_reset();
    `WAIT_UNTIL(!cfg.busy(), 300, "the request after a held response")
    if (cfg.done(id) || !cfg.lost_edge.exists(id))
      fail("link reset: a response held across rst_n was delivered");
    check_first_request(next);

    // A sideband header that the PHY holds back across edge k + 1 is dropped
    // from the station and never reaches the PHY after the release
    sb[4].tx_ready_permille = 0;
    id = cfg.push(1, 12, 8'h47, 32'h1234_5678, write_response(12, 8'h47, 32'h1234_5678), '1);
    `WAIT_UNTIL(phy_sb_tx_valid[4] === 1'b1, 100, "the held sideband header")
    run(2);
    drive_reset_low();
    run(4);
    sb[4].tx_ready_permille = 1000;
    words_before = sb[4].words;
    next = cfg.push(0, 16, 8'h00, 32'h0, 32'h4447_5201, '1);
    release_reset();
    observe_after_reset();
    `WAIT_UNTIL(!cfg.busy(), 300, "the request after a held sideband header")
    check_first_request(next);
    if (cfg.done(id) || sb[4].words != words_before)
      fail($sformatf("link reset: a sideband header held across rst_n was %s", cfg.done(id) ? "answered" : "sent later"));

    // PHY answer at edge k: the request may be answered in cycle k or not at
    // all, and nothing of it may appear after the release
    sb[1].hold = 1;
    sb[1].max_delay = 0;
    id = cfg.push(0, 9, 8'h3C, 32'h0, sideband_model::answer(1, header_of(0, 9, 8'h3C), 32'h0), '1);
    `WAIT_UNTIL(sb[1].answering, 100, "the sideband request of channel 1")
    run(2);
    drive_reset_low();
    sb[1].hold = 0;
    run(3);
    next = cfg.push(0, 16, 8'h00, 32'h0, 32'h4447_5201, '1);
    release_reset();
    observe_after_reset();
    `WAIT_UNTIL(!cfg.busy(), 300, "the request after rst_n")
    check_first_request(next);
    if (link.word_lost(sb[1].answer_moved) && cfg.done(id))
      $display("resets: sideband answer taken at edge k + %0d, its request answered in cycle k",
               sb[1].answer_moved - link.reset_edge);
    else if (link.word_lost(sb[1].answer_moved))
      $display("resets: sideband answer taken at edge k + %0d, its request lost", sb[1].answer_moved - link.reset_edge);
    else
      $display("NOTE link reset: phy_sb_rx_ready was 0 when the answer was offered, so no answer moved at edge k");
    sb[1].max_delay = 4;

    $display("resets: requests lost with their last word at edge k %0d times, at edge k + 1 %0d times",
             lost_at[0], lost_at[1]);
    if (lost_at[0] == 0)
      fail("link reset: no request had a word taken at edge k");
    if (lost_at[1] == 0)
      $display("NOTE link reset: cfg_req_ready was 0 in cycle k every time, so no word moved at edge k + 1");
    `WAIT_UNTIL(stalls_low(), 200, "the stalls to fall after the link resets")
  endtask

  // rst_n alone in mid-traffic, then the datapath reset of single channels
  task automatic test_resets();
    logic [31:0] value;
    int id_router;
    int id_sideband;
    bring_up();
    link_reset_cases();
    for (int c = 0; c < CHANNELS; c++) begin
      set_channel(c, 8'h02, (c * 7) % 64);
      set_read_timing(c, 12, c % (ALIGN_DEPTH + 1));
    end

    // rst_n while writes, reads, a replay and a sideband access are under way
    wm[1].corrupt_attempt(20, 1);
    for (int c = 0; c < 4; c++)
      cm[c].writes_to_send = 1000;
    for (int c = 4; c < CHANNELS; c++)
      cm[c].reads_to_send = 1000;
    sb[2].max_delay = 40;
    run(40);
    void'(cfg.push(0, 10, 8'h33, 32'h0, sideband_model::answer(2, header_of(0, 10, 8'h33), 32'h0), '1));
    run(22);
    drive_reset_low();
    run(6);
    release_reset();
    for (int c = 0; c < CHANNELS; c++) begin
      cm[c].honour_delay = 0;
      phy_train_status[8*c +: 8] = 8'($urandom);
    end

    // Accesses offered from the release on every port, taken in the first
    // cycle that each port allows
    id_router = cfg.push(0, 16, 8'h00, 32'h0, 32'h4447_5201, '1);
    id_sideband = cfg.push(0, 11, 8'h44, 32'h0, sideband_model::answer(3, header_of(0, 11, 8'h44), 32'h0), '1);
    for (int c = 0; c < CHANNELS; c++)
      dm[c].stray_burst(release_drive + 1);
    observe_after_reset();
    // RD_LAT is back at 0, so the first read enable can only underflow and
    // its burst arrives unmatched. The underflow shows that it was accepted.
    wm[0].corrupt_attempt(0, 1);
    for (int c = 0; c < 4; c++)
      cm[c].writes_to_send = 30;
    for (int c = 4; c < CHANNELS; c++) begin
      cm[c].first_read_cycle = -1;
      cm[c].reads_to_send = 1;
    end
    `WAIT_UNTIL(!cfg.busy(), 300, "accesses after rst_n")
    check_first_request(id_router);
    `WAIT_UNTIL(stalls_low(), 200, "the stalls to fall after rst_n")
    wait_quiet();
    for (int c = 0; c < 4; c++)
      cm[c].reads_to_send = 1;
    wait_quiet();
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rm[c].underflow_seen)
        fail($sformatf("ch%0d: the model saw no underflow for the first read after rst_n", c));
      check_channel_status(c, 8'h04, 8'h04);
      clear_model_flags(c);
      set_channel(c, 8'h04, 32'd12);
      cm[c].reads_to_send = 30;
    end
    wait_quiet();
    for (int c = 0; c < CHANNELS; c++) begin
      longint first_access = (c < 4) ? (wm[c].accepted_at.size() > 0 ? wm[c].accepted_at[0] : -1)
                                     : cm[c].first_read_cycle;
      if (stall_fall_after_reset[c] < 0 || first_access != stall_fall_after_reset[c])
        fail($sformatf("ch%0d: first DFI access after rst_n in cycle %0d, stall fell in cycle %0d", c,
                       first_access, stall_fall_after_reset[c]));
      cm[c].honour_delay = 4;
    end
    $display("resets: stall fell %0d cycles after rst_n release", stall_fall_after_reset[0] - release_drive);
    if (wm[0].replays_started != 1)
      fail("ch0: the first burst after rst_n was not replayed as slot 0");
    for (int c = 0; c < CHANNELS; c++) begin
      cfg_check(16, 8'h20 + c, phy_train_status[8*c +: 8]);
      check_channel_status(c, 8'h00, 8'hF7);
      check_retry_registers(c);
    end

    // Datapath reset of channel 3 alone while every channel writes at full rate
    set_channel(3, 8'h06, 200);
    for (int c = 0; c < CHANNELS; c++)
      cm[c].writes_to_send = 600;
    run(50);
    dp_corrupt_first[3] = 1;
    start_dp_reset(3, 0);
    cfg_check(3, 8'h07, 32'h1);
    cfg_check(2, 8'h07, 32'h0);
    `WAIT_UNTIL(dp_done_at[3] >= 0, 600, "the datapath reset of channel 3")
    if (dp_done_at[3] - dp_stall_rise[3] < 200 + 4 || dp_done_at[3] - dp_stall_rise[3] > 200 + 20)
      fail($sformatf("ch3: datapath reset held the stall for %0d cycles with DRAIN 200", dp_done_at[3] - dp_stall_rise[3]));
    $display("resets: stall held %0d cycles by the datapath reset of ch3 (DRAIN 200, writes at full rate)",
             dp_done_at[3] - dp_stall_rise[3]);
    cfg_check(3, 8'h07, 32'h0);
    run(100);
    for (int c = 0; c < CHANNELS; c++)
      cm[c].writes_to_send = 0;
    wait_quiet();
    if (wm[3].accepted_at.size() == 0 || wm[3].accepted_at[0] != dp_done_at[3])
      fail("ch3: no write accepted in the first cycle after the datapath reset");
    if (wm[3].replay_log.size() == 0 || wm[3].replay_log[0] != 0)
      fail("ch3: slot numbering did not restart at 0 after the datapath reset");
    set_channel(3, 8'h06, 16);

    // Reads in flight across the datapath reset of every channel but 6, with
    // DRAIN at its largest. Channel 6 instead gets a burst that returns only
    // after its channel's reset and must be discarded.
    for (int c = 0; c < CHANNELS; c++)
      if (c != 6) begin
        set_channel(c, 8'h06, 255);
        set_read_timing(c, 12, c % (ALIGN_DEPTH + 1));
        cm[c].reads_to_send = 1000;
      end
    dm[6].drop_reads = 1;
    cm[6].reads_to_send = 1;
    run(3);
    dm[6].delay_next_read = 400;
    cm[6].reads_to_send = 1;
    run(60);
    for (int c = 0; c < CHANNELS; c++)
      start_dp_reset(c, 1);
    `WAIT_UNTIL(dp_done_at[7] >= 0, 800, "the datapath resets with reads in flight")
    run(40);
    for (int c = 0; c < CHANNELS; c++)
      if (c != 6) begin
        if (dp_done_at[c] < 0 || dp_done_at[c] - dp_stall_rise[c] < 255 + 4)
          fail($sformatf("ch%0d: datapath reset held the stall for %0d cycles with DRAIN 255", c,
                         dp_done_at[c] - dp_stall_rise[c]));
        if (cm[c].first_read_cycle != dp_done_at[c])
          fail($sformatf("ch%0d: no read enable accepted in the first cycle after the datapath reset", c));
        cm[c].reads_to_send = 0;
      end
    $display("resets: stall held %0d cycles by the datapath reset of ch5 (DRAIN 255, reads in flight)",
             dp_done_at[5] - dp_stall_rise[5]);
    `WAIT_UNTIL(dp_done_at[6] >= 0, 800, "the datapath reset of channel 6")
    `WAIT_UNTIL(dm[6].bursts.size() == 0, 600, "the late burst of channel 6")
    run(20);
    for (int c = 0; c < CHANNELS; c++)
      cm[c].reads_to_send = 20;
    wait_quiet();
    for (int c = 0; c < CHANNELS; c++) begin
      if (c != 6)
        $display("resets: ch%0d, %0d reads in flight were not returned across the datapath reset", c, rm[c].dropped);
      if (c == 6)
        check_channel_status(c, 8'h0C, 8'h8C);
      else
        check_channel_status(c, 8'h00, 8'h80);
    end

    // A controller that keeps sending read enables through the stall, with
    // no burst ever returned, holds the datapath reset in its read wait until
    // the wait times out
    begin
      int c = 2;
      longint held;
      set_channel(c, 8'h06, 16);
      set_read_timing(c, 63, 0);
      dm[c].drop_reads = 1000000;
      cm[c].read_permille = 1000;
      cm[c].reads_to_send = 1000000;
      cm[c].reads_ignore_stall_until = 64'h7FFF_FFFF_FFFF;
      run(20);
      start_dp_reset(c, 1);
      `WAIT_UNTIL(dp_stall_seen[c], 100, "the stall of the datapath reset with reads pending")
      // Enables stop well before the wait can end and stay outstanding until their pops
      cm[c].reads_ignore_stall_until = dp_stall_rise[c] + 225;
      `WAIT_UNTIL(dp_done_at[c] >= 0, 800, "the datapath reset with reads pending")
      held = dp_done_at[c] - dp_stall_rise[c];
      cm[c].reads_to_send = 0;
      cm[c].reads_ignore_stall_until = -1;
      dm[c].drop_reads = 0;
      if (held < 255 || held > 16 + 255 + 12)
        fail($sformatf("ch%0d: datapath reset with reads pending held the stall for %0d cycles, DRAIN 16", c, held));
      $display("resets: stall held %0d cycles by the datapath reset of ch%0d whose read wait timed out", held, c);
      run(80);
      check_channel_status(c, 8'h84, 8'hF4);
      clear_model_flags(c);
      set_read_timing(c, 12, 0);
      rm[c].valid_bursts = 0;
      cm[c].reads_to_send = 20;
      wait_quiet();
      if (rm[c].valid_bursts != 20)
        fail($sformatf("ch%0d: %0d of 20 reads delivered after the read wait timed out", c, rm[c].valid_bursts));
      check_channel_status(c, 8'h00, 8'hFF);
    end

    late_read_enable();
    reset_without_traffic();
  endtask

  // A read enable sent after the honour window is still accepted. Sent
  // DRAIN - 6 cycles after the stall rose at the port, it reaches the
  // partition in the first cycle of the read wait, which must then wait for
  // its burst. The stall takes two cycles out of the partition and the
  // enable two stations and the pin register in.

  task automatic late_read_enable();
    int c = 5;
    longint enable_at;
    set_channel(c, 8'h06, 16);
    set_read_timing(c, 12, 0);
    rm[c].valid_bursts = 0;
    start_dp_reset(c, 0);
    `WAIT_UNTIL(dp_stall_seen[c], 100, "the stall of the datapath reset with a late read")
    enable_at = dp_stall_rise[c] + 16 - 6;
    cm[c].force_read_at = enable_at;
    `WAIT_UNTIL(dp_done_at[c] >= 0, 400, "the datapath reset with a late read")
    if (cm[c].last_read_cycle != enable_at)
      fail($sformatf("ch%0d: bench sent the late read enable in cycle %0d, meant %0d", c, cm[c].last_read_cycle, enable_at));
    if (rm[c].valid_bursts != 1 || dp_done_at[c] <= enable_at + 12 + READ_LATENCY)
      fail($sformatf("ch%0d: datapath reset ended in cycle %0d without waiting for the read enabled in cycle %0d",
                     c, dp_done_at[c], enable_at));
    $display("resets: stall held %0d cycles by the datapath reset of ch%0d with a late read",
             dp_done_at[c] - dp_stall_rise[c], c);
    cm[c].force_read_at = -1;
    run(20);
    check_channel_status(c, 8'h00, 8'hFF);
  endtask

  // rst_n with no traffic. Bursts arrive at phy_rddata from the release on,
  // one channel a cycle later than the one before. From three cycles after
  // the release edge the read path behind the pin register is out of reset,
  // so such a burst is discarded as unmatched. The reads of DP_RESET are
  // sent at once and show no sequence running.
  task automatic reset_without_traffic();
    logic [31:0] value;
    `WAIT_UNTIL(!cfg.busy(), 400, "an idle configuration link")
    drive_reset_low();
    run(8);
    release_reset();
    for (int c = 0; c < CHANNELS; c++) begin
      dm[c].stray_burst(release_drive + 1 + c);
      void'(cfg.push(0, c, 8'h07, 32'h0, 32'h0, '1));
    end
    observe_after_reset();
    `WAIT_UNTIL(stalls_low(), 200, "the stalls to fall after rst_n")
    `WAIT_UNTIL(!cfg.busy(), 400, "the DP_RESET reads after rst_n")
    for (int c = 2; c < CHANNELS; c++) begin
      cfg_read(c, 8'h10, value);
      if (value[3] !== 1'b1)
        fail($sformatf("ch%0d: STATUS %02h, a burst at phy_rddata %0d cycles after the release edge was not reported unmatched",
                       c, value[7:0], 1 + c));
    end
  endtask

  // Every register of every channel, the router, training buses and sideband links
  task automatic test_config();
    logic [31:0] value;
    int rw_addresses[9] = '{8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h08, 8'h09, 8'h0A};
    int unused[6] = '{8'h0B, 8'h0F, 8'h16, 8'h20, 8'h80, 8'hFF};
    int router_unused[7] = '{8'h01, 8'h0F, 8'h18, 8'h28, 8'h30, 8'h80, 8'hFF};
    bring_up();

    for (int c = 0; c < CHANNELS; c++)
      for (int a = 0; a < 8'h16; a++)
        if (a <= 8'h0A || a >= 8'h10)
          cfg_check(c, a, shadow[c][a]);

    for (int c = 0; c < CHANNELS; c++) begin
      foreach (rw_addresses[i]) begin
        logic [31:0] pattern = $urandom;
        if (rw_addresses[i] == 8'h03 && pattern[4:0] == 5'd0)
          pattern[0] = 1'b1;
        set_channel(c, rw_addresses[i], pattern);
      end
    end
    for (int c = 0; c < CHANNELS; c++)
      foreach (rw_addresses[i])
        cfg_check(c, rw_addresses[i], shadow[c][rw_addresses[i]]);
    for (int c = 0; c < CHANNELS; c++) begin
      set_channel(c, 8'h01, 32'hF);
      set_channel(c, 8'h02, 32'h0);
      set_channel(c, 8'h03, 32'd16);
      set_channel(c, 8'h05, 32'd3);
      set_channel(c, 8'h06, 32'd16);
      set_channel(c, 8'h08, 32'h0);
      set_channel(c, 8'h09, 32'h0);
      set_channel(c, 8'h0A, 32'h0);
      set_read_timing(c, 12, 0);
    end

    // Unused addresses and read-only registers ignore writes
    foreach (unused[i]) begin
      cfg_write(i % CHANNELS, unused[i], 32'hFFFF_FFFF);
      cfg_check(i % CHANNELS, unused[i], 32'h0);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      cfg_write(c, 8'h00, 32'h0);
      cfg_check(c, 8'h00, 32'h4447_4301);
      cfg_write(c, 8'h11, 32'h3F);
      cfg_check(c, 8'h11, 32'h0);
      cfg_write(c, 8'h15, 32'hFFFF);
      cfg_check(c, 8'h15, 32'h0);
    end

    // Protocol errors on the enables, STATUS write-one-to-clear
    for (int c = 0; c < CHANNELS; c++) begin
      cm[c].partial_write = 2;
      cm[c].partial_read = 1;
    end
    run(20);
    for (int c = 0; c < CHANNELS; c++) begin
      cfg_check(c, 8'h10, 32'h60);
      set_channel(c, 8'h06, 32'hFF);
      cfg_check(c, 8'h10, 32'h60);
      set_channel(c, 8'h06, 32'd16);
      cfg_write(c, 8'h10, 32'h20);
      cfg_check(c, 8'h10, 32'h40);
      cfg_write(c, 8'h10, 32'h00);
      cfg_check(c, 8'h10, 32'h40);
      cfg_write(c, 8'h10, 32'h40);
      cfg_check(c, 8'h10, 32'h00);
    end

    // Counters count and clear on a write
    for (int c = 0; c < CHANNELS; c++) begin
      wm[c].corrupt_attempt(1, 1);
      cm[c].writes_to_send = 6;
    end
    wait_quiet();
    for (int c = 0; c < CHANNELS; c++) begin
      dm[c].corrupt_next_read_crc = 1 + c % 3;
      cm[c].reads_to_send = 5;
    end
    wait_quiet();
    for (int c = 0; c < CHANNELS; c++) begin
      cfg_check(c, 8'h12, 32'd1);
      cfg_check(c, 8'h13, 32'd1);
      check_retry_registers(c);
      check_read_registers(c);
      check_channel_status(c, 8'h00, 8'hFF);
    end

    // Router registers and training buses
    cfg_check(16, 8'h00, 32'h4447_5201);
    for (int c = 0; c < CHANNELS; c++)
      phy_train_status[8*c +: 8] = 8'($urandom);
    run(6);
    for (int c = 0; c < CHANNELS; c++)
      cfg_check(16, 8'h20 + c, {24'h0, phy_train_status[8*c +: 8]});
    for (int c = 0; c < CHANNELS; c++) begin
      logic [7:0] control = 8'($urandom) | 8'h01;
      write_train_ctrl(c, control);
      cfg_check(16, 8'h10 + c, {24'h0, control});
    end
    for (int c = 0; c < CHANNELS; c++)
      write_train_ctrl(c, train_expected[c] ^ 8'($urandom_range(255, 1)), 1);
    foreach (router_unused[i]) begin
      cfg_write(16, router_unused[i], 32'hFFFF_FFFF);
      cfg_check(16, router_unused[i], 32'h0);
    end

    // Sideband links of all eight channels, with back-pressure everywhere
    cfg.rsp_ready_permille = 450;
    for (int c = 0; c < CHANNELS; c++) begin
      sb[c].tx_ready_permille = 500;
      sb[c].max_delay = 8;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      int address = $urandom_range(255);
      logic [31:0] data = $urandom;
      cfg_check(8 + c, address, sideband_model::answer(c, header_of(0, 8 + c, address), 32'h0));
      cfg_write(8 + c, address, data);
    end

    // Targets without a destination
    for (int t = 17; t < 32; t += 7) begin
      cfg_check(t, 8'h00, 32'hFFFF_FFFF);
      cfg_write(t, 8'h05, 32'h1234_5678);
    end
    cfg_check(31, 8'hFF, 32'hFFFF_FFFF);

    // Requests queued back to back, answered in order
    for (int i = 0; i < 40; i++) begin
      int target = $urandom_range(31);
      int address = (target < 8) ? 8'h00 : $urandom_range(255);
      bit write = (target >= 8 && target < 16) ? $urandom_range(1) : 1'b0;
      logic [31:0] data = $urandom;
      logic [31:0] expected;
      if (target < 8)
        expected = 32'h4447_4301;
      else if (target < 16)
        expected = sideband_model::answer(target - 8, header_of(write, target, address), write ? data : 32'h0);
      else if (target == 16)
        expected = (address == 0) ? 32'h4447_5201
                 : (address >= 8'h10 && address < 8'h18) ? {24'h0, train_expected[address - 8'h10]}
                 : (address >= 8'h20 && address < 8'h28) ? {24'h0, phy_train_status[8*(address - 8'h20) +: 8]}
                 : 32'h0;
      else
        expected = 32'hFFFF_FFFF;
      void'(cfg.push(write, target, address, data, expected, '1));
    end
    `WAIT_UNTIL(!cfg.busy(), 4000, "queued configuration requests")

    // Responses held back while further requests queue behind them
    cfg.rsp_ready_permille = 0;
    for (int i = 0; i < 4; i++)
      void'(cfg.push(0, (i % 2) ? 16 : i, 8'h00, 32'h0, (i % 2) ? 32'h4447_5201 : 32'h4447_4301, '1));
    run(80);
    cfg.rsp_ready_permille = 1000;
    `WAIT_UNTIL(!cfg.busy(), 400, "requests behind held responses")
    cfg.rsp_ready_permille = 1000;
  endtask

  // Coding constants, then the same codes through the partitions
  task automatic test_codes();
    byte unsigned check_string[] = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    byte unsigned zeros9[] = '{9{8'h00}};
    byte unsigned ones9[] = '{9{8'hFF}};
    byte unsigned first_bit[] = '{8'h80, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    byte unsigned last_bit[] = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01};
    byte unsigned counting[] = '{8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09};
    int slip[20];
    longint write_cycle;

    // CRC-8 against the catalogue check value and typed codes
    if (crc8_bytes(check_string) !== 8'hF4)
      fail($sformatf("CRC-8 of \"123456789\" is %02h, the catalogue gives F4", crc8_bytes(check_string)));
    if (crc8_bytes(zeros9) !== 8'h00 || crc8_bytes(ones9) !== 8'hD8 || crc8_bytes(first_bit) !== 8'h34
        || crc8_bytes(last_bit) !== 8'h07 || crc8_bytes(counting) !== 8'h85)
      fail("CRC-8 of typed byte strings differs");
    if (edc_lane_word(8'h80, 8'h01) !== 16'h8001 || edc_lane_word(8'h01, 8'h00) !== 16'h0080)
      fail("EDC lane bit order differs from most significant bit first");

    // Worked examples of inversion and CRC-8
    if (crc8_72(72'h313233343536373839) !== 8'hF4 || crc8_72(72'h0) !== 8'h00 || crc8_72({72{1'b1}}) !== 8'hD8
        || crc8_72(72'h800000000000000000) !== 8'h34 || crc8_72(72'h000000000000000001) !== 8'h07
        || crc8_72(72'hFF3FBC23EFFD2FF879) !== 8'hB6 || crc8_72(72'hB7699AA3D599EDEE1F) !== 8'hAC
        || crc8_72(72'h00C07C3C1FFD2C0679) !== 8'hD5 || crc8_72(72'h48965AA3D599EDEE1F) !== 8'hB7
        || crc8_72(72'hFF7FBFDFEFF7FBFDFE) !== 8'h1D)
      fail("CRC-8 of the worked messages differs");
    if (code_message(dbi_encode(PATTERN_EXAMPLE, 1), 0, 0) !== 72'hFF3FBC23EFFD2FF879
        || code_message(dbi_encode(PATTERN_EXAMPLE, 1), 0, 1) !== 72'hB7699AA3D599EDEE1F
        || code_message(dbi_encode(PATTERN_EXAMPLE, 0), 0, 0) !== 72'h00C07C3C1FFD2C0679
        || code_message(dbi_encode(PATTERN_EXAMPLE, 0), 0, 1) !== 72'h48965AA3D599EDEE1F
        || code_message(dbi_encode(PATTERN_ZEROS, 1), 0, 0) !== 72'hFF7FBFDFEFF7FBFDFE)
      fail("code messages of the worked inversion example differ");
    if (dbi_encode(PATTERN_EXAMPLE, 1)[15:0] !== 16'h0375 || dbi_encode(PATTERN_EXAMPLE, 1)[16*16 +: 16] !== 16'hFCB4)
      fail("lane 0 or lane 16 of the worked inversion example differs");
    if (edc_lane_word(8'hB6, 8'hAC) !== {8'b00110101, 8'b01101101})
      fail("EDC pin order of the worked example differs");

    // Typed bursts after inversion, and their codes
    foreach (typed[i]) begin
      rd_lanes_t lanes = dbi_encode(typed[i].data, typed[i].dbi);
      logic [31:0] codes = burst_codes(lanes);
      if (lanes[287:0] !== typed[i].lanes)
        fail($sformatf("typed burst %0d: DBI lanes differ:%s", i, lane_diff({32'h0, typed[i].lanes}, lanes, 18)));
      if (codes !== typed[i].codes)
        fail($sformatf("typed burst %0d: codes %08h, typed %08h", i, codes, typed[i].codes));
      for (int b = 0; b < 2; b++)
        for (int h = 0; h < 2; h++) begin
          logic [71:0] message = code_message(lanes, b, h);
          byte unsigned packed_message[] = new[9];
          for (int k = 0; k < 9; k++)
            packed_message[k] = message[71 - 8*k -: 8];
          if (crc8_bytes(packed_message) !== codes[16*b + 8*h +: 8])
            fail($sformatf("typed burst %0d: nine-byte message gives another code", i));
        end
      if (dbi_decode(lanes, typed[i].dbi) !== typed[i].data)
        fail($sformatf("typed burst %0d: DBI decode does not restore the data", i));
    end

    // Round trips of the transposition, shifts and slips
    for (int i = 0; i < 200; i++) begin
      dfi_burst_t data = random_burst();
      rd_lanes_t lanes = read_burst_lanes(data, 1);
      rd_lanes_t first, second, first_mask, second_mask;
      wr_lanes_t write_first, write_second;
      logic [15:0] enable_first, enable_second;
      dfi_burst_t decoded;
      bit crc_error;
      int shift = i % 16;
      foreach (slip[l])
        slip[l] = $urandom_range(15);
      expected_write(data, 1, shift, write_first, write_second, enable_first, enable_second);
      if (extract_write(write_first, write_second, shift) !== {32'hFFFF_FFFF, lanes[287:0]})
        fail("write placement round trip failed");
      if ((enable_first | enable_second) !== 16'hFFFF || (enable_first & enable_second) !== 16'h0)
        fail("write enable placement failed");
      place_read(lanes, slip, first, second, first_mask, second_mask);
      expected_read(first | (random_lanes() & ~first_mask), second | (random_lanes() & ~second_mask), slip, 1, 1,
                    decoded, crc_error);
      if (decoded !== data || crc_error)
        fail("read placement round trip failed");
      for (int dq = 0; dq < 16; dq++)
        for (int ui = 0; ui < 16; ui++)
          if (dfi_to_lanes(data)[16*dq + ui] !== data[64*(ui/4) + 16*(ui%4) + dq])
            fail("transposition differs from the DFI bit formula");
    end

    bring_up();
    for (int c = 0; c < CHANNELS; c++)
      set_read_timing(c, 12, c % (ALIGN_DEPTH + 1));

    // Typed bursts written with and without inversion, answered with the typed codes
    set_channel(0, 8'h02, 7);
    set_channel(1, 8'h01, 32'hE);
    foreach (typed[i]) begin
      int c = typed[i].dbi ? 0 : 1;
      cm[c].next_data.push_back(typed[i].data);
      typed_write_lanes[c].push_back({32'hFFFF_FFFF, typed[i].lanes});
      typed_write_codes[c].push_back(typed[i].codes);
      cm[c].writes_to_send++;
    end

    // Typed read bursts, with and without decoding and CRC check
    set_channel(3, 8'h01, 32'hD);
    set_channel(4, 8'h01, 32'h7);
    foreach (typed[i])
      if (typed[i].dbi) begin
        rd_lanes_t lanes = {edc_lanes(typed[i].codes), typed[i].lanes};
        dm[2].typed_reads.push_back(lanes);
        typed_read_data[2].push_back(typed[i].data);
        dm[3].typed_reads.push_back(lanes);
        typed_read_data[3].push_back(lanes_to_dfi(lanes));
        cm[2].reads_to_send++;
        cm[3].reads_to_send++;
      end
    begin
      rd_lanes_t lanes = {edc_lanes(typed[10].codes ^ 32'h0000_0100), typed[10].lanes};
      dm[2].typed_reads.push_back(lanes);
      cm[2].reads_to_send++;
    end
    dm[4].corrupt_next_read_crc = 6;
    cm[4].reads_to_send = 8;

    // With the write EDC check off, corrupted EDC never replays and the history never fills
    set_channel(5, 8'h01, 32'hB);
    wm[5].corrupt_permille = 1000;
    cm[5].writes_to_send = 100;

    // Turnarounds that keep the rules on channel 7
    for (int round = 0; round < 3; round++) begin
      cm[7].writes_to_send += 20;
      cm[7].reads_to_send += 20;
    end

    // A read whose burst lands on the EDC lanes while a write's EDC is due
    set_channel(6, 8'h02, 0);
    cm[6].writes_to_send = 1;
    `WAIT_UNTIL(cm[6].writes_to_send == 0, 100, "the write before the collision")
    write_cycle = cm[6].last_write_cycle;
    cm[6].force_read_at = write_cycle + WRITE_LATENCY + wm[6].edc_lat - dm[6].read_latency;
    wait_quiet();

    if (wm[5].replays_started != 0 || wm[5].bursts_seen != 100)
      fail("ch5: EDC check disabled, yet the model expected replays");
    if (!wm[6].collision_seen || wm[6].replays_started != 1)
      fail("ch6: the collision case did not happen as meant");
    if (rm[2].crc_errors != 1 || rm[4].crc_errors != 0)
      fail("read CRC cases did not happen as meant");
    for (int c = 0; c < CHANNELS; c++) begin
      check_channel_status(c, model_status(c), 8'hFF);
      check_retry_registers(c);
      check_read_registers(c);
    end

    // The same collision on every channel with the write EDC check off, where
    // no write EDC is due, so nothing is replayed or flagged
    for (int c = 0; c < CHANNELS; c++) begin
      set_channel(c, 8'h01, 32'hB);
      set_channel(c, 8'h02, 0);
      cm[c].writes_to_send = 1;
      `WAIT_UNTIL(cm[c].writes_to_send == 0, 100, "the write before the collision with the check off")
      cm[c].force_read_at = cm[c].last_write_cycle + WRITE_LATENCY + wm[c].edc_lat - dm[c].read_latency;
      run(20);
    end
    wait_quiet();
    for (int c = 0; c < CHANNELS; c++) begin
      if (wm[c].replays_started != 0)
        fail($sformatf("ch%0d: the model replayed with the EDC check off", c));
      check_channel_status(c, 8'h00, 8'hFF);
      check_retry_registers(c);
      set_channel(c, 8'h01, 32'hF);
    end
  endtask

  // Random mix of both directions, errors and register reads
  task automatic test_random();
    int slip[20];
    logic [31:0] value;
    bring_up();
    for (int c = 0; c < CHANNELS; c++) begin
      foreach (slip[l])
        slip[l] = $urandom_range(15);
      set_slips(c, slip);
      set_channel(c, 8'h02, $urandom_range(63));
      set_channel(c, 8'h03, $urandom_range(31, 4));
      set_channel(c, 8'h05, $urandom_range(4));
      set_read_timing(c, $urandom_range(20, 10), $urandom_range(ALIGN_DEPTH));
      set_channel(c, 8'h01, {1'($urandom), ($urandom_range(4) != 0), 1'($urandom), 1'($urandom)});
      dm[c].dbi_on = $urandom_range(1);
      cm[c].honour_delay = $urandom_range(4);
      wm[c].corrupt_permille = ($urandom_range(2) == 0) ? 0 : 25;
    end

    for (int round = 0; round < 60; round++) begin
      // One datapath reset in mid-traffic, on a channel with no replay due
      if (round == 30) begin
        int c = $urandom_range(CHANNELS - 1);
        int permille = wm[c].corrupt_permille;
        wm[c].corrupt_permille = 0;
        `WAIT_UNTIL(wm[c].replay_quiet(), 3000,
                    "a channel without replays for the datapath reset")
        start_dp_reset(c, 1);
        `WAIT_UNTIL(dp_done_at[c] >= 0, 1000, "the datapath reset in the random run")
        wm[c].corrupt_permille = permille;
        $display("random: datapath reset of ch%0d done in cycle %0d", c, dp_done_at[c]);
      end
      for (int c = 0; c < CHANNELS; c++)
        if (cm[c].writes_to_send == 0 && cm[c].reads_to_send == 0) begin
          int choice = $urandom_range(9);
          if (choice < 5) begin
            cm[c].writes_to_send = $urandom_range(80, 4);
            cm[c].write_permille = $urandom_range(1000, 300);
          end else if (choice < 9) begin
            cm[c].reads_to_send = $urandom_range(60, 4);
            cm[c].read_permille = $urandom_range(1000, 300);
            if ($urandom_range(3) == 0)
              dm[c].corrupt_next_read_crc = 1;
          end
        end
      cfg_read($urandom_range(7), ($urandom_range(1) == 0) ? 8'h10 : 8'h15, value);
      run($urandom_range(40, 10));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      cm[c].writes_to_send = 0;
      cm[c].reads_to_send = 0;
    end
    wait_quiet(6000);
    for (int c = 0; c < CHANNELS; c++) begin
      $display("random ch%0d: %0d bursts, %0d replays, %0d retired, %0d reads", c, wm[c].bursts_seen,
               wm[c].replays_started, wm[c].retirements, rm[c].delivered);
      check_channel_status(c, model_status(c), 8'hFF);
      check_retry_registers(c);
      check_read_registers(c);
    end
  endtask


  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (rm[0] != null)
      for (int c = 0; c < CHANNELS; c++)
        if (rm[c].ambiguous > 0)
          $display("NOTE ch%0d: %0d read bursts arrived within a cycle of their enable being counted", c, rm[c].ambiguous);
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors, %0d printed", error_count, error_printed);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    fill_typed();
    cfg = new();
    link = new();
    for (int c = 0; c < CHANNELS; c++) begin
      wm[c] = new(c);
      rm[c] = new(c);
      rm[c].depth = ALIGN_DEPTH;
      cm[c] = new(c);
      dm[c] = new(c);
      sb[c] = new(c);
      observe_on[c] = 0;
      reset_shadow(c);
      train_expected[c] = 8'h00;
      train_before[c] = 8'h00;
      train_changing[c] = 0;
      dp_pending[c] = 0;
      dp_stall_seen[c] = 0;
      dp_corrupt_first[c] = 0;
      dp_done_at[c] = -1;
      stall_fall_after_reset[c] = -1;
    end
    void'($urandom(seed));
    @(step_done);
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "retry": test_retry();
      "align": test_align();
      "resets": test_resets();
      "config": test_config();
      "codes": test_codes();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
