// Reset checks and reset runs of the testbench.

  // CORE RESET WINDOW CHECKS

  task automatic check_core_reset(input longint now);
    if (!core_reset_active) begin
      return;
    end

    // Neighbours restart with the core
    if (now == core_fall_cycle + 1) begin
      background_saved = background_enable;
      background_enable = 4'd0;
      for (int p = 0; p < PIPES; p++) begin
        drive_id[p] = 0;
        drive_beat[p] = 0;
        pipe_queue[p].delete();
        pipe_last_item[p] = 0;
        restart_packets[p] = send_packet(p, 16'(16'h0F00 + p), 8'd0, random_range(1, 200));
      end
    end

    // Ports closed, edge 1 sampling rst_n low
    if (!core_closed && now > core_fall_cycle && in_ready == 4'd0) begin
      core_closed = 1'b1;
    end
    if (now >= core_fall_cycle + 5 && (!rst_n || now <= core_rise_cycle + 4) && !core_reopened && in_ready != 4'd0) begin
      fail($sformatf("ingress tready %04b at edge %0d after rst_n fell, the ports close from edge 4", in_ready,
                     now - core_fall_cycle - 1));
    end
    if (axil_armed && now >= core_fall_cycle + 6 && (!rst_n || now <= core_rise_cycle + 4) && !core_reopened) begin
      if (arready || (awready && axil_write_data <= axil_write_addresses)
          || (wready && axil_write_addresses <= axil_write_data)) begin
        fail($sformatf("AXI4-Lite ready %0b%0b%0b at edge %0d after rst_n fell, while the core is in reset",
                       awready, wready, arready, now - core_fall_cycle - 1));
      end
    end

    // Core flops cleared at edge 8
    if (now == core_fall_cycle + 9) begin
      for (int id = 1; id <= packet_total; id++) begin
        if (packet_state[id] == PACKET_SENDING || packet_state[id] == PACKET_SENT) begin
          packet_state[id] = PACKET_LOST;
        end
      end
      order_queue.delete();
      egress_id = 0;
      egress_beat = 0;
      egress_hold = 1'b0;
      clear_core_expectations();
    end
    if (now >= core_fall_cycle + 9 && !core_reopened && out_valid) begin
      fail($sformatf("m_axis_tvalid high at edge %0d after rst_n fell, before the ports opened", now - core_fall_cycle - 1));
    end

    // Ports open by edge 5
    // After a pulse shorter than the closing, the ports count as open again only once they have closed.
    if (rst_n && now > core_rise_cycle && core_closed && now > core_fall_cycle + 8 && !core_reopened) begin
      if (in_ready == 4'hF) begin
        core_reopened = 1'b1;
        core_reset_active = 1'b0;
        if (now > core_rise_cycle + 6 && core_rise_cycle >= core_fall_cycle + 8) begin
          fail($sformatf("ingress ports opened at edge %0d after rst_n rose, expected edge 5 at the latest", now - core_rise_cycle - 1));
        end
      end else if (now > core_rise_cycle + 16 && now > core_fall_cycle + 24) begin
        fail($sformatf("ingress ports still closed %0d cycles after rst_n rose", now - core_rise_cycle));
      end
    end
  endtask

  // RESET PULSES
  // The reset falls at the given fraction of a clk period after a rising edge of clk.
  task automatic core_reset_pulse(input real phase, input int length);
    @(posedge clk);
    #(phase * period_ns);
    core_fall_cycle = cycle;
    core_rise_cycle = cycle + length;
    core_reopened = 1'b0;
    core_closed = 1'b0;
    core_reset_active = 1'b1;
    rst_n = 1'b0;
    #(length * period_ns);
    rst_n = 1'b1;
    core_rise_cycle = cycle;
  endtask

  task automatic axil_reset_pulse(input real phase, input int axil_cycles);
    @(posedge clk);
    #(phase * period_ns);
    axil_fall_cycle = cycle;
    axil_rise_cycle = cycle + 2 * axil_cycles;
    axil_reset_active = 1'b1;
    axil_edges_since_fall = 0;
    axil_edges_since_rise = 0;
    axil_rst_n = 1'b0;
    #(2 * axil_cycles * period_ns);
    axil_rst_n = 1'b1;
    axil_rise_cycle = cycle;
  endtask

  task automatic both_reset_pulse(input real phase, input int length);
    @(posedge clk);
    #(phase * period_ns);
    core_fall_cycle = cycle;
    core_rise_cycle = cycle + length;
    core_reopened = 1'b0;
    core_closed = 1'b0;
    core_reset_active = 1'b1;
    axil_fall_cycle = cycle;
    axil_rise_cycle = cycle + length;
    axil_reset_active = 1'b1;
    axil_edges_since_fall = 0;
    axil_edges_since_rise = 0;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    #(length * period_ns);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    core_rise_cycle = cycle;
    axil_rise_cycle = cycle;
  endtask

  task automatic wait_core_reopened(input int limit);
    int waited = 0;
    while (!core_reopened) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("ports did not open after the core reset");
      end
    end
  endtask

  // MINIMUM LENGTHS AND KINDS
  localparam int CORE_RESET_CYCLES = 16;  // clk
  localparam int AXIL_RESET_CYCLES = 8;   // axil_clk
  localparam int RESET_CORE = 0;
  localparam int RESET_AXIL = 1;
  localparam int RESET_BOTH = 2;

  function automatic string reset_name(input int kind);
    case (kind)
      RESET_CORE: return "core reset";
      RESET_AXIL: return "AXI4-Lite reset";
      default: return "reset of both";
    endcase
  endfunction

  task automatic reset_pulse(input int kind, input real phase);
    case (kind)
      RESET_CORE: core_reset_pulse(phase, CORE_RESET_CYCLES);
      RESET_AXIL: axil_reset_pulse(phase, AXIL_RESET_CYCLES);
      default: both_reset_pulse(phase, CORE_RESET_CYCLES);
    endcase
  endtask

  task automatic wait_reset_rise(input int kind);
    if (kind == RESET_AXIL) begin
      wait (!axil_rst_n);
      wait (axil_rst_n);
    end else begin
      wait (!rst_n);
      wait (rst_n);
    end
  endtask

  // Recovery after a reset
  task automatic recover_from(input int kind, input string reason);
    if (kind != RESET_AXIL) begin
      wait_core_reopened(100);
      after_core_reset(reason);
    end
    wait (!axil_reset_active || axil_edges_since_rise > 3);
    axil_reset_active = 1'b0;
  endtask

  // AXI4-LITE OPENING
  function automatic longint axil_edge_after(input longint after);
    return (after + 1 - axil_edge_cycle) % 2 == 0 ? after + 1 : after + 2;
  endfunction

  // The core reset opens the port at the first axil_clk edge after its edge 4, the AXI4-Lite reset at its edge 3.
  function automatic longint axil_open_cycle(input int kind);
    longint core_open;
    longint axil_open;
    core_open = axil_edge_after(core_rise_cycle + 4);
    axil_open = axil_edge_after(axil_rise_cycle) + 4;
    case (kind)
      RESET_CORE: return core_open;
      RESET_AXIL: return axil_open;
      default: return core_open > axil_open ? core_open : axil_open;
    endcase
  endfunction

  function automatic longint access_taken(input bit write);
    if (!write) begin
      return axil_ar_cycle;
    end
    return axil_aw_cycle > axil_w_cycle ? axil_aw_cycle : axil_w_cycle;
  endfunction

  // Cycles an access waits
  function automatic longint access_wait(input bit write);
    return access_taken(write) - axil_edge_after(axil_start_cycle);
  endfunction

  // RESET FROM THE START STATE
  // Every register starts at a random value, and the resets then come at their minimum lengths, alone or
  // together. The core carries packets between two lone resets, because the domain not yet reset must not
  // hold it back.
  task automatic reset_from_start(input int first, input longint limit);
    watchdog_cycles = limit;
    set_ready_mode(2);
    run_cycles(5);
    if (first == RESET_CORE) begin
      core_from_start();
      reset_from_start_armed(RESET_AXIL);
    end else if (first == RESET_AXIL) begin
      reset_from_start_armed(RESET_AXIL);
      core_from_start();
    end else begin
      reset_from_start_armed(RESET_BOTH);
      wait_core_reopened(100);
      set_ready_mode(0);
    end
    read_config();
    axil_reset_active = 1'b0;
    after_core_reset({"from the start state, ", reset_name(first), " first"});
    expect_reset_registers(1'b0);
  endtask

  // A domain's outputs are judged from the fall of its reset.
  task automatic reset_from_start_armed(input int kind);
    fork
      reset_pulse(kind, 0.4);
      begin
        if (kind == RESET_AXIL) begin
          wait (!axil_rst_n);
        end else begin
          wait (!rst_n);
        end
        bench_armed = bench_armed || kind != RESET_AXIL;
        axil_armed = axil_armed || kind != RESET_CORE;
      end
    join
  endtask

  task automatic core_from_start();
    int id [PIPES];
    reset_from_start_armed(RESET_CORE);
    wait_core_reopened(100);
    set_ready_mode(0);
    for (int p = 0; p < PIPES; p++) begin
      id[p] = send_packet(p, 16'(16'h0E00 + p), 8'(random32()), random_range(1, 300));
    end
    for (int p = 0; p < PIPES; p++) begin
      wait_packet_seen(id[p], 1000);
    end
  endtask

  // FIRST ACCESS AFTER A RESET
  // A write and a read are presented at each axil_clk edge from the rise of the reset until past the opening.
  // Each must be taken as soon after the opening as on an idle port, answered OKAY, and see the reset values.
  int idle_write_wait;
  int idle_read_wait;

  task automatic measure_idle_access();
    bit [1:0] response;
    bit aborted;
    bit [31:0] data;
    @(posedge axil_clk);
    axil_write_timed(ADDRESS_GUARD, setting_guard, 4'hF, 0, 0, 0, response, aborted);
    idle_write_wait = access_wait(1'b1);
    if (response != OKAY) begin
      fail("write of GUARD on an idle port refused");
    end
    @(posedge axil_clk);
    axil_read_timed(ADDRESS_ID, 0, 0, data, response, aborted);
    idle_read_wait = access_wait(1'b0);
    if (response != OKAY || data != ID_VALUE) begin
      fail("read of ID on an idle port refused");
    end
  endtask

  task automatic first_access_after(input int kind);
    bit [1:0] response;
    bit aborted;
    bit [31:0] data;
    bit [31:0] value;
    bit [15:0] tick;
    longint first;
    longint open;
    longint limit;
    string reason;
    measure_idle_access();
    for (int edges = 0; edges < 5; edges++) begin
      for (int write = 0; write < 2; write++) begin
        reason = $sformatf("%s presented %0d axil_clk edges after the %s rose", write ? "write" : "read", edges,
                           reset_name(kind));
        value = random_range(100, 999);
        tick = kind == RESET_AXIL ? setting_tick : 1023;
        fork
          begin
            run_cycles((edges + write) % 2);
            reset_pulse(kind, 0.35);
          end
          begin
            wait_reset_rise(kind);
            repeat (edges) @(posedge axil_clk);
            if (write) begin
              axil_write_timed(ADDRESS_TIMEOUT, value, 4'hF, 0, 0, 0, response, aborted);
            end else begin
              axil_read_timed(ADDRESS_TICK, 0, 0, data, response, aborted);
            end
          end
        join
        open = axil_open_cycle(kind);
        first = axil_edge_after(axil_start_cycle);
        limit = (first > open + 2 ? first : open + 2) + (write ? idle_write_wait : idle_read_wait);
        if (aborted || response != OKAY || (!write && data[15:0] != tick)) begin
          fail($sformatf("%s answered %0d with %0d, expected OKAY with TICK %0d", reason, response, data[15:0], tick));
        end
        if (access_taken(write) > limit || access_taken(write) < open + 2) begin
          fail($sformatf("%s was taken %0d cycles after the edge that opens the port, expected %0d",
                         reason, access_taken(write) - open, limit - open));
        end
        if (write) begin
          setting_timeout = value;
        end
        recover_from(kind, reason);
        expect_register(ADDRESS_TIMEOUT, 32'hFFFF, setting_timeout, reason);
      end
    end
    $display("FIRST_ACCESS %s: 10 accesses presented 0 to 4 axil_clk edges after the rise, each taken as on an idle port",
             reset_name(kind));
  endtask

  // RESET IN EACH CYCLE OF A TRANSFER BETWEEN THE CLOCKS
  // A register write, a register read and a create each cross to clk and back while the reset falls in
  // every clk cycle of the transfer, in both axil_clk phases. The create uses an IPv6 template because its
  // marker takes the longer build.
  localparam int TRANSFER_WRITE = 0;
  localparam int TRANSFER_READ = 1;
  localparam int TRANSFER_CREATE = 2;

  int transfer_handover;
  int transfer_index;
  bit [15:0] transfer_value;
  bit [15:0] transfer_before;     // TICK before a write
  bit [31:0] transfer_data;
  bit [1:0] transfer_response;
  bit transfer_aborted;
  bit transfer_taken;
  longint transfer_accepted;

  function automatic string transfer_name(input int transfer);
    case (transfer)
      TRANSFER_WRITE: return "write of TICK";
      TRANSFER_READ: return "read of TIMEOUT";
      default: return "create";
    endcase
  endfunction

  task automatic prepare_transfer(input int transfer);
    int h;
    case (transfer)
      TRANSFER_WRITE: begin
        transfer_before = setting_tick;
        transfer_value = random_range(10, 60);
        if (transfer_value == transfer_before) begin
          transfer_value++;
        end
      end
      TRANSFER_READ: begin
        transfer_value = random_range(2001, 3000);
        write_register(ADDRESS_TIMEOUT, transfer_value);
        setting_timeout = transfer_value;
      end
      default: begin
        template_base = '0;
        h = new_handover(fresh_far(), 8'd1, 8'd2, 1'b1, "create across a reset");
        transfer_handover = h;
        claim_context(transfer_index);
        stage_template(ho_template[h]);
        stage_command(ho_far[h], version_field(h), ho_teid[h]);
      end
    endcase
  endtask

  task automatic run_transfer(input int transfer);
    case (transfer)
      TRANSFER_WRITE: begin
        axil_write_timed(ADDRESS_TICK, transfer_value, 4'hF, 0, 0, 0, transfer_response, transfer_aborted);
      end
      TRANSFER_READ: begin
        axil_read_timed(ADDRESS_TIMEOUT, 0, 0, transfer_data, transfer_response, transfer_aborted);
      end
      default: begin
        axil_write_timed(ADDRESS_CMD_CREATE, transfer_index, 4'hF, 0, 0, 0, transfer_response, transfer_aborted);
      end
    endcase
    transfer_taken = axil_taken;
    transfer_accepted = access_taken(transfer != TRANSFER_READ);
  endtask

  function automatic longint transfer_answered(input int transfer);
    return transfer == TRANSFER_READ ? axil_r_cycle : axil_b_cycle;
  endfunction

  task automatic complete_handover(input int h);
    send_barriers(h, cycle);
    wait_marker(h, 500);
  endtask

  // Create served after a reset
  task automatic create_after_reset(input string reason);
    int h;
    template_base = '0;
    start_handover(fresh_far(), 8'd1, 8'd2, random_percent(50), {"create after a ", reason}, h);
    complete_handover(h);
  endtask

  // Transfer without reset
  task automatic plain_transfer(input int transfer, output int span);
    prepare_transfer(transfer);
    @(posedge axil_clk);
    run_transfer(transfer);
    span = transfer_answered(transfer) - axil_start_cycle;
    if (transfer_response != OKAY || (transfer == TRANSFER_READ && transfer_data[15:0] != transfer_value)) begin
      fail($sformatf("%s with no reset answered %0d", transfer_name(transfer), transfer_response));
    end
    if (transfer == TRANSFER_WRITE) begin
      setting_tick = transfer_value;
    end
    if (transfer == TRANSFER_CREATE) begin
      note_created(transfer_handover, transfer_index, cycle);
      complete_handover(transfer_handover);
    end
  endtask

  // A transfer taken after the core reset is served, and one open at the closing is answered SLVERR
  // unless it was answered before.
  task automatic judge_core_transfer(input int transfer, input string reason);
    longint answered;
    answered = transfer_answered(transfer);
    wait_core_reopened(100);
    if (transfer == TRANSFER_WRITE) begin
      judge_write_over_reset(transfer_response, transfer_value, reason);
    end else if (transfer_accepted > core_rise_cycle) begin
      if (transfer == TRANSFER_READ && (transfer_response != OKAY || transfer_data[15:0] != 1000)) begin
        fail($sformatf("%s, taken after the reset, answered %0d with %0d, expected OKAY with 1000", reason,
                       transfer_response, transfer_data[15:0]));
      end
      if (transfer == TRANSFER_CREATE && transfer_response != SLVERR) begin
        fail($sformatf("%s, taken after the reset cleared the command registers, answered %0d", reason,
                       transfer_response));
      end
    end else if (transfer_response == OKAY) begin
      if (answered >= core_fall_cycle + 6 || (transfer == TRANSFER_READ && transfer_data[15:0] != transfer_value)) begin
        fail($sformatf("%s, open when the reset came, answered OKAY in cycle %0d after rst_n fell", reason,
                       answered - core_fall_cycle));
      end
    end else if (transfer_response != SLVERR || answered <= core_fall_cycle + 2
                 || (transfer == TRANSFER_READ && transfer_data != 0)) begin
      fail($sformatf("%s answered %0d with %08h in cycle %0d after rst_n fell", reason, transfer_response,
                     transfer_data, answered - core_fall_cycle));
    end
    after_core_reset(reason);
  endtask

  // A transfer answered before the reset stands. One cut by it is lost, except that one taken whole may
  // still complete in the core.
  task automatic judge_axil_transfer(input int transfer, input string reason);
    bit [31:0] data;
    int state;
    bit timed_out;
    bit [3:0] bits;
    int queued;
    int h;
    h = transfer_handover;
    if (!transfer_aborted && transfer_response != OKAY) begin
      fail($sformatf("%s answered %0d before the reset", reason, transfer_response));
    end
    case (transfer)
      TRANSFER_WRITE: begin
        read_register(ADDRESS_TICK, data);
        if ((!transfer_aborted || transfer_taken) && data[15:0] == transfer_value) begin
          setting_tick = transfer_value;
        end else if (transfer_aborted && data[15:0] == transfer_before) begin
          setting_tick = transfer_before;
        end else begin
          fail($sformatf("TICK reads %0d, %s (the write %s, TICK %0d before it)", data[15:0], reason,
                         transfer_aborted ? (transfer_taken ? "taken and cut" : "cut before it was taken")
                                          : "answered", transfer_before));
        end
      end
      TRANSFER_READ: begin
        if (!transfer_aborted && transfer_data[15:0] != transfer_value) begin
          fail($sformatf("%s read %0d, expected %0d", reason, transfer_data[15:0], transfer_value));
        end
        expect_register(ADDRESS_TIMEOUT, 32'hFFFF, transfer_value, reason);
      end
      default: begin
        if (!transfer_aborted) begin
          note_created(h, transfer_index, cycle);
        end else begin
          read_status(transfer_index, state, timed_out, bits, queued);
          if (state == STATE_WAITING && transfer_taken) begin
            note_created(h, transfer_index, cycle);
          end else if (state != STATE_IDLE) begin
            fail($sformatf("%s, %s, left context %0d in state %0d at the first access", reason,
                           transfer_taken ? "taken" : "not taken", transfer_index, state));
          end
        end
        if (ho_created[h]) begin
          expect_register(ADDRESS_CTX_FAR + 4 * transfer_index, 32'hFFFFFFFF, {ho_new[h], ho_old[h], ho_far[h]}, reason);
          complete_handover(h);
        end
      end
    endcase
    recover_from(RESET_AXIL, reason);
  endtask

  // Only a transfer answered before both resets fell has an outcome, and the core reset clears it.
  task automatic judge_both_transfer(input int transfer, input string reason);
    if (!transfer_aborted && (transfer_response != OKAY
                              || (transfer == TRANSFER_READ && transfer_data[15:0] != transfer_value))) begin
      fail($sformatf("%s answered %0d before the resets", reason, transfer_response));
    end
    recover_from(RESET_BOTH, reason);
    expect_register(ADDRESS_TICK, 32'hFFFF, 1023, reason);
  endtask

  function automatic string transfer_outcome(input int kind);
    if (transfer_aborted) begin
      return transfer_taken ? "cut after it was taken" : "cut before it was taken";
    end
    if (kind != RESET_AXIL && transfer_accepted > core_rise_cycle) begin
      return "taken after the reset";
    end
    return transfer_response == OKAY ? "answered OKAY" : "answered SLVERR";
  endfunction

  task automatic reset_across_transfers(input int kind);
    int span;
    int first;
    int outcomes [string];
    string reason;
    string summary;
    background_enable = 4'd0;
    for (int transfer = TRANSFER_WRITE; transfer <= TRANSFER_CREATE; transfer++) begin
      plain_transfer(transfer, span);
      first = kind == RESET_CORE ? -10 : -1;
      outcomes.delete();
      for (int offset = first; offset <= span + 1; offset++) begin
        reason = $sformatf("%s falling %0d cycles into a %s", reset_name(kind), offset, transfer_name(transfer));
        prepare_transfer(transfer);
        @(posedge axil_clk);
        fork
          begin
            run_cycles(offset < 0 ? -offset : 0);
            run_transfer(transfer);
          end
          begin
            run_cycles(offset > 0 ? offset : 0);
            reset_pulse(kind, offset[0] ? 0.7 : 0.3);
          end
        join
        outcomes[transfer_outcome(kind)]++;
        case (kind)
          RESET_CORE: judge_core_transfer(transfer, reason);
          RESET_AXIL: judge_axil_transfer(transfer, reason);
          default: judge_both_transfer(transfer, reason);
        endcase
        if (transfer == TRANSFER_CREATE && kind != RESET_AXIL) begin
          create_after_reset(reason);
        end
      end
      summary = "";
      foreach (outcomes[name]) begin
        summary = {summary, $sformatf(", %0d %s", outcomes[name], name)};
      end
      $display("RESET_SWEEP %s across a %s of %0d cycles, offsets %0d to %0d%s", reset_name(kind),
               transfer_name(transfer), span, first, span + 1, summary);
    end
  endtask

  // WRITE SPLIT BY A CORE RESET
  // One half of a TEMPLATE0 write is taken, rst_n falls 0 to 5 clk cycles later, and the other half is raised
  // 40 clk cycles after that handshake, once the port has opened again. The write was open when rst_n fell, so it
  // must be answered SLVERR and leave TEMPLATE0 at its reset value.
  localparam int SPLIT_LATE_EDGES = 21;             // axil_clk edges before the late valid
  localparam bit [31:0] SPLIT_DATA = 32'hA5A50000;

  task automatic split_write_over_core_reset();
    bit [1:0] response;
    bit aborted;
    longint first;
    longint late;
    string first_half;
    string late_half;
    string reason;
    for (int data_first = 1; data_first >= 0; data_first--) begin
      first_half = "address";
      late_half = "data";
      if (data_first) begin
        first_half = "data";
        late_half = "address";
      end
      for (int delay = 0; delay <= 5; delay++) begin
        reason = $sformatf("%s first and rst_n falling %0d cycles after it", first_half, delay);
        @(posedge axil_clk);
        fork
          axil_write_timed(ADDRESS_TEMPLATE, SPLIT_DATA, 4'hF, data_first ? SPLIT_LATE_EDGES : 0,
                           data_first ? 0 : SPLIT_LATE_EDGES, 0, response, aborted);
          begin
            run_cycles(1 + delay);
            core_reset_pulse(delay[0] ? 0.75 : 0.25, CORE_RESET_CYCLES + 2);
          end
        join
        first = data_first ? axil_w_cycle : axil_aw_cycle;
        late = data_first ? axil_aw_cycle : axil_w_cycle;
        if (first != core_fall_cycle - delay) begin
          fail($sformatf("%s of a split write taken %0d cycles before rst_n fell, expected %0d", first_half,
                         core_fall_cycle - first, delay));
        end
        if (aborted || response != SLVERR) begin
          fail($sformatf("write of TEMPLATE0 with the %s answered %0d, %s taken %0d cycles after rst_n rose, expected SLVERR",
                         reason, response, late_half, late - core_rise_cycle));
        end
        wait_core_reopened(100);
        expect_register(ADDRESS_TEMPLATE, 32'hFFFFFFFF, 0, {"TEMPLATE0 after a write with the ", reason});
        after_core_reset({"write with the ", reason});
      end
    end
    $display("SPLIT_WRITE core reset 0 to 5 cycles after the first half, 12 writes answered SLVERR, TEMPLATE0 at 0");
  endtask

  // BOTH RESETS APART
  // Each at its own minimum length, the AXI4-Lite reset starting from 15 clk cycles before to 15 after the core's
  task automatic resets_apart();
    for (int skew = -15; skew <= 15; skew += 2) begin
      traffic_with_handover("before two resets apart", 150);
      fork
        begin
          run_cycles(skew < 0 ? -skew : 0);
          core_reset_pulse(0.3, CORE_RESET_CYCLES);
        end
        begin
          run_cycles(skew > 0 ? skew : 0);
          axil_reset_pulse(0.6, AXIL_RESET_CYCLES);
        end
      join
      recover_from(RESET_BOTH, $sformatf("AXI4-Lite reset %0d cycles after the core reset", skew));
    end
  endtask

  // THE CORE THROUGH AN AXI4-LITE RESET
  // No ingress port closes, the egress keeps sending, and the marker of a handover completed in the reset
  // leaves before it ends.
  task automatic core_through_axil_reset();
    int h;
    longint beats;
    set_gaps(50);
    set_ready_mode(0);
    background_max_length = 256;
    background_handover_percent = 0;
    start_handover(16'h4E00, 8'd1, 8'd2, 1'b1, "barriers in an AXI4-Lite reset", h);
    background_enable = 4'hF;
    run_cycles(300);
    background_enable = 4'd0;
    wait_pipes_empty(2000, "before an AXI4-Lite reset under traffic");
    fork
      axil_reset_pulse(0.5, 4 * AXIL_RESET_CYCLES);
      begin
        wait (!axil_rst_n);
        send_barriers(h, 0);
        background_enable = 4'hF;
        beats = egress_beats;
        while (!axil_rst_n) begin
          @(posedge clk);
          if (in_ready != 4'hF) begin
            fail($sformatf("ingress tready %04b during an AXI4-Lite reset alone", in_ready));
          end
        end
      end
    join
    if (egress_beats == beats) begin
      fail("the egress stopped during an AXI4-Lite reset alone");
    end
    if (!ho_marker_seen[h]) begin
      fail("the end marker waited for an AXI4-Lite reset alone to end");
    end
    recover_from(RESET_AXIL, "under traffic");
  endtask
