// Downlink handover path-switch sequencer of one 400 GbE port.
module contrail_pss #(
  parameter NUM_CONTEXTS = 16,
  parameter CONTEXT_BITS = 5
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         axil_clk,
  input  wire         axil_rst_n,

  input  wire [127:0] s_axis0_tdata,
  input  wire [15:0]  s_axis0_tkeep,
  input  wire         s_axis0_tlast,
  input  wire [24:0]  s_axis0_tuser,
  input  wire         s_axis0_tvalid,
  output wire         s_axis0_tready,

  input  wire [127:0] s_axis1_tdata,
  input  wire [15:0]  s_axis1_tkeep,
  input  wire         s_axis1_tlast,
  input  wire [24:0]  s_axis1_tuser,
  input  wire         s_axis1_tvalid,
  output wire         s_axis1_tready,

  input  wire [127:0] s_axis2_tdata,
  input  wire [15:0]  s_axis2_tkeep,
  input  wire         s_axis2_tlast,
  input  wire [24:0]  s_axis2_tuser,
  input  wire         s_axis2_tvalid,
  output wire         s_axis2_tready,

  input  wire [127:0] s_axis3_tdata,
  input  wire [15:0]  s_axis3_tkeep,
  input  wire         s_axis3_tlast,
  input  wire [24:0]  s_axis3_tuser,
  input  wire         s_axis3_tvalid,
  output wire         s_axis3_tready,

  output wire [511:0] m_axis_tdata,
  output wire [63:0]  m_axis_tkeep,
  output wire         m_axis_tlast,
  output wire         m_axis_tvalid,
  input  wire         m_axis_tready,

  input  wire [11:0]  s_axil_awaddr,
  input  wire         s_axil_awvalid,
  output wire         s_axil_awready,
  input  wire [31:0]  s_axil_wdata,
  input  wire [3:0]   s_axil_wstrb,
  input  wire         s_axil_wvalid,
  output wire         s_axil_wready,
  output wire [1:0]   s_axil_bresp,
  output wire         s_axil_bvalid,
  input  wire         s_axil_bready,
  input  wire [11:0]  s_axil_araddr,
  input  wire         s_axil_arvalid,
  output wire         s_axil_arready,
  output wire [31:0]  s_axil_rdata,
  output wire [1:0]   s_axil_rresp,
  output wire         s_axil_rvalid,
  input  wire         s_axil_rready,

  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // RESET AND CONTROL WIRES
  wire [3:0] ingress_rst;
  wire egress_rst;
  wire table_rst;
  wire output_rst;
  wire hold_rst;
  wire marker_rst;
  wire port_open;

  // PIPE BUSES, PIPE p IN SLICE p
  wire [3:0] d0_valid;
  wire [3:0] d0_barrier;
  wire [3:0] d0_complete;
  wire [63:0] d0_far;
  wire [31:0] d0_version;
  wire [27:0] d0_words;
  wire [31:0] d0_age;
  wire [3:0] d1_valid;
  wire [3:0] d1_barrier;
  wire [3:0] barrier_entering;
  wire [63:0] d1_far;
  wire [31:0] d1_version;
  wire [3:0] desc_pop;
  wire [3:0] pipe_full;
  wire [3:0] w_valid;
  wire [3:0] w_last;
  wire [2047:0] w_data;
  wire [255:0] w_keep;
  wire [3:0] egress_w_pop;
  wire [3:0] hold_w_pop;

  // HOLD QUEUE WIRES
  wire park_start;
  wire [1:0] park_pipe;
  wire [CONTEXT_BITS-1:0] park_context;
  wire hold_idle;
  wire park_done;
  wire park_dropped;
  wire release_start;
  wire [CONTEXT_BITS-1:0] release_context;
  wire r_valid;
  wire r_last;
  wire [511:0] r_data;
  wire [63:0] r_keep;
  wire r_pop;
  wire [8:0] free_cells;

  // END MARKER WIRES
  wire marker_request;
  wire [CONTEXT_BITS-1:0] marker_context;
  wire marker_ready;
  wire marker_valid;
  wire marker_soon;
  wire [511:0] marker_data;
  wire [63:0] marker_keep;
  wire marker_pop;
  wire build_request;
  wire [CONTEXT_BITS-1:0] build_context_out;
  wire build_ipv6;
  wire [31:0] build_teid;
  wire [511:0] build_template;
  wire build_done;
  wire [CONTEXT_BITS-1:0] build_context;

  // COMMAND, STATUS AND EVENT WIRES
  wire [15:0] tick_cycles;
  wire [15:0] timeout_ticks;
  wire [15:0] guard_ticks;
  wire create_request;
  wire [CONTEXT_BITS-1:0] create_context;
  wire [15:0] create_far;
  wire [7:0] create_old_version;
  wire [7:0] create_new_version;
  wire create_ack;
  wire create_ok;
  wire [CONTEXT_BITS-1:0] status_context;
  wire [31:0] status_word;
  wire [31:0] far_word;
  wire ev_forwarded;
  wire ev_parked;
  wire ev_dropped;
  wire ev_released;
  wire ev_marker;
  wire ev_timeout;
  wire ev_unknown_version;
  wire ev_stray_barrier;

  // CONTROL, AXI4-LITE AND RESETS
  pss_control #(
    .NUM_CONTEXTS (NUM_CONTEXTS),
    .CONTEXT_BITS (CONTEXT_BITS)
  ) u_control (
    .clk                 (clk),
    .rst_n               (rst_n),
    .axil_clk            (axil_clk),
    .axil_rst_n          (axil_rst_n),
    .scan_en             (scan_en),
    .rst                 ({marker_rst, hold_rst, output_rst, table_rst, egress_rst, ingress_rst}),
    .port_open           (port_open),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .tick_cycles         (tick_cycles),
    .timeout_ticks       (timeout_ticks),
    .guard_ticks         (guard_ticks),
    .create_request      (create_request),
    .create_context      (create_context),
    .create_far          (create_far),
    .create_old_version  (create_old_version),
    .create_new_version  (create_new_version),
    .create_ack          (create_ack),
    .create_ok           (create_ok),
    .status_context      (status_context),
    .status_word         (status_word),
    .far_word            (far_word),
    .build_request       (build_request),
    .build_context_out   (build_context_out),
    .build_ipv6          (build_ipv6),
    .build_teid          (build_teid),
    .build_template      (build_template),
    .build_done          (build_done),
    .free_cells          (free_cells),
    .ev_forwarded        (ev_forwarded),
    .ev_parked           (ev_parked),
    .ev_dropped          (ev_dropped),
    .ev_released         (ev_released),
    .ev_marker           (ev_marker),
    .ev_timeout          (ev_timeout),
    .ev_unknown_version  (ev_unknown_version),
    .ev_stray_barrier    (ev_stray_barrier)
  );

  // PIPE PORTS AS BUSES
  wire [511:0] pipe_tdata;
  wire [63:0] pipe_tkeep;
  wire [3:0] pipe_tlast;
  wire [99:0] pipe_tuser;
  wire [3:0] pipe_tvalid;
  wire [3:0] pipe_tready;

  assign pipe_tdata = {s_axis3_tdata, s_axis2_tdata, s_axis1_tdata, s_axis0_tdata};
  assign pipe_tkeep = {s_axis3_tkeep, s_axis2_tkeep, s_axis1_tkeep, s_axis0_tkeep};
  assign pipe_tlast = {s_axis3_tlast, s_axis2_tlast, s_axis1_tlast, s_axis0_tlast};
  assign pipe_tuser = {s_axis3_tuser, s_axis2_tuser, s_axis1_tuser, s_axis0_tuser};
  assign pipe_tvalid = {s_axis3_tvalid, s_axis2_tvalid, s_axis1_tvalid, s_axis0_tvalid};
  assign s_axis0_tready = pipe_tready[0];
  assign s_axis1_tready = pipe_tready[1];
  assign s_axis2_tready = pipe_tready[2];
  assign s_axis3_tready = pipe_tready[3];

  // INGRESS GEARBOXES
  genvar pipe;
  generate
    for (pipe = 0; pipe < 4; pipe = pipe + 1) begin : g_ingress
      pss_ingress u_ingress (
        .clk           (clk),
        .rst           (ingress_rst[pipe]),
        .scan_en       (scan_en),
        .port_open     (port_open),
        .s_axis_tdata  (pipe_tdata[pipe*128 +: 128]),
        .s_axis_tkeep  (pipe_tkeep[pipe*16 +: 16]),
        .s_axis_tlast  (pipe_tlast[pipe]),
        .s_axis_tuser  (pipe_tuser[pipe*25 +: 25]),
        .s_axis_tvalid (pipe_tvalid[pipe]),
        .s_axis_tready (pipe_tready[pipe]),
        .d0_valid      (d0_valid[pipe]),
        .d0_barrier    (d0_barrier[pipe]),
        .d0_far        (d0_far[pipe*16 +: 16]),
        .d0_version    (d0_version[pipe*8 +: 8]),
        .d0_complete   (d0_complete[pipe]),
        .d0_words      (d0_words[pipe*7 +: 7]),
        .d0_age        (d0_age[pipe*8 +: 8]),
        .d1_valid      (d1_valid[pipe]),
        .d1_barrier    (d1_barrier[pipe]),
        .barrier_entering (barrier_entering[pipe]),
        .d1_far        (d1_far[pipe*16 +: 16]),
        .d1_version    (d1_version[pipe*8 +: 8]),
        .desc_pop      (desc_pop[pipe]),
        .pipe_full     (pipe_full[pipe]),
        .w_valid       (w_valid[pipe]),
        .w_data        (w_data[pipe*512 +: 512]),
        .w_keep        (w_keep[pipe*64 +: 64]),
        .w_last        (w_last[pipe]),
        .w_pop         (egress_w_pop[pipe] | hold_w_pop[pipe])
      );
    end
  endgenerate

  // EGRESS HEAD, ARBITER AND OUTPUT
  pss_egress #(
    .NUM_CONTEXTS (NUM_CONTEXTS),
    .CONTEXT_BITS (CONTEXT_BITS)
  ) u_egress (
    .clk                 (clk),
    .rst                 (egress_rst),
    .rst_table           (table_rst),
    .rst_output          (output_rst),
    .scan_en             (scan_en),
    .d0_valid            (d0_valid),
    .d0_barrier          (d0_barrier),
    .d0_complete         (d0_complete),
    .d0_far              (d0_far),
    .d0_version          (d0_version),
    .d0_words            (d0_words),
    .d0_age              (d0_age),
    .d1_valid            (d1_valid),
    .d1_barrier          (d1_barrier),
    .barrier_entering    (barrier_entering),
    .d1_far              (d1_far),
    .d1_version          (d1_version),
    .desc_pop            (desc_pop),
    .pipe_full           (pipe_full),
    .w_valid             (w_valid),
    .w_last              (w_last),
    .w_data              (w_data),
    .w_keep              (w_keep),
    .w_pop               (egress_w_pop),
    .park_start          (park_start),
    .park_pipe           (park_pipe),
    .park_context        (park_context),
    .hold_idle           (hold_idle),
    .park_done           (park_done),
    .park_dropped        (park_dropped),
    .release_start       (release_start),
    .release_context     (release_context),
    .r_valid             (r_valid),
    .r_last              (r_last),
    .r_data              (r_data),
    .r_keep              (r_keep),
    .r_pop               (r_pop),
    .marker_request      (marker_request),
    .marker_context      (marker_context),
    .marker_ready        (marker_ready),
    .marker_valid        (marker_valid),
    .marker_soon         (marker_soon),
    .marker_data         (marker_data),
    .marker_keep         (marker_keep),
    .marker_pop          (marker_pop),
    .build_done          (build_done),
    .build_context       (build_context),
    .tick_cycles         (tick_cycles),
    .timeout_ticks       (timeout_ticks),
    .guard_ticks         (guard_ticks),
    .create_request      (create_request),
    .create_context      (create_context),
    .create_far          (create_far),
    .create_old_version  (create_old_version),
    .create_new_version  (create_new_version),
    .create_ack          (create_ack),
    .create_ok           (create_ok),
    .status_context      (status_context),
    .status_word         (status_word),
    .far_word            (far_word),
    .ev_forwarded        (ev_forwarded),
    .ev_parked           (ev_parked),
    .ev_dropped          (ev_dropped),
    .ev_released         (ev_released),
    .ev_marker           (ev_marker),
    .ev_timeout          (ev_timeout),
    .ev_unknown_version  (ev_unknown_version),
    .ev_stray_barrier    (ev_stray_barrier),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tkeep        (m_axis_tkeep),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tready       (m_axis_tready),
    .port_open           (port_open)
  );

  // HOLD QUEUE MANAGER
  pss_hold #(
    .NUM_CONTEXTS (NUM_CONTEXTS),
    .CONTEXT_BITS (CONTEXT_BITS)
  ) u_hold (
    .clk             (clk),
    .rst             (hold_rst),
    .scan_en         (scan_en),
    .park_start      (park_start),
    .park_pipe       (park_pipe),
    .park_context    (park_context),
    .hold_idle       (hold_idle),
    .park_done       (park_done),
    .park_dropped    (park_dropped),
    .w_valid         (w_valid),
    .w_last          (w_last),
    .w_data          (w_data),
    .w_keep          (w_keep),
    .w_pop           (hold_w_pop),
    .release_start   (release_start),
    .release_context (release_context),
    .r_valid         (r_valid),
    .r_last          (r_last),
    .r_data          (r_data),
    .r_keep          (r_keep),
    .r_pop           (r_pop),
    .free_cells      (free_cells)
  );

  // END MARKER BUILDER
  pss_marker #(
    .NUM_CONTEXTS (NUM_CONTEXTS),
    .CONTEXT_BITS (CONTEXT_BITS)
  ) u_marker (
    .clk              (clk),
    .rst              (marker_rst),
    .scan_en          (scan_en),
    .build_request    (build_request),
    .build_context_in (build_context_out),
    .build_ipv6       (build_ipv6),
    .build_teid       (build_teid),
    .build_template   (build_template),
    .build_done       (build_done),
    .build_context    (build_context),
    .marker_request   (marker_request),
    .marker_context   (marker_context),
    .marker_ready     (marker_ready),
    .marker_valid     (marker_valid),
    .marker_soon      (marker_soon),
    .marker_data      (marker_data),
    .marker_keep      (marker_keep),
    .marker_pop       (marker_pop)
  );

  // SCAN PORTS
  // The outputs are tied low until the chains are stitched after placement.
  assign scan_out = 16'b0;

endmodule
