// Constants, shared state and reference models of the testbench.

  // LIMITS
  localparam int MAX_PACKETS = 131072;
  localparam int MAX_HANDOVERS = 1024;
  localparam int PIPES = 4;

  // REGISTER MAP
  localparam int ADDRESS_ID = 'h000;
  localparam int ADDRESS_CONFIG = 'h004;
  localparam int ADDRESS_TICK = 'h008;
  localparam int ADDRESS_TIMEOUT = 'h00C;
  localparam int ADDRESS_GUARD = 'h010;
  localparam int ADDRESS_HOLD_FREE = 'h014;
  localparam int ADDRESS_CMD_FAR = 'h020;
  localparam int ADDRESS_CMD_VERSION = 'h024;
  localparam int ADDRESS_CMD_TEID = 'h028;
  localparam int ADDRESS_CMD_CREATE = 'h02C;
  localparam int ADDRESS_TEMPLATE = 'h040;
  localparam int ADDRESS_FORWARDED = 'h080;
  localparam int ADDRESS_PARKED = 'h084;
  localparam int ADDRESS_DROPPED = 'h088;
  localparam int ADDRESS_RELEASED = 'h08C;
  localparam int ADDRESS_MARKERS = 'h090;
  localparam int ADDRESS_TIMEOUTS = 'h094;
  localparam int ADDRESS_UNKNOWN_VERSION = 'h098;
  localparam int ADDRESS_STRAY_BARRIERS = 'h09C;
  localparam int ADDRESS_CTX_STATUS = 'h100;
  localparam int ADDRESS_CTX_FAR = 'h180;

  localparam bit [31:0] ID_VALUE = 32'h50535301;
  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  // CONTEXT STATES
  localparam int STATE_IDLE = 0;
  localparam int STATE_BUILDING = 1;
  localparam int STATE_WAITING = 2;
  localparam int STATE_DUE = 3;
  localparam int STATE_RELEASING = 4;
  localparam int STATE_GUARD = 5;

  // PACKET STATES
  localparam int PACKET_QUEUED = 0;
  localparam int PACKET_SENDING = 1;
  localparam int PACKET_SENT = 2;
  localparam int PACKET_SEEN = 3;
  localparam int PACKET_DROPPED = 4;
  localparam int PACKET_LOST = 5;

  // DROP AND PARK EXPECTATIONS
  localparam int DROP_NEVER = 0;
  localparam int DROP_MAY = 1;
  localparam int DROP_MUST = 2;
  localparam int PARK_NONE = 0;
  localparam int PARK_MAY = 1;
  localparam int PARK_SURE = 2;

  // RUN STATE
  string test_name;
  int seed;
  real period_ns;
  longint cycle;
  longint watchdog_cycles;
  bit [31:0] random_state;
  int num_contexts;
  int barrier_margin;             // allowed barrier wait in cycles

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    $finish;
  endfunction

  function automatic bit [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit random_percent(input int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic int count_ones(input bit [63:0] value);
    int total = 0;
    for (int i = 0; i < 64; i++) begin
      total += value[i];
    end
    return total;
  endfunction

  function automatic bit [63:0] keep_mask(input int bytes);
    if (bytes >= 64) begin
      return '1;
    end
    return (64'd1 << bytes) - 64'd1;
  endfunction

  // PAYLOAD
  // Bytes 0 to 3 carry the packet identifier, the rest a pattern of identifier and position.
  function automatic bit [7:0] payload_byte(input int id, input int position);
    bit [31:0] mix;
    bit [31:0] word;
    word = id;
    if (position < 4) begin
      return word[8 * position +: 8];
    end
    mix = word * 32'h9E3779B1 + position * 32'h85EBCA77;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B3C6D;
    return mix[23:16];
  endfunction

  // ONES-COMPLEMENT SUM
  function automatic bit [15:0] fold_sum(input bit [31:0] total);
    bit [31:0] folded;
    folded = total;
    while (folded[31:16] != 0) begin
      folded = {16'd0, folded[15:0]} + {16'd0, folded[31:16]};
    end
    return folded[15:0];
  endfunction

  function automatic bit [31:0] word_sum(input bit [511:0] bytes, input int first, input int last);
    bit [31:0] total = 0;
    for (int k = first; k <= last; k += 2) begin
      total += {16'd0, bytes[8 * k +: 8], bytes[8 * (k + 1) +: 8]};
    end
    return total;
  endfunction

  function automatic bit [511:0] put_byte(input bit [511:0] bytes, input int position, input bit [7:0] value);
    bit [511:0] result;
    result = bytes;
    result[8 * position +: 8] = value;
    return result;
  endfunction

  // END MARKER MODEL
  function automatic bit [511:0] marker_bytes(input bit [511:0] template_bytes, input bit ipv6, input bit [31:0] teid);
    bit [511:0] m;
    bit [15:0] checksum;
    bit [31:0] total;
    m = template_bytes;
    if (!ipv6) begin
      m = put_byte(m, 2, 8'd0);
      m = put_byte(m, 3, 8'd36);
      m = put_byte(m, 10, 8'd0);
      m = put_byte(m, 11, 8'd0);
      m = put_byte(m, 24, 8'd0);
      m = put_byte(m, 25, 8'd16);
      m = put_byte(m, 26, 8'd0);
      m = put_byte(m, 27, 8'd0);
      m = put_byte(m, 29, 8'd254);
      m = put_byte(m, 30, 8'd0);
      m = put_byte(m, 31, 8'd0);
      m = put_byte(m, 32, teid[31:24]);
      m = put_byte(m, 33, teid[23:16]);
      m = put_byte(m, 34, teid[15:8]);
      m = put_byte(m, 35, teid[7:0]);
      for (int k = 36; k < 64; k++) begin
        m = put_byte(m, k, 8'd0);
      end
      checksum = ~fold_sum(word_sum(m, 0, 18));
      m = put_byte(m, 10, checksum[15:8]);
      m = put_byte(m, 11, checksum[7:0]);
    end else begin
      m = put_byte(m, 4, 8'd0);
      m = put_byte(m, 5, 8'd16);
      m = put_byte(m, 44, 8'd0);
      m = put_byte(m, 45, 8'd16);
      m = put_byte(m, 46, 8'd0);
      m = put_byte(m, 47, 8'd0);
      m = put_byte(m, 49, 8'd254);
      m = put_byte(m, 50, 8'd0);
      m = put_byte(m, 51, 8'd0);
      m = put_byte(m, 52, teid[31:24]);
      m = put_byte(m, 53, teid[23:16]);
      m = put_byte(m, 54, teid[15:8]);
      m = put_byte(m, 55, teid[7:0]);
      for (int k = 56; k < 64; k++) begin
        m = put_byte(m, k, 8'd0);
      end
      total = word_sum(m, 8, 38) + 32'd16 + 32'd17 + word_sum(m, 40, 54);
      checksum = ~fold_sum(total);
      if (checksum == 16'h0000) begin
        checksum = 16'hFFFF;
      end
      m = put_byte(m, 46, checksum[15:8]);
      m = put_byte(m, 47, checksum[7:0]);
    end
    return m;
  endfunction

  // Sets the UDP source port so that the IPv6 checksum computes to zero.
  function automatic bit [511:0] zero_checksum_template(input bit [511:0] template_bytes, input bit [31:0] teid);
    bit [511:0] m;
    bit [15:0] rest;
    m = put_byte(template_bytes, 40, 8'd0);
    m = put_byte(m, 41, 8'd0);
    m = marker_bytes(m, 1'b1, teid);
    m = put_byte(m, 46, 8'd0);
    m = put_byte(m, 47, 8'd0);
    rest = fold_sum(word_sum(m, 8, 38) + 32'd16 + 32'd17 + word_sum(m, 40, 54));
    rest = ~rest;
    m = put_byte(template_bytes, 40, rest[15:8]);
    return put_byte(m, 41, rest[7:0]);
  endfunction

  function automatic bit [511:0] random_template(input bit ipv6);
    bit [511:0] t;
    for (int k = 0; k < 16; k++) begin
      t[32 * k +: 32] = random32();
    end
    if (ipv6) begin
      t = put_byte(t, 0, 8'h60);
      t = put_byte(t, 6, 8'd17);
    end else begin
      t = put_byte(t, 0, 8'h45);
      t = put_byte(t, 9, 8'd17);
    end
    return t;
  endfunction

  // Each template differs from the one before in a few words, to keep the staging writes few.
  bit [511:0] template_base;

  function automatic bit [511:0] next_template(input bit ipv6);
    bit [511:0] t;
    t = template_base;
    for (int n = 0; n < 3; n++) begin
      t[32 * random_range(0, 15) +: 32] = random32();
    end
    if (ipv6) begin
      t = put_byte(t, 0, 8'h60);
      t = put_byte(t, 6, 8'd17);
    end else begin
      t = put_byte(t, 0, 8'h45);
      t = put_byte(t, 9, 8'd17);
    end
    template_base = t;
    return t;
  endfunction

  // HANDOVER RECORDS
  int handover_total;
  int ho_index [MAX_HANDOVERS];
  bit [15:0] ho_far [MAX_HANDOVERS];
  bit [7:0] ho_old [MAX_HANDOVERS];
  bit [7:0] ho_new [MAX_HANDOVERS];
  bit ho_ipv6 [MAX_HANDOVERS];
  bit [31:0] ho_teid [MAX_HANDOVERS];
  bit [511:0] ho_template [MAX_HANDOVERS];
  bit [511:0] ho_marker [MAX_HANDOVERS];
  bit ho_created [MAX_HANDOVERS];
  bit ho_live [MAX_HANDOVERS];
  longint ho_response_cycle [MAX_HANDOVERS];
  longint ho_expiry_min [MAX_HANDOVERS];
  longint ho_expiry_max [MAX_HANDOVERS];
  bit [3:0] ho_barrier_queued [MAX_HANDOVERS];
  bit [3:0] ho_counted [MAX_HANDOVERS];
  int ho_barrier_id [MAX_HANDOVERS][PIPES];
  bit ho_all_in [MAX_HANDOVERS];
  longint ho_last_handshake [MAX_HANDOVERS];
  bit ho_ambiguous [MAX_HANDOVERS];
  bit ho_marker_seen [MAX_HANDOVERS];
  longint ho_marker_cycle [MAX_HANDOVERS];
  int ho_before_sent [MAX_HANDOVERS][PIPES];
  int ho_before_seen [MAX_HANDOVERS][PIPES];
  bit ho_measure [MAX_HANDOVERS];
  string ho_label [MAX_HANDOVERS];

  // LOOKUP BY FAR AND BY CONTEXT
  int far_handovers [int][$];
  int index_handover [32];
  int pending_markers [$];
  int release_next;               // first context of the release search, -1 unknown

  // STAGING SHADOW
  bit [511:0] staged_template;
  bit [15:0] staged_far;
  bit [31:0] staged_version;
  bit [31:0] staged_teid;
  int setting_tick;
  int setting_timeout;
  int setting_guard;

  // BENCH COUNTS, CLEARED WITH THE CORE
  longint count_seen_packets;
  longint count_markers;
  longint count_dropped;
  longint count_park_sure;
  longint count_park_maybe;
  longint count_unknown_sure;
  longint count_unknown_maybe;
  longint count_stray_sure;
  longint count_stray_maybe;
  longint count_outstanding;

  function automatic int latest_handover(input bit [15:0] far);
    if (!far_handovers.exists(int'(far))) begin
      return 0;
    end
    if (far_handovers[int'(far)].size() == 0) begin
      return 0;
    end
    return far_handovers[int'(far)][far_handovers[int'(far)].size() - 1];
  endfunction

  function automatic int new_handover(input bit [15:0] far, input bit [7:0] old_version, input bit [7:0] new_version,
                                      input bit ipv6, input string label);
    int h;
    handover_total++;
    h = handover_total;
    if (h >= MAX_HANDOVERS) begin
      fail("too many handovers for the bench tables");
    end
    ho_index[h] = -1;
    ho_far[h] = far;
    ho_old[h] = old_version;
    ho_new[h] = new_version;
    ho_ipv6[h] = ipv6;
    ho_teid[h] = random32();
    ho_template[h] = next_template(ipv6);
    ho_marker[h] = '0;
    ho_created[h] = 1'b0;
    ho_live[h] = 1'b0;
    ho_response_cycle[h] = 0;
    ho_expiry_min[h] = 0;
    ho_expiry_max[h] = 0;
    ho_barrier_queued[h] = 4'd0;
    ho_counted[h] = 4'd0;
    for (int p = 0; p < PIPES; p++) begin
      ho_barrier_id[h][p] = 0;
      ho_before_sent[h][p] = 0;
      ho_before_seen[h][p] = 0;
    end
    ho_all_in[h] = 1'b0;
    ho_last_handshake[h] = 0;
    ho_ambiguous[h] = 1'b0;
    ho_marker_seen[h] = 1'b0;
    ho_marker_cycle[h] = 0;
    ho_measure[h] = 1'b0;
    ho_label[h] = label;
    return h;
  endfunction

  function automatic int ho_timeouts_state(input int h);
    if (!ho_created[h] || ho_all_in[h]) begin
      return 0;
    end
    if (ho_ambiguous[h] || cycle <= ho_expiry_max[h]) begin
      return 1;
    end
    return 2;
  endfunction

  // The reset runs hold both resets high from time 0 and begin from whatever state the registers take.
  function automatic bit starts_released();
    return test_name inside {"reset_core", "reset_axil", "reset_both"};
  endfunction

  task automatic bench_init();
    cycle = 0;
    watchdog_cycles = 200000;
    handover_total = 0;
    num_contexts = 32;
    rst_n = starts_released();
    axil_rst_n = starts_released();
    scan_en = 1'b0;
    scan_in = 16'd0;
    awaddr = 12'd0;
    awvalid = 1'b0;
    wdata = 32'd0;
    wstrb = 4'd0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = 12'd0;
    arvalid = 1'b0;
    rready = 1'b0;
    out_ready = 1'b1;
    for (int p = 0; p < PIPES; p++) begin
      in_data[p] = '0;
      in_keep[p] = '0;
      in_user[p] = '0;
    end
    in_last = 4'd0;
    in_valid = 4'd0;
    staged_template = '0;
    staged_far = 16'd0;
    staged_version = 32'd0;
    staged_teid = 32'd0;
    setting_tick = 1023;
    setting_timeout = 1000;
    setting_guard = 100;
    template_base = '0;
    barrier_margin = 64;
    stream_init();
    axil_init();
    clear_core_expectations();
  endtask

  // Expectations after a core reset
  task automatic clear_core_expectations();
    for (int c = 0; c < 32; c++) begin
      index_handover[c] = 0;
    end
    for (int h = 1; h <= handover_total; h++) begin
      ho_live[h] = 1'b0;
    end
    far_handovers.delete();
    pending_markers.delete();
    release_next = 0;
    staged_template = '0;
    staged_far = 16'd0;
    staged_version = 32'd0;
    staged_teid = 32'd0;
    setting_tick = 1023;
    setting_timeout = 1000;
    setting_guard = 100;
    count_seen_packets = 0;
    count_markers = 0;
    count_dropped = 0;
    count_park_sure = 0;
    count_park_maybe = 0;
    count_unknown_sure = 0;
    count_unknown_maybe = 0;
    count_stray_sure = 0;
    count_stray_maybe = 0;
    count_outstanding = 0;
  endtask
