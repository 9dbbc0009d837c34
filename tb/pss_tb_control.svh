// Register access, context status and latency checks of the testbench.

  // SETTINGS
  task automatic set_timing(input int tick, input int timeout, input int guard);
    write_register(ADDRESS_TICK, tick);
    write_register(ADDRESS_TIMEOUT, timeout);
    write_register(ADDRESS_GUARD, guard);
    setting_tick = tick;
    setting_timeout = timeout;
    setting_guard = guard;
  endtask

  task automatic stage_template(input bit [511:0] template_bytes);
    for (int k = 0; k < 16; k++) begin
      if (template_bytes[32 * k +: 32] != staged_template[32 * k +: 32]) begin
        write_register(ADDRESS_TEMPLATE + 4 * k, template_bytes[32 * k +: 32]);
      end
    end
    staged_template = template_bytes;
  endtask

  task automatic stage_command(input bit [15:0] far, input bit [31:0] version, input bit [31:0] teid);
    if (far != staged_far) begin
      write_register(ADDRESS_CMD_FAR, far);
      staged_far = far;
    end
    if (version != staged_version) begin
      write_register(ADDRESS_CMD_VERSION, version);
      staged_version = version;
    end
    if (teid != staged_teid) begin
      write_register(ADDRESS_CMD_TEID, teid);
      staged_teid = teid;
    end
  endtask

  function automatic bit [31:0] version_field(input int h);
    return {15'd0, ho_ipv6[h], ho_new[h], ho_old[h]};
  endfunction

  // The marker comes from the staging registers as they stood at the create.
  task automatic note_created(input int h, input int index, input longint response_cycle);
    longint tick_cycles;
    ho_index[h] = index;
    ho_created[h] = 1'b1;
    ho_live[h] = 1'b1;
    ho_response_cycle[h] = response_cycle;
    tick_cycles = setting_tick + 1;
    ho_expiry_min[h] = response_cycle - 8 + setting_timeout * tick_cycles;
    ho_expiry_max[h] = response_cycle + (setting_timeout + 1) * tick_cycles + 8;
    ho_marker[h] = marker_bytes(staged_template, staged_version[16], staged_teid);
    index_handover[index] = h;
    far_handovers[int'(ho_far[h])].push_back(h);
    pending_markers.push_back(h);
  endtask

  task automatic create_attempt(input int h, input int index, output bit [1:0] response);
    stage_template(ho_template[h]);
    stage_command(ho_far[h], version_field(h), ho_teid[h]);
    axil_write(ADDRESS_CMD_CREATE, index, 4'hF, response);
    if (response == OKAY) begin
      note_created(h, index, cycle);
    end
  endtask

  task automatic create_handover(input int h, input int index);
    bit [1:0] response;
    create_attempt(h, index, response);
    if (response != OKAY) begin
      fail($sformatf("create of handover %0d (%s) on context %0d answered %0d", h, ho_label[h], index, response));
    end
  endtask

  task automatic expect_create_refused(input int h, input int index, input string reason);
    bit [1:0] response;
    create_attempt(h, index, response);
    if (response != SLVERR) begin
      fail($sformatf("create on context %0d (%s) answered %0d, expected SLVERR", index, reason, response));
    end
  endtask

  // CONTEXT STATUS
  task automatic read_status(input int index, output int state, output bit timed_out, output bit [3:0] bits,
                             output int queued);
    bit [31:0] data;
    read_register(ADDRESS_CTX_STATUS + 4 * index, data);
    state = data[2:0];
    timed_out = data[3];
    bits = data[7:4];
    queued = data[16:8];
  endtask

  task automatic expect_status(input int index, input int state, input int check_flag, input int check_bits,
                               input int check_queued, input string reason);
    int got_state;
    bit got_flag;
    bit [3:0] got_bits;
    int got_queued;
    read_status(index, got_state, got_flag, got_bits, got_queued);
    if (got_state != state || (check_flag >= 0 && got_flag != check_flag)
        || (check_bits >= 0 && got_bits != check_bits) || (check_queued >= 0 && got_queued != check_queued)) begin
      fail($sformatf("CTX_STATUS %0d (%s) is state %0d flag %0b bits %04b queued %0d, expected state %0d flag %0d bits %0d queued %0d",
                     index, reason, got_state, got_flag, got_bits, got_queued, state, check_flag, check_bits, check_queued));
    end
  endtask

  task automatic describe_status(input int index, output string text);
    int state;
    bit timed_out;
    bit [3:0] bits;
    int queued;
    read_status(index, state, timed_out, bits, queued);
    text = $sformatf("context %0d state %0d flag %0b bits %04b queued %0d", index, state, timed_out, bits, queued);
  endtask

  task automatic wait_state(input int index, input int state, input int limit, input string reason,
                            input int queued = -1);
    int got_state;
    bit got_flag;
    bit [3:0] got_bits;
    int got_queued;
    longint start;
    start = cycle;
    forever begin
      read_status(index, got_state, got_flag, got_bits, got_queued);
      if (got_state == state && (queued < 0 || got_queued == queued)) begin
        return;
      end
      if (cycle - start > limit) begin
        fail($sformatf("context %0d stays in state %0d with %0d queued, waiting for state %0d (%s)", index, got_state,
                       got_queued, state, reason));
      end
      run_cycles(8);
    end
  endtask

  // Contexts are taken in turn, so the guard interval has usually passed.
  int next_index;

  task automatic claim_context(output int index);
    int h;
    index = next_index;
    next_index = (next_index + 1) % num_contexts;
    h = index_handover[index];
    if (h != 0) begin
      wait_state(index, STATE_IDLE, 20000, "reuse of a context");
    end
  endtask

  task automatic start_handover(input bit [15:0] far, input bit [7:0] old_version, input bit [7:0] new_version,
                                input bit ipv6, input string label, output int h);
    int index;
    h = new_handover(far, old_version, new_version, ipv6, label);
    claim_context(index);
    create_handover(h, index);
  endtask

  task automatic create_on_context(input int h, input int index);
    if (index_handover[index] != 0) begin
      wait_state(index, STATE_IDLE, 20000, ho_label[h]);
    end
    create_handover(h, index);
  endtask

  // COUNTERS
  task automatic read_counter(input int address, output longint value);
    bit [31:0] data;
    read_register(address, data);
    value = data;
  endtask

  task automatic check_range(input string name, input longint value, input longint low, input longint high);
    if (value < low || value > high) begin
      fail($sformatf("%s is %0d, expected %0d to %0d", name, value, low, high));
    end
  endtask

  // COUNTER CHECK
  task automatic check_counters(input string reason);
    longint forwarded;
    longint parked;
    longint dropped;
    longint released;
    longint markers;
    longint timeouts;
    longint unknown;
    longint stray;
    longint timeouts_sure;
    longint timeouts_maybe;
    int state;
    read_counter(ADDRESS_FORWARDED, forwarded);
    read_counter(ADDRESS_PARKED, parked);
    read_counter(ADDRESS_DROPPED, dropped);
    read_counter(ADDRESS_RELEASED, released);
    read_counter(ADDRESS_MARKERS, markers);
    read_counter(ADDRESS_TIMEOUTS, timeouts);
    read_counter(ADDRESS_UNKNOWN_VERSION, unknown);
    read_counter(ADDRESS_STRAY_BARRIERS, stray);
    timeouts_sure = 0;
    timeouts_maybe = 0;
    for (int h = 1; h <= handover_total; h++) begin
      if (ho_live[h]) begin
        state = ho_timeouts_state(h);
        if (state == 2) begin
          timeouts_sure++;
        end else if (state == 1) begin
          timeouts_maybe++;
        end
      end
    end
    $display("COUNTERS %s: forwarded %0d parked %0d dropped %0d released %0d markers %0d timeouts %0d unknown %0d stray %0d",
             reason, forwarded, parked, dropped, released, markers, timeouts, unknown, stray);
    check_range({"MARKERS ", reason}, markers, count_markers, count_markers);
    check_range({"DROPPED ", reason}, dropped, count_dropped, count_dropped);
    check_range({"PARKED ", reason}, parked, count_park_sure, count_park_sure + count_park_maybe);
    check_range({"RELEASED ", reason}, released, parked - dropped, parked - dropped);
    check_range({"FORWARDED ", reason}, forwarded, count_seen_packets - released, count_seen_packets - released);
    check_range({"TIMEOUTS ", reason}, timeouts, timeouts_sure, timeouts_sure + timeouts_maybe);
    check_range({"UNKNOWN_VERSION ", reason}, unknown, count_unknown_sure, count_unknown_sure + count_unknown_maybe);
    check_range({"STRAY_BARRIERS ", reason}, stray, count_stray_sure, count_stray_sure + count_stray_maybe);
  endtask

  // CLOSED CONTEXTS
  task automatic check_closed(input string reason);
    int h;
    int state;
    bit timed_out;
    bit [3:0] bits;
    int queued;
    for (int index = 0; index < num_contexts; index++) begin
      h = index_handover[index];
      if (h != 0) begin
        read_status(index, state, timed_out, bits, queued);
        if ((state != STATE_GUARD && state != STATE_IDLE) || queued != 0) begin
          fail($sformatf("context %0d of handover %0d (%s) is in state %0d with %0d queued after settling (%s)",
                         index, h, ho_label[h], state, queued, reason));
        end
        if (state == STATE_GUARD && ho_timeouts_state(h) == 2 && !timed_out) begin
          fail($sformatf("context %0d closed by timeout without its timed-out flag (%s)", index, reason));
        end
        if (state == STATE_GUARD && ho_all_in[h] && !ho_ambiguous[h] && timed_out) begin
          fail($sformatf("context %0d closed by barriers carries the timed-out flag (%s)", index, reason));
        end
      end
    end
    expect_register(ADDRESS_HOLD_FREE, 32'h1FF, 256, {"HOLD_FREE after settling, ", reason});
  endtask

  // RESET VALUES
  // Counters are judged here only where nothing has passed since the reset.
  task automatic expect_reset_registers(input bit counters_cleared);
    expect_register(ADDRESS_ID, 32'hFFFFFFFF, ID_VALUE, "ID");
    expect_register(ADDRESS_TICK, 32'hFFFF, 1023, "TICK");
    expect_register(ADDRESS_TIMEOUT, 32'hFFFF, 1000, "TIMEOUT");
    expect_register(ADDRESS_GUARD, 32'hFFFF, 100, "GUARD");
    expect_register(ADDRESS_HOLD_FREE, 32'h1FF, 256, "HOLD_FREE");
    expect_register(ADDRESS_CMD_FAR, 32'hFFFF, 0, "CMD_FAR");
    expect_register(ADDRESS_CMD_VERSION, 32'h1FFFF, 0, "CMD_VERSION");
    expect_register(ADDRESS_CMD_TEID, 32'hFFFFFFFF, 0, "CMD_TEID");
    expect_register(ADDRESS_CMD_CREATE, 32'hFFFFFFFF, 0, "CMD_CREATE");
    for (int k = 0; k < 16; k++) begin
      expect_register(ADDRESS_TEMPLATE + 4 * k, 32'hFFFFFFFF, 0, "TEMPLATE");
    end
    if (counters_cleared) begin
      for (int a = 0; a < 8; a++) begin
        expect_register(ADDRESS_FORWARDED + 4 * a, 32'hFFFFFFFF, 0, "counter");
      end
    end
    for (int c = 0; c < num_contexts; c++) begin
      expect_register(ADDRESS_CTX_STATUS + 4 * c, 32'h1FFFF, 0, "CTX_STATUS");
      expect_register(ADDRESS_CTX_FAR + 4 * c, 32'hFFFFFFFF, 0, "CTX_FAR");
    end
  endtask

  // FIRST ACCESS AND SETUP
  task automatic read_config();
    bit [31:0] data;
    read_register(ADDRESS_ID, data);
    if (data != ID_VALUE) begin
      fail($sformatf("ID reads %08h after reset", data));
    end
    read_register(ADDRESS_CONFIG, data);
    num_contexts = data[5:0];
    if (num_contexts < 16 || num_contexts > 32 || data[11:8] != 4 || data[24:16] != 256) begin
      fail($sformatf("CONFIG reads %08h", data));
    end
    next_index = 0;
  endtask

  task automatic startup(input int reset_cycles);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    @(posedge clk);
    #(period_ns * 0.3);
    #(reset_cycles * period_ns);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    read_config();
    wait_ports_open(64, "after the first reset");
    bench_armed = 1'b1;
    axil_armed = 1'b1;
  endtask

  task automatic wait_ports_open(input int limit, input string reason);
    int waited = 0;
    while (in_ready != 4'hF) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("ingress tready stays low (%s)", reason));
      end
    end
  endtask

  task automatic wait_closed(input int h, input int limit);
    int state;
    bit timed_out;
    bit [3:0] bits;
    int queued;
    longint start;
    start = cycle;
    forever begin
      read_status(ho_index[h], state, timed_out, bits, queued);
      if (state == STATE_GUARD || state == STATE_IDLE) begin
        return;
      end
      if (cycle - start > limit) begin
        fail($sformatf("handover %0d (%s) does not close, context %0d in state %0d with %0d queued", h, ho_label[h],
                       ho_index[h], state, queued));
      end
      run_cycles(8);
    end
  endtask

  // END-MARKER LATENCY
  // A barrier reaches the head two cycles after its handshake, or once the item before it in its pipe has gone
  // (a forwarded packet at its first egress beat, a barrier a cycle after it, a completing barrier three cycles
  // before its marker). Behind a packet that may have been parked the arrival is unknown.
  longint head_cycle [MAX_PACKETS];
  bit head_known [MAX_PACKETS];

  task automatic estimate_heads();
    int previous;
    int h;
    longint head;
    bit known;
    for (int id = 1; id <= packet_total; id++) begin
      head_known[id] = 1'b0;
      head_cycle[id] = 0;
      if (packet_is_barrier[id] && packet_in_first[id] != 0 && packet_state[id] != PACKET_LOST) begin
        head = packet_in_first[id] + 2;
        known = 1'b1;
        previous = packet_previous[id];
        if (previous != 0) begin
          if (packet_is_barrier[previous]) begin
            known = head_known[previous];
            if (head_cycle[previous] + 1 > head) begin
              head = head_cycle[previous] + 1;
            end
            h = packet_handover[previous];
            if (h != 0 && ho_all_in[h] && ho_marker_seen[h] && ho_last_handshake[h] == packet_in_first[previous]) begin
              if (ho_marker_cycle[h] - 3 > head) begin
                head = ho_marker_cycle[h] - 3;
              end
            end
          end else if (packet_state[previous] == PACKET_SEEN) begin
            if (packet_out_first[previous] > head) begin
              if (packet_park[previous] != PARK_NONE) begin
                known = 1'b0;
              end
              head = packet_out_first[previous];
            end
          end else if (packet_in_last[previous] + 64 > packet_in_first[id]) begin
            known = 1'b0;
          end
        end
        head_cycle[id] = head;
        head_known[id] = known;
      end
    end
  endtask

  function automatic longint last_barrier_head(input int h);
    longint head;
    int id;
    head = 0;
    for (int p = 0; p < PIPES; p++) begin
      id = ho_barrier_id[h][p];
      if (!head_known[id]) begin
        return -1;
      end
      if (head_cycle[id] > head) begin
        head = head_cycle[id];
      end
    end
    return head;
  endfunction

  // Returns -1 where the count cannot be judged from the ports.
  function automatic longint marker_latency(input int h);
    longint head;
    longint start;
    int low;
    int high;
    int middle;
    if (!ho_all_in[h] || ho_ambiguous[h] || !ho_marker_seen[h]) begin
      return -1;
    end
    head = last_barrier_head(h);
    if (head < 0) begin
      return -1;
    end
    start = head;
    low = 0;
    high = egress_first.size() - 1;
    while (low < high) begin
      middle = (low + high + 1) / 2;
      if (egress_first[middle] <= head + 1) begin
        low = middle;
      end else begin
        high = middle - 1;
      end
    end
    // A packet whose first beat leaves in the cycle after the head was granted before it
    if (egress_first.size() > 0 && egress_first[low] <= head + 1 && egress_last[low] > head) begin
      start = egress_last[low] - 1;
    end
    if (ho_marker_cycle[h] < start) begin
      return -1;
    end
    return ho_marker_cycle[h] - start;
  endfunction

  // Port trace around a slow end marker
  task automatic explain_latency(input int h);
    int id;
    int previous;
    for (int p = 0; p < PIPES; p++) begin
      id = ho_barrier_id[h][p];
      previous = packet_previous[id];
      $display("  pipe %0d barrier %0d handshake %0d head %0d, before it %0d (%0d bytes, in %0d to %0d, out %0d to %0d)",
               p, id, packet_in_first[id], head_cycle[id], previous, packet_length[previous], packet_in_first[previous],
               packet_in_last[previous], packet_out_first[previous], packet_out_last[previous]);
    end
    $display("  marker at %0d", ho_marker_cycle[h]);
    for (int i = 0; i < egress_first.size(); i++) begin
      if (egress_last[i] >= ho_last_handshake[h] - 30 && egress_first[i] <= ho_marker_cycle[h]) begin
        $display("  egress packet %0d to %0d", egress_first[i], egress_last[i]);
      end
    end
  endtask

  // Worst end-marker latency
  task automatic report_marker_latency(output longint worst, output int measured);
    longint latency;
    worst = 0;
    measured = 0;
    estimate_heads();
    for (int h = 1; h <= handover_total; h++) begin
      if (ho_created[h] && ho_all_in[h] && !ho_ambiguous[h]) begin
        latency = marker_latency(h);
        if (latency >= 0) begin
          measured++;
          if (latency > worst) begin
            worst = latency;
          end
          $display("MARKER_LATENCY handover %0d (%s) %0d cycles", h, ho_label[h], latency);
          if (latency > 10) begin
            explain_latency(h);
          end
        end else if (ho_measure[h]) begin
          fail($sformatf("end-marker latency of handover %0d (%s) cannot be judged", h, ho_label[h]));
        end
      end
    end
  endtask
