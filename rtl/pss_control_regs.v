// Register file on clk behind the AXI4-Lite slave.
module pss_control_regs #(
  parameter NUM_CONTEXTS = 32,
  parameter CONTEXT_BITS = 5
) (
  input  wire                    clk,
  input  wire                    rst,
  input  wire                    scan_en,
  input  wire                    port_open,
  input  wire                    request_toggle,       // axil_clk flop, sampled directly
  input  wire                    request_write,
  input  wire [11:0]             request_address,
  input  wire [31:0]             request_data,
  input  wire                    request_strobe_full,
  output reg                     ack_toggle,
  output reg                     response_error,
  output reg  [31:0]             response_data,
  output wire [15:0]             tick_cycles,
  output wire [15:0]             timeout_ticks,
  output wire [15:0]             guard_ticks,
  output reg                     create_request,
  output reg  [CONTEXT_BITS-1:0] create_context,
  output wire [15:0]             create_far,
  output wire [7:0]              create_old_version,
  output wire [7:0]              create_new_version,
  input  wire                    create_ack,
  input  wire                    create_ok,
  output reg  [CONTEXT_BITS-1:0] status_context,
  input  wire [31:0]             status_word,
  input  wire [31:0]             far_word,
  output reg                     build_request,
  output wire                    build_ipv6,
  output wire [31:0]             build_teid,
  output wire [511:0]            build_template,
  input  wire                    build_done,
  input  wire [8:0]              free_cells,
  input  wire [7:0]              event_pulses
);

  localparam [5:0] CONTEXT_LIMIT = NUM_CONTEXTS[5:0];
  localparam [31:0] IDENTIFIER = 32'h50535301;
  localparam [31:0] CONFIGURATION = {7'd0, 9'd256, 4'd0, 4'd4, 2'd0, CONTEXT_LIMIT};

  // WORDS OF THE FIRST BLOCK, ADDRESS 0x000 TO 0x03C
  localparam [3:0] WORD_ID = 4'd0;
  localparam [3:0] WORD_CONFIG = 4'd1;
  localparam [3:0] WORD_TICK = 4'd2;
  localparam [3:0] WORD_TIMEOUT = 4'd3;
  localparam [3:0] WORD_GUARD = 4'd4;
  localparam [3:0] WORD_HOLD_FREE = 4'd5;
  localparam [3:0] WORD_FAR = 4'd8;
  localparam [3:0] WORD_VERSION = 4'd9;
  localparam [3:0] WORD_TEID = 4'd10;
  localparam [3:0] WORD_CREATE = 4'd11;

  localparam READ_SOURCES = 35;  // registers, counters and template words

  reg  [15:0]  tick;
  reg  [15:0]  timeout;
  reg  [15:0]  guard;
  reg  [15:0]  command_far;
  reg  [16:0]  command_version;
  reg  [31:0]  command_teid;
  wire [511:0] template;
  reg          read_wait;         // status word being registered
  reg          read_last;         // read data complete
  reg          create_asking;     // waiting for create_ack
  reg          create_building;   // waiting for build_done
  reg  [READ_SOURCES-1:0] read_select;
  reg  [31:0]  read_value;
  integer      source;

  wire         busy;
  wire         start;
  wire         start_write;
  wire         aligned;
  wire [3:0]   word;
  wire         first_block;
  wire         template_block;
  wire         counter_block;
  wire         status_block;
  wire         far_block;
  wire         context_valid;
  wire         first_readable;
  wire         first_writable;
  wire         readable;
  wire         writable;
  wire         write_valid;
  wire         register_write;
  wire         template_write;
  wire         create_word;
  wire         create_index_valid;
  wire         create_start;
  wire         create_refused;
  wire         create_finished;
  wire         write_finished;
  wire         respond;
  wire         tick_clk;
  wire         timeout_clk;
  wire         guard_clk;
  wire         far_clk;
  wire         version_clk;
  wire         teid_clk;
  wire         response_clk;
  wire [255:0] counts;
  wire [READ_SOURCES-1:0] select_decode;
  wire [32*READ_SOURCES-1:0] read_sources;

  genvar k;

  // REQUEST DETECTION
  // The request is seen one or two clk cycles after its toggle, and its fields are stable until the
  // acknowledge toggles back. A closed port starts nothing, because the core reset follows.
  assign busy = read_wait | read_last | create_asking | create_building;
  assign start = (request_toggle ^ ack_toggle) & ~busy & port_open;
  assign start_write = start & request_write;

  // ADDRESS DECODE
  assign aligned = (request_address[1:0] == 2'd0);
  assign word = request_address[5:2];
  assign first_block = aligned & (request_address[11:6] == 6'd0);
  assign template_block = aligned & (request_address[11:6] == 6'd1);
  assign counter_block = aligned & (request_address[11:5] == 7'd4);
  assign status_block = aligned & (request_address[11:7] == 5'd2);
  assign far_block = aligned & (request_address[11:7] == 5'd3);
  assign context_valid = ({1'b0, request_address[6:2]} < CONTEXT_LIMIT);

  assign first_readable = first_block & ((word <= WORD_HOLD_FREE) | ((word >= WORD_FAR) & (word <= WORD_CREATE)));
  assign first_writable = first_block & (((word >= WORD_TICK) & (word <= WORD_GUARD)) | ((word >= WORD_FAR) & (word <= WORD_CREATE)));
  assign readable = first_readable | template_block | counter_block | ((status_block | far_block) & context_valid);
  assign writable = first_writable | template_block;
  assign write_valid = writable & request_strobe_full;

  // WRITE AND CREATE
  // A create with an index out of range is refused here, so that a narrow context field cannot alias it.
  assign create_word = first_block & (word == WORD_CREATE);
  assign create_index_valid = ({1'b0, request_data[4:0]} < CONTEXT_LIMIT);
  assign register_write = start_write & write_valid & first_block;
  assign template_write = start_write & write_valid & template_block;
  assign create_start = start_write & write_valid & create_word & create_index_valid;
  assign write_finished = start_write & ~create_start;
  assign create_refused = create_asking & create_ack & ~create_ok;
  assign create_finished = create_building & build_done;
  assign respond = write_finished | read_last | create_refused | create_finished;

  // SEQUENCE
  always @(posedge clk) begin
    if (rst) begin
      read_wait <= 1'b0;
      read_last <= 1'b0;
      create_asking <= 1'b0;
      create_building <= 1'b0;
      create_request <= 1'b0;
      build_request <= 1'b0;
      ack_toggle <= 1'b0;
      response_error <= 1'b0;
    end else begin
      read_wait <= start & ~request_write;
      read_last <= read_wait;
      create_asking <= create_start | (create_asking & ~create_ack);
      create_building <= (create_asking & create_ack & create_ok) | (create_building & ~build_done);
      create_request <= create_start;
      build_request <= create_asking & create_ack & create_ok;
      ack_toggle <= ack_toggle ^ respond;
      if (write_finished)
        response_error <= ~write_valid | create_word;
      else if (read_last)
        response_error <= ~readable;
      else if (create_refused | create_finished)
        response_error <= create_refused;
    end
  end

  always @(posedge clk) begin
    if (rst)
      create_context <= {CONTEXT_BITS{1'b0}};
    else if (create_start)
      create_context <= request_data[CONTEXT_BITS-1:0];
  end

  // STATUS CONTEXT
  // A read answers two cycles after its start, because the egress registers status_word and far_word.
  always @(posedge clk) begin
    if (rst)
      status_context <= {CONTEXT_BITS{1'b0}};
    else if (start)
      status_context <= request_address[CONTEXT_BITS+1:2];
  end

  // TIMER SETTINGS
  pss_clock_gate u_tick_gate (
    .clk         (clk),
    .enable      (rst | (register_write & (word == WORD_TICK))),
    .test_enable (scan_en),
    .gated_clk   (tick_clk)
  );

  always @(posedge tick_clk) begin
    if (rst)
      tick <= 16'd1023;
    else
      tick <= request_data[15:0];
  end

  pss_clock_gate u_timeout_gate (
    .clk         (clk),
    .enable      (rst | (register_write & (word == WORD_TIMEOUT))),
    .test_enable (scan_en),
    .gated_clk   (timeout_clk)
  );

  always @(posedge timeout_clk) begin
    if (rst)
      timeout <= 16'd1000;
    else
      timeout <= request_data[15:0];
  end

  pss_clock_gate u_guard_gate (
    .clk         (clk),
    .enable      (rst | (register_write & (word == WORD_GUARD))),
    .test_enable (scan_en),
    .gated_clk   (guard_clk)
  );

  always @(posedge guard_clk) begin
    if (rst)
      guard <= 16'd100;
    else
      guard <= request_data[15:0];
  end

  // COMMAND STAGING
  // No other access is taken while a create runs, so these registers and the template hold still
  // from create_request to build_done.
  pss_clock_gate u_far_gate (
    .clk         (clk),
    .enable      (rst | (register_write & (word == WORD_FAR))),
    .test_enable (scan_en),
    .gated_clk   (far_clk)
  );

  always @(posedge far_clk) begin
    if (rst)
      command_far <= 16'd0;
    else
      command_far <= request_data[15:0];
  end

  pss_clock_gate u_version_gate (
    .clk         (clk),
    .enable      (rst | (register_write & (word == WORD_VERSION))),
    .test_enable (scan_en),
    .gated_clk   (version_clk)
  );

  always @(posedge version_clk) begin
    if (rst)
      command_version <= 17'd0;
    else
      command_version <= request_data[16:0];
  end

  pss_clock_gate u_teid_gate (
    .clk         (clk),
    .enable      (rst | (register_write & (word == WORD_TEID))),
    .test_enable (scan_en),
    .gated_clk   (teid_clk)
  );

  always @(posedge teid_clk) begin
    if (rst)
      command_teid <= 32'd0;
    else
      command_teid <= request_data;
  end

  // TEMPLATE STAGING
  generate
    for (k = 0; k < 16; k = k + 1) begin : template_word
      wire        word_clk;
      reg  [31:0] value;

      pss_clock_gate u_gate (
        .clk         (clk),
        .enable      (rst | (template_write & (word == k))),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always @(posedge word_clk) begin
        if (rst)
          value <= 32'd0;
        else
          value <= request_data;
      end

      assign template[32*k +: 32] = value;
    end
  endgenerate

  // EVENT COUNTERS
  generate
    for (k = 0; k < 8; k = k + 1) begin : event_counter
      pss_control_counter u_counter (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .event_pulse (event_pulses[k]),
        .count       (counts[32*k +: 32])
      );
    end
  endgenerate

  // READ SELECT
  // The read source is decoded to a one-hot select before the answer, so that the answer is a plain
  // AND-OR from flops. The request address is stable from the start to the answer.
  assign select_decode[0] = first_block & (word == WORD_ID);
  assign select_decode[1] = first_block & (word == WORD_CONFIG);
  assign select_decode[2] = first_block & (word == WORD_TICK);
  assign select_decode[3] = first_block & (word == WORD_TIMEOUT);
  assign select_decode[4] = first_block & (word == WORD_GUARD);
  assign select_decode[5] = first_block & (word == WORD_HOLD_FREE);
  assign select_decode[6] = first_block & (word == WORD_FAR);
  assign select_decode[7] = first_block & (word == WORD_VERSION);
  assign select_decode[8] = first_block & (word == WORD_TEID);
  assign select_decode[9] = status_block & context_valid;
  assign select_decode[10] = far_block & context_valid;

  generate
    for (k = 0; k < 8; k = k + 1) begin : counter_select
      assign select_decode[11+k] = counter_block & (request_address[4:2] == k);
    end
    for (k = 0; k < 16; k = k + 1) begin : template_select
      assign select_decode[19+k] = template_block & (word == k);
    end
  endgenerate

  always @(posedge clk) begin
    read_select <= select_decode;
  end

  // READ MUX
  assign read_sources[31:0] = IDENTIFIER;
  assign read_sources[63:32] = CONFIGURATION;
  assign read_sources[95:64] = {16'd0, tick};
  assign read_sources[127:96] = {16'd0, timeout};
  assign read_sources[159:128] = {16'd0, guard};
  assign read_sources[191:160] = {23'd0, free_cells};
  assign read_sources[223:192] = {16'd0, command_far};
  assign read_sources[255:224] = {15'd0, command_version};
  assign read_sources[287:256] = command_teid;
  assign read_sources[319:288] = status_word;
  assign read_sources[351:320] = far_word;
  assign read_sources[607:352] = counts;
  assign read_sources[1119:608] = template;

  always @(*) begin
    read_value = 32'd0;
    for (source = 0; source < READ_SOURCES; source = source + 1)
      read_value = read_value | ({32{read_select[source]}} & read_sources[32*source +: 32]);
  end

  // RESPONSE DATA
  pss_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always @(posedge response_clk) begin
    if (read_last)
      response_data <= read_value;
    else
      response_data <= 32'd0;
  end

  // OUTPUTS
  assign tick_cycles = tick;
  assign timeout_ticks = timeout;
  assign guard_ticks = guard;
  assign create_far = command_far;
  assign create_old_version = command_version[7:0];
  assign create_new_version = command_version[15:8];
  assign build_ipv6 = command_version[16];
  assign build_teid = command_teid;
  assign build_template = template;

endmodule
