// Four-state reset run in which no control output may be unknown after a reset sequence.
`timescale 1ps / 1ps

module xcheck_tb;

  localparam CLK_HIGH_PS = 471;
  localparam CLK_LOW_PS = 472;
  localparam AXIL_HALF_PS = 943;
  localparam CORE_RESET_CYCLES = 16;  // rst_n minimum, in clk cycles
  localparam AXIL_RESET_CYCLES = 8;   // axil_rst_n minimum, in axil_clk cycles
  localparam SETTLE_CYCLES = 8;       // cycles until both ports open
  localparam WATCH_CYCLES = 32;       // cycles checked per sequence

  reg clk;
  reg axil_clk;
  reg rst_n;
  reg axil_rst_n;

  wire [3:0]   s_axis_tready;
  wire [511:0] m_axis_tdata;
  wire [63:0]  m_axis_tkeep;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  wire         s_axil_rvalid;
  wire [15:0]  scan_out;

  integer failures;
  integer checks;

  // DESIGN
  // Inputs other than the clocks and resets are held idle.
  contrail_pss dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_axis0_tdata  (128'd0),
    .s_axis0_tkeep  (16'd0),
    .s_axis0_tlast  (1'b0),
    .s_axis0_tuser  (25'd0),
    .s_axis0_tvalid (1'b0),
    .s_axis0_tready (s_axis_tready[0]),
    .s_axis1_tdata  (128'd0),
    .s_axis1_tkeep  (16'd0),
    .s_axis1_tlast  (1'b0),
    .s_axis1_tuser  (25'd0),
    .s_axis1_tvalid (1'b0),
    .s_axis1_tready (s_axis_tready[1]),
    .s_axis2_tdata  (128'd0),
    .s_axis2_tkeep  (16'd0),
    .s_axis2_tlast  (1'b0),
    .s_axis2_tuser  (25'd0),
    .s_axis2_tvalid (1'b0),
    .s_axis2_tready (s_axis_tready[2]),
    .s_axis3_tdata  (128'd0),
    .s_axis3_tkeep  (16'd0),
    .s_axis3_tlast  (1'b0),
    .s_axis3_tuser  (25'd0),
    .s_axis3_tvalid (1'b0),
    .s_axis3_tready (s_axis_tready[3]),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b0),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // The high phase of clk is 1 ps shorter than its low phase, because 943 ps does not halve in whole
  // picoseconds. axil_clk runs at twice the period with its rising edges in the same time step.
  initial begin
    clk = 1'b0;
    #(CLK_LOW_PS);
    forever begin
      clk = 1'b1;
      #(CLK_HIGH_PS);
      clk = 1'b0;
      #(CLK_LOW_PS);
    end
  end

  initial begin
    axil_clk = 1'b0;
    #(CLK_LOW_PS);
    forever begin
      axil_clk = 1'b1;
      #(AXIL_HALF_PS);
      axil_clk = 1'b0;
      #(AXIL_HALF_PS);
    end
  end

  // CHECKS
  // First unknown per output and sequence
  reg [15:0] reported;

  task check_bit;
    input [8*16-1:0] name;
    input [3:0]      index;
    input            value;
    input [8*48-1:0] sequence_name;
    begin
      checks = checks + 1;
      if (value !== 1'b0 && value !== 1'b1 && !reported[index]) begin
        $display("xcheck: FAIL %0s is %b at %0t ps, %0s", name, value, $time, sequence_name);
        reported[index] = 1'b1;
        failures = failures + 1;
      end
    end
  endtask

  task check_outputs;
    input [8*48-1:0] sequence_name;
    begin
      check_bit("s_axis0_tready", 0, s_axis_tready[0], sequence_name);
      check_bit("s_axis1_tready", 1, s_axis_tready[1], sequence_name);
      check_bit("s_axis2_tready", 2, s_axis_tready[2], sequence_name);
      check_bit("s_axis3_tready", 3, s_axis_tready[3], sequence_name);
      check_bit("m_axis_tvalid", 4, m_axis_tvalid, sequence_name);
      check_bit("m_axis_tlast", 5, m_axis_tlast, sequence_name);
      check_bit("s_axil_awready", 6, s_axil_awready, sequence_name);
      check_bit("s_axil_wready", 7, s_axil_wready, sequence_name);
      check_bit("s_axil_bvalid", 8, s_axil_bvalid, sequence_name);
      check_bit("s_axil_arready", 9, s_axil_arready, sequence_name);
      check_bit("s_axil_rvalid", 10, s_axil_rvalid, sequence_name);
      check_bit("s_axil_bresp[0]", 11, s_axil_bresp[0], sequence_name);
      check_bit("s_axil_bresp[1]", 12, s_axil_bresp[1], sequence_name);
      check_bit("s_axil_rresp[0]", 13, s_axil_rresp[0], sequence_name);
      check_bit("s_axil_rresp[1]", 14, s_axil_rresp[1], sequence_name);
    end
  endtask

  // Watch after a sequence
  task watch;
    input [8*48-1:0] sequence_name;
    integer cycle;
    begin
      reported = 16'd0;
      repeat (SETTLE_CYCLES)
        @(negedge clk);
      for (cycle = 0; cycle < WATCH_CYCLES; cycle = cycle + 1) begin
        check_outputs(sequence_name);
        @(negedge clk);
      end
    end
  endtask

  // RESETS
  // A reset changes at a falling edge of clk, half a cycle from the rising edge that samples it. At
  // a falling edge of clk with axil_clk low, the next rising edge of clk is also one of axil_clk.
  task core_reset;
    input axil_phase;
    begin
      @(negedge clk);
      while (axil_clk !== axil_phase)
        @(negedge clk);
      rst_n = 1'b0;
      repeat (CORE_RESET_CYCLES)
        @(negedge clk);
      rst_n = 1'b1;
    end
  endtask

  // With the core reset too, both are held for the longer minimum, which is the same time.
  task axil_reset;
    input with_core;
    begin
      @(negedge clk);
      while (axil_clk !== 1'b0)
        @(negedge clk);
      axil_rst_n = 1'b0;
      if (with_core)
        rst_n = 1'b0;
      repeat (2 * AXIL_RESET_CYCLES)
        @(negedge clk);
      axil_rst_n = 1'b1;
      rst_n = 1'b1;
    end
  endtask

  // SEQUENCE
  initial begin
    failures = 0;
    checks = 0;
    rst_n = 1'b1;
    axil_rst_n = 1'b1;

    // The run means nothing unless the registers start unknown.
    #1;
    if (^{s_axis_tready, m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready, s_axil_bvalid,
          s_axil_arready, s_axil_rvalid} !== 1'bx) begin
      $display("xcheck: FAIL the control outputs are known before any clock edge, so the registers did not start unknown");
      $fatal(1);
    end

    axil_reset(1'b1);
    watch("after both resets");

    repeat (3)
      @(negedge clk);
    core_reset(1'b0);
    watch("after rst_n alone");

    core_reset(1'b1);
    watch("after rst_n alone, other axil_clk phase");

    axil_reset(1'b0);
    watch("after axil_rst_n alone");

    if (failures == 0 && checks > 0)
      $display("xcheck: PASS %0d checks of 15 control output bits, none unknown", checks);
    else begin
      $display("xcheck: FAIL %0d unknown outputs in %0d checks", failures, checks);
      $fatal(1);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(2000 * (CLK_HIGH_PS + CLK_LOW_PS));
    $display("xcheck: FAIL watchdog expired at %0t ps", $time);
    $fatal(1);
  end

endmodule
