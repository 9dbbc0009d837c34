// Handover runs over many contexts at once.

  // EVERY CONTEXT
  // Round 0 closes every context by timeout and round 1 by barriers with complemented fields, so every
  // CTX_FAR bit is read as 1 and as 0. Round 2 times out again on a one-cycle tick, to catch a timer
  // started a few cycles early or late.
  bit [15:0] sweep_far [32];
  bit [7:0] sweep_old [32];
  bit [7:0] sweep_new [32];

  // Plain packets use FARs 0100 to 05FF, so neither a FAR nor its complement may fall there. A FAR handed out
  // is kept, because two handovers can be drawn before either is created.
  bit fresh_given [int];

  function automatic bit [15:0] fresh_far();
    bit [15:0] far;
    bit [15:0] complement;
    forever begin
      far = 16'(random32());
      complement = ~far;
      if (!(far >= 16'h0100 && far < 16'h0600) && !(complement >= 16'h0100 && complement < 16'h0600)
          && !far_handovers.exists(int'(far)) && !far_handovers.exists(int'(complement))
          && !fresh_given.exists(int'(far)) && !fresh_given.exists(int'(complement))) begin
        fresh_given[int'(far)] = 1'b1;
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

    // Timeouts expire after the last create
    by_timeout = round != 1;
    tick_cycles = round == 0 ? 16 : round == 1 ? 64 : 1;
    timeout = by_timeout ? (num_contexts * 200 + 800) / tick_cycles : 4000;
    set_timing(tick_cycles - 1, timeout, 1);
    set_gaps(0);
    set_ready_mode(0);
    label = by_timeout ? "every context, timeout" : "every context, barriers";

    // Contexts with a parked packet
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
      create_on_context(h, c);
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

    // Status and fields of every context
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
      // More packets before the timeouts
      for (int c = 0; c < num_contexts; c++) begin
        void'(send_handover_packet((missing[c] + random_range(1, PIPES - 1)) % PIPES, group[c], random_range(1, 128),
                                   cycle + random_range(0, 200)));
      end
      for (int c = 0; c < num_contexts; c++) begin
        h = group[c];
        void'(send_handover_packet((missing[c] + random_range(1, PIPES - 1)) % PIPES, h, random_range(1, 128),
                                   ho_expiry_min[h] - random_range(100, 300)));
      end

      // Each timeout within its tick
      for (int c = 0; c < num_contexts; c++) begin
        h = group[c];
        wait_marker(h, 20000);
        if (ho_marker_cycle[h] > ho_expiry_max[h] + 12) begin
          fail($sformatf("timeout marker of context %0d at cycle %0d, create answered at %0d, %0d ticks of %0d cycles",
                         c, ho_marker_cycle[h], ho_response_cycle[h], timeout, tick_cycles));
        end
      end
    end else begin
      // Last barriers, egress stalled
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
  // A long packet of one context keeps the hold buffer busy while the only new-version packet of a second
  // context is decided for parking and that context's marker leaves. The second context must count the
  // waiting park and release its packet after it.
  task automatic park_pending_at_marker(input int index, input int slow, input int pending, input int last);
    int owner;
    int h;
    int slow_id;
    int pending_id;
    int owner_index;
    owner_index = (index + 1) % num_contexts;
    owner = new_handover(fresh_far(), 8'd1, 8'd2, random_percent(50), "slow park");
    h = new_handover(fresh_far(), 8'd3, 8'd4, random_percent(50), "park waiting at the marker");
    create_on_context(owner, owner_index);
    create_on_context(h, index);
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
  // With the egress stalled, each pipe queues packets of one to seven words until its eight descriptors are
  // taken. Odd rounds drain at a random rate, so that pops meet arrivals at every fill level.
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

  // RELEASE ROUND-ROBIN
  // Contexts spread over the index range park a few packets each and release together once a stalled egress
  // resumes. A park on pipe 3, paused inside its packet, holds the hold port until the last end marker has left,
  // and every context is then releasing at the first pick. The order must follow the search upward from
  // release_next, which the caller makes known by a core reset or by a release that the bench saw.
  task automatic release_round_robin(input int indices [$], input int counts [$], input int spare, input int holder,
                                     input int resume_delay, input string label);
    int group [$];
    int missing [$];
    int h;
    int owner;
    int slow;
    int extra;
    int first;

    // Park every context's packets
    // The last barriers go on pipes 0 to 2, because pipe 3 carries the paused park.
    set_gaps(0);
    set_ready_mode(0);
    next_park_sure = 1'b1;
    foreach (indices[k]) begin
      h = new_handover(fresh_far(), 8'(k), 8'(k + 100), random_percent(50), label);
      create_on_context(h, indices[k]);
      group.push_back(h);
      missing.push_back(k % 3);
      send_barriers_except(h, k % 3);
      for (int n = 0; n < counts[k]; n++) begin
        void'(send_handover_packet((k % 3 + random_range(1, PIPES - 1)) % PIPES, h, random_range(4, 200)));
      end
    end
    owner = new_handover(fresh_far(), 8'd50, 8'd51, random_percent(50), {label, ", paused park"});
    create_on_context(owner, holder);
    send_barriers_except(owner, 0);
    wait_pipes_empty(4000, label);
    run_cycles(30);

    // Park paused inside its packet
    slow = send_handover_packet(3, owner, 4096);
    while (!(drive_id[3] == slow && drive_beat[3] >= 8)) begin
      @(posedge clk);
    end
    pipe_gap_percent[3] = 100;
    next_park_sure = 1'b0;
    run_cycles(20);
    foreach (indices[k]) begin
      expect_status(indices[k], STATE_WAITING, 0, int'(4'hF & ~(4'd1 << missing[k])), counts[k], label);
    end
    expect_status(holder, STATE_WAITING, 0, 'hE, 1, {label, ", paused park"});

    // Last barriers, egress stalled
    first = release_next;
    order_log.delete();
    order_log_enable = 1'b1;
    set_ready_mode(2);
    foreach (group[k]) begin
      void'(send_barrier(missing[k], group[k]));
    end
    wait_pipes_empty_except(3, 1000);
    run_cycles(40);

    // Create beside the marker reads
    extra = new_handover(fresh_far(), 8'd7, 8'd8, 1'b1, {label, ", built beside the marker reads"});
    if (index_handover[spare] != 0) begin
      wait_state(spare, STATE_IDLE, 20000, label);
    end
    fork
      create_handover(extra, spare);
      begin
        wait (awvalid && awaddr == 12'(ADDRESS_CMD_CREATE));
        run_cycles(resume_delay);
        set_ready_mode(0);
      end
    join

    // Releases once the park ends
    foreach (group[k]) begin
      wait_marker(group[k], 4000);
    end
    if (packet_in_last[slow] != 0) begin
      fail({"bench: the paused park ended before the end markers left (", label, ")"});
    end
    pipe_gap_percent[3] = 0;
    foreach (group[k]) begin
      wait_closed(group[k], 8000);
    end
    wait_egress_idle(16, 4000, label);
    order_log_enable = 1'b0;
    check_release_order(group, counts, first, label);

    // Release of the paused park
    void'(send_barrier(0, owner));
    wait_closed(owner, 4000);
    wait_packet_seen(slow, 2000);

    // Marker of the spare context
    send_barriers(extra, 0);
    wait_marker(extra, 2000);
    wait_closed(extra, 2000);
  endtask

  // Each pick takes the first context at or above the search start, wrapping to 0, that still has a packet.
  function automatic void check_release_order(input int group [$], input int counts [$], input int first,
                                              input string label);
    int remaining [32];
    bit member [int];
    int expected [$];
    int seen [$];
    int last_marker;
    int first_release;
    int entry;
    int h;
    int c;
    int total;
    string expected_text;
    string seen_text;

    if (first < 0) begin
      fail({"bench: the release search start is not known (", label, ")"});
      return;
    end

    // Required order
    total = 0;
    for (int i = 0; i < 32; i++) begin
      remaining[i] = 0;
    end
    foreach (group[k]) begin
      member[group[k]] = 1'b1;
      remaining[ho_index[group[k]]] = counts[k];
      total += counts[k];
    end
    c = first;
    expected_text = "";
    for (int n = 0; n < total; n++) begin
      while (remaining[c] == 0) begin
        c = (c + 1) % num_contexts;
      end
      expected.push_back(c);
      expected_text = {expected_text, $sformatf(" %0d", c)};
      remaining[c]--;
      c = (c + 1) % num_contexts;
    end

    // Seen order
    last_marker = -1;
    first_release = -1;
    seen_text = "";
    foreach (order_log[i]) begin
      entry = order_log[i];
      h = entry < 0 ? -entry : packet_after[entry];
      if (member.exists(h)) begin
        if (entry < 0) begin
          last_marker = i;
        end else begin
          if (first_release < 0) begin
            first_release = i;
          end
          seen.push_back(ho_index[h]);
          seen_text = {seen_text, $sformatf(" %0d", ho_index[h])};
        end
      end
    end
    $display("RELEASE_ORDER %s: from context %0d, contexts%s", label, first, seen_text);

    if (first_release >= 0 && first_release < last_marker) begin
      fail($sformatf("release order (%s): a packet of context %0d left before the last end marker, while a park held the hold port",
                     label, seen[0]));
      return;
    end
    if (seen.size() != expected.size()) begin
      fail($sformatf("release order (%s): %0d releases, expected %0d", label, seen.size(), expected.size()));
      return;
    end
    foreach (expected[n]) begin
      if (seen[n] != expected[n]) begin
        fail($sformatf("release order (%s): release %0d went to context %0d, expected %0d (search from context %0d, expected%s, seen%s)",
                       label, n, seen[n], expected[n], first, expected_text, seen_text));
        return;
      end
    end
  endfunction

  // PARK BEHIND A STALLED RELEASE
  // A stalled egress holds a release while a new-version packet of a second context waits to park and a
  // 4,096-byte packet behind it fills the pipe. Only that pipe stops, and every packet leaves in order once
  // the egress resumes.
  task automatic park_behind_stalled_release();
    int owner;
    int h;
    int waited;
    int filler;
    start_handover(fresh_far(), 8'd1, 8'd2, 1'b0, "release held by the egress", owner);
    start_handover(fresh_far(), 8'd3, 8'd4, 1'b1, "park behind a held release", h);
    send_barriers_except(owner, 3);
    send_barriers_except(h, 3);
    next_park_sure = 1'b1;
    for (int n = 0; n < 3; n++) begin
      void'(send_handover_packet(1, owner, 1500));
    end
    wait_pipes_empty(3000, "park behind a held release");
    run_cycles(30);
    void'(send_barrier(3, owner));
    wait_marker(owner, 2000);
    set_ready_mode(2);
    void'(send_handover_packet(0, h, 1500));
    next_park_sure = 1'b0;
    filler = send_packet(0, 16'h05F0, 8'd0, 4096);

    // Pipe 0 full, others open
    waited = 0;
    while (!(in_valid[0] && !in_ready[0] && drive_id[0] == filler)) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fail("pipe 0 still takes beats with a park held behind a stalled release");
      end
    end
    run_cycles(50);
    if (in_ready[3:1] != 3'b111) begin
      fail($sformatf("ingress tready %04b: a park held behind a release stops other pipes", in_ready));
    end
    expect_status(ho_index[h], STATE_WAITING, 0, 'b0111, 1, "park held behind a release");
    set_ready_mode(0);
    void'(send_barrier(3, h));
    wait_marker(h, 4000);
    wait_closed(owner, 4000);
    wait_closed(h, 4000);
    wait_packet_seen(filler, 4000);
  endtask

  // MARKER READS BESIDE A BUILD
  // Four markers complete in one cycle while a fifth context builds its marker. The create's lead over the
  // barriers steps the build's two row writes across the eight template reads, so that each write in turn
  // meets the first read.
  task automatic markers_beside_build(input bit [15:0] far, input int lead);
    int group [4];
    int index;
    int extra;
    longint start;
    for (int k = 0; k < 4; k++) begin
      start_handover(16'(far + k), 8'd20, 8'd21, 1'b1, "four markers beside a build", group[k]);
      for (int p = 0; p < PIPES; p++) begin
        if (p != k) begin
          void'(send_barrier(p, group[k]));
        end
      end
    end
    extra = new_handover(16'(far + 4), 8'd22, 8'd23, lead % 8 == 0, "built beside four marker reads");
    claim_context(index);
    stage_template(ho_template[extra]);
    stage_command(ho_far[extra], version_field(extra), ho_teid[extra]);
    wait_pipes_empty(500, "four markers beside a build");
    run_cycles(20);
    start = cycle + lead;
    for (int k = 0; k < 4; k++) begin
      void'(send_barrier(k, group[k], start));
    end
    create_handover(extra, index);
    for (int k = 0; k < 4; k++) begin
      wait_marker(group[k], 2000);
    end
    send_barriers(extra, 0);
    wait_marker(extra, 2000);
    idle_pipes();
  endtask

  // PIPE FILLED BEHIND A HELD PACKET
  // A 4,096-byte packet is cut through and then held by the egress while the next packet fills its pipe.
  // Only that pipe stops, and both packets leave whole once the egress resumes.
  task automatic fill_behind_held_packet();
    int first;
    int second;
    int waited;
    set_gaps(0);
    first = send_packet(0, 16'h05E0, 8'(random32()), 4096);
    while (packet_out_first[first] == 0) begin
      @(posedge clk);
    end
    set_ready_mode(2);
    second = send_packet(0, 16'h05E1, 8'(random32()), 4096);
    void'(send_packet(1, 16'h05E2, 8'(random32()), 200));
    void'(send_packet(2, 16'h05E3, 8'(random32()), 64));
    waited = 0;
    while (!(in_valid[0] && !in_ready[0] && drive_id[0] == second)) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fail("pipe 0 still takes beats behind a 4096-byte packet held on the egress");
      end
    end
    run_cycles(20);
    if (in_ready[3:1] != 3'b111) begin
      fail($sformatf("ingress tready %04b: one full pipe stops the others", in_ready));
    end
    set_ready_mode(0);
    wait_packet_seen(second, 2000);
  endtask

  // EGRESS HELD OFF
  // Every pipe sends long packets at full rate while the egress is held, so that its FIFO fills and its
  // packed words wait in the word entries beside the words read ahead. The releases in between last a
  // multiple of eight cycles, so that the last word to be read ahead often becomes readable only when the
  // FIFO is full. Packets whose last word has a single beat complete two words in a row, so that a word can
  // be waiting in an entry when the FIFO fills and the next word starts. Each pipe then fills alone.
  function automatic int held_off_length(input int round);
    case (round)
      0: return 4096;
      1: return 3000;
      2: return random_range(1, 4096);
      default: return 64 * random_range(6, 15) + random_range(1, 16);
    endcase
  endfunction

  task automatic held_off_cycles(input int round, input int count);
    repeat (count) begin
      for (int p = 0; p < PIPES; p++) begin
        if (pipe_queue[p].size() < 2) begin
          void'(send_packet(p, 16'(16'h0600 + 16 * p + random_range(0, 3)), 8'(random32()), held_off_length(round)));
        end
      end
      @(posedge clk);
    end
  endtask

  task automatic egress_held_off(input int rounds);
    set_gaps(0);
    for (int r = 0; r < rounds; r++) begin
      set_ready_mode(2);
      held_off_cycles(r, random_range(600, 1500));
      repeat (r < 3 ? 8 : 32) begin
        set_ready_mode(0);
        held_off_cycles(r, 8 * random_range(1, 3));
        set_ready_mode(2);
        held_off_cycles(r, random_range(140, 200));
      end
      set_ready_mode(0);
      wait_egress_idle(16, 4000, "egress held off");
    end

    // one pipe at a time
    for (int p = 0; p < PIPES; p++) begin
      single_words_released(p, 500);
    end
  endtask

  // SINGLE WORDS RELEASED
  // One pipe fills behind the held egress, which then takes a single word at a time. Whenever the word
  // taken was read ahead, the word written into the FIFO after it is the next to be read ahead, while
  // nearly every entry is in use, and a last word of one beat can start another word in the same cycle.
  task automatic single_words_released(input int pipe, input int count);
    set_ready_mode(2);
    feed_held_pipe(pipe, 400);
    repeat (count) begin
      set_ready_mode(0);
      feed_held_pipe(pipe, 1);
      set_ready_mode(2);
      feed_held_pipe(pipe, random_range(4, 10));
    end
    set_ready_mode(0);
    wait_egress_idle(16, 4000, "single words released");
  endtask

  task automatic feed_held_pipe(input int pipe, input int count);
    repeat (count) begin
      if (pipe_queue[pipe].size() < 2) begin
        void'(send_packet(pipe, 16'(16'h0640 + 16 * pipe + random_range(0, 3)), 8'(random32()),
                          64 * random_range(8, 12) + random_range(1, 16)));
      end
      @(posedge clk);
    end
  endtask

  // TIMEOUTS ON ONE TICK
  // Contexts created within one tick of 2,048 cycles time out together behind a stalled egress, so that more
  // end markers wait than the staging holds. Each has one packet parked on a pipe whose barrier came in.
  task automatic timeouts_on_one_tick(input int count);
    int group [16];
    longint expiry;
    set_gaps(0);
    set_ready_mode(0);
    set_timing(2047, 1, 2);
    expiry = 0;
    next_park_sure = 1'b1;
    for (int k = 0; k < count; k++) begin
      start_handover(fresh_far(), 8'd1, 8'd2, k[0], "timed out on one tick", group[k]);
      void'(send_barrier(k % PIPES, group[k]));
      void'(send_handover_packet(k % PIPES, group[k], random_range(1, 300)));
      if (ho_expiry_max[group[k]] > expiry) begin
        expiry = ho_expiry_max[group[k]];
      end
    end
    wait_pipes_empty(1000, "timed out on one tick");
    next_park_sure = 1'b0;
    set_ready_mode(2);
    while (cycle < expiry + 40) begin
      @(posedge clk);
    end
    set_ready_mode(0);
    for (int k = 0; k < count; k++) begin
      wait_marker(group[k], 2000);
    end
    for (int k = 0; k < count; k++) begin
      wait_closed(group[k], 2000);
      expect_status(ho_index[group[k]], STATE_GUARD, 1, -1, 0, "timed out on one tick");
    end
  endtask

  // MARKERS IN TURN
  // Six handovers complete three cycles apart behind a stalled egress. The end markers must leave in the order
  // of completion, because completing barriers get the template port oldest first.
  task automatic markers_in_turn();
    int group [6];
    int pipes [6];
    longint start;
    pipes = '{2, 0, 3, 1, 0, 2};
    set_timing(15, 2000, 2);
    for (int k = 0; k < 6; k++) begin
      start_handover(fresh_far(), 8'd1, 8'd2, k[0], "completed in turn", group[k]);
      send_barriers_except(group[k], pipes[k]);
    end
    wait_pipes_empty(1000, "completed in turn");
    run_cycles(20);
    set_ready_mode(2);
    run_cycles(4);
    start = cycle + 2;
    for (int k = 0; k < 6; k++) begin
      void'(send_barrier(pipes[k], group[k], start + 3 * k));
    end
    wait_pipes_empty(1000, "completed in turn");
    run_cycles(40);
    set_ready_mode(0);
    for (int k = 0; k < 6; k++) begin
      wait_marker(group[k], 2000);
    end
    for (int k = 1; k < 6; k++) begin
      if (ho_marker_cycle[group[k]] <= ho_marker_cycle[group[k - 1]]) begin
        fail($sformatf("end marker of completion %0d left at cycle %0d, not after that of completion %0d at cycle %0d",
                       k, ho_marker_cycle[group[k]], k - 1, ho_marker_cycle[group[k - 1]]));
      end
    end
  endtask

  // MARKER AT A PACKET BOUNDARY
  // A complete packet of 2,049 to 2,064 bytes waits on pipe 0 behind a cut-through 4,096-byte packet of pipe 1,
  // and the last barrier reaches the head near the end of the long packet, one cycle later each step. The
  // waiting packet cannot end before the marker is staged, so it must not start ahead of the marker.
  task automatic marker_at_boundary(input bit [15:0] far, input int offset);
    int h;
    int big;
    start_handover(far, 8'd34, 8'd35, offset[0], "marker at a boundary, long packet waiting", h);
    ho_measure[h] = 1'b1;
    for (int p = 0; p < 3; p++) begin
      void'(send_barrier(p, h));
    end
    wait_pipes_empty(500, "marker at a boundary");
    run_cycles(10);
    big = send_packet(1, 16'h0305, 8'd0, 4096);
    while (packet_in_first[big] == 0) begin
      @(posedge clk);
    end
    void'(send_packet(0, 16'h0306, 8'd0, random_range(2049, 2064)));
    void'(send_barrier(3, h, packet_in_first[big] + 256 + offset));
    wait_marker(h, 2000);
    idle_pipes();
  endtask

  // PARKS BEHIND A SLOW PARK AND A WAITING RELEASE
  // A slow park on pipe 2 holds the hold port for its whole packet. Meanwhile a context on index 4, made due
  // by its last barrier or by its timeout, sends its marker and waits to release its one parked packet, and
  // single-beat packets on pipes 0 and 1 are decided for parking with a barrier of one more context behind
  // each. Once the slow park's last beat is in, the release and both parks must move and both barriers must
  // count. The parks are decided lead cycles before that last beat, while the slow park still holds the port.
  localparam int SLOW_PARK_BYTES = 3364;
  localparam int RELEASE_BYTES = 268;

  function automatic int hold_cells(input int bytes);
    return (bytes + 63) / 64;
  endfunction

  task automatic parks_behind_waiting_release(input int gap, input bit barriers_first, input bit by_timeout,
                                              input int lead, input string label);
    int slow;
    int releasing;
    int behind;
    int waiting [2];
    int members [5];
    int slow_id;
    int release_id;
    int waiting_id [2];
    int lengths [2];
    int beats;
    int state;
    bit timed_out;
    bit [3:0] bits;
    int queued;
    int free_expected;
    bit [31:0] free;
    longint start;
    longint waited;
    string text;
    string context_text;

    // Contexts 0 to 3, then the releasing one
    set_timing(0, 60000, 30);
    set_gaps(0);
    slow = new_handover(fresh_far(), 8'd1, 8'd2, 1'b0, {label, ", slow park"});
    for (int k = 0; k < 2; k++) begin
      waiting[k] = new_handover(fresh_far(), 8'd1, 8'd2, k[0], {label, $sformatf(", park on pipe %0d", k)});
    end
    behind = new_handover(fresh_far(), 8'd1, 8'd2, 1'b1, {label, ", barriers behind the parks"});
    releasing = new_handover(fresh_far(), 8'd1, 8'd2, 1'b0, {label, ", release waiting"});
    members = '{slow, waiting[0], waiting[1], behind, releasing};
    foreach (members[k]) begin
      if (by_timeout && members[k] == releasing) begin
        write_register(ADDRESS_TIMEOUT, 240);
        setting_timeout = 240;
      end
      create_on_context(members[k], k);
    end

    // Packet parked for the release
    next_park_sure = 1'b1;
    for (int p = 0; p < 3; p++) begin
      void'(send_barrier(p, releasing));
    end
    release_id = send_packet(1, ho_far[releasing], ho_new[releasing], RELEASE_BYTES);
    wait_pipes_empty(500, label);
    wait_state(4, STATE_WAITING, 500, label, 1);
    wait_register(ADDRESS_HOLD_FREE, 32'h1FF, 256 - hold_cells(RELEASE_BYTES), 500,
                  {"HOLD_FREE with one packet parked, ", label});

    // Slow park, then the marker
    // On a timeout the slow park starts 60 cycles before the expiry, where the last barrier would come.
    pipe_gap_percent[2] = gap;
    start = by_timeout ? ho_response_cycle[releasing] + setting_timeout - 60 : 0;
    if (by_timeout && cycle >= start) begin
      fail({"bench: the parked packet took too long for the timeout (", label, ")"});
    end
    slow_id = send_packet(2, ho_far[slow], ho_new[slow], SLOW_PARK_BYTES, start);
    while (packet_in_first[slow_id] == 0) begin
      @(posedge clk);
    end
    if (!by_timeout) begin
      void'(send_barrier(3, releasing, packet_in_first[slow_id] + 59));
    end
    wait_marker(releasing, 1000);
    run_cycles(4);
    expect_status(4, STATE_RELEASING, by_timeout, by_timeout ? 'b0111 : 'b1111, 1,
                  {label, ", release behind the slow park"});
    if (packet_in_last[slow_id] != 0) begin
      fail({"bench: the slow park ended before the release was seen waiting (", label, ")"});
    end

    // Parks decided behind the slow park
    beats = (SLOW_PARK_BYTES + 15) / 16;
    while (!(drive_id[2] == slow_id && drive_beat[2] >= beats - lead * (100 - gap) / 100)) begin
      if (packet_in_last[slow_id] != 0) begin
        fail({"bench: the slow park ended before the parks behind it were sent (", label, ")"});
      end
      @(posedge clk);
    end
    lengths = '{9, 49};
    for (int k = 0; k < 2; k++) begin
      if (barriers_first) begin
        void'(send_barrier(k, waiting[k]));
      end
      waiting_id[k] = send_packet(k, ho_far[waiting[k]], ho_new[waiting[k]], lengths[k]);
      void'(send_barrier(k, behind));
    end
    run_cycles(6);
    for (int k = 0; k < 2; k++) begin
      read_status(1 + k, state, timed_out, bits, queued);
      if (state != STATE_WAITING || queued != 1) begin
        fail($sformatf("CTX_STATUS %0d (%s) is state %0d queued %0d with its park decided, expected state %0d queued 1",
                       1 + k, ho_label[waiting[k]], state, queued, STATE_WAITING));
      end
    end
    next_park_sure = 1'b0;

    // Release and parks once the slow park ends
    // The status reads can end after the slow park's last beat, so the case is judged by the handshakes: each
    // park must have been in for 8 cycles, time to reach its head and be decided, before that beat.
    while (packet_in_last[slow_id] == 0) begin
      @(posedge clk);
    end
    for (int k = 0; k < 2; k++) begin
      if (packet_in_last[waiting_id[k]] == 0 || packet_in_last[waiting_id[k]] + 8 > packet_in_last[slow_id]) begin
        fail({"bench: a park behind the slow park came too late to be decided before its last beat (", label, ")"});
      end
    end
    start = cycle;
    free_expected = 256 - hold_cells(SLOW_PARK_BYTES) - hold_cells(lengths[0]) - hold_cells(lengths[1]);
    forever begin
      read_status(3, state, timed_out, bits, queued);
      read_register(ADDRESS_HOLD_FREE, free);
      if (packet_state[release_id] == PACKET_SEEN && bits == 4'b0011 && free[8:0] == free_expected) begin
        break;
      end
      waited = cycle - start;
      if (waited > 3000) begin
        text = "";
        for (int c = 1; c <= 4; c++) begin
          describe_status(c, context_text);
          text = {text, "; ", context_text};
        end
        fail($sformatf("hold port stalled (%s): %0d cycles after the slow park's last beat the released packet %0s, HOLD_FREE %0d (expected %0d)%s",
                       label, waited, packet_state[release_id] == PACKET_SEEN ? "has left" : "has not left", free[8:0],
                       free_expected, text));
      end
      run_cycles(8);
    end
    $display("HOLD_PORT %s: parks handshaken %0d cycles before the slow park's last beat, all moved by %0d cycles after it",
             label, packet_in_last[slow_id] - packet_in_first[waiting_id[0]], cycle - start);

    // Close every context
    for (int p = 0; p < PIPES; p++) begin
      for (int k = 0; k < 4; k++) begin
        if (!ho_barrier_queued[members[k]][p]) begin
          void'(send_barrier(p, members[k]));
        end
      end
    end
    foreach (members[k]) begin
      wait_marker(members[k], 2000);
    end
    wait_packet_seen(slow_id, 2000);
    for (int k = 0; k < 2; k++) begin
      wait_packet_seen(waiting_id[k], 2000);
    end
    foreach (members[k]) begin
      wait_closed(members[k], 2000);
    end
    pipe_gap_percent[2] = 0;
  endtask

  // MARKERS BESIDE A TIMEOUT MARKER
  // Contexts 0 to count-1 each wait for the barrier of their own pipe, held at its source, while context 4
  // gets a 60-tick timeout on one-cycle ticks and no barrier. The held barriers are handshaken together offset
  // cycles after the first cycle of context 4's create bvalid, on empty pipes, which with bready high is the
  // cycle of its handshake. A marker is granted 2 cycles before it leaves and 2 cycles after it is due at the
  // earliest, so a barrier marker due 4 or more cycles before the timeout marker left was ready at its grant
  // and must go first.
  task automatic markers_beside_timeout(input int count, input int offset, output string miss);
    int group [4];
    int timed;
    int id;
    longint response;
    longint latency;
    longint head;
    string text;
    miss = "";

    // Barriers of the other pipes
    write_register(ADDRESS_TIMEOUT, 60000);
    setting_timeout = 60000;
    for (int k = 0; k < count; k++) begin
      group[k] = new_handover(fresh_far(), 8'd1, 8'd2, k[0], $sformatf("%0d completed beside a timeout marker", count));
      create_on_context(group[k], k);
      ho_measure[group[k]] = 1'b1;
      send_barriers_except(group[k], k);
    end
    wait_pipes_empty(500, "completed beside a timeout marker");
    run_cycles(10);
    for (int k = 0; k < count; k++) begin
      expect_status(k, STATE_WAITING, 0, int'(4'hF & ~(4'd1 << k)), 0, ho_label[group[k]]);
    end

    // Timed context and the held barriers
    write_register(ADDRESS_TIMEOUT, 60);
    setting_timeout = 60;
    timed = new_handover(fresh_far(), 8'd1, 8'd2, 1'b0, "timed out beside completing barriers");
    create_on_context(timed, 4);
    response = ho_response_cycle[timed];
    for (int k = 0; k < count; k++) begin
      void'(send_barrier(k, group[k], response + offset - 1));
    end
    for (int k = 0; k < count; k++) begin
      wait_marker(group[k], 2000);
    end
    wait_marker(timed, 2000);
    for (int k = 0; k < count; k++) begin
      id = ho_barrier_id[group[k]][k];
      if (packet_in_first[id] != response + offset) begin
        fail($sformatf("bench: the held barrier of pipe %0d was handshaken %0d cycles after the bvalid, not %0d", k,
                       packet_in_first[id] - response, offset));
      end
    end

    // Latency and order
    estimate_heads();
    text = "";
    for (int k = 0; k < count; k++) begin
      latency = marker_latency(group[k]);
      head = last_barrier_head(group[k]);
      if (latency < 0) begin
        fail($sformatf("end-marker latency of handover %0d (%s) cannot be judged", group[k], ho_label[group[k]]));
      end
      text = {text, $sformatf(" %0d", latency)};
      if (latency > 10) begin
        explain_latency(group[k]);
        miss = {miss, $sformatf(" context %0d marker %0d cycles after its head with %0d barriers at R+%0d;", k, latency,
                                count, offset)};
      end
      if (head <= ho_marker_cycle[timed] - 4 && ho_marker_cycle[group[k]] > ho_marker_cycle[timed]) begin
        miss = {miss, $sformatf(" context %0d marker (head R+%0d) behind the timeout marker (R+%0d) with %0d barriers at R+%0d;",
                                k, head - response, ho_marker_cycle[timed] - response, count, offset)};
      end
    end
    $display("TIMEOUT_BESIDE_BARRIERS %0d barriers handshaken at R+%0d: latencies%s, timeout marker at R+%0d", count,
             offset, text, ho_marker_cycle[timed] - response);
    for (int k = 0; k < count; k++) begin
      wait_closed(group[k], 2000);
    end
    wait_closed(timed, 2000);
  endtask
