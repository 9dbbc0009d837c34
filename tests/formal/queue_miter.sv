// Miter of the marker queue and its mutant, whose queue state outputs must stay equal after reset.
module queue_miter (
  input wire clk
);

  localparam NUM_CONTEXTS = 16;
  localparam CONTEXT_BITS = 5;

  wire                    rst;
  wire                    push;
  wire                    taken;
  wire [CONTEXT_BITS-1:0] context;
  wire                    queued;
  wire                    full;
  wire [NUM_CONTEXTS-1:0] head;
  wire [NUM_CONTEXTS-1:0] grant;
  wire [NUM_CONTEXTS-1:0] accept;
  wire                    timeout_hold;
  wire [NUM_CONTEXTS-1:0] due;
  wire [NUM_CONTEXTS-1:0] requested;
  wire [NUM_CONTEXTS-1:0] timed_out;
  wire                    mutant_queued;
  wire                    mutant_full;
  wire [NUM_CONTEXTS-1:0] mutant_head;
  wire [NUM_CONTEXTS-1:0] mutant_grant;

  marker_env #(
    .NUM_CONTEXTS (NUM_CONTEXTS),
    .CONTEXT_BITS (CONTEXT_BITS)
  ) env (
    .clk           (clk),
    .rst           (rst),
    .request       (),
    .context       (context),
    .pop           (),
    .push          (push),
    .taken         (taken),
    .select_marker (),
    .marker_ready  (),
    .marker_valid  (),
    .marker_soon   (),
    .marker_data   (),
    .marker_keep   (),
    .queued        (queued),
    .full          (full),
    .head          (head),
    .grant         (grant),
    .accept        (accept),
    .timeout_hold  (timeout_hold),
    .due           (due),
    .requested     (requested),
    .timed_out     (timed_out)
  );

  pss_egress_marker_mutant #(
    .NUM_CONTEXTS (NUM_CONTEXTS),
    .CONTEXT_BITS (CONTEXT_BITS)
  ) mutant (
    .clk               (clk),
    .rst               (rst),
    .marker_accept     (accept),
    .push              (push),
    .push_context      (context),
    .timeout_hold      (timeout_hold),
    .marker_taken      (taken),
    .queued            (mutant_queued),
    .full              (mutant_full),
    .head              (mutant_head),
    .marker_grant      (mutant_grant),
    .context_due       (due),
    .context_requested (requested),
    .context_timed_out (timed_out),
    .ev_timeout        (),
    .timeout_valid     (),
    .timeout_onehot    (),
    .timeout_index     ()
  );

  // The timeout pick reads no entry, so it is left out.
  always @*
    if (!rst) begin
      same_queued: assert (queued == mutant_queued);
      same_full: assert (full == mutant_full);
      same_head: assert (head == mutant_head);
      same_grant: assert (grant == mutant_grant);
    end

endmodule
