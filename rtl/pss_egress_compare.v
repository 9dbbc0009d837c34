// Compares one head descriptor with every context.
module pss_egress_compare #(
  parameter NUM_CONTEXTS = 32,
  parameter CONTEXT_BITS = 5
) (
  input  wire                       valid,
  input  wire                       barrier,
  input  wire [15:0]                far,
  input  wire [7:0]                 version,
  input  wire [NUM_CONTEXTS*16-1:0] context_far,
  input  wire [NUM_CONTEXTS*8-1:0]  context_old_version,
  input  wire [NUM_CONTEXTS*8-1:0]  context_new_version,
  input  wire [NUM_CONTEXTS-1:0]    context_live,
  input  wire [NUM_CONTEXTS-1:0]    context_waiting,
  input  wire [NUM_CONTEXTS-1:0]    context_releasing,
  input  wire [4*NUM_CONTEXTS-1:0]  context_mask,          // slice i holds mask bit i
  input  wire [NUM_CONTEXTS-1:0]    context_completes,     // only this pipe's bit missing
  output wire [NUM_CONTEXTS-1:0]    match,
  output wire                       match_any,             // matched a live context
  output wire [CONTEXT_BITS-1:0]    match_index,
  output wire                       version_old,
  output wire                       version_new,
  output wire                       hit_waiting,
  output wire                       hit_releasing,
  output wire [3:0]                 mask_read,
  output wire                       completion             // barrier completes its context alone
);

  wire [NUM_CONTEXTS-1:0] old_equal;
  wire [NUM_CONTEXTS-1:0] new_equal;

  // FAR AND VERSIONS OF EVERY CONTEXT
  // The versions are compared per context beside the FAR, to keep a barrier's completion one AND-OR
  // behind the compares.
  genvar c;
  generate
    for (c = 0; c < NUM_CONTEXTS; c = c + 1) begin : entry
      assign match[c] = valid & context_live[c] & (far == context_far[16*c +: 16]);
      assign old_equal[c] = version == context_old_version[8*c +: 8];
      assign new_equal[c] = version == context_new_version[8*c +: 8];
    end
  endgenerate

  assign match_any = |match;

  pss_egress_encode #(
    .WIDTH (NUM_CONTEXTS),
    .BITS  (CONTEXT_BITS)
  ) encode (
    .onehot (match),
    .index  (match_index)
  );

  assign version_old = |(match & old_equal);
  assign version_new = |(match & new_equal);
  assign completion = barrier & |(match & new_equal & context_completes);

  // STATE OF THE MATCHED CONTEXT
  assign hit_waiting = |(match & context_waiting);
  assign hit_releasing = |(match & context_releasing);
  assign mask_read[0] = |(match & context_mask[0 +: NUM_CONTEXTS]);
  assign mask_read[1] = |(match & context_mask[NUM_CONTEXTS +: NUM_CONTEXTS]);
  assign mask_read[2] = |(match & context_mask[2*NUM_CONTEXTS +: NUM_CONTEXTS]);
  assign mask_read[3] = |(match & context_mask[3*NUM_CONTEXTS +: NUM_CONTEXTS]);

endmodule
