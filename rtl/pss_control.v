// Control unit behind the AXI4-Lite port.
module pss_control #(
  parameter NUM_CONTEXTS = 32,
  parameter CONTEXT_BITS = 5
) (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire                    axil_clk,
  input  wire                    axil_rst_n,
  input  wire                    scan_en,
  output wire [8:0]              rst,            // core reset copies
  output wire                    port_open,
  input  wire [11:0]             s_axil_awaddr,
  input  wire                    s_axil_awvalid,
  output wire                    s_axil_awready,
  input  wire [31:0]             s_axil_wdata,
  input  wire [3:0]              s_axil_wstrb,
  input  wire                    s_axil_wvalid,
  output wire                    s_axil_wready,
  output wire [1:0]              s_axil_bresp,
  output wire                    s_axil_bvalid,
  input  wire                    s_axil_bready,
  input  wire [11:0]             s_axil_araddr,
  input  wire                    s_axil_arvalid,
  output wire                    s_axil_arready,
  output wire [31:0]             s_axil_rdata,
  output wire [1:0]              s_axil_rresp,
  output wire                    s_axil_rvalid,
  input  wire                    s_axil_rready,
  output wire [15:0]             tick_cycles,
  output wire [15:0]             timeout_ticks,
  output wire [15:0]             guard_ticks,
  output wire                    create_request,
  output wire [CONTEXT_BITS-1:0] create_context,
  output wire [15:0]             create_far,
  output wire [7:0]              create_old_version,
  output wire [7:0]              create_new_version,
  input  wire                    create_ack,
  input  wire                    create_ok,
  output wire [CONTEXT_BITS-1:0] status_context,
  input  wire [31:0]             status_word,
  input  wire [31:0]             far_word,
  output wire                    build_request,
  output wire [CONTEXT_BITS-1:0] build_context_out,
  output wire                    build_ipv6,
  output wire [31:0]             build_teid,
  output wire [511:0]            build_template,
  input  wire                    build_done,
  input  wire [8:0]              free_cells,
  input  wire                    ev_forwarded,
  input  wire                    ev_parked,
  input  wire                    ev_dropped,
  input  wire                    ev_released,
  input  wire                    ev_marker,
  input  wire                    ev_timeout,
  input  wire                    ev_unknown_version,
  input  wire                    ev_stray_barrier
);

  wire        axil_rst;
  wire        regs_rst;
  wire        request_toggle;
  wire        request_write;
  wire [11:0] request_address;
  wire [31:0] request_data;
  wire        request_strobe_full;
  wire        ack_toggle;
  wire        response_error;
  wire [31:0] response_data;

  // RESETS
  pss_control_reset #(
    .COPIES (10)
  ) u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .axil_clk   (axil_clk),
    .axil_rst_n (axil_rst_n),
    .rst        ({rst, regs_rst}),
    .port_open  (port_open),
    .axil_rst   (axil_rst)
  );

  // AXI4-LITE SLAVE
  pss_control_axil u_axil (
    .axil_clk            (axil_clk),
    .axil_rst            (axil_rst),
    .scan_en             (scan_en),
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
    .request_toggle      (request_toggle),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .request_strobe_full (request_strobe_full),
    .ack_toggle          (ack_toggle),
    .response_error      (response_error),
    .response_data       (response_data)
  );

  // REGISTERS AND COUNTERS
  pss_control_regs #(
    .NUM_CONTEXTS (NUM_CONTEXTS),
    .CONTEXT_BITS (CONTEXT_BITS)
  ) u_regs (
    .clk                 (clk),
    .rst                 (regs_rst),
    .scan_en             (scan_en),
    .port_open           (port_open),
    .request_toggle      (request_toggle),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .request_strobe_full (request_strobe_full),
    .ack_toggle          (ack_toggle),
    .response_error      (response_error),
    .response_data       (response_data),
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
    .build_ipv6          (build_ipv6),
    .build_teid          (build_teid),
    .build_template      (build_template),
    .build_done          (build_done),
    .free_cells          (free_cells),
    .event_pulses        ({ev_stray_barrier, ev_unknown_version, ev_timeout, ev_marker,
                           ev_released, ev_dropped, ev_parked, ev_forwarded})
  );

  assign build_context_out = create_context;

endmodule
