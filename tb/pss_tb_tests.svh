// Runs of the testbench, one task per run name.

  // RUN SETUP
  task automatic begin_run(input longint limit);
    watchdog_cycles = limit;
    startup(20);
  endtask

  task automatic set_gaps(input int percent);
    for (int p = 0; p < PIPES; p++) begin
      pipe_gap_percent[p] = percent;
    end
  endtask

  task automatic send_barriers(input int h, input longint not_before);
    for (int p = 0; p < PIPES; p++) begin
      void'(send_barrier(p, h, not_before));
    end
  endtask

  task automatic finish_run(input string reason);
    background_enable = 4'd0;
    settle(40000, reason);
    check_counters(reason);
    check_closed(reason);
  endtask

  // WORKLOAD
  task automatic test_workload();
    int first;
    int second;
    bit [31:0] parked_before;
    bit [31:0] parked_after;
    longint window_start;
    longint beats_start;
    longint window;
    longint beats;
    begin_run(100000);
    set_timing(15, 4000, 2);
    set_gaps(0);
    background_far_count = 32;

    // longest packets, no context
    background_min_length = 4096;
    background_max_length = 4096;
    background_enable = 4'hF;
    run_cycles(3000);
    window_start = cycle;
    beats_start = egress_beats;
    run_cycles(8000);
    window = cycle - window_start;
    beats = egress_beats - beats_start;
    $display("DR-1 4096-byte packets: %0d egress beats per kcycle over %0d cycles (target 1000)", (1000 * beats) / window,
             window);
    if ((1000 * beats) / window < 1000) begin
      fail($sformatf("4096-byte packets at full rate give %0d egress beats per kcycle, below 1000", (1000 * beats) / window));
    end

    // whole range, a quarter in whole words
    background_min_length = 1;
    background_max_length = 4096;
    background_word_percent = 25;

    // handover before the window
    start_handover(16'h4001, 8'd1, 8'd2, 1'b0, "workload first", first);
    background_handovers.push_back(first);
    background_handover_percent = 20;
    run_cycles(300);
    for (int p = 0; p < PIPES; p++) begin
      void'(send_barrier(p, first));
      run_cycles(random_range(10, 60));
    end
    wait_marker(first, 8000);
    start_handover(16'h4002, 8'd7, 8'd8, 1'b1, "workload second", second);
    background_handovers.push_back(second);
    wait_closed(first, 20000);

    // measured window, nothing parked
    read_register(ADDRESS_PARKED, parked_before);
    window_start = cycle;
    beats_start = egress_beats;
    order_log.delete();
    order_log_enable = 1'b1;
    run_cycles(30000);
    order_log_enable = 1'b0;
    window = cycle - window_start;
    beats = egress_beats - beats_start;
    read_register(ADDRESS_PARKED, parked_after);
    if (parked_after != parked_before) begin
      fail($sformatf("packets parked inside the measured window (%0d)", parked_after - parked_before));
    end
    for (int p = 0; p < PIPES; p++) begin
      if (pipe_handshakes[p] == 0) begin
        fail($sformatf("pipe %0d carried nothing", p));
      end
    end

    // Packets cut through at the end of the window are judged once their last beat is in.
    foreach (order_log[k]) begin
      while (order_log[k] > 0 && packet_in_last[order_log[k]] == 0) begin
        run_cycles(1);
      end
    end
    check_pipe_rotation();
    $display("WINDOW cycles %0d egress beats %0d", window, beats);
    $display("FIGURE egress_beats_per_kcycle %0d", (1000 * beats) / window);

    // packets of 1 to 1,500 bytes, and of one word on pipe 0, which fill the descriptor queues, for the pipe
    // round-robin
    background_max_length = 1500;
    background_word_percent = 0;
    order_log.delete();
    order_log_enable = 1'b1;
    run_cycles(5000);
    background_short = 4'b0001;
    run_cycles(5500);
    background_short = 4'd0;
    order_log_enable = 1'b0;
    foreach (order_log[k]) begin
      while (order_log[k] > 0 && packet_in_last[order_log[k]] == 0) begin
        run_cycles(1);
      end
    end
    check_pipe_rotation();

    // handover after the window
    for (int p = 0; p < PIPES; p++) begin
      void'(send_barrier(p, second));
      run_cycles(random_range(10, 60));
    end
    run_cycles(600);
    wait_marker(second, 8000);
    finish_run("workload");
  endtask

  // PASS-THROUGH LATENCY
  task automatic test_latency();
    int sizes [$];
    int id;
    longint latency;
    longint worst;
    int worst_size;
    begin_run(60000);
    set_gaps(0);
    for (int length = 1; length <= 80; length++) begin
      sizes.push_back(length);
    end
    sizes = {sizes, 96, 112, 127, 128, 129, 191, 192, 193, 255, 256, 257, 320, 500, 511, 512, 513, 1000, 1023, 1024,
             1025, 1499, 1500, 2047, 2048, 2049, 3000, 4000, 4095, 4096};
    for (int n = 0; n < 12; n++) begin
      sizes.push_back(random_range(1, 4096));
    end
    worst = 0;
    worst_size = 0;
    for (int i = 0; i < sizes.size(); i++) begin
      id = send_packet(i % PIPES, 16'(16'h0200 + i), 8'(random32()), sizes[i]);
      wait_packet_seen(id, 2000);
      latency = packet_out_first[id] - packet_in_first[id];
      if (latency > worst) begin
        worst = latency;
        worst_size = sizes[i];
      end
      run_cycles(3);
    end
    $display("PASS_LATENCY worst %0d cycles at %0d bytes over %0d packets", worst, worst_size, sizes.size());
    $display("FIGURE pass_latency_cycles %0d", worst);
    if (worst > 12) begin
      fail($sformatf("pass-through latency of %0d cycles at %0d bytes, the limit is 12", worst, worst_size));
    end
    finish_run("latency");
  endtask

  // HANDOVER CASES
  task automatic idle_pipes();
    background_enable = 4'd0;
    wait_egress_idle(16, 20000, "before a measured case");
  endtask

  task automatic test_handover();
    int h;
    int group [16];
    int big;
    int second_big;
    int index;
    int id;
    longint start;
    longint worst;
    int measured;
    bit [15:0] far;
    int held_counts [$];
    int leads [$];
    string miss;
    string misses;
    int lead;
    int gap;
    bit barriers_first;
    bit by_timeout;
    string label;
    begin_run(80000);
    set_timing(15, 400, 2);
    set_gaps(0);
    barrier_margin = 4;
    held_counts = {1, 2, 4};
    leads = {60, 40, 28};
    far = 16'h4100;

    // single barrier set
    start_handover(far, 8'd10, 8'd11, 1'b0, "single set", h);
    far++;
    ho_measure[h] = 1'b1;
    run_cycles(10);
    for (int p = 0; p < PIPES; p++) begin
      void'(send_barrier(p, h, cycle + 2 + 7 * p));
      if (p < 3) begin
        void'(send_handover_packet(p, h, 100 + 300 * p));
      end
    end
    wait_marker(h, 2000);
    idle_pipes();

    // four completions at once, IPv6
    // The first template makes the UDP checksum compute to zero, so it is sent as FFFF.
    for (int k = 0; k < 4; k++) begin
      group[k] = new_handover(far, 8'd20, 8'd21, 1'b1, "four in one cycle");
      far++;
      if (k == 0) begin
        ho_template[group[k]] = zero_checksum_template(ho_template[group[k]], ho_teid[group[k]]);
      end
      claim_context(index);
      create_handover(group[k], index);
      ho_measure[group[k]] = 1'b1;
    end
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < PIPES; p++) begin
        if (p != k) begin
          void'(send_barrier(p, group[k]));
        end
      end
    end
    wait_pipes_empty(500, "four in one cycle");
    run_cycles(20);
    start = cycle + 4;
    for (int k = 0; k < 4; k++) begin
      void'(send_barrier(k, group[k], start));
    end
    for (int k = 0; k < 4; k++) begin
      wait_marker(group[k], 2000);
    end
    for (int k = 1; k < 4; k++) begin
      if (ho_last_handshake[group[k]] != ho_last_handshake[group[0]]) begin
        fail("the four completing barriers did not arrive in one cycle");
      end
    end
    idle_pipes();

    // marker reads beside a build
    for (int lead = 16; lead <= 34; lead++) begin
      markers_beside_build(far, lead);
      far += 5;
    end

    // cut-through packet on the egress
    start_handover(far, 8'd30, 8'd31, 1'b0, "packet on egress, cut through", h);
    far++;
    ho_measure[h] = 1'b1;
    for (int p = 0; p < 3; p++) begin
      void'(send_barrier(p, h));
    end
    wait_pipes_empty(500, "packet on egress");
    run_cycles(10);
    big = send_packet(1, 16'h0300, 8'd0, 1500);
    while (packet_out_first[big] == 0) begin
      @(posedge clk);
    end
    run_cycles(8);
    void'(send_barrier(3, h));
    wait_marker(h, 2000);
    if (!(packet_out_first[big] <= ho_last_handshake[h] + 2 && packet_out_last[big] > ho_last_handshake[h] + 2)) begin
      fail("the 24-beat packet was not on the egress when the last barrier arrived");
    end
    idle_pipes();

    // whole packet on the egress
    start_handover(far, 8'd32, 8'd33, 1'b1, "packet on egress, whole", h);
    far++;
    ho_measure[h] = 1'b1;
    for (int p = 0; p < 3; p++) begin
      void'(send_barrier(p, h));
    end
    wait_pipes_empty(500, "packet on egress");
    run_cycles(10);
    big = send_packet(1, 16'h0301, 8'd0, 1500);
    second_big = send_packet(2, 16'h0302, 8'd0, 1500);
    while (packet_out_first[big] == 0 || packet_out_first[second_big] == 0) begin
      @(posedge clk);
    end
    id = packet_out_first[big] > packet_out_first[second_big] ? big : second_big;
    void'(send_barrier(3, h));
    wait_marker(h, 2000);
    if (!(packet_out_first[id] <= ho_last_handshake[h] + 2 && packet_out_last[id] > ho_last_handshake[h] + 2)) begin
      fail("the second 24-beat packet was not on the egress when the last barrier arrived");
    end
    idle_pipes();

    // marker due at a boundary
    for (int offset = -8; offset <= 4; offset++) begin
      marker_at_boundary(far, offset);
      far++;
    end

    // two barriers in one cycle
    start_handover(far, 8'd40, 8'd41, 1'b0, "two pipes in one cycle", h);
    far++;
    ho_measure[h] = 1'b1;
    void'(send_barrier(0, h));
    void'(send_barrier(1, h));
    run_cycles(20);
    start = cycle + 3;
    void'(send_barrier(2, h, start));
    void'(send_barrier(3, h, start));
    wait_marker(h, 2000);
    idle_pipes();

    // four barriers in one cycle
    start_handover(far, 8'd42, 8'd43, 1'b1, "four pipes in one cycle", h);
    far++;
    ho_measure[h] = 1'b1;
    run_cycles(5);
    send_barriers(h, cycle + 3);
    wait_marker(h, 2000);
    idle_pipes();

    // barriers in consecutive cycles
    start_handover(far, 8'd44, 8'd45, 1'b0, "two pipes in consecutive cycles", h);
    far++;
    ho_measure[h] = 1'b1;
    void'(send_barrier(0, h));
    void'(send_barrier(1, h));
    run_cycles(20);
    start = cycle + 3;
    void'(send_barrier(2, h, start));
    void'(send_barrier(3, h, start + 1));
    wait_marker(h, 2000);
    idle_pipes();
    start_handover(far, 8'd46, 8'd47, 1'b0, "four pipes in consecutive cycles", h);
    far++;
    ho_measure[h] = 1'b1;
    run_cycles(5);
    start = cycle + 3;
    for (int p = 0; p < PIPES; p++) begin
      void'(send_barrier(p, h, start + 3 - p));
    end
    wait_marker(h, 2000);
    idle_pipes();

    // last barrier just before timeout
    set_timing(15, 8, 2);
    start_handover(far, 8'd50, 8'd51, 1'b1, "one tick before the timeout", h);
    far++;
    ho_measure[h] = 1'b1;
    set_timing(15, 400, 2);
    for (int p = 0; p < 3; p++) begin
      void'(send_barrier(p, h));
    end
    void'(send_barrier(3, h, ho_response_cycle[h] + 7 * 16 - 4));
    wait_marker(h, 2000);
    if (!ho_all_in[h]) begin
      fail("the barrier one tick before the timeout was not taken as in time");
    end
    expect_status(ho_index[h], STATE_GUARD, 0, -1, 0, "closed one tick before its timeout");
    idle_pipes();

    // sixteen completions in a row
    for (int k = 0; k < 16; k++) begin
      start_handover(far, 8'd60, 8'd61, k[0], "sixteen in a row", group[k]);
      far++;
      ho_measure[group[k]] = 1'b1;
    end
    for (int k = 0; k < 16; k++) begin
      for (int p = 1; p < PIPES; p++) begin
        void'(send_barrier(p, group[k]));
      end
    end
    wait_pipes_empty(1000, "sixteen in a row");
    run_cycles(20);
    start = cycle + 3;
    for (int k = 0; k < 16; k++) begin
      void'(send_barrier(0, group[k], start));
    end
    for (int k = 0; k < 16; k++) begin
      wait_marker(group[k], 4000);
    end
    for (int k = 1; k < 16; k++) begin
      if (ho_last_handshake[group[k]] != ho_last_handshake[group[k - 1]] + 1) begin
        fail("the sixteen completing barriers did not come in consecutive cycles");
      end
    end
    idle_pipes();

    // markers beside a timeout marker
    watchdog_cycles = cycle + 150000;
    set_timing(0, 60000, 30);
    misses = "";
    foreach (held_counts[i]) begin
      for (int offset = 50; offset <= 68; offset++) begin
        markers_beside_timeout(held_counts[i], offset, miss);
        misses = {misses, miss};
      end
    end
    if (misses != "") begin
      fail({"end markers beside a timeout marker:", misses});
    end
    idle_pipes();

    // parks behind a slow park and a waiting release
    // One call site keeps the run's code small, because Verilator inlines every task call.
    watchdog_cycles = cycle + 60000;
    for (int n = 0; n < 10; n++) begin
      lead = leads[n / 3];
      gap = n % 3 == 2 ? 0 : 33;
      barriers_first = n % 3 != 1;
      by_timeout = n == 9;
      if (by_timeout) begin
        lead = 40;
        gap = 33;
      end
      label = $sformatf("parks %0d cycles before the slow park ends", lead);
      if (!barriers_first) begin
        label = {label, ", no barriers first"};
      end
      if (gap == 0) begin
        label = {label, ", full rate"};
      end
      if (by_timeout) begin
        label = {label, ", release by timeout"};
      end
      parks_behind_waiting_release(gap, barriers_first, by_timeout, lead, label);
    end
    idle_pipes();
    set_timing(15, 400, 2);

    // many handovers under traffic
    set_gaps(30);
    background_min_length = 1;
    background_max_length = 600;
    background_far_count = 16;
    background_handover_percent = 30;
    background_enable = 4'hF;
    barrier_margin = 64;
    for (int n = 0; n < 24; n++) begin
      start_handover(far, 8'(n), 8'(n + 100), random_percent(50), "under traffic", h);
      far++;
      background_handovers.push_back(h);
      if (background_handovers.size() > 6) begin
        void'(background_handovers.pop_front());
      end
      for (int p = 0; p < PIPES; p++) begin
        void'(send_barrier(p, h, cycle + random_range(0, 200)));
      end
      run_cycles(random_range(20, 150));
    end
    run_cycles(400);
    finish_run("handover");
    report_marker_latency(worst, measured);
    $display("MARKER_LATENCY worst %0d cycles over %0d handovers", worst, measured);
    $display("FIGURE end_marker_latency_cycles %0d", worst);
    if (worst > 10) begin
      fail($sformatf("end-marker latency of %0d cycles, the limit is 10", worst));
    end
  endtask

  // TIMEOUT AND GUARD
  task automatic test_timeout_guard();
    int first;
    int second;
    int third;
    int fourth;
    int fifth;
    int index;
    int state;
    bit timed_out;
    bit [3:0] bits;
    int queued;
    longint guard_low;
    longint guard_high;
    longint idle_low;
    longint idle_high;
    longint tick_cycles;
    begin_run(40000);
    set_gaps(10);
    barrier_margin = 8;
    set_timing(7, 30, 40);
    tick_cycles = 8;

    // timeout with parked packets
    next_park_sure = 1'b1;
    start_handover(16'h4501, 8'd1, 8'd2, 1'b0, "timeout with parked packets", first);
    void'(send_barrier(0, first));
    void'(send_barrier(1, first));
    void'(send_handover_packet(0, first, 200));
    void'(send_handover_packet(0, first, 64));
    void'(send_handover_packet(1, first, 1500));
    void'(send_handover_packet(1, first, 1));
    wait_pipes_empty(500, "parking before a timeout");
    run_cycles(20);
    expect_status(ho_index[first], STATE_WAITING, 0, 'b0011, 4, "before its timeout");
    wait_marker(first, 2000);
    next_park_sure = 1'b0;
    if (ho_marker_cycle[first] > ho_expiry_max[first] + 16) begin
      fail($sformatf("timeout marker at cycle %0d for a create answered at %0d, %0d ticks of %0d cycles", ho_marker_cycle[first],
                     ho_response_cycle[first], setting_timeout, tick_cycles));
    end
    read_status(ho_index[first], state, timed_out, bits, queued);
    if ((state != STATE_RELEASING && state != STATE_GUARD) || !timed_out) begin
      fail($sformatf("after its timeout marker the context is in state %0d with flag %0b", state, timed_out));
    end
    expect_create_refused(new_handover(16'h4502, 8'd1, 8'd2, 1'b0, "refused"), ho_index[first], "not idle");

    // guard interval length
    guard_low = cycle;
    forever begin
      read_status(ho_index[first], state, timed_out, bits, queued);
      if (state == STATE_GUARD) begin
        break;
      end
      guard_low = cycle;
      if (cycle > ho_marker_cycle[first] + 2000) begin
        fail("timed-out context does not enter GUARD");
      end
    end
    guard_high = cycle;
    if (!timed_out) begin
      fail("timed-out flag clear in GUARD");
    end

    // same FAR during the guard
    second = new_handover(16'h4501, 8'd2, 8'd3, 1'b1, "same FAR during guard");
    index = (ho_index[first] + 1) % num_contexts;
    next_index = (index + 1) % num_contexts;
    create_handover(second, index);
    expect_create_refused(new_handover(16'h4503, 8'd1, 8'd2, 1'b0, "refused"), ho_index[first], "guarded");
    void'(send_raw_barrier(2, 16'h4501, 8'd2));
    idle_low = cycle;
    forever begin
      read_status(ho_index[first], state, timed_out, bits, queued);
      if (state == STATE_IDLE) begin
        break;
      end
      if (state != STATE_GUARD) begin
        fail($sformatf("guarded context moved to state %0d", state));
      end
      idle_low = cycle;
      if (cycle > guard_high + 2000) begin
        fail("guard interval does not end");
      end
    end
    idle_high = cycle;
    if (idle_high < guard_low + setting_guard * tick_cycles - 4
        || idle_low > guard_high + (setting_guard + 1) * tick_cycles + 8) begin
      fail($sformatf("guard interval ended between %0d and %0d cycles after GUARD began (seen between %0d and %0d)",
                     idle_low - guard_high, idle_high - guard_low, guard_low, guard_high));
    end
    third = new_handover(16'h4504, 8'd5, 8'd6, 1'b0, "after guard");
    create_handover(third, ho_index[first]);

    // timeouts without barriers
    // The second timer must keep its TIMEOUT, because the setting changes only after it started.
    start_handover(16'h4505, 8'd9, 8'd10, 1'b0, "timeout with no barrier", fourth);
    start_handover(16'h4506, 8'd11, 8'd12, 1'b1, "timeout under a new setting", fifth);
    write_register(ADDRESS_TIMEOUT, 400);
    setting_timeout = 400;
    wait_marker(fourth, 2000);
    wait_marker(fifth, 2000);
    if (ho_marker_cycle[fifth] > ho_expiry_max[fifth] + 16) begin
      fail("a TIMEOUT write changed a running timer");
    end
    expect_status(ho_index[fourth], STATE_GUARD, 1, -1, 0, "timed out with nothing parked");

    // complete the rest
    send_barriers(second, 0);
    send_barriers(third, 0);
    background_far_count = 8;
    background_max_length = 300;
    background_enable = 4'hF;
    run_cycles(500);
    finish_run("timeout and guard");

    // timeouts on one tick
    watchdog_cycles = cycle + 20000;
    timeouts_on_one_tick(10);
    finish_run("timeouts on one tick");

    // markers completed in turn
    markers_in_turn();
    finish_run("markers completed in turn");

    // every context
    watchdog_cycles = cycle + 80000;
    sweep_contexts(0);
    sweep_contexts(1);
    sweep_contexts(2);
    finish_run("every context");
  endtask

  // HOLD BUFFER FULL
  task automatic test_hold_full();
    int h;
    int other;
    int third;
    int id;
    int index;
    longint parked;
    begin_run(60000);
    set_timing(15, 2000, 2);
    set_gaps(0);

    // ten 24-cell packets
    start_handover(16'h4601, 8'd1, 8'd2, 1'b0, "hold full", h);
    for (int p = 1; p < PIPES; p++) begin
      void'(send_barrier(p, h));
    end
    next_park_sure = 1'b1;
    next_gapless = 1'b1;
    for (int n = 0; n < 10; n++) begin
      void'(send_handover_packet(1 + n % 3, h, 1500));
    end
    background_far_count = 4;
    background_max_length = 400;
    background_enable = 4'b0001;
    wait_pipes_empty_except(0, 3000);
    wait_register(ADDRESS_HOLD_FREE, 32'h1FF, 16, 2000, "HOLD_FREE with ten packets parked");
    expect_status(ho_index[h], STATE_WAITING, 0, 'b1110, 10, "ten packets parked");

    // drop without room
    next_drop = DROP_MUST;
    id = send_handover_packet(2, h, 1500);
    next_drop = DROP_NEVER;
    wait_pipes_empty_except(0, 3000);
    wait_register(ADDRESS_DROPPED, 32'hFFFFFFFF, 1, 2000, "DROPPED after a drop");
    expect_register(ADDRESS_HOLD_FREE, 32'h1FF, 16, "HOLD_FREE after a drop");
    expect_register(ADDRESS_PARKED, 32'hFFFFFFFF, 11, "PARKED after a drop");
    expect_status(ho_index[h], STATE_WAITING, 0, 'b1110, 10, "after a drop");

    // fill to the last cell
    for (int n = 0; n < 16; n++) begin
      void'(send_handover_packet(3, h, random_range(1, 64)));
    end
    wait_pipes_empty_except(0, 3000);
    run_cycles(40);
    wait_register(ADDRESS_HOLD_FREE, 32'h1FF, 0, 2000, "HOLD_FREE when full");
    expect_status(ho_index[h], STATE_WAITING, 0, 'b1110, 26, "sixteen more parked");
    expect_register(ADDRESS_HOLD_FREE, 32'h1FF, 0, "HOLD_FREE when full");
    next_drop = DROP_MUST;
    void'(send_handover_packet(1, h, 1));
    void'(send_handover_packet(2, h, 100));
    void'(send_handover_packet(3, h, 64));

    // second context, buffer full
    start_handover(16'h4602, 8'd3, 8'd4, 1'b1, "hold full, second context", other);
    for (int p = 1; p < PIPES; p++) begin
      void'(send_barrier(p, other));
    end
    void'(send_handover_packet(2, other, 500));
    next_drop = DROP_NEVER;
    wait_pipes_empty_except(0, 3000);
    wait_register(ADDRESS_DROPPED, 32'hFFFFFFFF, 5, 2000, "DROPPED when full");
    expect_register(ADDRESS_PARKED, 32'hFFFFFFFF, 31, "PARKED when full");
    expect_status(ho_index[h], STATE_WAITING, 0, 'b1110, 26, "when full");

    // release
    next_park_sure = 1'b0;
    next_gapless = 1'b0;
    background_enable = 4'd0;
    void'(send_barrier(0, h));
    void'(send_barrier(0, other));
    next_drop = DROP_MAY;
    for (int n = 0; n < 6; n++) begin
      void'(send_handover_packet(n % PIPES, h, random_range(1, 300)));
    end
    next_drop = DROP_NEVER;
    wait_marker(h, 2000);
    wait_marker(other, 2000);
    wait_closed(h, 4000);
    expect_register(ADDRESS_HOLD_FREE, 32'h1FF, 256, "HOLD_FREE after the release");

    // overflow from four pipes
    start_handover(16'h4603, 8'd5, 8'd6, 1'b0, "overflow from four pipes", third);
    send_barriers(third, 0);
    run_cycles(30);
    start_handover(16'h4604, 8'd7, 8'd8, 1'b0, "overflow from four pipes, waiting", h);
    for (int p = 0; p < 3; p++) begin
      void'(send_barrier(p, h));
    end
    next_drop = DROP_MAY;
    for (int n = 0; n < 40; n++) begin
      for (int p = 0; p < 3; p++) begin
        void'(send_handover_packet(p, h, random_range(1, 1500)));
      end
      void'(send_handover_packet(3, third, random_range(1, 1500)));
    end
    next_drop = DROP_NEVER;
    wait_pipes_empty(20000, "overflow");
    run_cycles(100);
    read_counter(ADDRESS_DROPPED, parked);
    if (parked <= 5) begin
      fail("the overflow case dropped nothing");
    end
    void'(send_barrier(3, h));
    finish_run("hold full");
  endtask

  task automatic wait_pipes_empty_except(input int pipe, input int limit);
    int waited = 0;
    bit busy;
    forever begin
      busy = 1'b0;
      for (int p = 0; p < PIPES; p++) begin
        if (p != pipe && (pipe_queue[p].size() != 0 || drive_id[p] != 0)) begin
          busy = 1'b1;
        end
      end
      if (!busy) begin
        return;
      end
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("pipes did not drain");
      end
    end
  endtask

  // REGISTERS
  task automatic test_axil();
    int h;
    int other;
    int index;
    int index_other;
    bit [31:0] value;
    bit [31:0] data;
    bit [1:0] response;
    bit [1:0] read_response;
    bit aborted;
    bit read_aborted;
    int unmapped [$];
    int read_only [$];
    bit [3:0] strobes [$];
    begin_run(60000);
    set_gaps(10);
    axil_skew = 3;
    axil_response_delay = 3;

    expect_reset_registers(1'b1);

    // read-back
    for (int n = 0; n < 3; n++) begin
      value = random32();
      write_register(ADDRESS_TICK, value);
      expect_register(ADDRESS_TICK, 32'hFFFF, value, "TICK read-back");
      value = random32();
      write_register(ADDRESS_TIMEOUT, value);
      expect_register(ADDRESS_TIMEOUT, 32'hFFFF, value, "TIMEOUT read-back");
      value = random32();
      write_register(ADDRESS_GUARD, value);
      expect_register(ADDRESS_GUARD, 32'hFFFF, value, "GUARD read-back");
      value = random32();
      write_register(ADDRESS_CMD_FAR, value);
      expect_register(ADDRESS_CMD_FAR, 32'hFFFF, value, "CMD_FAR read-back");
      staged_far = value[15:0];
      value = random32();
      write_register(ADDRESS_CMD_VERSION, value);
      expect_register(ADDRESS_CMD_VERSION, 32'h1FFFF, value, "CMD_VERSION read-back");
      staged_version = {15'd0, value[16:0]};
      value = random32();
      write_register(ADDRESS_CMD_TEID, value);
      expect_register(ADDRESS_CMD_TEID, 32'hFFFFFFFF, value, "CMD_TEID read-back");
      staged_teid = value;
      for (int k = 0; k < 16; k++) begin
        value = random32();
        write_register(ADDRESS_TEMPLATE + 4 * k, value);
        staged_template[32 * k +: 32] = value;
      end
      for (int k = 0; k < 16; k++) begin
        expect_register(ADDRESS_TEMPLATE + 4 * k, 32'hFFFFFFFF, staged_template[32 * k +: 32], "TEMPLATE read-back");
      end
    end
    write_register(ADDRESS_CMD_FAR, 0);
    write_register(ADDRESS_CMD_VERSION, 0);
    staged_far = 16'd0;
    staged_version = 32'd0;
    set_timing(15, 2000, 2);

    // partial strobes change nothing
    strobes = {4'h0, 4'h1, 4'h2, 4'h4, 4'h8, 4'h3, 4'hC, 4'h7, 4'hE, 4'h5};
    for (int i = 0; i < strobes.size(); i++) begin
      expect_write_error(ADDRESS_TICK, random32(), strobes[i], "TICK");
      expect_write_error(ADDRESS_TEMPLATE + 4 * (i % 16), random32(), strobes[i], "TEMPLATE");
    end
    expect_register(ADDRESS_TICK, 32'hFFFF, 15, "TICK after partial strobes");
    for (int k = 0; k < 16; k++) begin
      expect_register(ADDRESS_TEMPLATE + 4 * k, 32'hFFFFFFFF, staged_template[32 * k +: 32], "TEMPLATE after partial strobes");
    end

    // read-only registers refuse writes
    read_only = {ADDRESS_ID, ADDRESS_CONFIG, ADDRESS_HOLD_FREE, ADDRESS_FORWARDED, ADDRESS_PARKED, ADDRESS_DROPPED,
                 ADDRESS_RELEASED, ADDRESS_MARKERS, ADDRESS_TIMEOUTS, ADDRESS_UNKNOWN_VERSION, ADDRESS_STRAY_BARRIERS,
                 ADDRESS_CTX_STATUS, ADDRESS_CTX_STATUS + 4 * (num_contexts - 1), ADDRESS_CTX_FAR,
                 ADDRESS_CTX_FAR + 4 * (num_contexts - 1)};
    for (int i = 0; i < read_only.size(); i++) begin
      expect_write_error(read_only[i], 32'hFFFFFFFF, 4'hF, "a read-only register");
    end
    expect_register(ADDRESS_ID, 32'hFFFFFFFF, ID_VALUE, "ID after a write");
    expect_register(ADDRESS_HOLD_FREE, 32'h1FF, 256, "HOLD_FREE after a write");
    expect_register(ADDRESS_CTX_STATUS, 32'h1FFFF, 0, "CTX_STATUS after a write");
    expect_register(ADDRESS_CTX_FAR, 32'hFFFFFFFF, 0, "CTX_FAR after a write");
    for (int a = 0; a < 8; a++) begin
      expect_register(ADDRESS_FORWARDED + 4 * a, 32'hFFFFFFFF, 0, "counter after a write");
    end

    // addresses outside the map
    unmapped = {'h018, 'h01C, 'h030, 'h034, 'h038, 'h03C, 'h0A0, 'h0C0, 'h0FC, 'h200, 'h400, 'h800, 'hFFC, 'h001,
                'h002, 'h003, 'h009, 'h00E, 'h02F, 'h041, 'h082, 'h103, 'h181};
    if (num_contexts < 32) begin
      unmapped.push_back(ADDRESS_CTX_STATUS + 4 * num_contexts);
      unmapped.push_back(ADDRESS_CTX_STATUS + 'h07C);
      unmapped.push_back(ADDRESS_CTX_FAR + 4 * num_contexts);
      unmapped.push_back(ADDRESS_CTX_FAR + 'h07C);
    end
    for (int i = 0; i < unmapped.size(); i++) begin
      expect_read_error(unmapped[i], "an unmapped address");
      expect_write_error(unmapped[i], random32(), 4'hF, "an unmapped address");
    end
    expect_register(ADDRESS_TICK, 32'hFFFF, 15, "TICK after unmapped writes");
    expect_register(ADDRESS_TIMEOUT, 32'hFFFF, 2000, "TIMEOUT after unmapped writes");

    // write and read together
    for (int n = 0; n < 4; n++) begin
      value = random32();
      @(posedge axil_clk);
      fork
        axil_write_timed(ADDRESS_GUARD, value, 4'hF, 0, 0, n, response, aborted);
        axil_read_timed(ADDRESS_GUARD, 0, n, data, read_response, read_aborted);
      join
      if (response != OKAY || read_response != OKAY || data[15:0] != value[15:0]) begin
        fail($sformatf("write and read together: responses %0d %0d, read %04h after writing %04h", response,
                       read_response, data[15:0], value[15:0]));
      end
    end
    write_register(ADDRESS_GUARD, 2);

    // create and read together
    h = new_handover(16'h4701, 8'd1, 8'd2, 1'b0, "created with a read beside it");
    claim_context(index);
    stage_template(ho_template[h]);
    stage_command(ho_far[h], version_field(h), ho_teid[h]);
    @(posedge axil_clk);
    fork
      axil_write_timed(ADDRESS_CMD_CREATE, index, 4'hF, 0, 0, 0, response, aborted);
      axil_read_timed(ADDRESS_CTX_STATUS + 4 * index, 0, 0, data, read_response, read_aborted);
    join
    if (response != OKAY) begin
      fail("create beside a read refused");
    end
    note_created(h, index, cycle);
    if (read_response != OKAY || data[2:0] != STATE_WAITING) begin
      fail($sformatf("status read beside a create saw state %0d", data[2:0]));
    end
    expect_register(ADDRESS_CTX_FAR + 4 * index, 32'hFFFFFFFF, {ho_new[h], ho_old[h], ho_far[h]}, "CTX_FAR");

    // refusals
    other = new_handover(16'h4702, 8'd1, 8'd2, 1'b0, "refused");
    expect_create_refused(other, index, "busy");
    expect_register(ADDRESS_CTX_FAR + 4 * index, 32'hFFFFFFFF, {ho_new[h], ho_old[h], ho_far[h]}, "CTX_FAR after a refusal");
    claim_context(index_other);
    expect_create_refused(new_handover(16'h4701, 8'd5, 8'd6, 1'b0, "refused"), index_other, "FAR held by another");
    expect_create_refused(new_handover(16'h4703, 8'd9, 8'd9, 1'b0, "refused"), index_other, "equal versions");
    expect_register(ADDRESS_CTX_STATUS + 4 * index_other, 32'h1FFFF, 0, "CTX_STATUS after refusals");
    expect_register(ADDRESS_CTX_FAR + 4 * index_other, 32'hFFFFFFFF, 0, "CTX_FAR after refusals");
    if (num_contexts < 32) begin
      expect_create_refused(new_handover(16'h4704, 8'd1, 8'd2, 1'b0, "refused"), num_contexts, "index out of range");
      expect_create_refused(new_handover(16'h4705, 8'd1, 8'd2, 1'b0, "refused"), 31, "index out of range");
    end

    // staging while live
    stage_template(random_template(1'b1));
    expect_register(ADDRESS_HOLD_FREE, 32'h1FF, 256, "HOLD_FREE");

    // DUE behind a stalled packet
    void'(send_barrier(1, h));
    void'(send_barrier(2, h));
    wait_pipes_empty(200, "barrier bits");
    run_cycles(10);
    expect_status(index, STATE_WAITING, 0, 'b0110, 0, "two barriers in");
    set_ready_mode(2);
    void'(send_barrier(0, h));
    void'(send_packet(0, 16'h0400, 8'd0, 1500));
    while (!out_valid) begin
      @(posedge clk);
    end
    void'(send_barrier(3, h));
    run_cycles(40);
    expect_status(index, STATE_DUE, 0, 'b1111, 0, "marker waiting behind a stalled packet");
    expect_create_refused(new_handover(16'h4706, 8'd1, 8'd2, 1'b0, "refused"), index, "due");
    set_ready_mode(0);
    wait_marker(h, 2000);

    // RELEASING behind a stalled egress
    start_handover(16'h4707, 8'd3, 8'd4, 1'b1, "releasing held", other);
    for (int p = 0; p < 3; p++) begin
      void'(send_barrier(p, other));
    end
    next_park_sure = 1'b1;
    for (int n = 0; n < 3; n++) begin
      void'(send_handover_packet(0, other, 1500));
    end
    wait_pipes_empty(2000, "releasing held");
    run_cycles(30);
    next_park_sure = 1'b0;
    expect_status(ho_index[other], STATE_WAITING, 0, 'b0111, 3, "three parked");
    write_register(ADDRESS_GUARD, 200);
    setting_guard = 200;
    void'(send_barrier(3, other));
    wait_marker(other, 2000);
    set_ready_mode(2);
    run_cycles(10);
    read_register(ADDRESS_CTX_STATUS + 4 * ho_index[other], data);
    if (data[2:0] != STATE_RELEASING || data[16:8] < 1 || data[16:8] > 3) begin
      fail($sformatf("stalled release shows state %0d queued %0d", data[2:0], data[16:8]));
    end
    expect_create_refused(new_handover(16'h4708, 8'd1, 8'd2, 1'b0, "refused"), ho_index[other], "releasing");
    claim_context(index_other);
    expect_create_refused(new_handover(16'h4707, 8'd4, 8'd5, 1'b0, "refused"), index_other, "FAR held while releasing");
    set_ready_mode(1, 50);
    wait_closed(other, 4000);

    // GUARD frees the FAR
    expect_status(ho_index[other], STATE_GUARD, 0, -1, 0, "guard");
    expect_create_refused(new_handover(16'h4709, 8'd1, 8'd2, 1'b0, "refused"), ho_index[other], "guarded");
    h = new_handover(16'h4707, 8'd4, 8'd5, 1'b0, "same FAR after release");
    create_handover(h, index_other);
    expect_register(ADDRESS_CTX_FAR + 4 * index_other, 32'hFFFFFFFF, {ho_new[h], ho_old[h], ho_far[h]}, "CTX_FAR");

    // unknown version
    for (int n = 0; n < 3; n++) begin
      void'(send_packet(n, 16'h4707, 8'd77, random_range(1, 200)));
    end
    void'(send_packet(3, 16'h4707, 8'd4, 100));
    run_cycles(100);
    send_barriers(h, 0);
    write_register(ADDRESS_GUARD, 2);
    setting_guard = 2;
    set_ready_mode(0);
    background_far_count = 4;
    background_max_length = 200;
    background_enable = 4'hF;
    run_cycles(300);
    finish_run("registers");
  endtask

  // RELEASE
  task automatic test_release();
    int h;
    int other;
    int released [$];
    int later [$];
    int indices [$];
    int counts [$];
    longint latest_release;
    begin_run(60000);
    set_timing(15, 2000, 2);
    set_gaps(0);

    // release rate
    start_handover(16'h4801, 8'd1, 8'd2, 1'b0, "release rate", h);
    for (int p = 0; p < 3; p++) begin
      void'(send_barrier(p, h));
    end
    next_park_sure = 1'b1;
    next_gapless = 1'b1;
    for (int n = 0; n < 9; n++) begin
      void'(send_handover_packet(n % 3, h, n < 6 ? 1500 : random_range(65, 700)));
    end
    wait_pipes_empty(3000, "release rate");
    // A pipe decides its next packet only once its last park has moved through the hold port, so the
    // last barrier waits until every park is counted, however long the backlog.
    wait_state(ho_index[h], STATE_WAITING, 2000, "release rate", 9);
    next_park_sure = 1'b0;
    next_gapless = 1'b0;
    void'(send_barrier(3, h));
    wait_marker(h, 2000);
    wait_closed(h, 4000);

    // arrivals while releasing
    start_handover(16'h4802, 8'd3, 8'd4, 1'b1, "arrivals while releasing", h);
    for (int p = 0; p < 3; p++) begin
      void'(send_barrier(p, h));
    end
    next_park_sure = 1'b1;
    for (int n = 0; n < 3; n++) begin
      released.push_back(send_handover_packet(0, h, 1500));
    end
    wait_pipes_empty(3000, "arrivals while releasing");
    wait_state(ho_index[h], STATE_WAITING, 2000, "arrivals while releasing", 3);
    next_park_sure = 1'b0;
    void'(send_barrier(3, h));
    wait_marker(h, 2000);
    for (int p = 1; p < PIPES; p++) begin
      for (int n = 0; n < 3; n++) begin
        later.push_back(send_handover_packet(p, h, random_range(1, 300)));
      end
    end
    wait_closed(h, 4000);
    wait_egress_idle(16, 4000, "arrivals while releasing");
    latest_release = 0;
    foreach (released[i]) begin
      if (packet_out_last[released[i]] > latest_release) begin
        latest_release = packet_out_last[released[i]];
      end
    end
    foreach (later[i]) begin
      if (packet_out_first[later[i]] <= latest_release) begin
        fail($sformatf("packet %0d arriving while its context released left before the last released packet", later[i]));
      end
    end
    expect_register(ADDRESS_PARKED, 32'hFFFFFFFF, 12, "PARKED with arrivals while releasing");

    // arrivals around the marker
    // Depending on the offset the packet is parked in DUE behind the release or held in RELEASING.
    for (int offset = -8; offset <= 34; offset += 3) begin
      start_handover(16'h4810 + offset + 8, 8'd5, 8'd6, offset[0], "park around the marker", h);
      send_barriers_except(h, 3);
      next_park_sure = 1'b1;
      void'(send_handover_packet(0, h, 1500));
      void'(send_handover_packet(1, h, 700));
      wait_pipes_empty(3000, "park around the marker");
      run_cycles(30);
      next_park_sure = 1'b0;
      void'(send_barrier(3, h, cycle + 4));
      void'(send_handover_packet(2, h, 256, cycle + 4 + offset));
      void'(send_handover_packet(2, h, 64, cycle + 4 + offset));
      void'(send_handover_packet(1, h, 1, cycle + 4 + offset));
      wait_marker(h, 2000);
      wait_closed(h, 4000);
      wait_egress_idle(8, 4000, "park around the marker");
      expect_register(ADDRESS_HOLD_FREE, 32'h1FF, 256, $sformatf("HOLD_FREE after a packet %0d cycles after the last barrier", offset));
    end

    // two contexts releasing
    start_handover(16'h4840, 8'd7, 8'd8, 1'b0, "released together, first", h);
    start_handover(16'h4841, 8'd9, 8'd10, 1'b1, "released together, second", other);
    send_barriers_except(h, 3);
    send_barriers_except(other, 3);
    // Sixteen packets of at most 16 cells fit the empty hold buffer, so none is dropped.
    for (int n = 0; n < 8; n++) begin
      void'(send_handover_packet(n % 3, h, random_range(1, 1024)));
      void'(send_handover_packet((n + 1) % 3, other, random_range(1, 1024)));
    end
    wait_pipes_empty(4000, "released together");
    run_cycles(30);
    void'(send_barrier(3, h, cycle + 3));
    void'(send_barrier(3, other, cycle + 3));
    wait_marker(h, 2000);
    wait_marker(other, 2000);
    background_far_count = 8;
    background_max_length = 1500;
    background_enable = 4'hF;
    run_cycles(400);
    finish_run("release");

    // round-robin over releasing contexts
    // A core reset starts the first group's search at context 0, because the releases above leave it unknown.
    // The second group's search starts after context 8, the last release that the bench saw.
    watchdog_cycles = cycle + 40000;
    core_reset_pulse(0.5, CORE_RESET_CYCLES);
    wait_core_reopened(100);
    after_core_reset("before the release round-robin");
    set_timing(15, 2000, 2);
    indices = {1, 4, 10, 11, 14};
    counts = {3, 4, 5, 7, 7};
    release_round_robin(indices, counts, 6, 8, 4, "five contexts releasing");
    indices = {0, 2, 7, 9, 12, 13, num_contexts - 1};
    counts = {5, 3, 6, 4, 3, 6, 5};
    release_round_robin(indices, counts, 5, 3, 12, "seven contexts releasing");
    finish_run("release round-robin");

    // park behind a stalled release
    park_behind_stalled_release();
    finish_run("park behind a stalled release");

    // park pending at every marker
    watchdog_cycles = cycle + 120000;
    for (int c = 0; c < num_contexts; c++) begin
      park_pending_at_marker(c, 0, 2, 3);
      if (c % 2 == 0) begin
        park_pending_at_marker(c, 1, 0, 2);
      end else begin
        park_pending_at_marker(c, 2, 3, 1);
      end
    end
    finish_run("park waiting at the marker");
  endtask

  task automatic send_barriers_except(input int h, input int pipe);
    for (int p = 0; p < PIPES; p++) begin
      if (p != pipe) begin
        void'(send_barrier(p, h));
      end
    end
  endtask

  // LATE BARRIER
  task automatic test_late_barrier();
    int first;
    int second;
    int third;
    int state;
    bit timed_out;
    bit [3:0] bits;
    int queued;
    begin_run(40000);
    set_gaps(10);
    barrier_margin = 8;
    set_timing(7, 12, 30);

    // timed-out handover
    start_handover(16'h4901, 8'd1, 8'd2, 1'b0, "timed out", first);
    send_barriers_except(first, 3);
    next_park_sure = 1'b1;
    void'(send_handover_packet(0, first, 300));
    next_park_sure = 1'b0;
    wait_marker(first, 2000);
    wait_state(ho_index[first], STATE_GUARD, 2000, "timed out");

    // late barrier after a create
    write_register(ADDRESS_TIMEOUT, 400);
    setting_timeout = 400;
    start_handover(16'h4901, 8'd2, 8'd3, 1'b1, "after a timed-out one", second);
    void'(send_raw_barrier(3, 16'h4901, 8'd2));
    run_cycles(30);
    expect_status(ho_index[second], STATE_WAITING, 0, 'b0000, 0, "after the late barrier");
    send_barriers_except(second, 3);
    void'(send_raw_barrier(3, 16'h4901, 8'd2));
    void'(send_raw_barrier(1, 16'h4901, 8'd9));
    void'(send_raw_barrier(2, 16'h49FF, 8'd3));
    run_cycles(60);
    expect_status(ho_index[second], STATE_WAITING, 0, 'b0111, 0, "after three barriers and late ones");
    if (ho_marker_seen[second]) begin
      fail("a late barrier completed the new handover");
    end

    // barrier in RELEASING
    write_register(ADDRESS_TIMEOUT, 12);
    setting_timeout = 12;
    start_handover(16'h4902, 8'd4, 8'd5, 1'b0, "late barrier while releasing", third);
    send_barriers_except(third, 3);
    next_park_sure = 1'b1;
    void'(send_handover_packet(0, third, 1500));
    void'(send_handover_packet(1, third, 1500));
    next_park_sure = 1'b0;
    wait_marker(third, 2000);
    set_ready_mode(2);
    run_cycles(4);
    read_status(ho_index[third], state, timed_out, bits, queued);
    if (state != STATE_RELEASING || !timed_out) begin
      fail($sformatf("timed-out context with a stalled release shows state %0d flag %0b", state, timed_out));
    end
    void'(send_barrier(3, third));
    run_cycles(20);
    set_ready_mode(0);

    // completion
    void'(send_barrier(3, second));
    wait_marker(second, 2000);
    expect_status(ho_index[second], STATE_GUARD, 0, -1, 0, "completed after late barriers");
    finish_run("late barrier");

    // stray barriers at full rate
    // The count passes 65,536, so the settling check reads STRAY_BARRIERS across the carry into its upper half.
    watchdog_cycles = cycle + 120000;
    set_gaps(0);
    for (int n = 0; n < 16400; n++) begin
      for (int p = 0; p < PIPES; p++) begin
        void'(send_raw_barrier(p, 16'h05FF, 8'(n)));
      end
    end
    wait_pipes_empty(100000, "stray barriers at full rate");
    finish_run("stray barriers at full rate");
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    int h;
    longint start;
    longint beats_start;
    longint handshakes_start [PIPES];
    longint rate;
    begin_run(60000);
    set_timing(15, 2000, 2);
    set_gaps(0);
    background_min_length = 1500;
    background_max_length = 1500;
    background_far_count = 16;
    background_enable = 4'hF;

    // full rate, egress ready
    run_cycles(500);
    start = cycle;
    beats_start = egress_beats;
    for (int p = 0; p < PIPES; p++) begin
      handshakes_start[p] = pipe_handshakes[p];
    end
    run_cycles(4000);
    rate = (1000 * (egress_beats - beats_start)) / (cycle - start);
    $display("BACKPRESSURE egress %0d beats per kcycle", rate);
    if (rate < 950) begin
      fail($sformatf("egress carries %0d beats per kcycle with 1500-byte packets at full rate", rate));
    end
    for (int p = 0; p < PIPES; p++) begin
      rate = (1000 * (pipe_handshakes[p] - handshakes_start[p])) / (cycle - start);
      $display("BACKPRESSURE pipe %0d accepts %0d beats per kcycle", p, rate);
      if (rate < 900) begin
        fail($sformatf("pipe %0d backpressured to %0d beats per kcycle", p, rate));
      end
    end

    // random egress ready
    set_ready_mode(1, 60);
    start_handover(16'h4A01, 8'd1, 8'd2, 1'b0, "under backpressure", h);
    background_handovers.push_back(h);
    background_handover_percent = 25;
    run_cycles(800);
    for (int p = 0; p < PIPES; p++) begin
      void'(send_barrier(p, h));
      run_cycles(100);
    end
    run_cycles(1500);
    set_ready_mode(1, 20);
    run_cycles(1500);
    set_ready_mode(1, 90);
    finish_run("backpressure");

    // descriptor queues filled
    watchdog_cycles = cycle + 40000;
    fill_descriptor_queues(6);
    finish_run("descriptor queues");

    // pipe full behind held packet
    watchdog_cycles = cycle + 20000;
    fill_behind_held_packet();
    finish_run("pipe filled behind a held packet");

    // egress held off
    watchdog_cycles = cycle + 80000;
    egress_held_off(6);
    finish_run("egress held off");
  endtask

  // CORE RESET
  // A write caught by a core reset is served as usual when taken after the ports open. Otherwise it is
  // answered OKAY if it was answered before the port closed, or SLVERR.
  task automatic judge_write_over_reset(input bit [1:0] response, input bit [31:0] value, input string reason);
    longint accepted;
    longint expected;
    // A write counts from its first half, because a half held over the reset makes the whole write SLVERR.
    accepted = axil_aw_cycle < axil_w_cycle ? axil_aw_cycle : axil_w_cycle;
    if (accepted > core_rise_cycle) begin
      if (response != OKAY) begin
        fail($sformatf("write accepted after the core reset answered %0d (%s)", response, reason));
      end
      expected = value[15:0];
    end else begin
      if (response == OKAY && axil_b_cycle >= core_fall_cycle + 6) begin
        fail($sformatf("write open when the core reset came answered OKAY (%s)", reason));
      end
      if (response != OKAY && axil_b_cycle <= core_fall_cycle + 2) begin
        fail($sformatf("write answered %0d before the core reset could act (%s)", response, reason));
      end
      expected = 1023;
    end
    expect_register(ADDRESS_TICK, 32'hFFFF, expected, {"TICK after a write over a core reset, ", reason});
    setting_tick = expected;
  endtask

  // The neighbours' first packets pass, the counters count only them, and nothing else is left.
  task automatic after_core_reset(input string reason);
    for (int p = 0; p < PIPES; p++) begin
      if (restart_packets[p] != 0) begin
        wait_packet_seen(restart_packets[p], 500);
        restart_packets[p] = 0;
      end
    end
    check_counters({"after a core reset, ", reason});
    expect_register(ADDRESS_HOLD_FREE, 32'h1FF, 256, {"HOLD_FREE after a core reset, ", reason});
    expect_register(ADDRESS_TIMEOUT, 32'hFFFF, setting_timeout, {"TIMEOUT after a core reset, ", reason});
    expect_register(ADDRESS_CMD_FAR, 32'hFFFF, 0, {"CMD_FAR after a core reset, ", reason});
    for (int c = 0; c < 4; c++) begin
      expect_register(ADDRESS_CTX_STATUS + 4 * c, 32'h1FFFF, 0, {"CTX_STATUS after a core reset, ", reason});
    end
    next_index = 0;
    background_enable = background_saved;
  endtask

  // Each handover takes a FAR of its own, because packets of the last one may still be queued with its new
  // version, which would be parked by a new context of the same FAR and versions.
  task automatic traffic_with_handover(input string reason, input int length);
    int h;
    start_handover(16'(16'h4B00 + handover_total % 256), 8'd1, 8'd2, random_percent(50), reason, h);
    background_handovers.delete();
    background_handovers.push_back(h);
    background_handover_percent = 30;
    background_enable = 4'hF;
    run_cycles(length / 2);
    for (int p = 0; p < PIPES; p++) begin
      void'(send_barrier(p, h, cycle + random_range(0, 40)));
    end
    run_cycles(length / 2);
  endtask

  task automatic test_reset_core();
    bit [1:0] response;
    bit [1:0] read_response;
    bit aborted;
    bit read_aborted;
    bit [31:0] value;
    bit [31:0] data;
    int h;
    int index;
    real phase;
    reset_from_start(RESET_CORE, 100000);
    set_gaps(20);
    set_ready_mode(1, 85);
    background_min_length = 1;
    background_max_length = 700;
    background_far_count = 8;
    background_enable = 4'hF;

    // write caught in each cycle
    for (int offset = 0; offset < 10; offset++) begin
      phase = offset[0] ? 0.75 : 0.25;
      traffic_with_handover("before a core reset", 120);
      value = random32();
      fork
        begin
          axil_write_timed(ADDRESS_TICK, value, 4'hF, offset % 3, (offset / 3) % 2, offset % 2, response, aborted);
        end
        begin
          run_cycles(offset);
          core_reset_pulse(phase, 16);
          @(posedge axil_clk);
          axil_read_timed(ADDRESS_ID, 0, 0, data, read_response, read_aborted);
          if (read_response != OKAY || data != ID_VALUE) begin
            fail($sformatf("first read after a core reset answered %0d with %08h", read_response, data));
          end
        end
      join
      wait_core_reopened(100);
      judge_write_over_reset(response, value, $sformatf("offset %0d", offset));
      after_core_reset($sformatf("offset %0d", offset));
      write_register(ADDRESS_TICK, 1023);
      setting_tick = 1023;
    end

    // read caught in each cycle
    // A read answered before the port closed is served, and one still open then is answered SLVERR with 0.
    for (int offset = 0; offset < 6; offset++) begin
      traffic_with_handover("before a core reset", 120);
      fork
        axil_read_timed(ADDRESS_ID, offset % 2, 0, data, read_response, read_aborted);
        begin
          run_cycles(offset);
          core_reset_pulse(offset[0] ? 0.75 : 0.25, 16);
        end
      join
      wait_core_reopened(100);
      if (read_aborted || !((read_response == OKAY && data == ID_VALUE) || (read_response == SLVERR && data == 0))) begin
        fail($sformatf("read of ID over a core reset answered %0d with %08h (offset %0d)", read_response, data, offset));
      end
      if (read_response == OKAY && axil_r_cycle >= core_fall_cycle + 6) begin
        fail($sformatf("read open when the core reset came answered OKAY (offset %0d)", offset));
      end
      after_core_reset($sformatf("read at offset %0d", offset));
    end

    // create caught while building
    for (int offset = 4; offset < 40; offset += 12) begin
      traffic_with_handover("before a reset during a create", 120);
      h = new_handover(16'(16'h4C00 + offset), 8'd1, 8'd2, 1'b1, "create over a core reset");
      claim_context(index);
      stage_template(ho_template[h]);
      stage_command(ho_far[h], version_field(h), ho_teid[h]);
      fork
        begin
          axil_write_timed(ADDRESS_CMD_CREATE, index, 4'hF, 0, 0, 0, response, aborted);
        end
        begin
          wait (axil_write_data > 0 && axil_write_addresses > 0);
          run_cycles(offset);
          core_reset_pulse(0.5, 16);
        end
      join
      wait_core_reopened(100);
      if (response == OKAY && axil_b_cycle >= core_fall_cycle + 6) begin
        fail("a create open when the core reset came answered OKAY");
      end
      after_core_reset("create over a core reset");
    end

    // short pulses
    // Even a pulse over a single clk edge closes the ports, so every length from one cycle up must reset the core.
    for (int length = 1; length <= 5; length++) begin
      traffic_with_handover("before a short core reset", 150);
      core_reset_pulse(0.3, length);
      wait_core_reopened(100);
      after_core_reset($sformatf("pulse of %0d cycles", length));
    end

    // first-cycle access
    // The access comes in both axil_clk phases after a full and a short pulse. After the short pulse the
    // write waits at the closed port and is taken in the first cycle it opens.
    for (int n = 0; n < 4; n++) begin
      traffic_with_handover("before the last core resets", 200);
      @(posedge axil_clk);
      run_cycles(n % 2);
      fork
        core_reset_pulse(0.25, n < 2 ? 16 : 5);
        begin
          wait (!rst_n);
          wait (rst_n);
          @(posedge axil_clk);
          axil_write_timed(ADDRESS_TIMEOUT, 777 + n, 4'hF, 0, 0, 0, response, aborted);
          if (response != OKAY) begin
            fail($sformatf("write in the first cycle after a core reset answered %0d (%s pulse, phase %0d)", response,
                           n < 2 ? "full" : "short", n % 2));
          end
        end
      join
      wait_core_reopened(100);
      expect_register(ADDRESS_TIMEOUT, 32'hFFFF, 777 + n, "TIMEOUT written in the first cycle after a core reset");
      setting_timeout = 777 + n;
      after_core_reset("first access after");
    end
    background_enable = 4'd0;
    first_access_after(RESET_CORE);
    reset_across_transfers(RESET_CORE);
    split_write_over_core_reset();
    traffic_with_handover("after the core resets", 600);
    finish_run("core reset");
  endtask

  // AXI4-LITE RESET
  task automatic test_reset_axil();
    bit [1:0] response;
    bit aborted;
    bit [31:0] value;
    bit [31:0] data;
    bit [31:0] old_tick;
    int h;
    int index;
    int state;
    bit timed_out;
    bit [3:0] bits;
    int queued;
    real phase;
    reset_from_start(RESET_AXIL, 100000);
    set_gaps(20);
    set_ready_mode(1, 85);
    set_timing(15, 2000, 2);
    background_min_length = 1;
    background_max_length = 700;
    background_far_count = 8;
    background_enable = 4'hF;
    traffic_with_handover("before the AXI4-Lite resets", 300);

    // write and read caught
    for (int offset = 0; offset < 12; offset++) begin
      phase = offset[0] ? 0.7 : 0.3;
      old_tick = setting_tick;
      value = random_range(10, 60);
      fork
        begin
          if (offset < 6) begin
            axil_write_timed(ADDRESS_TICK, value, 4'hF, offset % 2, 0, offset % 3, response, aborted);
          end else begin
            axil_read_timed(ADDRESS_ID, offset % 2, offset % 3, data, response, aborted);
          end
        end
        begin
          run_cycles(offset / 2);
          axil_reset_pulse(phase, 8);
          @(posedge axil_clk);
          axil_read_timed(ADDRESS_CONFIG, 0, 0, data, response, aborted);
          if (aborted || response != OKAY || data[11:8] != 4) begin
            fail($sformatf("first read after an AXI4-Lite reset answered %0d with %08h", response, data));
          end
        end
      join
      axil_reset_active = 1'b0;
      read_register(ADDRESS_TICK, data);
      if (data[15:0] != old_tick[15:0] && data[15:0] != value[15:0]) begin
        fail($sformatf("TICK reads %0d after a write cut by an AXI4-Lite reset", data[15:0]));
      end
      setting_tick = data[15:0];
      run_cycles(random_range(20, 80));
    end
    write_register(ADDRESS_TICK, 15);
    setting_tick = 15;

    // create caught by the reset
    // A create handed to the core completes there, otherwise the context stays IDLE.
    for (int offset = 0; offset < 60; offset += 7) begin
      h = new_handover(16'(16'h4D00 + offset), 8'd1, 8'd2, offset[0], "create over an AXI4-Lite reset");
      claim_context(index);
      stage_template(ho_template[h]);
      stage_command(ho_far[h], version_field(h), ho_teid[h]);
      fork
        begin
          axil_write_timed(ADDRESS_CMD_CREATE, index, 4'hF, offset % 3, 0, 0, response, aborted);
        end
        begin
          run_cycles(offset);
          axil_reset_pulse(0.5, 8);
        end
      join
      axil_reset_active = 1'b0;
      if (!aborted) begin
        if (response != OKAY) begin
          fail("create answered before an AXI4-Lite reset was refused");
        end
        note_created(h, index, cycle);
      end else begin
        read_status(index, state, timed_out, bits, queued);
        if (state == STATE_BUILDING) begin
          expect_create_refused(new_handover(16'h4DFF, 8'd1, 8'd2, 1'b0, "refused"), index, "building");
          wait_state(index, STATE_WAITING, 500, "create handed to the core");
          state = STATE_WAITING;
        end
        if (state == STATE_WAITING) begin
          note_created(h, index, cycle);
        end else if (state != STATE_IDLE) begin
          fail($sformatf("create cut by an AXI4-Lite reset left its context in state %0d", state));
        end
      end
      if (ho_created[h]) begin
        expect_register(ADDRESS_CTX_FAR + 4 * index, 32'hFFFFFFFF, {ho_new[h], ho_old[h], ho_far[h]}, "CTX_FAR");
        background_handovers.push_back(h);
        send_barriers(h, cycle + random_range(0, 50));
      end
      run_cycles(random_range(50, 120));
    end
    core_through_axil_reset();
    background_enable = 4'd0;
    first_access_after(RESET_AXIL);
    reset_across_transfers(RESET_AXIL);
    run_cycles(300);
    finish_run("AXI4-Lite reset");
  endtask

  // BOTH RESETS
  task automatic test_reset_both();
    bit [1:0] response;
    bit aborted;
    bit [31:0] data;
    reset_from_start(RESET_BOTH, 100000);
    set_gaps(10);
    set_ready_mode(1, 80);
    set_timing(15, 2000, 2);
    background_far_count = 8;
    background_max_length = 1000;
    traffic_with_handover("after the first reset of both", 600);

    // both resets in mid-traffic
    for (int n = 0; n < 3; n++) begin
      fork
        axil_write_timed(ADDRESS_GUARD, 55, 4'hF, 0, 0, 2, response, aborted);
        begin
          run_cycles(n);
          both_reset_pulse(n == 1 ? 0.75 : 0.25, 16);
        end
      join
      fork
        begin
          @(posedge axil_clk);
          axil_read_timed(ADDRESS_GUARD, 0, 0, data, response, aborted);
          if (aborted || response != OKAY || data[15:0] != 100) begin
            fail($sformatf("first read after both resets answered %0d with GUARD %0d", response, data[15:0]));
          end
        end
        wait_core_reopened(100);
      join
      axil_reset_active = 1'b0;
      after_core_reset("both resets");
      set_timing(15, 2000, 2);
      traffic_with_handover("after both resets", 500);
    end
    resets_apart();
    background_enable = 4'd0;
    first_access_after(RESET_BOTH);
    reset_across_transfers(RESET_BOTH);
    finish_run("both resets");
  endtask
