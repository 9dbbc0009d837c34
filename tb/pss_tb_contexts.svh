  // EVERY CONTEXT
  // Round 0 gives every context random fields and closes it by timeout. Round 1 gives each context the
  // complement of its round 0 fields and closes it by barriers behind a stalled egress. Across the two rounds
  // every bit of every CTX_FAR is read as 1 and as 0. Round 2 closes every context by timeout again, with a
  // tick of one cycle, so that a timer started a few cycles early or late is seen.
  bit [15:0] sweep_far [32];
  bit [7:0] sweep_old [32];
  bit [7:0] sweep_new [32];

  // Plain packets use FARs 0100 to 05FF, so neither a FAR nor its complement may fall there.
  function automatic bit [15:0] fresh_far();
    bit [15:0] far;
    bit [15:0] complement;
    forever begin
      far = 16'(random32());
      complement = ~far;
      if (!(far >= 16'h0100 && far < 16'h0600) && !(complement >= 16'h0100 && complement < 16'h0600)
          && !far_handovers.exists(int'(far)) && !far_handovers.exists(int'(complement))) begin
        return far;
      end
    end
  endfunction

  task automatic sweep_contexts(input int round);
    int group [32];
    int missing [32];
    int first_wave [32][$];
    int order [$];
    int h;
    int pipe;
    int queued;
    int tick_cycles;
    int timeout;
    bit [15:0] far;
    bit [7:0] old_version;
    bit [7:0] new_version;
    string label;
    bit by_timeout;

    // The timeouts expire only after the last create
    by_timeout = round != 1;
    tick_cycles = round == 0 ? 16 : round == 1 ? 64 : 1;
    timeout = by_timeout ? (num_contexts * 200 + 800) / tick_cycles : 4000;
    set_timing(tick_cycles - 1, timeout, 1);
    set_gaps(0);
    set_ready_mode(0);
    label = by_timeout ? "every context, timeout" : "every context, barriers";

    // create every context, three barriers, a new-version packet on the fourth pipe and two more packets
    // The fourth pipe carries nothing else of the FAR, because its old-version packets would pass the parked one.
    next_park_sure = 1'b1;
    for (int c = 0; c < num_contexts; c++) begin
      if (round != 1) begin
        far = fresh_far();
        old_version = 8'(random32());
        new_version = 8'(random32());
        if (new_version == old_version) begin
          new_version = ~old_version;
        end
        sweep_far[c] = far;
        sweep_old[c] = old_version;
        sweep_new[c] = new_version;
      end else begin
        far = ~sweep_far[c];
        old_version = ~sweep_old[c];
        new_version = ~sweep_new[c];
      end
      h = new_handover(far, old_version, new_version, random_percent(50), label);
      if (index_handover[c] != 0) begin
        wait_state(c, STATE_IDLE, 20000, label);
      end
      create_handover(h, c);
      group[c] = h;
      missing[c] = (c + round) % PIPES;
      for (int p = 0; p < PIPES; p++) begin
        if (p != missing[c]) begin
          void'(send_barrier(p, h));
        end
      end
      first_wave[c].push_back(send_packet(missing[c], far, new_version, random_range(1, 128)));
      for (int n = 0; n < 2; n++) begin
        pipe = (missing[c] + random_range(1, PIPES - 1)) % PIPES;
        first_wave[c].push_back(send_handover_packet(pipe, h, random_range(1, 128)));
      end
    end
    wait_pipes_empty(4000, label);
    run_cycles(20);
    next_park_sure = 1'b0;
    if (by_timeout && cycle + 60 * num_contexts >= ho_expiry_min[group[0]]) begin
      fail("bench: the creates of every context overran the first timeout");
    end

    // status and fields of every context
    for (int c = 0; c < num_contexts; c++) begin
      h = group[c];
      queued = 0;
      foreach (first_wave[c][i]) begin
        if (packet_park[first_wave[c][i]] == PARK_SURE) begin
          queued++;
        end
      end
      expect_status(c, STATE_WAITING, 0, int'(4'hF & ~(4'd1 << missing[c])), queued, label);
      expect_register(ADDRESS_CTX_FAR + 4 * c, 32'hFFFFFFFF, {ho_new[h], ho_old[h], ho_far[h]}, {"CTX_FAR, ", label});
    end

    if (by_timeout) begin
      // More packets while waiting, the last ones shortly before each timeout, after earlier contexts
      // have emptied their queues
      for (int c = 0; c < num_contexts; c++) begin
        void'(send_handover_packet((missing[c] + random_range(1, PIPES - 1)) % PIPES, group[c], random_range(1, 128),
                                   cycle + random_range(0, 200)));
      end
      for (int c = 0; c < num_contexts; c++) begin
        h = group[c];
        void'(send_handover_packet((missing[c] + random_range(1, PIPES - 1)) % PIPES, h, random_range(1, 128),
                                   ho_expiry_min[h] - random_range(100, 300)));
      end

      // each timeout within its tick
      for (int c = 0; c < num_contexts; c++) begin
        h = group[c];
        wait_marker(h, 20000);
        if (ho_marker_cycle[h] > ho_expiry_max[h] + 12) begin
          fail($sformatf("timeout marker of context %0d at cycle %0d, create answered at %0d, %0d ticks of %0d cycles",
                         c, ho_marker_cycle[h], ho_response_cycle[h], timeout, tick_cycles));
        end
      end
    end else begin
      // last barriers in random order while the egress is stalled, so the markers queue up
      for (int c = 0; c < num_contexts; c++) begin
        order.push_back(c);
      end
      order.shuffle();
      set_ready_mode(2);
      run_cycles(10);
      foreach (order[i]) begin
        void'(send_barrier(missing[order[i]], group[order[i]]));
      end
      run_cycles(300);
      set_ready_mode(0);
      for (int c = 0; c < num_contexts; c++) begin
        wait_marker(group[c], 20000);
      end
    end

    for (int c = 0; c < num_contexts; c++) begin
      wait_closed(group[c], 20000);
    end
  endtask

  // PARK WAITING WHEN THE MARKER LEAVES
  // A long packet of one context parks slowly from its pipe and keeps the hold buffer busy. Meanwhile the
  // only new-version packet of a second context is decided for parking on another pipe, and that context's
  // marker leaves. Its queue count includes the waiting park, and it must release that packet after the park.
  task automatic park_pending_at_marker(input int index, input int slow, input int pending, input int last);
    int owner;
    int h;
    int slow_id;
    int pending_id;
    int owner_index;
    owner_index = (index + 1) % num_contexts;
    owner = new_handover(fresh_far(), 8'd1, 8'd2, random_percent(50), "slow park");
    h = new_handover(fresh_far(), 8'd3, 8'd4, random_percent(50), "park waiting at the marker");
    if (index_handover[owner_index] != 0) begin
      wait_state(owner_index, STATE_IDLE, 20000, "slow park");
    end
    create_handover(owner, owner_index);
    if (index_handover[index] != 0) begin
      wait_state(index, STATE_IDLE, 20000, "park waiting at the marker");
    end
    create_handover(h, index);
    send_barriers_except(owner, last);
    send_barriers_except(h, last);
    wait_pipes_empty(2000, "park waiting at the marker");
    run_cycles(10);

    next_park_sure = 1'b1;
    pipe_gap_percent[slow] = 90;
    slow_id = send_handover_packet(slow, owner, 4096);
    while (packet_in_first[slow_id] == 0) begin
      @(posedge clk);
    end
    run_cycles(100);
    pending_id = send_handover_packet(pending, h, random_range(1, 200));
    while (packet_in_last[pending_id] == 0) begin
      @(posedge clk);
    end
    run_cycles(10);
    next_park_sure = 1'b0;

    void'(send_barrier(last, h));
    wait_marker(h, 2000);
    run_cycles(20);
    if (packet_in_last[slow_id] != 0) begin
      fail("bench: the slow park ended before the marker left");
    end
    expect_status(ho_index[h], STATE_RELEASING, 0, 'hF, 1, "park waiting when the marker left");
    pipe_gap_percent[slow] = 0;
    void'(send_barrier(last, owner));
    wait_marker(owner, 8000);
    wait_closed(h, 8000);
    wait_closed(owner, 8000);
    wait_packet_seen(pending_id, 2000);
  endtask

  // DESCRIPTOR QUEUES FILLED
  // With the egress stalled each pipe queues packets until its eight descriptors are taken, and the
  // youngest packet is still arriving when the queue fills. Lengths of one to seven words cover every word
  // count in every stage. Odd rounds drain at a random rate, so pops meet arrivals at every fill level.
  task automatic fill_descriptor_queues(input int rounds);
    int length;
    for (int r = 0; r < rounds; r++) begin
      set_ready_mode(2);
      for (int p = 0; p < PIPES; p++) begin
        for (int n = 0; n < 12; n++) begin
          length = 64 * random_range(0, 6) + random_range(1, 64);
          void'(send_packet(p, 16'(16'h0500 + 16 * p + n % 4), 8'(random32()), length));
        end
      end
      run_cycles(400);
      if (r % 2 == 1) begin
        set_ready_mode(1, 30);
      end else begin
        set_ready_mode(0);
      end
      wait_pipes_empty(8000, "descriptor queues");
      set_ready_mode(0);
      wait_egress_idle(16, 8000, "descriptor queues");
    end
  endtask
