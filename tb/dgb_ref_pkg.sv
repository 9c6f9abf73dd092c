// Reference model of the gearbox, used by the testbench as its scoreboard
package dgb_ref_pkg;

  typedef logic [255:0] dfi_burst_t;
  typedef logic [287:0] wr_lanes_t;
  typedef logic [319:0] rd_lanes_t;

  localparam int HISTORY_SLOTS = 64;
  localparam int KEPT_SLOTS = 2;
  localparam int FULL_UNCHECKED = 46;
  // Bursts that can still be written after the one that reaches the threshold,
  // plus WR_SHIFT[5:4]
  localparam int THRESHOLD_FOLLOWERS = 10;
  localparam int RETRY_LOOP = 7;
  localparam int READ_TO_PHY = 3;
  localparam int WRITE_LATENCY = 6;
  localparam int READ_LATENCY = 6;
  localparam int PHY_TO_DFI = 8;
  // Edges by which the router and the station sideband links follow rst_n
  localparam int LINK_RESET_LAG = 2;

  // Error reporting shared by every model
  int unsigned error_count = 0;
  int unsigned error_printed = 0;
  int unsigned error_print_limit = 60;
  int unsigned error_kinds[string];
  longint now = 0;

  function automatic string error_kind(string message);
    string kind = "";
    for (int i = 0; i < message.len() && kind.len() < 28; i++)
      if (!(message[i] inside {["0":"9"]}))
        kind = {kind, message.substr(i, i)};
    return kind;
  endfunction

  function automatic void fail(string message);
    string kind = error_kind(message);
    error_count++;
    error_kinds[kind] = error_kinds.exists(kind) ? error_kinds[kind] + 1 : 1;
    if (error_kinds[kind] <= 3 && error_printed < error_print_limit) begin
      error_printed++;
      $display("ERROR cycle %0d: %s", now, message);
    end
  endfunction

  function automatic logic [31:0] random32();
    /* verilator no_inline_task */
    return $urandom;
  endfunction

  function automatic dfi_burst_t random_burst();
    /* verilator no_inline_task */
    dfi_burst_t value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic rd_lanes_t random_lanes();
    /* verilator no_inline_task */
    rd_lanes_t value;
    for (int i = 0; i < 10; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  // Transposition

  function automatic int dfi_index(int ui, int dq);
    /* verilator no_inline_task */
    return 64 * (ui / 4) + 16 * (ui % 4) + dq;
  endfunction

  // DQ lanes of a DFI burst, with DBI and EDC lanes at all ones
  function automatic rd_lanes_t dfi_to_lanes(dfi_burst_t data);
    /* verilator no_inline_task */
    rd_lanes_t lanes = '1;
    for (int dq = 0; dq < 16; dq++)
      for (int ui = 0; ui < 16; ui++)
        lanes[16*dq + ui] = data[dfi_index(ui, dq)];
    return lanes;
  endfunction

  function automatic dfi_burst_t lanes_to_dfi(rd_lanes_t lanes);
    /* verilator no_inline_task */
    dfi_burst_t data;
    for (int dq = 0; dq < 16; dq++)
      for (int ui = 0; ui < 16; ui++)
        data[dfi_index(ui, dq)] = lanes[16*dq + ui];
    return data;
  endfunction

  // Data bus inversion

  function automatic rd_lanes_t dbi_encode(dfi_burst_t data, bit enable);
    /* verilator no_inline_task */
    rd_lanes_t lanes = dfi_to_lanes(data);
    if (!enable)
      return lanes;
    for (int ui = 0; ui < 16; ui++)
      for (int byte_lane = 0; byte_lane < 2; byte_lane++) begin
        int zeros = 0;
        for (int k = 0; k < 8; k++)
          if (!data[dfi_index(ui, 8*byte_lane + k)])
            zeros++;
        if (zeros > 4) begin
          for (int k = 0; k < 8; k++)
            lanes[16*(8*byte_lane + k) + ui] = !data[dfi_index(ui, 8*byte_lane + k)];
          lanes[16*(16 + byte_lane) + ui] = 1'b0;
        end
      end
    return lanes;
  endfunction

  function automatic dfi_burst_t dbi_decode(rd_lanes_t lanes, bit enable);
    /* verilator no_inline_task */
    rd_lanes_t plain = lanes;
    if (enable)
      for (int ui = 0; ui < 16; ui++)
        for (int byte_lane = 0; byte_lane < 2; byte_lane++)
          if (!lanes[16*(16 + byte_lane) + ui])
            for (int k = 0; k < 8; k++)
              plain[16*(8*byte_lane + k) + ui] = !lanes[16*(8*byte_lane + k) + ui];
    return lanes_to_dfi(plain);
  endfunction

  // CRC-8, x^8 + x^2 + x + 1, initial 0, no reflection, no final XOR

  function automatic logic [7:0] crc8_shift(logic [7:0] crc, logic message_bit);
    /* verilator no_inline_task */
    logic feedback = crc[7] ^ message_bit;
    return {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
  endfunction

  function automatic logic [7:0] crc8_bytes(byte unsigned message[]);
    /* verilator no_inline_task */
    logic [7:0] crc = 8'h00;
    foreach (message[i])
      for (int b = 7; b >= 0; b--)
        crc = crc8_shift(crc, message[i][b]);
    return crc;
  endfunction

  // Message bit 71 is shifted in first
  function automatic logic [7:0] crc8_72(logic [71:0] message);
    /* verilator no_inline_task */
    logic [7:0] crc = 8'h00;
    for (int b = 71; b >= 0; b--)
      crc = crc8_shift(crc, message[b]);
    return crc;
  endfunction

  // Nine bits per UI (DQ 0..7 of the byte, then DBI), UI 0 first
  function automatic logic [71:0] code_message(rd_lanes_t lanes, int byte_lane, int half);
    /* verilator no_inline_task */
    logic [71:0] message;
    int position = 71;
    for (int ui = 8*half; ui < 8*half + 8; ui++) begin
      for (int k = 0; k < 8; k++) begin
        message[position] = lanes[16*(8*byte_lane + k) + ui];
        position--;
      end
      message[position] = lanes[16*(16 + byte_lane) + ui];
      position--;
    end
    return message;
  endfunction

  // Four codes of a burst, byte b and half h in bits [16b + 8h +: 8]
  function automatic logic [31:0] burst_codes(rd_lanes_t lanes);
    /* verilator no_inline_task */
    logic [31:0] codes;
    for (int byte_lane = 0; byte_lane < 2; byte_lane++)
      for (int half = 0; half < 2; half++)
        codes[16*byte_lane + 8*half +: 8] = crc8_72(code_message(lanes, byte_lane, half));
    return codes;
  endfunction

  // Each code goes out most significant bit first, so EDC UI 0 (lane word
  // bit 0) carries code bit 7 of UIs 0 to 7.
  function automatic logic [15:0] edc_lane_word(logic [7:0] code_low, logic [7:0] code_high);
    /* verilator no_inline_task */
    logic [15:0] word;
    for (int i = 0; i < 8; i++) begin
      word[i] = code_low[7 - i];
      word[8 + i] = code_high[7 - i];
    end
    return word;
  endfunction

  function automatic logic [31:0] edc_lanes(logic [31:0] codes);
    /* verilator no_inline_task */
    return {edc_lane_word(codes[23:16], codes[31:24]), edc_lane_word(codes[7:0], codes[15:8])};
  endfunction

  function automatic logic [31:0] codes_from_edc_lanes(logic [31:0] edc);
    /* verilator no_inline_task */
    logic [31:0] codes;
    for (int byte_lane = 0; byte_lane < 2; byte_lane++)
      for (int i = 0; i < 8; i++) begin
        codes[16*byte_lane + 7 - i] = edc[16*byte_lane + i];
        codes[16*byte_lane + 8 + 7 - i] = edc[16*byte_lane + 8 + i];
      end
    return codes;
  endfunction

  // Read burst as the DRAM drives it, with DQ, DBI and read CRC lanes
  function automatic rd_lanes_t read_burst_lanes(dfi_burst_t data, bit dbi_enable);
    /* verilator no_inline_task */
    rd_lanes_t lanes = dbi_encode(data, dbi_enable);
    lanes[319:288] = edc_lanes(burst_codes(lanes));
    return lanes;
  endfunction

  // Write words of a burst whose UI 0 is at bit shift of the first word
  function automatic void place_write(input rd_lanes_t lanes, input int shift,
                                      output wr_lanes_t first, output wr_lanes_t second,
                                      output logic [15:0] enable_first, output logic [15:0] enable_second);
    /* verilator no_inline_task */
    first = '0;
    second = '0;
    for (int lane = 0; lane < 18; lane++)
      for (int ui = 0; ui < 16; ui++)
        if (ui + shift < 16)
          first[16*lane + ui + shift] = lanes[16*lane + ui];
        else
          second[16*lane + ui + shift - 16] = lanes[16*lane + ui];
    enable_first = 16'hFFFF << shift;
    enable_second = (shift == 0) ? 16'h0000 : (16'hFFFF >> (16 - shift));
  endfunction

  // Lanes of a write burst taken back from two PHY words at a shift
  function automatic rd_lanes_t extract_write(wr_lanes_t first, wr_lanes_t second, int shift);
    /* verilator no_inline_task */
    rd_lanes_t lanes = '1;
    for (int lane = 0; lane < 18; lane++)
      for (int ui = 0; ui < 16; ui++)
        lanes[16*lane + ui] = (ui + shift < 16) ? first[16*lane + ui + shift] : second[16*lane + ui + shift - 16];
    return lanes;
  endfunction

  // Read words at per-lane slips, with masks of the bits that carry the burst
  function automatic void place_read(input rd_lanes_t lanes, input int slip[20],
                                     output rd_lanes_t first, output rd_lanes_t second,
                                     output rd_lanes_t first_mask, output rd_lanes_t second_mask);
    /* verilator no_inline_task */
    first = '0;
    second = '0;
    first_mask = '0;
    second_mask = '0;
    for (int lane = 0; lane < 20; lane++)
      for (int ui = 0; ui < 16; ui++)
        if (slip[lane] + ui < 16) begin
          first[16*lane + slip[lane] + ui] = lanes[16*lane + ui];
          first_mask[16*lane + slip[lane] + ui] = 1'b1;
        end else begin
          second[16*lane + slip[lane] + ui - 16] = lanes[16*lane + ui];
          second_mask[16*lane + slip[lane] + ui - 16] = 1'b1;
        end
  endfunction

  function automatic rd_lanes_t extract_read(rd_lanes_t first, rd_lanes_t second, int slip[20]);
    /* verilator no_inline_task */
    rd_lanes_t lanes;
    for (int lane = 0; lane < 20; lane++)
      for (int ui = 0; ui < 16; ui++)
        lanes[16*lane + ui] = (slip[lane] + ui < 16) ? first[16*lane + slip[lane] + ui]
                                                     : second[16*lane + slip[lane] + ui - 16];
    return lanes;
  endfunction

  // Expected DFI read data and CRC flag from two PHY words with slips
  function automatic void expected_read(input rd_lanes_t first, input rd_lanes_t second, input int slip[20],
                                        input bit dbi_enable, input bit crc_enable,
                                        output dfi_burst_t data, output bit crc_error);
    /* verilator no_inline_task */
    rd_lanes_t lanes = extract_read(first, second, slip);
    logic [31:0] codes = codes_from_edc_lanes(lanes[319:288]);
    data = dbi_decode(lanes, dbi_enable);
    crc_error = crc_enable && (burst_codes(lanes) != codes);
  endfunction

  // Expected PHY write words of a burst at a given WR_SHIFT UI offset
  function automatic void expected_write(input dfi_burst_t data, input bit dbi_enable, input int shift,
                                         output wr_lanes_t first, output wr_lanes_t second,
                                         output logic [15:0] enable_first, output logic [15:0] enable_second);
    /* verilator no_inline_task */
    place_write(dbi_encode(data, dbi_enable), shift, first, second, enable_first, enable_second);
  endfunction

  function automatic string lane_diff(rd_lanes_t expected, rd_lanes_t seen, int lanes);
    /* verilator no_inline_task */
    string text = "";
    for (int lane = 0; lane < lanes; lane++)
      if (expected[16*lane +: 16] !== seen[16*lane +: 16])
        text = {text, $sformatf(" lane%0d exp %04h seen %04h", lane, expected[16*lane +: 16], seen[16*lane +: 16])};
    return text;
  endfunction

  // Write path, retry and history of one channel, seen from the ports.
  // Bursts are known by a sequence number counted from the last reset, so
  // that slot = sequence % 64 and an overwritten slot stays distinguishable.
  // The retry sequencer is followed edge by edge at the partition. A burst
  // accepted at the top port in cycle a is written to its slot at edge
  // a + 4 + WR_SHIFT[5:4] and, when the replay select takes it, leaves two
  // cycles later. A slot read at edge r leaves three cycles later. The
  // decision on EDC seen at phy_rddata in cycle E is edge E + 4.
  class write_model;
    int channel;
    int shift = 0;
    int edc_lat = 16;
    int retry_limit = 3;
    bit wr_dbi_en = 1;
    bit edc_check_en = 1;

    // Bursts accepted since the last reset
    dfi_burst_t data[$];
    longint accepted_at[$];
    longint address[$];
    int send_count[$];
    bit retired_seq[int];
    bit unprotected[int];
    bit history_held[int];
    bit stale_sent;
    int stale_replays;
    int corrupt_attempts[int];
    int corrupt_permille = 0;

    // Attribution, updated as EDC results come in
    typedef struct packed {
      int seq;
      longint edc;
      bit corrupt;
    } check_t;
    check_t checks[$];
    longint no_queue_before;
    int oldest_unchecked;
    int fail_seq;
    int fail_count;
    int decision_start[longint];

    // Sequencer state
    int expected_seq[longint];
    bit expected_replayed[longint];
    longint edge_done;
    int written;
    bit replay_on;
    int pointer;
    int read_latched;
    bit replay_edge[longint];
    int count_low[longint];
    int count_high[longint];
    typedef struct packed {
      longint taken_at;
      int oldest;
    } pass_t;
    pass_t passes_early[$];
    pass_t passes_late[$];
    int oldest_early;
    int oldest_late;

    // Ports
    int sent_max;
    longint loop_edc;
    int loop_seq;
    bit stall_history[longint];
    longint hold_until;
    longint last_must_report;
    longint last_may_report;

    // Statistics
    int replays_started;
    int edc_mismatches;
    int discarded_mismatches;
    int retirements;
    int retired_slot;
    bit collision_seen;
    int worst_loop;
    int loops_measured;
    int max_unchecked;
    int replayed_bursts;
    int waits_seen;
    longint first_burst_cycle;
    longint last_burst_cycle;
    int bursts_seen;
    int replay_log[$];

    function new(int channel_number);
      channel = channel_number;
      hold_until = 0;
      clear_counters();
      restart();
    endfunction

    function void clear_counters();
      replays_started = 0;
      edc_mismatches = 0;
      discarded_mismatches = 0;
      retirements = 0;
      collision_seen = 0;
      max_unchecked = 0;
      replayed_bursts = 0;
      waits_seen = 0;
      stale_replays = 0;
    endfunction

    // History and retry state after rst_n or the datapath reset
    function void restart();
      data.delete();
      accepted_at.delete();
      address.delete();
      send_count.delete();
      retired_seq.delete();
      unprotected.delete();
      history_held.delete();
      corrupt_attempts.delete();
      checks.delete();
      no_queue_before = 0;
      oldest_unchecked = 0;
      fail_seq = -1;
      fail_count = 0;
      decision_start.delete();
      expected_seq.delete();
      expected_replayed.delete();
      edge_done = now;
      written = 0;
      replay_on = 0;
      pointer = 0;
      read_latched = -1;
      replay_edge.delete();
      count_low.delete();
      count_high.delete();
      passes_early.delete();
      passes_late.delete();
      oldest_early = 0;
      oldest_late = 0;
      sent_max = -1;
      loop_seq = -1;
      last_must_report = -1000;
      last_may_report = -1000;
      replay_log.delete();
    endfunction

    function int newest();
      return data.size() - 1;
    endfunction

    function int cycle_delay();
      return shift / 16;
    endfunction

    function int ui_shift();
      return shift % 16;
    endfunction

    function longint write_edge(int seq);
      return accepted_at[seq] + 4 + cycle_delay();
    endfunction

    function int unchecked();
      return data.size() - oldest_unchecked;
    endfunction

    function bit replay_quiet();
      return decision_start.size() == 0 && !replay_on && read_latched < 0 && corrupt_checks() == 0;
    endfunction

    function bit idle();
      return sent_max == newest() && checks.size() == 0 && decision_start.size() == 0 && !replay_on
             && read_latched < 0 && expected_seq.size() == 0;
    endfunction

    function int corrupt_checks();
      int count = 0;
      foreach (checks[i])
        if (checks[i].corrupt)
          count++;
      return count;
    endfunction

    function bit quiet();
      return idle() && unchecked() == 0;
    endfunction

    function string state();
      return $sformatf("ch%0d write: replay %0b sent %0d of %0d, %0d checks queued, %0d unchecked",
                       channel, replay_on, sent_max + 1, newest() + 1, checks.size(), unchecked());
    endfunction

    function void accept(dfi_burst_t burst, longint cycle, longint dram_address);
      data.push_back(burst);
      accepted_at.push_back(cycle);
      address.push_back(dram_address);
      send_count.push_back(0);
    endfunction

    function void corrupt_attempt(int seq, int attempt);
      int mask = corrupt_attempts.exists(seq) ? corrupt_attempts[seq] : 0;
      corrupt_attempts[seq] = mask | (1 << (attempt - 1));
    endfunction

    // What the slot of seq holds: the last burst of that slot whose history
    // write was not held off by test_mode
    function dfi_burst_t history_data(int seq);
      for (int older = seq; older >= 0; older -= HISTORY_SLOTS)
        if (!history_held.exists(older))
          return data[older];
      return 'x;
    endfunction

    function int seq_of_slot(int slot);
      for (int seq = newest(); seq >= 0 && seq > newest() - 64; seq--)
        if (seq % 64 == slot)
          return seq;
      return -1;
    endfunction

    // The replay select, the RAM read address and the slot counter, one edge at a time
    function void simulate(longint upto);
      while (edge_done < upto) begin
        longint y = edge_done + 1;
        int write_seq = -1;
        bit decision = decision_start.exists(y);
        int next_read = -1;

        if (written < data.size() && write_edge(written) < y)
          fail($sformatf("ch%0d: bench lost the write edge of slot %0d", channel, written % 64));
        if (written < data.size() && write_edge(written) == y)
          write_seq = written;

        // Replay select register
        if (read_latched >= 0) begin
          expected_seq[y + 2] = read_latched;
          expected_replayed[y + 2] = 1;
        end else if (write_seq >= 0 && (!replay_on || decision)) begin
          expected_seq[y + 2] = write_seq;
          expected_replayed[y + 2] = 0;
        end

        // Read address: a slot is never read in the edge that writes it
        if (decision) begin
          replay_on = 1;
          pointer = decision_start[y];
          decision_start.delete(y);
        end
        if (replay_on) begin
          if (pointer < written) begin
            next_read = pointer;
            pointer++;
          end else if (write_seq < 0) begin
            replay_on = 0;
          end else begin
            waits_seen++;
          end
        end
        read_latched = next_read;
        replay_edge[y] = replay_on;
        if (write_seq >= 0)
          written++;

        // Unchecked count, with a pass taking effect at the compare or the decision edge
        while (passes_early.size() > 0 && passes_early[0].taken_at <= y)
          oldest_early = passes_early.pop_front().oldest;
        while (passes_late.size() > 0 && passes_late[0].taken_at <= y)
          oldest_late = passes_late.pop_front().oldest;
        count_low[y] = written - oldest_early;
        count_high[y] = written - oldest_late;
        if (write_seq >= 0) begin
          if (count_low[y] > max_unchecked)
            max_unchecked = count_low[y];
          if (count_low[y] > HISTORY_SLOTS - KEPT_SLOTS)
            fail($sformatf("ch%0d: slot %0d written with %0d bursts unchecked, so an unchecked or kept slot is overwritten",
                           channel, write_seq % 64, count_low[y]));
          else if (count_low[y] > FULL_UNCHECKED + THRESHOLD_FOLLOWERS + cycle_delay())
            fail($sformatf("ch%0d: slot %0d written with %0d bursts unchecked; the stall at %0d unchecked leaves room for %0d more",
                           channel, write_seq % 64, count_low[y], FULL_UNCHECKED, THRESHOLD_FOLLOWERS + cycle_delay()));
        end
        if (replay_edge.exists(y - 64))
          replay_edge.delete(y - 64);
        if (count_low.exists(y - 64)) begin
          count_low.delete(y - 64);
          count_high.delete(y - 64);
        end
        edge_done = y;
      end
    endfunction

    // One cycle of phy_wrdata, where start marks a burst with its UI 0 in it
    function void observe(longint cycle, bit start, bit start_before, logic [15:0] enable,
                          bit marked, int slot, rd_lanes_t lanes, output int seq, output bit corrupt);
      logic [15:0] enable_expected;
      int s = ui_shift();
      int due = -1;
      bit due_replayed = 0;
      string due_kind = "new";
      seq = -1;
      corrupt = 0;

      simulate(cycle - 2);
      if (expected_seq.exists(cycle)) begin
        due = expected_seq[cycle];
        due_replayed = expected_replayed[cycle];
        expected_seq.delete(cycle);
        expected_replayed.delete(cycle);
      end

      for (int b = 0; b < 16; b++)
        enable_expected[b] = (b >= s) ? start : start_before;
      if (enable !== enable_expected)
        fail($sformatf("ch%0d: phy_wrdata_en %04h, expected %04h", channel, enable, enable_expected));
      if (marked && !start)
        fail($sformatf("ch%0d: dfi_wrdata_sent with no burst at phy_wrdata", channel));
      if (start && !marked)
        fail($sformatf("ch%0d: burst at phy_wrdata without dfi_wrdata_sent", channel));

      // Send order of the reference against the marks
      if (due_replayed)
        due_kind = "replayed";
      if (due >= 0 && !start)
        fail($sformatf("ch%0d: %s burst of slot %0d due at phy_wrdata in cycle %0d did not leave", channel,
                       due_kind, due % 64, cycle));
      else if (due < 0 && start)
        fail($sformatf("ch%0d: burst marked slot %0d left in cycle %0d, where the reference sends nothing", channel,
                       slot, cycle));
      else if (due >= 0 && marked && slot != due % 64)
        fail($sformatf("ch%0d: burst marked slot %0d left in cycle %0d, the reference sends %s slot %0d", channel,
                       slot, cycle, due_kind, due % 64));

      if (start) begin
        seq = due;
        if (marked && (due < 0 || slot != due % 64))
          seq = seq_of_slot(slot);
      end
      stale_sent = 0;
      if (seq >= 0) begin
        rd_lanes_t expected;
        int attempt;
        // A burst read back from the history is what its slot holds
        stale_sent = due_replayed && seq == due && history_held.exists(seq);
        expected = dbi_encode(stale_sent ? history_data(seq) : data[seq], wr_dbi_en);
        if (expected[287:0] !== lanes[287:0])
          fail($sformatf("ch%0d: slot %0d data at phy_wrdata differs:%s", channel, seq % 64, lane_diff(expected, lanes, 18)));
        send_count[seq]++;
        attempt = send_count[seq];
        if (attempt > 1) begin
          replayed_bursts++;
          replay_log.push_back(seq);
        end
        if (loop_seq >= 0 && seq == loop_seq && cycle > loop_edc) begin
          loops_measured++;
          if (cycle - loop_edc > worst_loop)
            worst_loop = int'(cycle - loop_edc);
          loop_seq = -1;
        end
        corrupt = (corrupt_attempts.exists(seq) && attempt <= 31 && corrupt_attempts[seq][attempt - 1])
               || (corrupt_permille > 0 && $urandom_range(999) < corrupt_permille);
        // Once stale data has gone out, the DRAM keeps it
        unprotected[seq] = (corrupt && !edc_check_en) || stale_sent
                        || (history_held.exists(seq) && unprotected.exists(seq) && unprotected[seq]);
        if (stale_sent)
          stale_replays++;
        if (seq > sent_max)
          sent_max = seq;
        if (!edc_check_en) begin
          if (seq >= oldest_unchecked)
            pass(seq, cycle - 5);
        end else if (cycle >= no_queue_before)
          checks.push_back('{seq: seq, edc: cycle + edc_lat, corrupt: corrupt});
        else if (corrupt)
          discarded_mismatches++;
        if (bursts_seen == 0)
          first_burst_cycle = cycle;
        last_burst_cycle = cycle;
        bursts_seen++;
      end
    endfunction

    function void pass(int seq, longint edc);
      if (seq >= oldest_unchecked) begin
        oldest_unchecked = seq + 1;
        passes_early.push_back('{taken_at: edc + 3, oldest: oldest_unchecked});
        passes_late.push_back('{taken_at: edc + 4, oldest: oldest_unchecked});
      end
      if (seq == fail_seq) begin
        fail_seq = -1;
        fail_count = 0;
      end
    endfunction

    // Decision at edge edc + 4 on a counted mismatch of slot seq
    function void decide(int seq, longint edc);
      longint decision_edge = edc + 4;
      int newest_before = written - 1;
      int start = seq;
      while (newest_before + 1 < data.size() && write_edge(newest_before + 1) < decision_edge)
        newest_before++;

      edc_mismatches++;
      if (seq == fail_seq)
        fail_count++;
      else begin
        fail_seq = seq;
        fail_count = 1;
      end
      if (fail_count > retry_limit) begin
        retirements++;
        retired_slot = seq % 64;
        retired_seq[seq] = 1;
        pass(seq, edc);
        fail_seq = -1;
        fail_count = 0;
        start = seq + 1;
        if (start > newest_before)
          start = -1;
      end
      if (start >= 0) begin
        discarded_mismatches += corrupt_checks();
        checks.delete();
        no_queue_before = decision_edge + READ_TO_PHY;
        decision_start[decision_edge] = start;
        replays_started++;
        loop_seq = start;
        loop_edc = edc;
      end
    endfunction

    // EDC results whose two words were at phy_rddata in cycles now-1 and now
    function void edc_results(longint cycle, bit valid_before, bit valid_now);
      while (checks.size() > 0 && checks[0].edc < cycle - 1) begin
        fail($sformatf("ch%0d: bench skipped the EDC check of slot %0d", channel, checks[0].seq % 64));
        void'(checks.pop_front());
      end
      if (checks.size() > 0 && checks[0].edc == cycle - 1) begin
        check_t entry = checks.pop_front();
        bit collision = valid_before || valid_now;
        if (entry.seq != oldest_unchecked)
          fail($sformatf("ch%0d: EDC result of slot %0d counted while slot %0d is the oldest unchecked", channel,
                         entry.seq % 64, oldest_unchecked % 64));
        if (collision)
          collision_seen = 1;
        if (!entry.corrupt && !collision)
          pass(entry.seq, cycle - 1);
        else
          decide(entry.seq, cycle - 1);
      end
    endfunction

    function bit replay_at(longint at);
      return replay_edge.exists(at) && replay_edge[at];
    endfunction

    function int count_at(longint at, bit high);
      if (high)
        return count_high.exists(at) ? count_high[at] : 0;
      return count_low.exists(at) ? count_low[at] : 0;
    endfunction

    // The stall of cycle k, judged four cycles later when the edges behind it are known.
    // A replay holds it from the decision edge x until its end edge e. The port must
    // show it in cycles x + 4 (EDC_LAT + 8 after the burst) to e + 1, and may show it
    // from x + 1 until it falls two cycles after e. The registered unchecked count of
    // edge y shows exactly in cycle y + 3.
    function void check_stall(longint cycle, bit stall);
      longint k = cycle - 4;
      bit must;
      bit may;
      stall_history[cycle] = stall;
      if (stall_history.exists(cycle - 64))
        stall_history.delete(cycle - 64);
      if (!stall_history.exists(k))
        return;
      must = (replay_at(k - 4) && replay_at(k - 3) && replay_at(k - 2))
          || count_at(k - 3, 0) >= FULL_UNCHECKED;
      may = must || replay_at(k - 3) || replay_at(k - 2) || replay_at(k - 1)
         || count_at(k - 3, 1) >= FULL_UNCHECKED || k <= hold_until;
      if (must && !stall_history[k] && k > last_must_report + 1)
        fail($sformatf("ch%0d: dfi_retry_stall 0 in cycle %0d during %s", channel, k,
                       count_at(k - 3, 0) >= FULL_UNCHECKED ? $sformatf("%0d unchecked bursts", count_at(k - 3, 0)) : "a replay"));
      if (must && !stall_history[k])
        last_must_report = k;
      if (!may && stall_history[k] && k > last_may_report + 1)
        fail($sformatf("ch%0d: dfi_retry_stall 1 in cycle %0d with no replay and %0d unchecked bursts", channel, k,
                       count_at(k - 3, 1)));
      if (!may && stall_history[k])
        last_may_report = k;
    endfunction
  endclass

  // Matching, alignment FIFO and DFI output of one channel
  class read_model;
    int channel;
    int depth = 4;
    int rd_lat = 0;
    bit rd_dbi_en = 1;
    bit rd_crc_en = 1;
    bit lenient = 0;

    typedef struct packed {
      int id;
      longint enable;
      longint pop;
    } enable_t;
    enable_t outstanding[$];
    enable_t pops[$];

    typedef struct packed {
      longint arrival;
      dfi_burst_t data;
      bit crc_error;
      int tag;
    } burst_t;
    burst_t arrivals[$];
    burst_t fifo[$];

    int next_id;
    bit overflow_seen;
    bit underflow_seen;
    bit unmatched_seen;
    int crc_errors;
    int delivered;
    int dropped;
    int ambiguous;
    longint first_valid_cycle;
    longint last_valid_cycle;
    int valid_bursts;
    longint last_output;

    function new(int channel_number);
      channel = channel_number;
      restart();
      clear_flags();
    endfunction

    function void clear_flags();
      overflow_seen = 0;
      underflow_seen = 0;
      unmatched_seen = 0;
      crc_errors = 0;
      delivered = 0;
      dropped = 0;
    endfunction

    function void restart();
      outstanding.delete();
      pops.delete();
      arrivals.delete();
      fifo.delete();
      next_id = 0;
    endfunction

    function bit idle();
      return outstanding.size() == 0 && pops.size() == 0 && arrivals.size() == 0 && fifo.size() == 0;
    endfunction

    function void enable(longint cycle);
      enable_t entry;
      entry.id = next_id++;
      entry.enable = cycle;
      entry.pop = cycle + rd_lat + READ_LATENCY;
      outstanding.push_back(entry);
      pops.push_back(entry);
    endfunction

    // A burst whose first word is at phy_rddata in cycle first_word
    function void burst(longint first_word, dfi_burst_t value, bit crc_error, int tag);
      burst_t entry;
      entry.arrival = first_word + PHY_TO_DFI;
      entry.data = value;
      entry.crc_error = crc_error;
      entry.tag = tag;
      arrivals.push_back(entry);
    endfunction

    function void step(longint cycle, logic [3:0] valid, dfi_burst_t value, logic crc_error);
      bit have_arrival = 0;
      bit matched = 0;
      bit have_pop = 0;
      bit have_output = 0;
      burst_t arrival;
      burst_t out;

      if (arrivals.size() > 0 && arrivals[0].arrival == cycle) begin
        arrival = arrivals.pop_front();
        have_arrival = 1;
      end
      if (pops.size() > 0 && pops[0].pop == cycle) begin
        void'(pops.pop_front());
        have_pop = 1;
      end

      if (have_arrival) begin
        if (outstanding.size() > 0 && outstanding[0].enable + 7 <= cycle) begin
          if (outstanding[0].enable + 9 > cycle)
            ambiguous++;
          void'(outstanding.pop_front());
          matched = 1;
        end else begin
          if (outstanding.size() > 0)
            ambiguous++;
          unmatched_seen = 1;
        end
      end

      if (have_pop) begin
        if (fifo.size() > 0) begin
          out = fifo.pop_front();
          have_output = 1;
          if (matched)
            fifo.push_back(arrival);
        end else if (matched) begin
          out = arrival;
          have_output = 1;
        end else begin
          // The pop uses up its enable, so a late burst for it finds no match
          underflow_seen = 1;
          if (outstanding.size() > 0)
            void'(outstanding.pop_front());
        end
      end else if (matched) begin
        if (fifo.size() >= depth)
          overflow_seen = 1;
        else
          fifo.push_back(arrival);
      end

      if (valid !== 4'h0 && valid !== 4'hF)
        fail($sformatf("ch%0d: dfi_rddata_valid %04b, bits differ", channel, valid));
      if (have_output) begin
        if (valid === 4'hF) begin
          delivered++;
          if (value !== out.data)
            fail($sformatf("ch%0d: dfi_rddata of read burst %0d differs: exp %h seen %h", channel, out.tag, out.data, value));
          if (crc_error !== out.crc_error)
            fail($sformatf("ch%0d: dfi_rddata_crc_error %0b, expected %0b (burst %0d)", channel, crc_error, out.crc_error, out.tag));
          if (out.crc_error)
            crc_errors++;
        end else if (lenient) begin
          dropped++;
        end else begin
          fail($sformatf("ch%0d: read burst %0d not delivered in cycle %0d (RD_LAT %0d)", channel, out.tag, cycle, rd_lat));
        end
      end else begin
        if (valid === 4'hF)
          fail($sformatf("ch%0d: dfi_rddata_valid with no burst due", channel));
        if (crc_error !== 1'b0)
          fail($sformatf("ch%0d: dfi_rddata_crc_error %0b without a valid burst", channel, crc_error));
      end
      if (valid === 4'hF) begin
        if (valid_bursts == 0)
          first_valid_cycle = cycle;
        last_valid_cycle = cycle;
        valid_bursts++;
      end
    endfunction
  endclass

  // Reset of the configuration router and the sideband links. With k the
  // first edge that samples rst_n low and r the release edge, ready and valid
  // are 0 in cycles k + 1 to r + 1, ready rises in cycle r + 2, and words that
  // move at edges k and k + 1 are lost.
  class link_reset_model;
    longint reset_edge = -1;
    longint release_edge = -1;
    bit in_reset = 0;

    // rst_n as sampled at edge number cycle
    function void sample(longint cycle, bit reset_low);
      if (reset_low && !in_reset) begin
        reset_edge = cycle;
        release_edge = -1;
      end
      if (!reset_low && in_reset)
        release_edge = cycle;
      in_reset = reset_low;
    endfunction

    function bit quiet(longint cycle);
      if (reset_edge < 0 || cycle < reset_edge + LINK_RESET_LAG - 1)
        return 0;
      return release_edge < 0 || cycle <= release_edge + LINK_RESET_LAG - 1;
    endfunction

    function bit ready_rises(longint cycle);
      return release_edge >= 0 && cycle == release_edge + LINK_RESET_LAG;
    endfunction

    // The cycle after the last edge at which a word can still move into the old state
    function bit state_lost(longint cycle);
      return reset_edge >= 0 && cycle == reset_edge + LINK_RESET_LAG - 1;
    endfunction

    function bit word_lost(longint moved_at);
      return reset_edge >= 0 && moved_at >= reset_edge && moved_at < reset_edge + LINK_RESET_LAG;
    endfunction
  endclass

endpackage
