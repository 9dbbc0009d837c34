// Match stage of one pipe, which registers the match of the next head.
module pss_egress_match #(
  parameter NUM_CONTEXTS = 32,
  parameter CONTEXT_BITS = 5,
  parameter PIPE         = 0
) (
  input  wire                       clk,
  input  wire                       rst,

  // HEAD SLOTS
  input  wire                       d0_valid,
  input  wire                       d0_barrier,
  input  wire [15:0]                d0_far,
  input  wire [7:0]                 d0_version,
  input  wire                       d1_valid,
  input  wire                       d1_barrier,
  input  wire [15:0]                d1_far,
  input  wire [7:0]                 d1_version,

  // CONTEXT TABLE
  input  wire [NUM_CONTEXTS*16-1:0] context_far,
  input  wire [NUM_CONTEXTS*8-1:0]  context_old_version,
  input  wire [NUM_CONTEXTS*8-1:0]  context_new_version,
  input  wire [NUM_CONTEXTS-1:0]    context_live,
  input  wire [NUM_CONTEXTS-1:0]    context_waiting,
  input  wire [NUM_CONTEXTS-1:0]    context_releasing,
  input  wire [4*NUM_CONTEXTS-1:0]  context_mask,

  // GRANT STAGE
  input  wire                       pop,
  input  wire                       park_decide,
  input  wire                       park_block,
  input  wire                       complete,

  // REGISTERED MATCH OF SLOT 0
  output reg                        match_valid,
  output reg  [NUM_CONTEXTS-1:0]    match,
  output reg                        match_any,
  output reg  [CONTEXT_BITS-1:0]    match_index,
  output reg                        version_old,
  output reg                        version_new,
  output reg                        hit_waiting,
  output reg                        hit_releasing,
  output reg  [3:0]                 mask_read,
  output reg                        completion_request,

  // EARLY REQUEST OF A NEW HEAD
  output wire                       early_request     // barrier completes its context alone
);

  localparam [3:0] OWN_BIT = 4'b0001 << PIPE;

  reg  [3:0]              compare_slot1;            // match_valid copies for the select
  reg  [3:0]              compare_slot0;            // complement copies
  wire                    fresh_head;
  wire                    match_valid_next;
  wire [NUM_CONTEXTS-1:0] completes;
  wire [NUM_CONTEXTS-1:0] other_bits;
  wire                    compare_valid;
  wire                    compare_barrier;
  wire [15:0]             compare_far;
  wire [7:0]              compare_version;
  wire [NUM_CONTEXTS-1:0] compare_match;
  wire                    compare_any;
  wire [CONTEXT_BITS-1:0] compare_index;
  wire                    compare_old;
  wire                    compare_new;
  wire                    compare_waiting;
  wire                    compare_releasing;
  wire [3:0]              compare_mask;
  wire                    compare_completion;
  wire [NUM_CONTEXTS-1:0] held_match;
  wire                    held_waiting;
  wire                    held_releasing;
  wire [3:0]              held_mask;
  wire                    held_completion;

  // ONE COMPARE FOR THE NEW DESCRIPTOR
  // Slot 0 is compared once, when it arrives in an empty slot 0, and slot 1 in every other cycle so
  // that its match is ready when slot 0 retires. The select then comes from a register, because
  // slot 1 is empty whenever slot 0 holds no matched descriptor.
  assign fresh_head = d0_valid & ~match_valid;
  assign compare_valid = (compare_slot1[0] & d1_valid) | (compare_slot0[0] & d0_valid);
  assign compare_barrier = (compare_slot1[0] & d1_barrier) | (compare_slot0[0] & d0_barrier);
  assign compare_far[7:0] = ({8{compare_slot1[1]}} & d1_far[7:0]) | ({8{compare_slot0[1]}} & d0_far[7:0]);
  assign compare_far[15:8] = ({8{compare_slot1[2]}} & d1_far[15:8]) | ({8{compare_slot0[2]}} & d0_far[15:8]);
  assign compare_version = ({8{compare_slot1[3]}} & d1_version) | ({8{compare_slot0[3]}} & d0_version);

  // CONTEXTS THAT A BARRIER OF THIS PIPE COMPLETES
  genvar c;
  generate
    for (c = 0; c < NUM_CONTEXTS; c = c + 1) begin : entry
      wire [3:0] bits;

      assign bits = {context_mask[3*NUM_CONTEXTS+c], context_mask[2*NUM_CONTEXTS+c], context_mask[NUM_CONTEXTS+c], context_mask[c]};
      assign other_bits[c] = &(bits | OWN_BIT);
    end
  endgenerate

  assign completes = context_waiting & other_bits;

  pss_egress_compare #(
    .NUM_CONTEXTS (NUM_CONTEXTS),
    .CONTEXT_BITS (CONTEXT_BITS)
  ) compare (
    .valid               (compare_valid),
    .barrier             (compare_barrier),
    .far                 (compare_far),
    .version             (compare_version),
    .context_far         (context_far),
    .context_old_version (context_old_version),
    .context_new_version (context_new_version),
    .context_live        (context_live),
    .context_waiting     (context_waiting),
    .context_releasing   (context_releasing),
    .context_mask        (context_mask),
    .context_completes   (completes),
    .match               (compare_match),
    .match_any           (compare_any),
    .match_index         (compare_index),
    .version_old         (compare_old),
    .version_new         (compare_new),
    .hit_waiting         (compare_waiting),
    .hit_releasing       (compare_releasing),
    .mask_read           (compare_mask),
    .completion          (compare_completion)
  );

  // HELD MATCH OF SLOT 0
  // A held match drops a context that stops being live, so a context created again is never
  // matched by a packet compared before.
  assign held_match = match & context_live;
  assign held_waiting = |(held_match & context_waiting);
  assign held_releasing = |(held_match & context_releasing);
  assign held_mask[0] = |(held_match & context_mask[0 +: NUM_CONTEXTS]);
  assign held_mask[1] = |(held_match & context_mask[NUM_CONTEXTS +: NUM_CONTEXTS]);
  assign held_mask[2] = |(held_match & context_mask[2*NUM_CONTEXTS +: NUM_CONTEXTS]);
  assign held_mask[3] = |(held_match & context_mask[3*NUM_CONTEXTS +: NUM_CONTEXTS]);
  assign held_completion = d0_barrier & version_new & held_waiting & (&(held_mask | OWN_BIT));

  // EARLY REQUEST
  // A barrier new in slot 0 asks for its marker here, so that the template rows are read while it
  // moves to the grant stage.
  assign early_request = fresh_head & ~park_block & compare_completion;

  // NEXT HEAD
  // A completion stays requested while its barrier waits at the head for the marker port. A head
  // whose early request was accepted requests again, and the grant stage ignores it in the next cycle.
  assign match_valid_next = pop ? d1_valid : d0_valid;

  // The compare select is copied four times, each with its own complement, so that the mux is one
  // AND-OR with nothing on the select, because this path decides the early request. The keep
  // attributes stop synthesis from merging the copies with match_valid.
  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : select_copy
      (* keep *)
      always @(posedge clk)
        if (rst) begin
          compare_slot1[k] <= 1'b0;
          compare_slot0[k] <= 1'b1;
        end else begin
          compare_slot1[k] <= match_valid_next;
          compare_slot0[k] <= ~match_valid_next;
        end
    end
  endgenerate

  (* keep *)
  always @(posedge clk)
    if (rst)
      match_valid <= 1'b0;
    else
      match_valid <= match_valid_next;

  always @(posedge clk)
    if (rst) begin
      match <= {NUM_CONTEXTS{1'b0}};
      match_any <= 1'b0;
      completion_request <= 1'b0;
    end else if (pop) begin
      match <= compare_match;
      match_any <= compare_any;
      completion_request <= compare_completion & ~park_decide;
    end else if (fresh_head) begin
      match <= compare_match;
      match_any <= compare_any;
      completion_request <= compare_completion & ~park_block;
    end else begin
      match <= held_match;
      match_any <= |held_match;
      completion_request <= (held_completion & ~park_block) | complete;
    end

  always @(posedge clk)
    if (pop || fresh_head) begin
      match_index <= compare_index;
      version_old <= compare_old;
      version_new <= compare_new;
      hit_waiting <= compare_waiting;
      hit_releasing <= compare_releasing;
      mask_read <= compare_mask;
    end else begin
      hit_waiting <= held_waiting;
      hit_releasing <= held_releasing;
      mask_read <= held_mask;
    end

endmodule
