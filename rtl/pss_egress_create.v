// Create check of a new context and the write data shared by every entry.
module pss_egress_create #(
  parameter NUM_CONTEXTS = 32,
  parameter CONTEXT_BITS = 5
) (
  input  wire                       clk,
  input  wire                       rst,
  input  wire                       scan_en,

  // REQUEST
  input  wire                       create_request,
  input  wire [CONTEXT_BITS-1:0]    create_context,
  input  wire [15:0]                create_far,
  input  wire [7:0]                 create_old_version,
  input  wire [7:0]                 create_new_version,
  output reg                        create_ack,
  output reg                        create_ok,

  // CONTEXT TABLE
  input  wire [NUM_CONTEXTS-1:0]    context_idle,
  input  wire [NUM_CONTEXTS-1:0]    context_busy,     // building, waiting, due or releasing
  input  wire [NUM_CONTEXTS*16-1:0] context_far,
  output wire [NUM_CONTEXTS-1:0]    create_write,
  output wire [15:0]                write_far,        // zero during reset
  output wire [7:0]                 write_old_version,
  output wire [7:0]                 write_new_version
);

  reg                          pending;
  reg                          checked;
  reg                          accepted;
  reg  [CONTEXT_BITS-1:0]      index;
  reg  [15:0]                  far;
  reg  [7:0]                   old_version;
  reg  [7:0]                   new_version;
  wire [NUM_CONTEXTS-1:0]      selected;
  wire [NUM_CONTEXTS-1:0]      target;
  wire [NUM_CONTEXTS-1:0]      far_equal;
  wire                         target_idle;
  wire                         far_taken;
  wire                         accept;
  wire                         request_clk;

  // REQUEST REGISTER
  pss_clock_gate request_gate (
    .clk         (clk),
    .enable      (create_request),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always @(posedge request_clk) begin
    index <= create_context;
    far <= create_far;
    old_version <= create_old_version;
    new_version <= create_new_version;
  end

  always @(posedge clk)
    if (rst)
      pending <= 1'b0;
    else
      pending <= create_request;

  // CHECK
  // An index at or above the table size decodes to no entry and is refused as not idle. The result
  // is written one cycle later, which is safe because only a create leaves IDLE and creates come
  // one at a time.
  genvar c;
  generate
    for (c = 0; c < NUM_CONTEXTS; c = c + 1) begin : entry
      localparam [CONTEXT_BITS-1:0] INDEX = c;

      assign selected[c] = index == INDEX;
      assign far_equal[c] = context_far[16*c +: 16] == far;
    end
  endgenerate

  assign target = selected & {NUM_CONTEXTS{pending}};
  assign target_idle = |(target & context_idle);
  assign far_taken = |(far_equal & context_busy);
  assign accept = target_idle & ~far_taken & (old_version != new_version);

  always @(posedge clk)
    if (rst) begin
      checked <= 1'b0;
      accepted <= 1'b0;
    end else begin
      checked <= pending;
      accepted <= pending & accept;
    end

  assign create_write = selected & {NUM_CONTEXTS{checked & accepted}};

  assign write_far = far & {16{~rst}};
  assign write_old_version = old_version & {8{~rst}};
  assign write_new_version = new_version & {8{~rst}};

  // ANSWER
  always @(posedge clk)
    if (rst) begin
      create_ack <= 1'b0;
      create_ok <= 1'b0;
    end else begin
      create_ack <= checked;
      create_ok <= checked & accepted;
    end

endmodule
