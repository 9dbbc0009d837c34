// Egress unit around the context table and the grant stage.
module pss_egress #(
  parameter NUM_CONTEXTS = 32,
  parameter CONTEXT_BITS = 5
) (
  input  wire                    clk,
  input  wire                    rst,
  input  wire                    rst_table,         // table, create and status
  input  wire                    rst_output,        // output stage
  input  wire                    scan_en,

  // PIPES, PIPE p IN SLICE p
  input  wire [3:0]              d0_valid,
  input  wire [3:0]              d0_barrier,
  input  wire [3:0]              d0_complete,
  input  wire [63:0]             d0_far,
  input  wire [31:0]             d0_version,
  input  wire [27:0]             d0_words,
  input  wire [31:0]             d0_age,
  input  wire [3:0]              d1_valid,
  input  wire [3:0]              d1_barrier,
  input  wire [3:0]              barrier_entering,
  input  wire [63:0]             d1_far,
  input  wire [31:0]             d1_version,
  output wire [3:0]              desc_pop,
  input  wire [3:0]              pipe_full,
  input  wire [3:0]              w_valid,
  input  wire [3:0]              w_last,
  input  wire [2047:0]           w_data,
  input  wire [255:0]            w_keep,
  output wire [3:0]              w_pop,

  // HOLD-QUEUE MANAGER
  output wire                    park_start,
  output wire [1:0]              park_pipe,
  output wire [CONTEXT_BITS-1:0] park_context,
  input  wire                    hold_idle,
  input  wire                    park_done,
  input  wire                    park_dropped,
  output wire                    release_start,
  output wire [CONTEXT_BITS-1:0] release_context,
  input  wire                    r_valid,
  input  wire                    r_last,
  input  wire [511:0]            r_data,
  input  wire [63:0]             r_keep,
  output wire                    r_pop,

  // END-MARKER BUILDER
  output wire                    marker_request,
  output wire [CONTEXT_BITS-1:0] marker_context,
  input  wire                    marker_ready,
  input  wire                    marker_valid,
  input  wire                    marker_soon,
  input  wire [511:0]            marker_data,
  input  wire [63:0]             marker_keep,
  output wire                    marker_pop,
  input  wire                    build_done,
  input  wire [CONTEXT_BITS-1:0] build_context,

  // CONTROL
  input  wire [15:0]             tick_cycles,
  input  wire [15:0]             timeout_ticks,
  input  wire [15:0]             guard_ticks,
  input  wire                    create_request,
  input  wire [CONTEXT_BITS-1:0] create_context,
  input  wire [15:0]             create_far,
  input  wire [7:0]              create_old_version,
  input  wire [7:0]              create_new_version,
  output wire                    create_ack,
  output wire                    create_ok,
  input  wire [CONTEXT_BITS-1:0] status_context,
  output wire [31:0]             status_word,
  output wire [31:0]             far_word,

  // EVENTS
  output wire                    ev_forwarded,
  output wire                    ev_parked,
  output wire                    ev_dropped,
  output wire                    ev_released,
  output wire                    ev_marker,
  output wire                    ev_timeout,
  output wire                    ev_unknown_version,
  output wire                    ev_stray_barrier,

  // EGRESS PORT
  output wire [511:0]            m_axis_tdata,
  output wire [63:0]             m_axis_tkeep,
  output wire                    m_axis_tlast,
  output wire                    m_axis_tvalid,
  input  wire                    m_axis_tready,
  input  wire                    port_open
);

  // CONTEXT TABLE WIRES
  wire [16*NUM_CONTEXTS-1:0] context_far;
  wire [8*NUM_CONTEXTS-1:0]  context_old_version;
  wire [8*NUM_CONTEXTS-1:0]  context_new_version;
  wire [NUM_CONTEXTS-1:0]    context_idle;
  wire [NUM_CONTEXTS-1:0]    context_building;
  wire [NUM_CONTEXTS-1:0]    context_waiting;
  wire [NUM_CONTEXTS-1:0]    context_due;
  wire [NUM_CONTEXTS-1:0]    context_releasing;
  wire [NUM_CONTEXTS-1:0]    context_guard;
  wire [NUM_CONTEXTS-1:0]    context_live;
  wire [NUM_CONTEXTS-1:0]    context_busy;
  wire [NUM_CONTEXTS-1:0]    context_timed_out;
  wire [NUM_CONTEXTS-1:0]    context_requested;
  wire [4*NUM_CONTEXTS-1:0]  context_mask;           // slice i holds mask bit i
  wire [NUM_CONTEXTS-1:0]    context_changed;
  wire [9*NUM_CONTEXTS-1:0]  context_count;
  wire [NUM_CONTEXTS-1:0]    context_count_zero;

  // CONTEXT WRITE WIRES
  wire [NUM_CONTEXTS-1:0]    create_write;
  wire [15:0]                write_far;
  wire [7:0]                 write_old_version;
  wire [7:0]                 write_new_version;
  wire [NUM_CONTEXTS-1:0]    build_hit;
  wire [NUM_CONTEXTS-1:0]    touch;
  wire [4*NUM_CONTEXTS-1:0]  mask_set;
  wire [NUM_CONTEXTS-1:0]    marker_accept;
  wire                       queue_push;
  wire [CONTEXT_BITS-1:0]    queue_context;
  wire [NUM_CONTEXTS-1:0]    marker_grant_context;
  wire [NUM_CONTEXTS-1:0]    timeout_inhibit;
  wire [NUM_CONTEXTS-1:0]    count_increment;
  wire [NUM_CONTEXTS-1:0]    count_decrement;

  // MATCH STAGE WIRES
  wire [3:0]                 match_valid;
  wire [4*NUM_CONTEXTS-1:0]  match;
  wire [3:0]                 match_any;
  wire [4*CONTEXT_BITS-1:0]  match_index;
  wire [3:0]                 version_old;
  wire [3:0]                 version_new;
  wire [3:0]                 hit_waiting;
  wire [3:0]                 hit_releasing;
  wire [15:0]                mask_read;
  wire [3:0]                 completion_request;
  wire [3:0]                 early_request;
  wire [NUM_CONTEXTS-1:0]    match_hit;

  // GRANT STAGE WIRES
  wire [3:0]                 park_decide;
  wire [3:0]                 complete;
  wire [3:0]                 park_block;
  wire                       release_staged;
  wire [NUM_CONTEXTS-1:0]    release_onehot;
  wire [NUM_CONTEXTS-1:0]    park_onehot;
  wire                       hold_grant;
  wire                       release_end;
  wire                       marker_queued;
  wire                       marker_queue_full;
  wire [NUM_CONTEXTS-1:0]    marker_head;
  wire                       marker_grant;
  wire                       timeout_valid;
  wire                       timeout_hold;
  wire [NUM_CONTEXTS-1:0]    timeout_onehot;
  wire [CONTEXT_BITS-1:0]    timeout_index;
  wire                       advance;
  wire [23:0]                select_quarter;
  wire [3:0]                 pipe_active;
  wire                       source_valid;
  wire                       source_last;

  // TICK PRESCALER
  // The count is reloaded as soon as it lies above a new, shorter period, so that a timer started
  // after TICK is written never waits out the rest of the old period.
  reg  [15:0] tick_count;
  reg         tick;
  wire        tick_reload;

  assign tick_reload = (tick_count == 16'd0) | (tick_count > tick_cycles);

  always @(posedge clk)
    if (rst) begin
      tick_count <= 16'd0;
      tick <= 1'b0;
    end else begin
      tick <= tick_count == 16'd0;

      if (tick_reload)
        tick_count <= tick_cycles;
      else
        tick_count <= tick_count - 16'd1;
    end

  // CONTEXT TABLE
  assign match_hit = match[0 +: NUM_CONTEXTS] |
                     match[NUM_CONTEXTS +: NUM_CONTEXTS] |
                     match[2*NUM_CONTEXTS +: NUM_CONTEXTS] |
                     match[3*NUM_CONTEXTS +: NUM_CONTEXTS];

  // An entry's clock gate opens for any registered reference to it, a superset of its writes, to
  // keep the gate enable off the grant loop.
  assign touch = match_hit | timeout_onehot | marker_head | release_onehot | park_onehot;

  assign context_busy = context_building | context_live;

  genvar c;
  generate
    for (c = 0; c < NUM_CONTEXTS; c = c + 1) begin : entry
      localparam [CONTEXT_BITS-1:0] INDEX = c;

      wire [3:0] mask;

      assign build_hit[c] = build_done & (build_context == INDEX);

      pss_egress_context context_entry (
        .clk                (clk),
        .rst                (rst_table),
        .scan_en            (scan_en),
        .create_write       (create_write[c]),
        .create_far         (write_far),
        .create_old_version (write_old_version),
        .create_new_version (write_new_version),
        .build_hit          (build_hit[c]),
        .tick               (tick),
        .timeout_ticks      (timeout_ticks),
        .guard_ticks        (guard_ticks),
        .touch              (touch[c]),
        .mask_set           ({mask_set[3*NUM_CONTEXTS+c], mask_set[2*NUM_CONTEXTS+c], mask_set[NUM_CONTEXTS+c], mask_set[c]}),
        .marker_accept      (marker_accept[c]),
        .marker_grant       (marker_grant_context[c]),
        .timeout_inhibit    (timeout_inhibit[c]),
        .count_increment    (count_increment[c]),
        .count_decrement    (count_decrement[c]),
        .far                (context_far[16*c +: 16]),
        .old_version        (context_old_version[8*c +: 8]),
        .new_version        (context_new_version[8*c +: 8]),
        .idle               (context_idle[c]),
        .building           (context_building[c]),
        .waiting            (context_waiting[c]),
        .due                (context_due[c]),
        .releasing          (context_releasing[c]),
        .guard              (context_guard[c]),
        .live               (context_live[c]),
        .timed_out          (context_timed_out[c]),
        .requested          (context_requested[c]),
        .mask               (mask),
        .changed            (context_changed[c]),
        .count              (context_count[9*c +: 9]),
        .count_zero         (context_count_zero[c])
      );

      assign context_mask[c] = mask[0];
      assign context_mask[NUM_CONTEXTS+c] = mask[1];
      assign context_mask[2*NUM_CONTEXTS+c] = mask[2];
      assign context_mask[3*NUM_CONTEXTS+c] = mask[3];
    end
  endgenerate

  // CREATE CHECK
  pss_egress_create #(
    .NUM_CONTEXTS (NUM_CONTEXTS),
    .CONTEXT_BITS (CONTEXT_BITS)
  ) create (
    .clk                (clk),
    .rst                (rst_table),
    .scan_en            (scan_en),
    .create_request     (create_request),
    .create_context     (create_context),
    .create_far         (create_far),
    .create_old_version (create_old_version),
    .create_new_version (create_new_version),
    .create_ack         (create_ack),
    .create_ok          (create_ok),
    .context_idle       (context_idle),
    .context_busy       (context_busy),
    .context_far        (context_far),
    .create_write       (create_write),
    .write_far          (write_far),
    .write_old_version  (write_old_version),
    .write_new_version  (write_new_version)
  );

  // STATUS READ
  pss_egress_status #(
    .NUM_CONTEXTS (NUM_CONTEXTS),
    .CONTEXT_BITS (CONTEXT_BITS)
  ) status (
    .clk                 (clk),
    .rst                 (rst_table),
    .status_context      (status_context),
    .context_building    (context_building),
    .context_waiting     (context_waiting),
    .context_due         (context_due),
    .context_releasing   (context_releasing),
    .context_guard       (context_guard),
    .context_timed_out   (context_timed_out),
    .context_mask        (context_mask),
    .context_count       (context_count),
    .context_far         (context_far),
    .context_old_version (context_old_version),
    .context_new_version (context_new_version),
    .status_word         (status_word),
    .far_word            (far_word)
  );

  // MATCH STAGE, ONE PER PIPE
  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : pipe
      pss_egress_match #(
        .NUM_CONTEXTS (NUM_CONTEXTS),
        .CONTEXT_BITS (CONTEXT_BITS),
        .PIPE         (p)
      ) match_stage (
        .clk                 (clk),
        .rst                 (rst),
        .d0_valid            (d0_valid[p]),
        .d0_barrier          (d0_barrier[p]),
        .d0_far              (d0_far[16*p +: 16]),
        .d0_version          (d0_version[8*p +: 8]),
        .d1_valid            (d1_valid[p]),
        .d1_barrier          (d1_barrier[p]),
        .d1_far              (d1_far[16*p +: 16]),
        .d1_version          (d1_version[8*p +: 8]),
        .context_far         (context_far),
        .context_old_version (context_old_version),
        .context_new_version (context_new_version),
        .context_live        (context_live),
        .context_waiting     (context_waiting),
        .context_releasing   (context_releasing),
        .context_mask        (context_mask),
        .pop                 (desc_pop[p]),
        .park_decide         (park_decide[p]),
        .park_block          (park_block[p]),
        .complete            (complete[p]),
        .match_valid         (match_valid[p]),
        .match               (match[p*NUM_CONTEXTS +: NUM_CONTEXTS]),
        .match_any           (match_any[p]),
        .match_index         (match_index[p*CONTEXT_BITS +: CONTEXT_BITS]),
        .version_old         (version_old[p]),
        .version_new         (version_new[p]),
        .hit_waiting         (hit_waiting[p]),
        .hit_releasing       (hit_releasing[p]),
        .mask_read           (mask_read[4*p +: 4]),
        .completion_request  (completion_request[p]),
        .early_request       (early_request[p])
      );
    end
  endgenerate

  // GRANT STAGE
  pss_egress_grant #(
    .NUM_CONTEXTS (NUM_CONTEXTS),
    .CONTEXT_BITS (CONTEXT_BITS)
  ) grant_stage (
    .clk                (clk),
    .rst                (rst),
    .port_open          (port_open),
    .d0_valid           (d0_valid),
    .d0_barrier         (d0_barrier),
    .d0_complete        (d0_complete),
    .d0_words           (d0_words),
    .d0_age             (d0_age),
    .pipe_full          (pipe_full),
    .w_valid            (w_valid),
    .w_last             (w_last),
    .desc_pop           (desc_pop),
    .w_pop              (w_pop),
    .match_valid        (match_valid),
    .match              (match),
    .match_any          (match_any),
    .match_index        (match_index),
    .version_old        (version_old),
    .version_new        (version_new),
    .hit_waiting        (hit_waiting),
    .hit_releasing      (hit_releasing),
    .mask_read          (mask_read),
    .completion_request (completion_request),
    .early_request      (early_request),
    .park_decide        (park_decide),
    .complete           (complete),
    .context_changed    (context_changed),
    .mask_set           (mask_set),
    .marker_accept      (marker_accept),
    .queue_push         (queue_push),
    .queue_context      (queue_context),
    .timeout_hold       (timeout_hold),
    .timeout_inhibit    (timeout_inhibit),
    .count_increment    (count_increment),
    .park_block         (park_block),
    .barrier_near       ((d1_valid & d1_barrier) | barrier_entering),
    .release_staged     (release_staged),
    .r_valid            (r_valid),
    .r_last             (r_last),
    .r_pop              (r_pop),
    .hold_grant         (hold_grant),
    .release_end        (release_end),
    .marker_ready       (marker_ready),
    .marker_valid       (marker_valid),
    .marker_soon        (marker_soon),
    .marker_queued      (marker_queued),
    .marker_queue_full  (marker_queue_full),
    .timeout_valid      (timeout_valid),
    .timeout_onehot     (timeout_onehot),
    .timeout_index      (timeout_index),
    .marker_request     (marker_request),
    .marker_context     (marker_context),
    .marker_pop         (marker_pop),
    .marker_grant       (marker_grant),
    .advance            (advance),
    .select_quarter     (select_quarter),
    .pipe_active        (pipe_active),
    .source_valid       (source_valid),
    .source_last        (source_last),
    .ev_forwarded       (ev_forwarded),
    .ev_parked          (ev_parked),
    .ev_released        (ev_released),
    .ev_marker          (ev_marker),
    .ev_unknown_version (ev_unknown_version),
    .ev_stray_barrier   (ev_stray_barrier)
  );

  // PARK AND RELEASE SEQUENCING
  pss_egress_hold #(
    .NUM_CONTEXTS (NUM_CONTEXTS),
    .CONTEXT_BITS (CONTEXT_BITS)
  ) hold (
    .clk                (clk),
    .rst                (rst),
    .port_open          (port_open),
    .park_decide        (park_decide),
    .match_index        (match_index),
    .pipe_active        (pipe_active),
    .park_block         (park_block),
    .hold_idle          (hold_idle),
    .park_done          (park_done),
    .park_dropped       (park_dropped),
    .park_start         (park_start),
    .park_pipe          (park_pipe),
    .park_context       (park_context),
    .release_start      (release_start),
    .release_context    (release_context),
    .context_releasing  (context_releasing),
    .context_count_zero (context_count_zero),
    .hold_grant         (hold_grant),
    .release_end        (release_end),
    .release_staged     (release_staged),
    .release_onehot     (release_onehot),
    .park_onehot        (park_onehot),
    .count_decrement    (count_decrement),
    .ev_dropped         (ev_dropped)
  );

  // END-MARKER QUEUE
  pss_egress_marker #(
    .NUM_CONTEXTS (NUM_CONTEXTS),
    .CONTEXT_BITS (CONTEXT_BITS)
  ) marker (
    .clk               (clk),
    .rst               (rst),
    .marker_accept     (marker_accept),
    .push              (queue_push),
    .push_context      (queue_context),
    .timeout_hold      (timeout_hold),
    .marker_taken      (marker_grant),
    .queued            (marker_queued),
    .full              (marker_queue_full),
    .head              (marker_head),
    .marker_grant      (marker_grant_context),
    .context_due       (context_due),
    .context_requested (context_requested),
    .context_timed_out (context_timed_out),
    .ev_timeout        (ev_timeout),
    .timeout_valid     (timeout_valid),
    .timeout_onehot    (timeout_onehot),
    .timeout_index     (timeout_index)
  );

  // OUTPUT STAGE
  pss_egress_output output_stage (
    .clk            (clk),
    .rst            (rst_output),
    .scan_en        (scan_en),
    .select_quarter (select_quarter),
    .w_data         (w_data),
    .w_keep         (w_keep),
    .r_data         (r_data),
    .r_keep         (r_keep),
    .marker_data    (marker_data),
    .marker_keep    (marker_keep),
    .source_valid   (source_valid),
    .source_last    (source_last),
    .advance        (advance),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready)
  );

endmodule
