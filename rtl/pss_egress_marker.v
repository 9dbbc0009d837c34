// Queue of requested end markers and the pick of the next timed-out context.
module pss_egress_marker #(
  parameter NUM_CONTEXTS = 32,
  parameter CONTEXT_BITS = 5
) (
  input  wire                    clk,
  input  wire                    rst,

  // REQUESTS AND GRANTS
  input  wire [NUM_CONTEXTS-1:0] marker_accept,     // context requested now
  input  wire                    push,              // request accepted last cycle
  input  wire [CONTEXT_BITS-1:0] push_context,
  input  wire                    timeout_hold,      // no timed-out pick next cycle
  input  wire                    marker_taken,      // head marker granted
  output wire                    queued,
  output wire                    full,
  output wire [NUM_CONTEXTS-1:0] head,
  output wire [NUM_CONTEXTS-1:0] marker_grant,

  // TIMED-OUT CONTEXTS
  input  wire [NUM_CONTEXTS-1:0] context_due,
  input  wire [NUM_CONTEXTS-1:0] context_requested,
  input  wire [NUM_CONTEXTS-1:0] context_timed_out,
  output reg                     ev_timeout,
  output reg                     timeout_valid,
  output reg  [NUM_CONTEXTS-1:0] timeout_onehot,
  output reg  [CONTEXT_BITS-1:0] timeout_index
);

  localparam DEPTH = 4;

  reg  [DEPTH-1:0]              filled;             // contiguous from entry 0
  reg  [DEPTH*CONTEXT_BITS-1:0] entry;
  wire [DEPTH-1:0]              filled_next;
  wire [NUM_CONTEXTS-1:0]       unrequested;
  wire [NUM_CONTEXTS-1:0]       unrequested_below;
  wire [NUM_CONTEXTS-1:0]       first;
  wire [CONTEXT_BITS-1:0]       first_index;

  // The push comes one cycle after the accept, so the queue refuses requests one entry early.
  assign queued = filled[0];
  assign full = filled[DEPTH-2];
  assign marker_grant = head & {NUM_CONTEXTS{marker_taken}};

  // HEAD DECODE
  genvar c;
  generate
    for (c = 0; c < NUM_CONTEXTS; c = c + 1) begin : head_entry
      localparam [CONTEXT_BITS-1:0] INDEX = c;

      assign head[c] = filled[0] & (entry[0 +: CONTEXT_BITS] == INDEX);
    end
  endgenerate

  // ENTRIES
  genvar k;
  generate
    for (k = 0; k < DEPTH; k = k + 1) begin : slot
      wire below_filled;
      wire above_filled;
      wire target;
      wire load;
      wire [CONTEXT_BITS-1:0] shifted;

      if (k == 0) begin : bottom
        assign below_filled = 1'b1;
      end else begin : middle
        assign below_filled = filled[k-1];
      end

      if (k == DEPTH - 1) begin : top
        assign above_filled = 1'b0;
        assign shifted = {CONTEXT_BITS{1'b0}};
      end else begin : lower
        assign above_filled = filled[k+1];
        assign shifted = entry[(k+1)*CONTEXT_BITS +: CONTEXT_BITS];
      end

      // A push lands in the first free entry, one lower when the head leaves in the same cycle.
      assign target = marker_taken ? (filled[k] & ~above_filled) : (below_filled & ~filled[k]);
      assign load = (push & target) | marker_taken;
      assign filled_next[k] = marker_taken ? (above_filled | (push & target)) : (filled[k] | (push & target));

      always @(posedge clk)
        if (load)
          entry[k*CONTEXT_BITS +: CONTEXT_BITS] <= (push & target) ? push_context : shifted;
    end
  endgenerate

  always @(posedge clk)
    if (rst)
      filled <= {DEPTH{1'b0}};
    else
      filled <= filled_next;

  // NEXT TIMED-OUT CONTEXT
  // The pick is held off for a cycle after an accept or an early context write, because the
  // context's flag is set only at the edge and the pick could name it again.
  assign unrequested = context_due & ~context_requested;

  pss_egress_prefix #(
    .WIDTH (NUM_CONTEXTS)
  ) timeout_scan (
    .vector (unrequested),
    .below  (unrequested_below)
  );

  assign first = unrequested & ~unrequested_below;

  pss_egress_encode #(
    .WIDTH (NUM_CONTEXTS),
    .BITS  (CONTEXT_BITS)
  ) timeout_encode (
    .onehot (first),
    .index  (first_index)
  );

  // Timeout event at the accept
  always @(posedge clk)
    if (rst)
      ev_timeout <= 1'b0;
    else
      ev_timeout <= |(marker_accept & context_timed_out);

  always @(posedge clk)
    if (rst) begin
      timeout_valid <= 1'b0;
      timeout_onehot <= {NUM_CONTEXTS{1'b0}};
      timeout_index <= {CONTEXT_BITS{1'b0}};
    end else begin
      timeout_valid <= |unrequested & ~timeout_hold;
      timeout_onehot <= first;
      timeout_index <= first_index;
    end

endmodule
