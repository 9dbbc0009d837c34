// End-marker builder and marker queue under a model of the grant stage with free inputs.
module marker_env #(
  parameter NUM_CONTEXTS = 16,
  parameter CONTEXT_BITS = 5
) (
  input  wire                    clk,
  output reg                     rst,
  output wire                    request,
  output wire [CONTEXT_BITS-1:0] context,
  output wire                    pop,
  output reg                     push,
  output wire                    taken,
  output reg                     select_marker,
  output wire                    marker_ready,
  output wire                    marker_valid,
  output wire                    marker_soon,
  output wire [511:0]            marker_data,
  output wire [63:0]             marker_keep,
  output wire                    queued,
  output wire                    full,
  output wire [NUM_CONTEXTS-1:0] head,
  output wire [NUM_CONTEXTS-1:0] grant,
  output wire [NUM_CONTEXTS-1:0] accept,
  output wire                    timeout_hold,
  output wire [NUM_CONTEXTS-1:0] due,
  output wire [NUM_CONTEXTS-1:0] requested,
  output wire [NUM_CONTEXTS-1:0] timed_out
);

  // FREE INPUTS
  (* anyseq *) reg                    request_free;
  (* anyseq *) reg                    advance;
  (* anyseq *) reg                    port_open;
  (* anyseq *) reg                    boundary_free;
  (* anyseq *) reg [CONTEXT_BITS-1:0] context_free;
  (* anyseq *) reg [NUM_CONTEXTS-1:0] accept_free;
  (* anyseq *) reg                    timeout_hold_free;
  (* anyseq *) reg [NUM_CONTEXTS-1:0] due_free;
  (* anyseq *) reg [NUM_CONTEXTS-1:0] requested_free;
  (* anyseq *) reg [NUM_CONTEXTS-1:0] timed_out_free;

  wire boundary;

  assign context = context_free;
  assign accept = accept_free;
  assign timeout_hold = timeout_hold_free;
  assign due = due_free;
  assign requested = requested_free;
  assign timed_out = timed_out_free;

  // RESET
  // Reset holds for the first cycle only, which is the state every proof starts from.
  initial rst = 1'b1;

  always @(posedge clk)
    rst <= 1'b0;

  // GRANT STAGE
  // Requests are held off while the queue is full, a request accepted now is pushed in the next cycle,
  // and the marker is granted at a boundary only while it is queued and staged or about to be.
  assign request = request_free & ~full;
  assign pop = select_marker & marker_valid & advance;
  assign boundary = select_marker ? pop : boundary_free;
  assign taken = boundary & port_open & queued & (marker_soon | (marker_valid & ~pop));

  always @(posedge clk)
    if (rst) begin
      select_marker <= 1'b0;
      push <= 1'b0;
    end else begin
      select_marker <= boundary ? taken : select_marker;
      push <= request & marker_ready;
    end

  // BUILDER AND QUEUE
  pss_marker #(
    .NUM_CONTEXTS (NUM_CONTEXTS),
    .CONTEXT_BITS (CONTEXT_BITS)
  ) builder (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .build_request    (1'b0),
    .build_context_in ({CONTEXT_BITS{1'b0}}),
    .build_ipv6       (1'b0),
    .build_teid       (32'd0),
    .build_template   (512'd0),
    .build_done       (),
    .build_context    (),
    .marker_request   (request),
    .marker_context   (context),
    .marker_ready     (marker_ready),
    .marker_valid     (marker_valid),
    .marker_soon      (marker_soon),
    .marker_data      (marker_data),
    .marker_keep      (marker_keep),
    .marker_pop       (pop)
  );

  pss_egress_marker #(
    .NUM_CONTEXTS (NUM_CONTEXTS),
    .CONTEXT_BITS (CONTEXT_BITS)
  ) queue (
    .clk               (clk),
    .rst               (rst),
    .marker_accept     (accept),
    .push              (push),
    .push_context      (context),
    .timeout_hold      (timeout_hold),
    .marker_taken      (taken),
    .queued            (queued),
    .full              (full),
    .head              (head),
    .marker_grant      (grant),
    .context_due       (due),
    .context_requested (requested),
    .context_timed_out (timed_out),
    .ev_timeout        (),
    .timeout_valid     (),
    .timeout_onehot    (),
    .timeout_index     ()
  );

endmodule
