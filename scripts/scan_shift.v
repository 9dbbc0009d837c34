// Scan shift through every chain of the netlist, with a pseudo-random pattern on each scan input.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam CHAINS = 16;
  localparam MAX_CYCLES = 8192;
  localparam CHECKED_CYCLES = 1024;  // cycles compared beyond the longest chain
  localparam HALF_PERIOD_NS = 5;     // 100 MHz on both clocks in shift

  reg clk;
  reg [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  reg [15:0] lengths [0:CHAINS-1];
  reg [CHAINS-1:0] sent [0:MAX_CYCLES-1];
  reg [CHAINS-1:0] seen [0:MAX_CYCLES-1];
  reg [8*512-1:0] lengths_file;

  integer cycles;
  integer longest;
  integer chain;
  integer cycle;
  integer failures;
  integer seed;
  integer delay;
  integer polarity;
  integer found_delay;
  integer found_polarity;
  integer matched;
  integer first_miss;

  // DESIGN
  // Both clocks come from one source, so their rising edges are at the same time step.
  contrail_pss dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .axil_clk       (clk),
    .axil_rst_n     (1'b1),
    .s_axis0_tdata  (128'd0),
    .s_axis0_tkeep  (16'd0),
    .s_axis0_tlast  (1'b0),
    .s_axis0_tuser  (25'd0),
    .s_axis0_tvalid (1'b0),
    .s_axis0_tready (),
    .s_axis1_tdata  (128'd0),
    .s_axis1_tkeep  (16'd0),
    .s_axis1_tlast  (1'b0),
    .s_axis1_tuser  (25'd0),
    .s_axis1_tvalid (1'b0),
    .s_axis1_tready (),
    .s_axis2_tdata  (128'd0),
    .s_axis2_tkeep  (16'd0),
    .s_axis2_tlast  (1'b0),
    .s_axis2_tuser  (25'd0),
    .s_axis2_tvalid (1'b0),
    .s_axis2_tready (),
    .s_axis3_tdata  (128'd0),
    .s_axis3_tkeep  (16'd0),
    .s_axis3_tlast  (1'b0),
    .s_axis3_tuser  (25'd0),
    .s_axis3_tvalid (1'b0),
    .s_axis3_tready (),
    .m_axis_tdata   (),
    .m_axis_tkeep   (),
    .m_axis_tlast   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b0),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHAIN LENGTHS
  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("scan_shift: FAIL no +lengths=FILE given");
      $fatal(1);
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      lengths[chain] = 16'd0;
    $readmemh(lengths_file, lengths);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (^lengths[chain] === 1'bx || lengths[chain] == 0) begin
        $display("scan_shift: FAIL no length for chain %0d in %0s", chain, lengths_file);
        $fatal(1);
      end
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end
    cycles = longest + CHECKED_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: FAIL chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $fatal(1);
    end
  end

  // SHIFT
  // In cycle c, scan_in carries sent[c], which the rising edge at the end of the cycle takes, and
  // scan_out is read as seen[c] at the start of the cycle. A chain of L flops, each with an
  // inverting QN, gives seen[c + L] = sent[c], inverted when L is odd.
  initial begin
    clk = 1'b0;
    scan_in = {CHAINS{1'b0}};
    seed = 1;
    #1;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      seen[cycle] = scan_out;
      sent[cycle] = $random(seed);
      scan_in = sent[cycle];
      #(HALF_PERIOD_NS);
      clk = 1'b1;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
    end

    // CHECK
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      first_miss = -1;
      for (cycle = 0; cycle + lengths[chain] < cycles; cycle = cycle + 1)
        if (first_miss < 0 && seen[cycle + lengths[chain]][chain] !== (sent[cycle][chain] ^ lengths[chain][0]))
          first_miss = cycle;
      if (first_miss < 0) begin
        $display("scan_shift: PASS chain %0d: %0d flops, %0d bits out after %0d cycles, %0s", chain,
                 lengths[chain], cycles - lengths[chain], lengths[chain],
                 lengths[chain][0] ? "inverted" : "not inverted");
      end else begin
        failures = failures + 1;
        found_delay = -1;
        found_polarity = 0;
        for (delay = 1; delay < cycles - CHECKED_CYCLES / 2 && found_delay < 0; delay = delay + 1)
          for (polarity = 0; polarity < 2; polarity = polarity + 1) begin
            matched = 1;
            for (cycle = 0; cycle + delay < cycles && matched; cycle = cycle + 1)
              if (seen[cycle + delay][chain] !== (sent[cycle][chain] ^ polarity))
                matched = 0;
            if (matched && found_delay < 0) begin
              found_delay = delay;
              found_polarity = polarity;
            end
          end
        if (found_delay > 0)
          $display("scan_shift: FAIL chain %0d: %0d flops listed, but scan_in[%0d] reaches scan_out[%0d] after %0d cycles, %0s",
                   chain, lengths[chain], chain, chain, found_delay, found_polarity ? "inverted" : "not inverted");
        else
          $display("scan_shift: FAIL chain %0d: %0d flops listed, and scan_out[%0d] follows scan_in[%0d] at no delay (first miss %0d cycles in, output %b)",
                   chain, lengths[chain], chain, chain, first_miss,
                   seen[first_miss + lengths[chain]][chain]);
      end
    end

    if (failures == 0) begin
      $display("scan_shift: PASS %0d chains, %0d cycles shifted", CHAINS, cycles);
      $finish;
    end else begin
      $display("scan_shift: FAIL %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
  end

endmodule
