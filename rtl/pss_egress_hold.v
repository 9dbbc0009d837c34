// Park and release sequencing towards the hold-queue manager.
module pss_egress_hold #(
  parameter NUM_CONTEXTS = 32,
  parameter CONTEXT_BITS = 5
) (
  input  wire                      clk,
  input  wire                      rst,
  input  wire                      port_open,

  // PARK DECISIONS
  input  wire [3:0]                park_decide,
  input  wire [4*CONTEXT_BITS-1:0] match_index,
  input  wire [3:0]                pipe_active,     // egress still takes its words
  output wire [3:0]                park_block,

  // HOLD-QUEUE MANAGER
  input  wire                      hold_idle,
  input  wire                      park_done,
  input  wire                      park_dropped,
  output reg                       park_start,
  output reg  [1:0]                park_pipe,
  output reg  [CONTEXT_BITS-1:0]   park_context,
  output reg                       release_start,
  output reg  [CONTEXT_BITS-1:0]   release_context,

  // RELEASE
  input  wire [NUM_CONTEXTS-1:0]   context_releasing,
  input  wire [NUM_CONTEXTS-1:0]   context_count_zero,
  input  wire                      hold_grant,
  input  wire                      release_end,
  output reg                       release_staged,
  output reg  [NUM_CONTEXTS-1:0]   release_onehot,
  output reg  [NUM_CONTEXTS-1:0]   park_onehot,     // context of the running park
  output wire [NUM_CONTEXTS-1:0]   count_decrement,
  output reg                       ev_dropped
);

  reg  [3:0]                pending;
  reg  [4*CONTEXT_BITS-1:0] pending_index;
  reg  [3:0]                running_pipe;            // one-hot, zero when idle
  reg                       busy;
  reg                       prefer_release;
  reg  [1:0]                fall_age;                // a count fell lately
  wire [NUM_CONTEXTS-1:0]   pending_context;
  reg  [NUM_CONTEXTS-1:0]   eligible;
  reg  [NUM_CONTEXTS-1:0]   candidate;               // next context to release, one-hot
  reg  [NUM_CONTEXTS-1:0]   release_last;
  wire [NUM_CONTEXTS-1:0]   release_pick;
  wire [CONTEXT_BITS-1:0]   candidate_index;
  wire [NUM_CONTEXTS-1:0]   start_onehot;
  wire [CONTEXT_BITS-1:0]   start_index;
  wire [3:0]                park_ready;
  wire [3:0]                park_pick;
  wire [1:0]                park_pick_index;
  wire                      hold_free;
  wire                      want_park;
  wire                      want_release;
  wire                      start_park;
  wire                      start_release;
  wire                      park_end;
  wire                      count_falls;

  assign park_block = pending | running_pipe;
  assign park_end = park_done | park_dropped;

  // CONTEXTS WITH A PARK NOT YET LINKED
  genvar c;
  generate
    for (c = 0; c < NUM_CONTEXTS; c = c + 1) begin : entry
      localparam [CONTEXT_BITS-1:0] INDEX = c;

      assign pending_context[c] = (pending[0] & (pending_index[0 +: CONTEXT_BITS] == INDEX)) |
                                  (pending[1] & (pending_index[CONTEXT_BITS +: CONTEXT_BITS] == INDEX)) |
                                  (pending[2] & (pending_index[2*CONTEXT_BITS +: CONTEXT_BITS] == INDEX)) |
                                  (pending[3] & (pending_index[3*CONTEXT_BITS +: CONTEXT_BITS] == INDEX));
      assign start_onehot[c] = start_index == INDEX;
    end
  endgenerate

  // A context releases only once every park decided for it is linked, so that its count equals the
  // packets in its queue. No candidate starts for two cycles after a count falls, because the
  // registered pick is two cycles old and would predate the new count.
  assign count_falls = hold_grant | park_dropped;

  always @(posedge clk)
    if (rst) begin
      eligible <= {NUM_CONTEXTS{1'b0}};
      fall_age <= 2'd0;
    end else begin
      eligible <= context_releasing & ~context_count_zero & ~pending_context & ~park_onehot;
      fall_age <= {fall_age[0], count_falls};
    end

  // START ONE PARK OR ONE RELEASE
  assign park_ready = pending & ~pipe_active;
  assign hold_free = hold_idle & ~busy & port_open;
  assign want_park = |park_ready;
  assign want_release = |candidate & ~|fall_age;
  assign start_park = hold_free & want_park & (~want_release | ~prefer_release);
  assign start_release = hold_free & want_release & ~start_park;

  pss_egress_matrix #(
    .WIDTH (4)
  ) park_order (
    .clk     (clk),
    .rst     (rst),
    .request (park_ready),
    .update  (start_park),
    .grant   (park_pick)
  );

  pss_egress_pick #(
    .WIDTH (NUM_CONTEXTS)
  ) release_order (
    .request (eligible),
    .last    (release_last),
    .grant   (release_pick)
  );

  always @(posedge clk)
    if (rst) begin
      candidate <= {NUM_CONTEXTS{1'b0}};
      release_last <= {NUM_CONTEXTS{1'b0}};
    end else begin
      candidate <= release_pick;

      if (start_release)
        release_last <= candidate;
    end

  pss_egress_encode #(
    .WIDTH (4),
    .BITS  (2)
  ) park_encode (
    .onehot (park_pick),
    .index  (park_pick_index)
  );

  pss_egress_encode #(
    .WIDTH (NUM_CONTEXTS),
    .BITS  (CONTEXT_BITS)
  ) release_encode (
    .onehot (candidate),
    .index  (candidate_index)
  );

  assign start_index = ({CONTEXT_BITS{park_pick[0]}} & pending_index[0 +: CONTEXT_BITS]) |
                       ({CONTEXT_BITS{park_pick[1]}} & pending_index[CONTEXT_BITS +: CONTEXT_BITS]) |
                       ({CONTEXT_BITS{park_pick[2]}} & pending_index[2*CONTEXT_BITS +: CONTEXT_BITS]) |
                       ({CONTEXT_BITS{park_pick[3]}} & pending_index[3*CONTEXT_BITS +: CONTEXT_BITS]);

  assign count_decrement = (release_onehot & {NUM_CONTEXTS{hold_grant}}) | (park_onehot & {NUM_CONTEXTS{park_dropped}});

  // PENDING PARKS
  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : pipe
      always @(posedge clk)
        if (rst)
          pending[p] <= 1'b0;
        else if (park_decide[p])
          pending[p] <= 1'b1;
        else if (start_park && park_pick[p])
          pending[p] <= 1'b0;

      always @(posedge clk)
        if (park_decide[p])
          pending_index[p*CONTEXT_BITS +: CONTEXT_BITS] <= match_index[p*CONTEXT_BITS +: CONTEXT_BITS];
    end
  endgenerate

  // RUNNING PARK AND RELEASE
  always @(posedge clk)
    if (rst) begin
      running_pipe <= 4'd0;
      park_onehot <= {NUM_CONTEXTS{1'b0}};
      release_onehot <= {NUM_CONTEXTS{1'b0}};
      release_staged <= 1'b0;
      busy <= 1'b0;
      prefer_release <= 1'b0;
    end else begin
      if (start_park) begin
        running_pipe <= park_pick;
        park_onehot <= start_onehot;
      end else if (park_end) begin
        running_pipe <= 4'd0;
        park_onehot <= {NUM_CONTEXTS{1'b0}};
      end

      if (start_release)
        release_onehot <= candidate;

      if (start_release)
        release_staged <= 1'b1;
      else if (hold_grant)
        release_staged <= 1'b0;

      if (start_park || start_release)
        busy <= 1'b1;
      else if (park_end || release_end)
        busy <= 1'b0;

      if (start_park)
        prefer_release <= 1'b1;
      else if (start_release)
        prefer_release <= 1'b0;
    end

  // START PULSES AND EVENTS
  always @(posedge clk)
    if (rst) begin
      park_start <= 1'b0;
      release_start <= 1'b0;
      ev_dropped <= 1'b0;
    end else begin
      park_start <= start_park;
      release_start <= start_release;
      ev_dropped <= park_dropped;
    end

  always @(posedge clk) begin
    if (start_park) begin
      park_pipe <= park_pick_index;
      park_context <= start_index;
    end

    if (start_release)
      release_context <= candidate_index;
  end

endmodule
