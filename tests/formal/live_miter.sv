// Miter of the end-marker builder and its mutant on the same requests and pops.
module live_miter (
  input wire clk
);

  localparam NUM_CONTEXTS = 16;
  localparam CONTEXT_BITS = 5;

  wire                    rst;
  wire                    request;
  wire [CONTEXT_BITS-1:0] context;
  wire                    pop;
  wire                    select_marker;
  wire                    queued;
  wire                    marker_ready;
  wire                    marker_valid;
  wire                    marker_soon;
  wire [511:0]            marker_data;
  wire [63:0]             marker_keep;
  wire                    mutant_ready;
  wire                    mutant_valid;
  wire                    mutant_soon;
  wire [511:0]            mutant_data;
  wire [63:0]             mutant_keep;
  wire                    valid_read;

  marker_env #(
    .NUM_CONTEXTS (NUM_CONTEXTS),
    .CONTEXT_BITS (CONTEXT_BITS)
  ) env (
    .clk           (clk),
    .rst           (rst),
    .request       (request),
    .context       (context),
    .pop           (pop),
    .push          (),
    .taken         (),
    .select_marker (select_marker),
    .marker_ready  (marker_ready),
    .marker_valid  (marker_valid),
    .marker_soon   (marker_soon),
    .marker_data   (marker_data),
    .marker_keep   (marker_keep),
    .queued        (queued),
    .full          (),
    .head          (),
    .grant         (),
    .accept        (),
    .timeout_hold  (),
    .due           (),
    .requested     (),
    .timed_out     ()
  );

  pss_marker_mutant #(
    .NUM_CONTEXTS (NUM_CONTEXTS),
    .CONTEXT_BITS (CONTEXT_BITS)
  ) mutant (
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
    .marker_ready     (mutant_ready),
    .marker_valid     (mutant_valid),
    .marker_soon      (mutant_soon),
    .marker_data      (mutant_data),
    .marker_keep      (mutant_keep),
    .marker_pop       (pop)
  );

  // The outputs must agree wherever the grant stage reads them. It reads marker_valid only with the
  // marker selected or queued, and the marker's data and bytes only through the select.
  assign valid_read = select_marker | queued;

  always @*
    if (!rst) begin
      same_ready: assert (marker_ready == mutant_ready);
      same_soon: assert (marker_soon == mutant_soon);
      same_valid_read: assert ((marker_valid & valid_read) == (mutant_valid & valid_read));
      same_data_selected: assert (!select_marker || marker_data == mutant_data);
      same_keep_selected: assert (!select_marker || marker_keep == mutant_keep);
    end

endmodule
