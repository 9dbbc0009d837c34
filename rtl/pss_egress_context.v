// One entry of the handover context table.
module pss_egress_context (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  // CREATE AND BUILD
  input  wire        create_write,
  input  wire [15:0] create_far,           // already zero during reset
  input  wire [7:0]  create_old_version,
  input  wire [7:0]  create_new_version,
  input  wire        build_hit,

  // TIMER
  input  wire        tick,
  input  wire [15:0] timeout_ticks,
  input  wire [15:0] guard_ticks,

  // GRANT STAGE WRITES
  input  wire        touch,                // superset of the writes below
  input  wire [3:0]  mask_set,
  input  wire        marker_accept,
  input  wire        marker_grant,
  input  wire        timeout_inhibit,
  input  wire        count_increment,
  input  wire        count_decrement,

  // FIELDS
  output reg  [15:0] far,
  output reg  [7:0]  old_version,
  output reg  [7:0]  new_version,

  // STATE
  output wire        idle,
  output wire        building,
  output wire        waiting,
  output wire        due,
  output wire        releasing,
  output wire        guard,
  output wire        live,
  output reg         timed_out,
  output reg         requested,
  output reg  [3:0]  mask,
  output reg         changed,              // grant stage view changed
  output reg  [8:0]  count,
  output wire        count_zero
);

  localparam IDLE      = 0;
  localparam BUILDING  = 1;
  localparam WAITING   = 2;
  localparam DUE       = 3;
  localparam RELEASING = 4;
  localparam GUARD     = 5;

  reg  [5:0]  state;                       // one-hot
  reg  [15:0] timer;
  wire [5:0]  state_next;
  wire [15:0] timer_next;
  wire [8:0]  count_next;
  wire [8:0]  count_plus;
  wire [8:0]  count_minus;
  wire        timer_zero;
  wire        expire;
  wire        timeout;
  wire        to_waiting;
  wire        to_due;
  wire        to_releasing;
  wire        to_guard;
  wire        to_idle;
  wire        static_clk;
  wire        dynamic_clk;
  wire        static_enable;
  wire        dynamic_enable;

  assign idle = state[IDLE];
  assign building = state[BUILDING];
  assign waiting = state[WAITING];
  assign due = state[DUE];
  assign releasing = state[RELEASING];
  assign guard = state[GUARD];
  assign live = waiting | due | releasing;

  assign count_zero = ~|count;
  assign timer_zero = ~|timer;

  // TRANSITIONS
  assign expire = tick & timer_zero;
  assign timeout = waiting & expire & ~timeout_inhibit & ~marker_accept;
  assign to_waiting = building & build_hit;
  assign to_due = waiting & (marker_accept | timeout);
  assign to_releasing = due & marker_grant;
  assign to_guard = releasing & count_zero;
  assign to_idle = guard & expire;

  assign state_next[IDLE] = (idle & ~create_write) | to_idle;
  assign state_next[BUILDING] = create_write | (building & ~build_hit);
  assign state_next[WAITING] = to_waiting | (waiting & ~to_due);
  assign state_next[DUE] = to_due | (due & ~to_releasing);
  assign state_next[RELEASING] = to_releasing | (releasing & ~to_guard);
  assign state_next[GUARD] = to_guard | (guard & ~to_idle);

  assign timer_next = to_waiting ? timeout_ticks :
                      to_guard ? guard_ticks :
                      (tick & ~timer_zero) ? timer - 16'd1 :
                      timer;

  // The increment and decrement are written out bit by bit so that synthesis keeps them apart and
  // selects late, because the increment comes at the end of the grant loop.
  genvar b;
  generate
    for (b = 0; b < 9; b = b + 1) begin : count_bit
      if (b == 0) begin : lowest
        assign count_plus[b] = ~count[b];
        assign count_minus[b] = ~count[b];
      end else begin : higher
        assign count_plus[b] = count[b] ^ (&count[b-1:0]);
        assign count_minus[b] = count[b] ^ ~(|count[b-1:0]);
      end
    end
  endgenerate

  assign count_next = (count_increment & ~count_decrement) ? count_plus :
                      (count_decrement & ~count_increment) ? count_minus :
                      count;

  // CLOCK GATES
  assign static_enable = create_write | rst;
  assign dynamic_enable = rst | create_write | build_hit | touch | (tick & (waiting | guard)) | (releasing & count_zero);

  pss_clock_gate static_gate (
    .clk         (clk),
    .enable      (static_enable),
    .test_enable (scan_en),
    .gated_clk   (static_clk)
  );

  pss_clock_gate dynamic_gate (
    .clk         (clk),
    .enable      (dynamic_enable),
    .test_enable (scan_en),
    .gated_clk   (dynamic_clk)
  );

  // FIELDS
  always @(posedge static_clk) begin
    far <= create_far;
    old_version <= create_old_version;
    new_version <= create_new_version;
  end

  // STATE, MASK AND COUNT
  always @(posedge dynamic_clk)
    if (rst) begin
      state <= 6'b000001;
      timed_out <= 1'b0;
      requested <= 1'b0;
      mask <= 4'd0;
      count <= 9'd0;
    end else if (create_write) begin
      state <= state_next;
      timed_out <= 1'b0;
      requested <= 1'b0;
      mask <= 4'd0;
      count <= 9'd0;
    end else begin
      state <= state_next;
      timed_out <= timed_out | timeout;
      requested <= requested | marker_accept;
      mask <= mask | mask_set;
      count <= count_next;
    end

  // TIMER
  always @(posedge dynamic_clk)
    timer <= timer_next;

  // CHANGE FLAG
  // Entering WAITING and leaving GUARD are left out because the context is not live on either side.
  always @(posedge clk)
    if (rst)
      changed <= 1'b0;
    else
      changed <= to_due | to_releasing | to_guard | |(mask_set & ~mask);

endmodule
