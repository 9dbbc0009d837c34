// Stream drivers, egress checks and scenario waits of the testbench.

  // PACKET RECORDS
  int packet_total;
  int packet_pipe [MAX_PACKETS];
  bit [15:0] packet_far [MAX_PACKETS];
  bit [7:0] packet_version [MAX_PACKETS];
  bit packet_is_barrier [MAX_PACKETS];
  int packet_length [MAX_PACKETS];
  int packet_state [MAX_PACKETS];
  int packet_before [MAX_PACKETS];
  int packet_after [MAX_PACKETS];
  int packet_drop [MAX_PACKETS];
  int packet_park [MAX_PACKETS];
  bit packet_gapless [MAX_PACKETS];
  int packet_previous [MAX_PACKETS];
  int packet_handover [MAX_PACKETS];
  int packet_passed_by [MAX_PACKETS];
  longint packet_in_first [MAX_PACKETS];
  longint packet_in_last [MAX_PACKETS];
  longint packet_out_first [MAX_PACKETS];
  longint packet_out_last [MAX_PACKETS];

  // Defaults for new packets
  int next_drop;
  bit next_park_sure;
  bit next_gapless;

  // PIPE DRIVERS
  typedef struct {
    int id;
    longint not_before;
  } pipe_item_t;

  pipe_item_t pipe_queue [PIPES][$];
  int drive_id [PIPES];
  int drive_beat [PIPES];
  int pipe_gap_percent [PIPES];
  int pipe_last_item [PIPES];
  longint pipe_handshakes [PIPES];

  // ORDER PER PIPE AND FAR
  int order_queue [int][$];

  // EGRESS MONITOR
  int ready_mode;                 // 0 high, 1 random, 2 low
  int ready_percent;
  int egress_id;
  int egress_beat;
  bit egress_hold;
  bit [511:0] held_data;
  bit [63:0] held_keep;
  bit held_last;
  longint egress_beats;
  longint egress_first [$];
  longint egress_last [$];
  longint egress_packet_first;

  // EGRESS ORDER LOG
  bit order_log_enable;
  int order_log [$];              // packet identifiers, markers negated

  // BACKGROUND TRAFFIC
  bit [3:0] background_enable;
  int background_min_length;
  int background_max_length;
  int background_word_percent;    // share drawn in whole egress words
  bit [3:0] background_short;     // pipes drawn from 1 to 64 bytes
  int background_far_count;
  int background_handovers [$];
  int background_handover_percent;
  bit [15:0] background_far_base;

  // Nothing is judged before the first reset has acted.
  bit bench_armed;

  // CORE RESET WINDOW
  bit core_reopened;
  bit core_closed;
  int restart_packets [PIPES];    // first packets after a reset
  bit [3:0] background_saved;
  bit core_reset_active;
  longint core_fall_cycle;
  longint core_rise_cycle;

  task automatic stream_init();
    packet_total = 0;
    next_drop = DROP_NEVER;
    next_park_sure = 1'b0;
    next_gapless = 1'b0;
    for (int p = 0; p < PIPES; p++) begin
      pipe_queue[p].delete();
      drive_id[p] = 0;
      drive_beat[p] = 0;
      pipe_gap_percent[p] = 0;
      pipe_last_item[p] = 0;
      pipe_handshakes[p] = 0;
    end
    order_queue.delete();
    ready_mode = 0;
    ready_percent = 100;
    egress_id = 0;
    egress_beat = 0;
    egress_hold = 1'b0;
    held_data = '0;
    held_keep = '0;
    held_last = 1'b0;
    egress_beats = 0;
    egress_first.delete();
    egress_last.delete();
    egress_packet_first = 0;
    order_log_enable = 1'b0;
    order_log.delete();
    background_enable = 4'd0;
    background_min_length = 1;
    background_max_length = 1500;
    background_word_percent = 0;
    background_short = 4'd0;
    background_far_count = 16;
    background_handovers.delete();
    background_handover_percent = 0;
    background_far_base = 16'h0100;
    bench_armed = 1'b0;
    core_reset_active = 1'b0;
    core_closed = 1'b0;
    core_reopened = 1'b0;
    background_saved = 4'd0;
    for (int p = 0; p < PIPES; p++) begin
      restart_packets[p] = 0;
    end
    core_fall_cycle = 0;
    core_rise_cycle = 0;
  endtask

  // PACKET CREATION
  function automatic int new_item(input int pipe, input bit [15:0] far, input bit [7:0] version, input int length,
                                  input bit barrier);
    int id;
    packet_total++;
    id = packet_total;
    if (id >= MAX_PACKETS) begin
      fail("too many packets for the bench tables");
    end
    packet_pipe[id] = pipe;
    packet_far[id] = far;
    packet_version[id] = version;
    packet_is_barrier[id] = barrier;
    packet_length[id] = barrier ? 16 : length;
    packet_state[id] = PACKET_QUEUED;
    packet_before[id] = 0;
    packet_after[id] = 0;
    packet_drop[id] = next_drop;
    packet_park[id] = PARK_NONE;
    packet_gapless[id] = next_gapless;
    packet_previous[id] = 0;
    packet_handover[id] = 0;
    packet_passed_by[id] = 0;
    packet_in_first[id] = 0;
    packet_in_last[id] = 0;
    packet_out_first[id] = 0;
    packet_out_last[id] = 0;
    return id;
  endfunction

  function automatic int send_packet(input int pipe, input bit [15:0] far, input bit [7:0] version, input int length,
                                     input longint not_before = 0);
    int id;
    pipe_item_t item;
    id = new_item(pipe, far, version, length, 1'b0);
    item.id = id;
    item.not_before = not_before;
    pipe_queue[pipe].push_back(item);
    return id;
  endfunction

  function automatic int send_barrier(input int pipe, input int h, input longint not_before = 0,
                                      input bit [7:0] version_override = 0, input bit use_override = 0);
    int id;
    pipe_item_t item;
    id = new_item(pipe, ho_far[h], use_override ? version_override : ho_new[h], 16, 1'b1);
    if (!use_override) begin
      ho_barrier_queued[h][pipe] = 1'b1;
    end
    item.id = id;
    item.not_before = not_before;
    pipe_queue[pipe].push_back(item);
    return id;
  endfunction

  function automatic int send_raw_barrier(input int pipe, input bit [15:0] far, input bit [7:0] version,
                                          input longint not_before = 0);
    int id;
    pipe_item_t item;
    id = new_item(pipe, far, version, 16, 1'b1);
    item.id = id;
    item.not_before = not_before;
    pipe_queue[pipe].push_back(item);
    return id;
  endfunction

  // Old version before the pipe's barrier, new after
  function automatic bit [7:0] handover_version(input int h, input int pipe);
    return ho_barrier_queued[h][pipe] ? ho_new[h] : ho_old[h];
  endfunction

  function automatic int send_handover_packet(input int pipe, input int h, input int length, input longint not_before = 0);
    return send_packet(pipe, ho_far[h], handover_version(h, pipe), length, not_before);
  endfunction

  // INGRESS CLASSIFICATION
  task automatic classify_barrier(input int id, input int pipe, input longint now);
    int h;
    h = latest_handover(packet_far[id]);
    if (h != 0 && ho_live[h] && ho_created[h] && packet_version[id] == ho_new[h] && !ho_all_in[h]
        && !ho_marker_seen[h]) begin
      if (now + 2 + barrier_margin < ho_expiry_min[h]) begin
        packet_handover[id] = h;
        ho_counted[h][pipe] = 1'b1;
        ho_barrier_id[h][pipe] = id;
        if (ho_counted[h] == 4'hF) begin
          ho_all_in[h] = 1'b1;
          ho_last_handshake[h] = now;
        end
      end else if (now > ho_expiry_max[h]) begin
        count_stray_sure++;
      end else begin
        ho_ambiguous[h] = 1'b1;
        count_stray_maybe++;
      end
    end else begin
      count_stray_sure++;
    end
  endtask

  task automatic classify_packet(input int id, input int pipe, input longint now);
    int h;
    int key;
    bit [15:0] far;
    bit [7:0] version;
    far = packet_far[id];
    version = packet_version[id];
    h = latest_handover(far);
    if (h != 0 && ho_live[h]) begin
      if (version == ho_old[h]) begin
        if (!ho_marker_seen[h] && !ho_counted[h][pipe]) begin
          packet_before[id] = h;
          ho_before_sent[h][pipe]++;
        end
      end else if (version != ho_new[h]) begin
        if (!ho_marker_seen[h]) begin
          count_unknown_sure++;
        end else begin
          count_unknown_maybe++;
        end
      end
    end
    if (far_handovers.exists(int'(far))) begin
      for (int k = far_handovers[int'(far)].size() - 1; k >= 0; k--) begin
        h = far_handovers[int'(far)][k];
        if (ho_live[h] && version == ho_new[h]) begin
          packet_after[id] = h;
          if (!ho_marker_seen[h]) begin
            packet_park[id] = next_park_sure ? PARK_SURE : PARK_MAY;
          end
          break;
        end
      end
    end
    if (packet_park[id] == PARK_NONE) begin
      packet_drop[id] = DROP_NEVER;
    end
    if (packet_park[id] == PARK_SURE) begin
      count_park_sure++;
    end else if (packet_park[id] == PARK_MAY) begin
      count_park_maybe++;
    end
    key = pipe * 65536 + far;
    order_queue[key].push_back(id);
    count_outstanding++;
  endtask

  // INGRESS SAMPLING
  task automatic sample_ingress(input longint now);
    int id;
    int beats;
    for (int p = 0; p < PIPES; p++) begin
      if (in_valid[p] && in_ready[p]) begin
        id = drive_id[p];
        pipe_handshakes[p]++;
        if (id == 0) begin
          fail($sformatf("bench driver error on pipe %0d", p));
        end
        if (drive_beat[p] == 0) begin
          packet_state[id] = PACKET_SENDING;
          packet_in_first[id] = now;
          packet_previous[id] = pipe_last_item[p];
          pipe_last_item[p] = id;
          if (packet_is_barrier[id]) begin
            classify_barrier(id, p, now);
          end else begin
            classify_packet(id, p, now);
          end
        end
        beats = packet_is_barrier[id] ? 1 : (packet_length[id] + 15) / 16;
        if (drive_beat[p] == beats - 1) begin
          packet_in_last[id] = now;
          packet_state[id] = PACKET_SENT;
          drive_id[p] = 0;
          drive_beat[p] = 0;
        end else begin
          drive_beat[p]++;
        end
      end
    end
  endtask

  // INGRESS DRIVING
  task automatic drive_ingress(input longint now);
    pipe_item_t item;
    int id;
    int beats;
    int bytes;
    bit [127:0] data;
    bit [24:0] user;
    // The neighbours stay in reset until the ports have closed, which a pulse shorter than the closing needs.
    for (int p = 0; p < PIPES; p++) begin
      if (!rst_n || (core_reset_active && !core_closed)) begin
        in_valid[p] <= 1'b0;
      end else if (!(in_valid[p] && !in_ready[p])) begin
        if (drive_id[p] == 0 && pipe_queue[p].size() > 0) begin
          item = pipe_queue[p][0];
          if (item.not_before <= now) begin
            void'(pipe_queue[p].pop_front());
            drive_id[p] = item.id;
            drive_beat[p] = 0;
          end
        end
        id = drive_id[p];
        if (id == 0 || random_percent(pipe_gap_percent[p])) begin
          in_valid[p] <= 1'b0;
          in_data[p] <= {random32(), random32(), random32(), random32()};
          in_user[p] <= 25'(random32());
          in_keep[p] <= 16'(random32());
          in_last[p] <= random32() > 32'h80000000;
        end else begin
          beats = packet_is_barrier[id] ? 1 : (packet_length[id] + 15) / 16;
          bytes = packet_is_barrier[id] ? 16 : packet_length[id] - 16 * drive_beat[p];
          if (bytes > 16) begin
            bytes = 16;
          end
          for (int i = 0; i < 16; i++) begin
            if (packet_is_barrier[id] || i >= bytes) begin
              data[8 * i +: 8] = 8'(random32());
            end else begin
              data[8 * i +: 8] = payload_byte(id, 16 * drive_beat[p] + i);
            end
          end
          if (drive_beat[p] == 0) begin
            user = {packet_is_barrier[id], packet_version[id], packet_far[id]};
          end else begin
            user = 25'(random32());
          end
          in_valid[p] <= 1'b1;
          in_data[p] <= data;
          in_keep[p] <= 16'(keep_mask(bytes));
          in_last[p] <= drive_beat[p] == beats - 1;
          in_user[p] <= user;
        end
      end
    end
  endtask

  // EGRESS CHECKING
  function automatic bit [511:0] expected_beat(input int id, input int length, input int beat, output bit [511:0] mask);
    bit [511:0] data;
    int position;
    data = '0;
    mask = '0;
    for (int i = 0; i < 64; i++) begin
      position = 64 * beat + i;
      if (position < length) begin
        data[8 * i +: 8] = payload_byte(id, position);
        mask[8 * i +: 8] = 8'hFF;
      end
    end
    return data;
  endfunction

  function automatic bit short_match(input int id, input int length);
    bit [511:0] mask;
    bit [511:0] data;
    if (packet_length[id] != length) begin
      return 1'b0;
    end
    data = expected_beat(id, length, 0, mask);
    return (out_data & mask) == data;
  endfunction

  function automatic int find_short_packet(input int length);
    int id;
    foreach (order_queue[key]) begin
      for (int i = 0; i < order_queue[key].size(); i++) begin
        id = order_queue[key][i];
        if (short_match(id, length)) begin
          return id;
        end
        if (packet_drop[id] == DROP_NEVER) begin
          break;
        end
      end
    end
    return 0;
  endfunction

  function automatic string describe_egress();
    string text;
    text = $sformatf("keep ones %0d last %0b bytes", count_ones(out_keep), out_last);
    for (int i = 0; i < 16; i++) begin
      text = {text, $sformatf(" %02h", out_data[8 * i +: 8])};
    end
    return text;
  endfunction

  function automatic string marker_difference();
    string text;
    int h;
    text = "";
    for (int i = 0; i < pending_markers.size(); i++) begin
      h = pending_markers[i];
      if (out_last && count_ones(out_keep) == (ho_ipv6[h] ? 56 : 36)) begin
        text = {text, $sformatf("; against the marker of handover %0d (%s) bytes differ at", h, ho_label[h])};
        for (int k = 0; k < 64; k++) begin
          if (out_data[8 * k +: 8] != ho_marker[h][8 * k +: 8]) begin
            text = {text, $sformatf(" %0d(%02h want %02h)", k, out_data[8 * k +: 8], ho_marker[h][8 * k +: 8])};
          end
        end
      end
    end
    return text;
  endfunction

  task automatic marker_seen(input int h, input int slot, input longint now);
    for (int p = 0; p < PIPES; p++) begin
      if (ho_counted[h][p] && ho_before_seen[h][p] != ho_before_sent[h][p]) begin
        fail($sformatf("end marker of handover %0d (%s) left before %0d old-version packets of pipe %0d",
                       h, ho_label[h], ho_before_sent[h][p] - ho_before_seen[h][p], p));
      end
    end
    if (ho_all_in[h] && !ho_ambiguous[h]) begin
      if (now < ho_last_handshake[h] + 3) begin
        fail($sformatf("end marker of handover %0d (%s) left before its last barrier reached the head", h, ho_label[h]));
      end
    end else if (!ho_ambiguous[h]) begin
      if (now < ho_expiry_min[h]) begin
        fail($sformatf("end marker of handover %0d (%s) left %0d cycles before its barriers or timeout",
                       h, ho_label[h], ho_expiry_min[h] - now));
      end
    end
    ho_marker_seen[h] = 1'b1;
    ho_marker_cycle[h] = now;
    if (order_log_enable) begin
      order_log.push_back(-h);
    end
    pending_markers.delete(slot);
    count_markers++;
  endtask

  task automatic accept_packet(input int id, input longint now);
    int key;
    int position;
    int skipped;
    key = packet_pipe[id] * 65536 + packet_far[id];
    position = -1;
    if (order_queue.exists(key)) begin
      for (int i = 0; i < order_queue[key].size(); i++) begin
        if (order_queue[key][i] == id) begin
          position = i;
          break;
        end
      end
    end
    if (position < 0) begin
      fail($sformatf("egress packet %0d (pipe %0d FAR %04h) was not expected (state %0d)",
                     id, packet_pipe[id], packet_far[id], packet_state[id]));
    end
    for (int i = 0; i < position; i++) begin
      skipped = order_queue[key][0];
      if (packet_drop[skipped] == DROP_NEVER) begin
        fail($sformatf("packet %0d overtook packet %0d of the same FAR %04h on pipe %0d",
                       id, skipped, packet_far[id], packet_pipe[id]));
      end
      packet_state[skipped] = PACKET_DROPPED;
      packet_passed_by[skipped] = id;
      count_dropped++;
      count_outstanding--;
      void'(order_queue[key].pop_front());
    end
    void'(order_queue[key].pop_front());
    if (packet_drop[id] == DROP_MUST) begin
      fail($sformatf("packet %0d should have been dropped on a full hold buffer", id));
    end
    if (packet_after[id] != 0 && !ho_marker_seen[packet_after[id]]) begin
      fail($sformatf("new-version packet %0d (pipe %0d FAR %04h) left before the end marker of handover %0d",
                     id, packet_pipe[id], packet_far[id], packet_after[id]));
    end
    packet_out_first[id] = now;
    if (order_log_enable) begin
      order_log.push_back(id);
    end

    // Release search after this packet
    // A packet that may have been forwarded directly leaves the search start unknown.
    if (packet_park[id] == PARK_SURE) begin
      release_next = (ho_index[packet_after[id]] + 1) % num_contexts;
    end else if (packet_park[id] == PARK_MAY) begin
      release_next = -1;
    end
  endtask

  task automatic egress_packet_beat(input longint now);
    int id;
    int beats;
    int bytes;
    bit [511:0] mask;
    bit [511:0] data;
    id = egress_id;
    beats = (packet_length[id] + 63) / 64;
    bytes = packet_length[id] - 64 * egress_beat;
    if (bytes > 64) begin
      bytes = 64;
    end
    if (egress_beat >= beats) begin
      fail($sformatf("packet %0d has more than %0d egress beats", id, beats));
    end
    if (out_keep != keep_mask(bytes) || out_last != (egress_beat == beats - 1)) begin
      fail($sformatf("packet %0d of %0d bytes beat %0d: tkeep has %0d ones and tlast %0b, expected %0d and %0b",
                     id, packet_length[id], egress_beat, count_ones(out_keep), out_last, bytes, egress_beat == beats - 1));
    end
    data = expected_beat(id, packet_length[id], egress_beat, mask);
    if ((out_data & mask) != data) begin
      for (int i = 0; i < 64; i++) begin
        if (out_data[8 * i +: 8] != data[8 * i +: 8] && mask[8 * i]) begin
          fail($sformatf("packet %0d (pipe %0d) beat %0d byte %0d is %02h, expected %02h", id, packet_pipe[id],
                         egress_beat, 64 * egress_beat + i, out_data[8 * i +: 8], data[8 * i +: 8]));
        end
      end
    end
    if (out_last) begin
      packet_out_last[id] = now;
      egress_first.push_back(egress_packet_first);
      egress_last.push_back(now);
      if (packet_state[id] != PACKET_LOST) begin
        packet_state[id] = PACKET_SEEN;
        count_seen_packets++;
        count_outstanding--;
        if (packet_before[id] != 0) begin
          ho_before_seen[packet_before[id]][packet_pipe[id]]++;
        end
      end
      egress_id = 0;
      egress_beat = 0;
    end else begin
      egress_beat++;
    end
  endtask

  task automatic egress_first_beat(input longint now);
    int h;
    int id;
    int ones;
    egress_packet_first = now;
    for (int i = 0; i < pending_markers.size(); i++) begin
      h = pending_markers[i];
      if (out_last && out_keep == keep_mask(ho_ipv6[h] ? 56 : 36) && out_data == ho_marker[h]) begin
        marker_seen(h, i, now);
        egress_first.push_back(now);
        egress_last.push_back(now);
        return;
      end
    end
    ones = count_ones(out_keep);
    id = 0;
    if (out_last && ones < 4) begin
      id = find_short_packet(ones);
    end else begin
      id = out_data[31:0];
      if (id <= 0 || id > packet_total) begin
        id = 0;
      end else if (packet_is_barrier[id]) begin
        fail($sformatf("barrier %0d appeared on the egress", id));
      end else if (packet_state[id] == PACKET_SEEN) begin
        fail($sformatf("packet %0d left the egress twice", id));
      end else if (packet_state[id] == PACKET_DROPPED) begin
        fail($sformatf("packet %0d (pipe %0d FAR %04h, %0d bytes, in %0d to %0d) left after packet %0d of the same pipe and FAR (in %0d to %0d, out %0d to %0d)",
                       id, packet_pipe[id], packet_far[id], packet_length[id], packet_in_first[id], packet_in_last[id],
                       packet_passed_by[id], packet_in_first[packet_passed_by[id]], packet_in_last[packet_passed_by[id]],
                       packet_out_first[packet_passed_by[id]], packet_out_last[packet_passed_by[id]]));
      end else if (packet_state[id] == PACKET_QUEUED) begin
        id = 0;
      end
    end
    if (id == 0) begin
      fail({"egress packet matches no packet sent and no end marker due: ", describe_egress(), marker_difference()});
    end
    if (packet_state[id] != PACKET_LOST) begin
      accept_packet(id, now);
    end
    egress_id = id;
    egress_beat = 0;
    egress_packet_beat(now);
  endtask

  task automatic sample_egress(input longint now);
    bit in_window;
    bit was_holding;
    in_window = core_reset_active;
    was_holding = egress_hold;
    if (egress_hold && !in_window) begin
      if (!out_valid || out_data != held_data || out_keep != held_keep || out_last != held_last) begin
        fail("m_axis_tvalid fell or the beat changed while m_axis_tready was low");
      end
    end
    egress_hold = out_valid && !out_ready;
    held_data = out_data;
    held_keep = out_keep;
    held_last = out_last;
    if (egress_id != 0 && !out_valid && packet_gapless[egress_id] && !in_window) begin
      fail($sformatf("released packet %0d did not leave at one beat a cycle (gap at beat %0d)", egress_id, egress_beat));
    end
    if (in_window && now >= core_fall_cycle + 9 && out_valid && egress_id == 0 && !was_holding) begin
      fail($sformatf("the egress started a packet at edge %0d after rst_n fell, none may start from edge 8",
                     now - core_fall_cycle - 1));
    end
    if (out_valid && out_ready) begin
      egress_beats++;
      if (egress_id == 0) begin
        egress_first_beat(now);
      end else begin
        egress_packet_beat(now);
      end
    end
  endtask

  // EGRESS READY
  task automatic drive_egress_ready();
    case (ready_mode)
      0: out_ready <= 1'b1;
      1: out_ready <= random_percent(ready_percent);
      default: out_ready <= 1'b0;
    endcase
  endtask

  task automatic set_ready_mode(input int mode, input int percent = 100);
    ready_mode = mode;
    ready_percent = percent;
  endtask

  // BACKGROUND TRAFFIC
  task automatic refill_background();
    int h;
    int length;
    bit whole_words;
    int saved_drop;
    bit saved_park_sure;
    bit saved_gapless;
    saved_drop = next_drop;
    saved_park_sure = next_park_sure;
    saved_gapless = next_gapless;
    next_drop = DROP_NEVER;
    next_park_sure = 1'b0;
    next_gapless = 1'b0;
    for (int p = 0; p < PIPES; p++) begin
      if (background_enable[p] && rst_n && pipe_queue[p].size() < 2) begin
        // Drawn only when set, so the other runs keep their random sequence.
        whole_words = 1'b0;
        if (background_word_percent > 0) begin
          whole_words = random_percent(background_word_percent);
        end
        if (background_short[p]) begin
          length = random_range(1, 64);
        end else if (whole_words) begin
          length = 64 * random_range((background_min_length + 63) / 64, background_max_length / 64);
        end else begin
          length = random_range(background_min_length, background_max_length);
        end
        if (background_handovers.size() > 0 && random_percent(background_handover_percent)) begin
          h = background_handovers[random_range(0, background_handovers.size() - 1)];
          void'(send_handover_packet(p, h, length));
        end else begin
          void'(send_packet(p, 16'(int'(background_far_base) + random_range(0, background_far_count - 1)), 8'(random32()), length));
        end
      end
    end
    next_drop = saved_drop;
    next_park_sure = saved_park_sure;
    next_gapless = saved_gapless;
  endtask

  // ENGINE
  // One process samples and drives every stream in a fixed order at each rising edge of clk.
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (axil_clk) begin
      axil_edge_cycle = cycle;
    end
    if (bench_armed) begin
      sample_ingress(cycle);
      sample_egress(cycle);
    end
    if (axil_armed && axil_clk) begin
      sample_axil(cycle);
    end
    if (bench_armed) begin
      check_core_reset(cycle);
    end
    drive_ingress(cycle);
    drive_egress_ready();
    refill_background();
  end

  // SCENARIO WAITS
  task automatic run_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit pipes_empty();
    for (int p = 0; p < PIPES; p++) begin
      if (pipe_queue[p].size() != 0 || drive_id[p] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_pipes_empty(input int limit, input string reason);
    int waited = 0;
    while (!pipes_empty()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("pipes did not drain (%s)", reason));
      end
    end
  endtask

  task automatic wait_packet_seen(input int id, input int limit);
    int waited = 0;
    while (packet_state[id] != PACKET_SEEN) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("packet %0d (pipe %0d FAR %04h, %0d bytes) never left the egress", id, packet_pipe[id],
                       packet_far[id], packet_length[id]));
      end
    end
  endtask

  task automatic wait_marker(input int h, input int limit);
    int waited = 0;
    while (!ho_marker_seen[h]) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("end marker of handover %0d (%s) never left", h, ho_label[h]));
      end
    end
  endtask

  task automatic wait_egress_idle(input int quiet, input int limit, input string reason);
    int idle = 0;
    int waited = 0;
    while (idle < quiet) begin
      @(posedge clk);
      waited++;
      if (pipes_empty() && !out_valid && egress_id == 0) begin
        idle++;
      end else begin
        idle = 0;
      end
      if (waited > limit) begin
        fail($sformatf("egress did not go idle (%s), %0d packets outstanding", reason, count_outstanding));
      end
    end
  endtask

  // Every packet has left or was allowed to drop, and every due marker has left. The quiet time covers
  // a release that starts late because dropped packets are still being freed.
  task automatic settle(input int limit, input string reason);
    int id;
    int h;
    wait_egress_idle(200, limit, reason);
    foreach (order_queue[key]) begin
      while (order_queue[key].size() > 0) begin
        id = order_queue[key][0];
        if (packet_drop[id] == DROP_NEVER) begin
          fail($sformatf("packet %0d (pipe %0d FAR %04h, %0d bytes, state %0d) never left the egress (%s)", id,
                         packet_pipe[id], packet_far[id], packet_length[id], packet_state[id], reason));
        end
        packet_state[id] = PACKET_DROPPED;
        count_dropped++;
        count_outstanding--;
        void'(order_queue[key].pop_front());
      end
    end
    for (int i = 0; i < pending_markers.size(); i++) begin
      h = pending_markers[i];
      if (ho_all_in[h] && !ho_ambiguous[h]) begin
        fail($sformatf("end marker of handover %0d (%s) never left (%s)", h, ho_label[h], reason));
      end
      if (ho_timeouts_state(h) == 2) begin
        fail($sformatf("timed-out handover %0d (%s) sent no end marker (%s)", h, ho_label[h], reason));
      end
    end
  endtask

  // PIPE ROUND-ROBIN
  // Between two packets of one pipe, every other pipe that had a complete packet waiting sends at least one.
  // A packet is complete 12 cycles after its last beat, which covers the completion and grant stages with
  // margin, and a stretch with a possible cut-through is not judged because a full pipe's cut goes out of turn.
  function automatic void check_pipe_rotation(input int minimum = 100);
    int judged;
    int next;
    int waiting;
    bit cut;
    int between [PIPES];
    for (int i = 0; i + 1 < order_log.size(); i++) begin
      next = -1;
      cut = !surely_complete(i);
      for (int p = 0; p < PIPES; p++) begin
        between[p] = 0;
      end
      for (int j = i + 1; j < order_log.size() && next < 0; j++) begin
        cut = cut || !surely_complete(j);
        if (packet_pipe[order_log[j]] == packet_pipe[order_log[i]]) begin
          next = j;
        end else begin
          between[packet_pipe[order_log[j]]]++;
        end
      end
      if (next >= 0 && !cut) begin
        for (int p = 0; p < PIPES; p++) begin
          waiting = -1;
          for (int j = i + 1; j < order_log.size() && waiting < 0; j++) begin
            if (packet_pipe[order_log[j]] == p) begin
              waiting = j;
            end
          end
          if (p != packet_pipe[order_log[i]] && waiting >= 0
              && packet_in_last[order_log[waiting]] + 12 < packet_out_first[order_log[i + 1]]) begin
            if (between[p] == 0) begin
              fail($sformatf("pipe round-robin: pipe %0d sent packets %0d and %0d while packet %0d of pipe %0d was complete and waiting",
                             packet_pipe[order_log[i]], order_log[i], order_log[next], order_log[waiting], p));
              return;
            end
            judged++;
          end
        end
      end
    end
    $display("PIPE_ROTATION %0d pairs judged over %0d packets", judged, order_log.size());
    if (judged < minimum) begin
      fail($sformatf("bench: only %0d pairs judged for the pipe round-robin", judged));
    end
  endfunction

  function automatic bit surely_complete(input int position);
    int id;
    id = order_log[position];
    return packet_in_last[id] + 12 < packet_out_first[id];
  endfunction
