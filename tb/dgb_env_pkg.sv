// Models of the memory controller, the PHY and DRAM, and the management fabric
package dgb_env_pkg;
  import dgb_ref_pkg::*;

  // Memory controller of one channel. It sees the stall honour_delay cycles
  // late, which uses the whole four-cycle window, and keeps DQ turnarounds
  // and write EDC outcomes apart as the controller rules require. It gives
  // every burst a DRAM address of its own and issues one write command for
  // each dfi_wrdata_sent, to the address of the marked slot.
  class controller_model;
    int channel;
    int honour_delay = 4;
    logic [15:0] stall_view;

    int shift = 0;
    int edc_lat = 16;
    int read_latency = 10;
    int read_slip_min = 0;
    int read_slip_max = 0;

    int writes_to_send = 0;
    int write_permille = 1000;
    int reads_to_send = 0;
    int read_permille = 1000;
    int partial_write = 0;
    int partial_read = 0;
    dfi_burst_t next_data[$];
    longint scheduled_writes[$];
    longint write_start = 0;
    longint reads_ignore_stall_until = -1;

    longint outcome_known_at = 0;
    longint write_dq_end = -1000;
    longint read_dq_end = -1000;
    longint last_write_cycle = -1000;
    longint last_read_cycle = -1000;

    dfi_burst_t slot_data[64];
    longint slot_address[64];
    bit slot_filled[64];
    int slot_next = 0;
    longint next_address = 0;
    longint accepted_address;

    typedef struct packed {
      int slot;
      longint address;
      longint cycle;
    } command_t;
    command_t write_commands[$];
    int commands_issued = 0;

    longint force_read_at = -1;
    longint first_read_cycle = -1;

    function new(int channel_number);
      channel = channel_number;
      restart();
    endfunction

    function void restart();
      stall_view = '1;
      restart_slots();
      write_commands.delete();
      writes_to_send = 0;
      reads_to_send = 0;
      partial_write = 0;
      partial_read = 0;
      next_data.delete();
      scheduled_writes.delete();
    endfunction

    // Slot numbering starts again after a datapath reset
    function void restart_slots();
      slot_next = 0;
      foreach (slot_filled[i])
        slot_filled[i] = 0;
    endfunction

    function bit allowed();
      return !stall_view[honour_delay];
    endfunction

    function bit write_dq_free(longint cycle);
      longint start = 16 * (cycle + WRITE_LATENCY + 1 + shift / 16) + shift % 16;
      return start > read_dq_end + 16;
    endfunction

    function bit read_dq_free(longint cycle);
      longint start = 16 * (cycle + read_latency - 1) + read_slip_min;
      return start > write_dq_end + 16 && cycle >= outcome_known_at;
    endfunction

    function void note_outcome(longint write_at_phy);
      longint known = write_at_phy + edc_lat + 8 + honour_delay + 1;
      if (known > outcome_known_at)
        outcome_known_at = known;
    endfunction

    function void step(input longint cycle, input bit stall, input bit sent, input int sent_slot,
                       output logic [3:0] write_enable, output dfi_burst_t data, output logic [3:0] read_enable);
      bit scheduled = 0;
      stall_view = {stall_view[14:0], stall};
      write_enable = 4'h0;
      read_enable = 4'h0;
      data = random_burst();

      // One write command for each mark, in order
      if (sent) begin
        if (!slot_filled[sent_slot])
          fail($sformatf("ch%0d: dfi_wrdata_sent for slot %0d, which the controller never filled", channel, sent_slot));
        write_commands.push_back('{slot: sent_slot, address: slot_address[sent_slot], cycle: cycle});
        commands_issued++;
        note_outcome(cycle);
      end

      if (scheduled_writes.size() > 0 && scheduled_writes[0] == cycle) begin
        void'(scheduled_writes.pop_front());
        scheduled = 1;
        if (!allowed())
          fail($sformatf("ch%0d: bench scheduled a write in cycle %0d, which the stall forbids", channel, cycle));
      end
      while (scheduled_writes.size() > 0 && scheduled_writes[0] < cycle)
        void'(scheduled_writes.pop_front());

      if (partial_write > 0 && allowed()) begin
        write_enable = (partial_write % 2) ? 4'b0011 : 4'b1000;
        partial_write--;
      end else if (scheduled || (writes_to_send > 0 && cycle >= write_start && allowed()
                                 && $urandom_range(999) < write_permille && write_dq_free(cycle))) begin
        write_enable = 4'hF;
        if (next_data.size() > 0)
          data = next_data.pop_front();
        if (!scheduled)
          writes_to_send--;
        slot_data[slot_next] = data;
        slot_address[slot_next] = next_address;
        slot_filled[slot_next] = 1;
        accepted_address = next_address;
        next_address++;
        slot_next = (slot_next + 1) % 64;
        write_dq_end = 16 * (cycle + WRITE_LATENCY + 1 + shift / 16) + shift % 16 + 15;
        note_outcome(cycle + WRITE_LATENCY + shift / 16);
        last_write_cycle = cycle;
      end

      if (cycle == force_read_at) begin
        read_enable = 4'hF;
        read_dq_end = 16 * (cycle + read_latency - 1) + read_slip_max + 15;
        last_read_cycle = cycle;
      end else if (partial_read > 0 && allowed()) begin
        read_enable = 4'b0110;
        partial_read--;
      end else if (reads_to_send > 0 && (allowed() || cycle < reads_ignore_stall_until)
                   && $urandom_range(999) < read_permille
                   && read_dq_free(cycle)) begin
        read_enable = 4'hF;
        reads_to_send--;
        if (first_read_cycle < 0)
          first_read_cycle = cycle;
        read_dq_end = 16 * (cycle + read_latency - 1) + read_slip_max + 15;
        last_read_cycle = cycle;
      end
    endfunction
  endclass

  // PHY and DRAM of one channel, with read bursts at per-lane slips, write EDC
  // after EDC_LAT and one DQ bus shared by both directions
  class dram_model;
    int channel;
    int slip[20];
    int read_latency = 10;
    bit dbi_on = 1;
    int drop_reads = 0;
    int delay_next_read = 0;
    int corrupt_next_read_crc = 0;
    int edc_lat = 16;

    typedef struct packed {
      longint first;
      rd_lanes_t lanes;
      int tag;
      bit has_edc;
      logic [31:0] edc;
    } burst_t;
    burst_t bursts[$];
    burst_t edcs[$];

    rd_lanes_t word_now;
    rd_lanes_t word_before;
    bit valid_now;
    bit valid_before;
    int tag_next = 0;

    longint write_dq_start[$];
    longint read_dq_start[$];
    longint read_dq_stop[$];

    // Array contents by write command address
    dfi_burst_t memory[longint];
    int writes_done = 0;

    function new(int channel_number);
      channel = channel_number;
      foreach (slip[i])
        slip[i] = 0;
    endfunction

    // A write burst as received on the pins, stored at its command's address
    function void store(longint address, rd_lanes_t lanes, bit dbi_enable);
      memory[address] = dbi_decode(lanes, dbi_enable);
      writes_done++;
    endfunction

    function void restart();
      bursts.delete();
      edcs.delete();
      drop_reads = 0;
      delay_next_read = 0;
      corrupt_next_read_crc = 0;
    endfunction

    function int slip_min();
      int value = 15;
      for (int lane = 0; lane < 18; lane++)
        if (slip[lane] < value)
          value = slip[lane];
      return value;
    endfunction

    function int slip_max();
      int value = 0;
      for (int lane = 0; lane < 18; lane++)
        if (slip[lane] > value)
          value = slip[lane];
      return value;
    endfunction

    function void add_burst(longint first, dfi_burst_t data, bit corrupt_crc);
      rd_lanes_t lanes = read_burst_lanes(data, dbi_on);
      int bad_bit = 288 + $urandom_range(31);
      if (corrupt_crc)
        lanes[bad_bit] = !lanes[bad_bit];
      add_lanes(first, lanes);
    endfunction

    function void add_lanes(longint first, rd_lanes_t lanes);
      burst_t entry;
      int position;
      entry.first = first;
      entry.lanes = lanes;
      entry.tag = tag_next++;
      entry.has_edc = 0;
      entry.edc = '0;
      foreach (bursts[i])
        if (bursts[i].first == first)
          fail($sformatf("ch%0d: bench scheduled two read bursts at cycle %0d", channel, first));
      position = bursts.size();
      while (position > 0 && bursts[position - 1].first > first)
        position--;
      bursts.insert(position, entry);
      read_on_dq(first);
    endfunction

    rd_lanes_t typed_reads[$];

    function void read_command(longint cycle);
      if (drop_reads > 0) begin
        drop_reads--;
        return;
      end
      if (typed_reads.size() > 0) begin
        add_lanes(cycle + read_latency + delay_next_read, typed_reads.pop_front());
        delay_next_read = 0;
        return;
      end
      add_burst(cycle + read_latency + delay_next_read, random_burst(), corrupt_next_read_crc > 0);
      delay_next_read = 0;
      if (corrupt_next_read_crc > 0)
        corrupt_next_read_crc--;
    endfunction

    function void stray_burst(longint first);
      foreach (bursts[i])
        if (bursts[i].first == first)
          return;
      add_burst(first, random_burst(), 0);
    endfunction

    function void write_edc(longint first, logic [31:0] codes);
      burst_t entry;
      entry.first = first;
      entry.lanes = '0;
      entry.lanes[319:288] = edc_lanes(codes);
      entry.tag = -1;
      entry.has_edc = 1;
      entry.edc = codes;
      edcs.push_back(entry);
    endfunction

    // A write burst is on DQ one cycle after phy_wrdata and a read burst one
    // cycle before phy_rddata. UIs are counted as 16 * cycle + bit.
    function void write_on_dq(longint cycle, int shift);
      longint start = 16 * (cycle + 1) + shift;
      for (int i = 0; i < read_dq_start.size(); i++)
        if (start <= read_dq_stop[i] && start + 15 >= read_dq_start[i]) begin
          fail($sformatf("ch%0d: DQ carries write data and read data in the same UI (write at phy_wrdata cycle %0d)", channel, cycle));
        end
      write_dq_start.push_back(start);
      if (write_dq_start.size() > 16)
        void'(write_dq_start.pop_front());
    endfunction

    function void read_on_dq(longint first);
      longint start = 16 * (first - 1) + slip_min();
      longint stop = 16 * (first - 1) + slip_max() + 15;
      foreach (write_dq_start[i])
        if (write_dq_start[i] <= stop && write_dq_start[i] + 15 >= start) begin
          fail($sformatf("ch%0d: DQ carries read data and write data in the same UI (read at phy_rddata cycle %0d)", channel, first));
        end
      read_dq_start.push_back(start);
      read_dq_stop.push_back(stop);
      if (read_dq_start.size() > 16) begin
        void'(read_dq_start.pop_front());
        void'(read_dq_stop.pop_front());
      end
    endfunction

    // Lane words of this cycle, where read CRC wins the EDC lanes over write EDC
    function rd_lanes_t drive(longint cycle, output bit valid);
      rd_lanes_t word = random_lanes();
      rd_lanes_t first, second, first_mask, second_mask;
      valid = 0;
      while (edcs.size() > 0 && edcs[0].first < cycle - 1)
        void'(edcs.pop_front());
      foreach (edcs[i]) begin
        if (edcs[i].first == cycle || edcs[i].first == cycle - 1) begin
          place_read(edcs[i].lanes, slip, first, second, first_mask, second_mask);
          first_mask[287:0] = '0;
          second_mask[287:0] = '0;
          if (edcs[i].first == cycle)
            word = (word & ~first_mask) | (first & first_mask);
          else
            word = (word & ~second_mask) | (second & second_mask);
        end
      end
      foreach (bursts[i]) begin
        if (bursts[i].first == cycle || bursts[i].first == cycle - 1) begin
          place_read(bursts[i].lanes, slip, first, second, first_mask, second_mask);
          if (bursts[i].first == cycle) begin
            word = (word & ~first_mask) | (first & first_mask);
            valid = 1;
          end else begin
            word = (word & ~second_mask) | (second & second_mask);
          end
        end
      end
      word_before = word_now;
      valid_before = valid_now;
      word_now = word;
      valid_now = valid;
      return word;
    endfunction

    // Bursts whose second word was just driven, with their expected DFI data
    function bit finished(longint cycle, output burst_t entry);
      if (bursts.size() > 0 && bursts[0].first == cycle - 1) begin
        entry = bursts.pop_front();
        return 1;
      end
      while (bursts.size() > 0 && bursts[0].first < cycle - 1)
        void'(bursts.pop_front());
      return 0;
    endfunction
  endclass

  // Management fabric side of the configuration link
  class cfg_master;
    typedef struct packed {
      int id;
      logic [31:0] header;
      bit has_data;
      logic [31:0] data;
      logic [31:0] expected;
      logic [31:0] mask;
      longint last_edge;
    } request_t;
    request_t to_send[$];
    request_t in_flight[$];
    bit header_sent = 0;
    logic [31:0] result[int];
    longint header_accepted[int];
    longint data_accepted[int];
    int next_id = 0;
    int rsp_ready_permille = 1000;
    int completed = 0;

    // Edge k of the latest rst_n, and the requests lost in a reset by the edge of their last word
    longint reset_edge = -1;
    longint lost_edge[int];

    // The router's state is gone: requests that moved any word go unanswered,
    // and those not yet begun are sent after the reset
    function void lose_outstanding();
      foreach (in_flight[i])
        lost_edge[in_flight[i].id] = in_flight[i].last_edge;
      in_flight.delete();
      if (header_sent) begin
        lost_edge[to_send[0].id] = to_send[0].last_edge;
        void'(to_send.pop_front());
        header_sent = 0;
      end
    endfunction

    function int push(bit write, int target, int address, logic [31:0] data, logic [31:0] expected, logic [31:0] mask);
      request_t entry;
      entry.id = next_id++;
      entry.header = {write, 5'(target), 18'd0, 8'(address)};
      entry.has_data = write;
      entry.data = data;
      entry.expected = expected;
      entry.mask = mask;
      entry.last_edge = -1;
      to_send.push_back(entry);
      return entry.id;
    endfunction

    function bit done(int id);
      return result.exists(id);
    endfunction

    function bit busy();
      return to_send.size() > 0 || in_flight.size() > 0;
    endfunction

    function void step(input longint cycle, input bit req_ready, input bit rsp_valid, input logic [31:0] rsp_data,
                       output bit req_valid, output logic [31:0] req_data, output bit rsp_ready);
      req_valid = 0;
      req_data = random32();
      rsp_ready = $urandom_range(999) < rsp_ready_permille;
      if (to_send.size() > 0) begin
        req_valid = 1;
        req_data = header_sent ? to_send[0].data : to_send[0].header;
        if (req_ready) begin
          to_send[0].last_edge = cycle + 1;
          if (!header_sent)
            header_accepted[to_send[0].id] = cycle;
          if (!header_sent && to_send[0].has_data)
            header_sent = 1;
          else begin
            if (header_sent)
              data_accepted[to_send[0].id] = cycle;
            header_sent = 0;
            in_flight.push_back(to_send.pop_front());
          end
        end
      end
      if (rsp_valid && rsp_ready) begin
        if (in_flight.size() == 0)
          fail($sformatf("cfg: response %08h with no request outstanding", rsp_data));
        else begin
          request_t entry = in_flight.pop_front();
          result[entry.id] = rsp_data;
          completed++;
          if (reset_edge >= 0 && entry.last_edge >= reset_edge && entry.last_edge < reset_edge + LINK_RESET_LAG)
            fail($sformatf("cfg: response %08h to request %08h whose last word moved at edge %0d, rst_n sampled low at edge %0d",
                           rsp_data, entry.header, entry.last_edge, reset_edge));
          if ((rsp_data & entry.mask) !== (entry.expected & entry.mask))
            fail($sformatf("cfg: request %08h (data %08h) answered %08h, expected %08h mask %08h",
                           entry.header, entry.data, rsp_data, entry.expected, entry.mask));
        end
      end
    endfunction
  endclass

  // PHY sideband endpoint of one channel
  class sideband_model;
    int channel;
    int tx_ready_permille = 1000;
    int max_delay = 4;
    bit have_header = 0;
    logic [31:0] header;
    bit answering = 0;
    longint answer_at;
    logic [31:0] answer_word;
    int requests = 0;
    int words = 0;
    bit hold = 0;
    longint answer_moved = -1;

    function new(int channel_number);
      channel = channel_number;
    endfunction

    function void restart();
      have_header = 0;
      answering = 0;
      hold = 0;
    endfunction

    static function logic [31:0] answer(int channel_number, logic [31:0] request_header, logic [31:0] request_data);
      return request_header ^ {request_data[15:0], request_data[31:16]} ^ (32'h5B00_0000 + 32'h0001_0101 * channel_number);
    endfunction

    function void step(input longint cycle, input bit tx_valid, input logic [31:0] tx_data, input bit rx_ready,
                       output bit tx_ready, output bit rx_valid, output logic [31:0] rx_data);
      tx_ready = $urandom_range(999) < tx_ready_permille;
      rx_valid = 0;
      rx_data = random32();
      if (answering && cycle >= answer_at && !hold) begin
        rx_valid = 1;
        rx_data = answer_word;
        if (rx_ready) begin
          answering = 0;
          answer_moved = cycle + 1;
        end
      end
      if (tx_valid && tx_ready) begin
        words++;
        if (answering)
          fail($sformatf("sideband ch%0d: word %08h while a response is still owed", channel, tx_data));
        if (!have_header) begin
          header = tx_data;
          if (tx_data[31])
            have_header = 1;
          else begin
            answering = 1;
            answer_at = cycle + 1 + $urandom_range(max_delay);
            answer_word = answer(channel, tx_data, 32'h0);
            requests++;
          end
        end else begin
          have_header = 0;
          answering = 1;
          answer_at = cycle + 1 + $urandom_range(max_delay);
          answer_word = answer(channel, header, tx_data);
          requests++;
        end
      end
    endfunction
  endclass

endpackage
