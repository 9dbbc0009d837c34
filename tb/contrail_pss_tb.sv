// Self-checking top-level testbench of contrail_pss.
module contrail_pss_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS AND RESETS
  logic clk;
  logic axil_clk;
  logic rst_n;
  logic axil_rst_n;

  // INGRESS PIPES
  logic [127:0] in_data [0:3];
  logic [15:0]  in_keep [0:3];
  logic [3:0]   in_last;
  logic [24:0]  in_user [0:3];
  logic [3:0]   in_valid;
  wire  [3:0]   in_ready;

  // EGRESS
  wire  [511:0] out_data;
  wire  [63:0]  out_keep;
  wire          out_last;
  wire          out_valid;
  logic         out_ready;

  // AXI4-LITE
  logic [11:0]  awaddr;
  logic         awvalid;
  wire          awready;
  logic [31:0]  wdata;
  logic [3:0]   wstrb;
  logic         wvalid;
  wire          wready;
  wire  [1:0]   bresp;
  wire          bvalid;
  logic         bready;
  logic [11:0]  araddr;
  logic         arvalid;
  wire          arready;
  wire  [31:0]  rdata;
  wire  [1:0]   rresp;
  wire          rvalid;
  logic         rready;

  // SCAN
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  contrail_pss dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_axis0_tdata  (in_data[0]),
    .s_axis0_tkeep  (in_keep[0]),
    .s_axis0_tlast  (in_last[0]),
    .s_axis0_tuser  (in_user[0]),
    .s_axis0_tvalid (in_valid[0]),
    .s_axis0_tready (in_ready[0]),
    .s_axis1_tdata  (in_data[1]),
    .s_axis1_tkeep  (in_keep[1]),
    .s_axis1_tlast  (in_last[1]),
    .s_axis1_tuser  (in_user[1]),
    .s_axis1_tvalid (in_valid[1]),
    .s_axis1_tready (in_ready[1]),
    .s_axis2_tdata  (in_data[2]),
    .s_axis2_tkeep  (in_keep[2]),
    .s_axis2_tlast  (in_last[2]),
    .s_axis2_tuser  (in_user[2]),
    .s_axis2_tvalid (in_valid[2]),
    .s_axis2_tready (in_ready[2]),
    .s_axis3_tdata  (in_data[3]),
    .s_axis3_tkeep  (in_keep[3]),
    .s_axis3_tlast  (in_last[3]),
    .s_axis3_tuser  (in_user[3]),
    .s_axis3_tvalid (in_valid[3]),
    .s_axis3_tready (in_ready[3]),
    .m_axis_tdata   (out_data),
    .m_axis_tkeep   (out_keep),
    .m_axis_tlast   (out_last),
    .m_axis_tvalid  (out_valid),
    .m_axis_tready  (out_ready),
    .s_axil_awaddr  (awaddr),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_bresp   (bresp),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_araddr  (araddr),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  `include "pss_tb_common.svh"
  `include "pss_tb_stream.svh"
  `include "pss_tb_axil.svh"
  `include "pss_tb_control.svh"
  `include "pss_tb_resets.svh"
  `include "pss_tb_tests.svh"
  `include "pss_tb_contexts.svh"

  // CLOCK
  // Both clocks change in the same step, so every flop of either domain samples values from before the edge.
  initial begin
    real half_high;
    real half_low;

    clk = 1'b0;
    axil_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    half_high = $floor(period_ns * 500.0) / 1000.0;
    half_low = period_ns - half_high;
    #(half_low);
    forever begin
      clk = 1'b1;
      axil_clk = !axil_clk;
      #(half_high);
      clk = 1'b0;
      #(half_low);
    end
  end

  // WATCHDOG
  initial begin
    #1;
    wait (watchdog_cycles > 0);
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
  end

  // MAIN
  // The initializer applies before any initial block runs, whatever the start state.
  bit run_started = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    bench_init();
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    $display("TEST %s SEED %0d PERIOD_NS %0.3f", test_name, seed, period_ns);
    if (!(test_name inside {"workload", "latency", "handover", "timeout_guard", "hold_full", "axil", "release",
                            "late_barrier", "reset_core", "reset_axil", "reset_both", "backpressure"})) begin
      fail($sformatf("unknown test %s", test_name));
    end
    run_started = 1'b1;
  end

  task automatic end_run();
    run_cycles(2);
    $display("CYCLES %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // One process a run keeps each run's code apart for the C++ compiler.
  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "latency") begin
      test_latency();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "handover") begin
      test_handover();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "timeout_guard") begin
      test_timeout_guard();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "hold_full") begin
      test_hold_full();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "axil") begin
      test_axil();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "release") begin
      test_release();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "late_barrier") begin
      test_late_barrier();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_axil") begin
      test_reset_axil();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_both") begin
      test_reset_both();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      end_run();
    end
  end
endmodule
