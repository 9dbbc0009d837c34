// AXI4-Lite master and checker of the testbench.

  // AXI4-LITE MASTER STATE
  int axil_skew;                  // largest channel delay
  int axil_response_delay;        // largest bready and rready delay
  longint axil_aw_cycle;
  longint axil_w_cycle;
  longint axil_b_cycle;
  longint axil_r_cycle;
  longint axil_ar_cycle;
  longint axil_start_cycle;       // cycle the last access began
  bit axil_taken;                 // last access taken
  bit [1:0] axil_b_response;
  int axil_reads_accepted;
  int axil_write_addresses;
  int axil_write_data;
  int axil_write_responses;
  int axil_read_responses;
  bit axil_b_hold;
  bit [1:0] axil_b_held;
  bit axil_r_hold;
  bit [1:0] axil_r_held;
  bit [31:0] axil_r_held_data;

  // AXI4-LITE RESET WINDOW
  bit axil_reset_active;
  int axil_edges_since_fall;
  int axil_edges_since_rise;
  longint axil_fall_cycle;
  longint axil_rise_cycle;
  bit axil_armed;                 // judged once axil_rst_n fell
  longint axil_edge_cycle;        // last shared clk edge

  task automatic axil_init();
    axil_skew = 0;
    axil_response_delay = 0;
    axil_aw_cycle = 0;
    axil_w_cycle = 0;
    axil_b_cycle = 0;
    axil_r_cycle = 0;
    axil_ar_cycle = 0;
    axil_start_cycle = 0;
    axil_taken = 1'b0;
    axil_b_response = 2'b00;
    axil_reads_accepted = 0;
    axil_write_addresses = 0;
    axil_write_data = 0;
    axil_write_responses = 0;
    axil_read_responses = 0;
    axil_b_hold = 1'b0;
    axil_b_held = 2'b00;
    axil_r_hold = 1'b0;
    axil_r_held = 2'b00;
    axil_r_held_data = 32'd0;
    axil_reset_active = 1'b0;
    axil_edges_since_fall = 0;
    axil_edges_since_rise = 0;
    axil_fall_cycle = 0;
    axil_rise_cycle = 0;
    axil_armed = 1'b0;
    axil_edge_cycle = 0;
  endtask

  // AXI4-LITE CHECKER
  // Outputs must be low from axil_clk edge 3 after the reset falls until edge 3 after it rises, where
  // edge 1 samples the new level. The clk engine calls this on the edges shared with axil_clk.
  task automatic sample_axil(input longint now);
    if (axil_reset_active && !axil_rst_n && now > axil_fall_cycle) begin
      axil_edges_since_fall++;
    end
    if (axil_reset_active && axil_rst_n && now > axil_rise_cycle) begin
      axil_edges_since_rise++;
    end
    if (axil_reset_active && ((!axil_rst_n && axil_edges_since_fall >= 4) || (axil_rst_n && axil_edges_since_rise <= 3))) begin
      if (awready || wready || arready || bvalid || rvalid) begin
        fail($sformatf("AXI4-Lite outputs aw %0b w %0b ar %0b b %0b r %0b %0d cycles after axil_rst_n fell (rose at %0d)",
                       awready, wready, arready, bvalid, rvalid, now - axil_fall_cycle, axil_rise_cycle - axil_fall_cycle));
      end
    end
    if (!axil_rst_n) begin
      axil_write_addresses = 0;
      axil_write_data = 0;
      axil_write_responses = 0;
      axil_reads_accepted = 0;
      axil_read_responses = 0;
      axil_b_hold = 1'b0;
      axil_r_hold = 1'b0;
      return;
    end
    if (axil_b_hold && (!bvalid || bresp != axil_b_held)) begin
      fail("bvalid fell or bresp changed before bready");
    end
    if (axil_r_hold && (!rvalid || rresp != axil_r_held || rdata != axil_r_held_data)) begin
      fail("rvalid fell or the read data changed before rready");
    end

    // A forgotten transfer is never answered.
    if (bvalid && (axil_write_responses >= axil_write_addresses || axil_write_responses >= axil_write_data)) begin
      fail("bvalid high with no write open");
    end
    if (rvalid && axil_read_responses >= axil_reads_accepted) begin
      fail("rvalid high with no read open");
    end
    if (awvalid && awready) begin
      axil_write_addresses++;
      axil_aw_cycle = now;
    end
    if (wvalid && wready) begin
      axil_write_data++;
      axil_w_cycle = now;
    end
    if (bvalid && bready) begin
      if (axil_write_responses >= axil_write_addresses || axil_write_responses >= axil_write_data) begin
        fail("write response without a write address and data accepted");
      end
      axil_write_responses++;
      axil_b_cycle = now;
      axil_b_response = bresp;
    end
    if (arvalid && arready) begin
      axil_reads_accepted++;
      axil_ar_cycle = now;
    end
    if (rvalid && rready) begin
      if (axil_read_responses >= axil_reads_accepted) begin
        fail("read response without a read address accepted");
      end
      axil_read_responses++;
      axil_r_cycle = now;
    end
    axil_b_hold = bvalid && !bready;
    axil_b_held = bresp;
    axil_r_hold = rvalid && !rready;
    axil_r_held = rresp;
    axil_r_held_data = rdata;
  endtask

  // AXI4-LITE WRITE
  // The master drives a tenth of a period after each edge, so every process sees its inputs settled
  // at the edge. A fall of the AXI4-Lite reset aborts the access, because the master is reset with the port.
  task automatic axil_write_timed(input int address, input bit [31:0] data, input bit [3:0] strobe,
                                  input int address_delay, input int data_delay, input int response_delay,
                                  output bit [1:0] response, output bit aborted);
    bit address_done;
    bit data_done;
    bit done;
    int waited;
    int response_wait;
    address_done = 1'b0;
    data_done = 1'b0;
    done = 1'b0;
    waited = 0;
    response_wait = 0;
    aborted = 1'b0;
    response = 2'b11;
    axil_aw_cycle = 0;
    axil_w_cycle = 0;
    axil_b_cycle = 0;
    #(period_ns * 0.1);
    axil_start_cycle = cycle;
    forever begin
      awaddr = address[11:0];
      wdata = data;
      wstrb = strobe;
      awvalid = !address_done && waited >= address_delay;
      wvalid = !data_done && waited >= data_delay;
      bready = address_done && data_done && response_wait >= response_delay;
      if (address_done && data_done) begin
        response_wait++;
      end
      @(posedge axil_clk);
      waited++;
      if (!axil_rst_n) begin
        aborted = 1'b1;
      end
      if (awvalid && awready) begin
        address_done = 1'b1;
      end
      if (wvalid && wready) begin
        data_done = 1'b1;
      end
      if (bvalid && bready) begin
        response = bresp;
        done = 1'b1;
      end
      #(period_ns * 0.1);
      if (aborted || done) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b0;
        axil_taken = address_done && data_done;
        return;
      end
      if (waited > 4000) begin
        fail($sformatf("AXI4-Lite write to %03h got no response", address));
      end
    end
  endtask

  // AXI4-LITE READ
  task automatic axil_read_timed(input int address, input int address_delay, input int response_delay,
                                 output bit [31:0] data, output bit [1:0] response, output bit aborted);
    bit address_done;
    bit done;
    int waited;
    int response_wait;
    address_done = 1'b0;
    done = 1'b0;
    waited = 0;
    response_wait = 0;
    aborted = 1'b0;
    response = 2'b11;
    data = 32'd0;
    axil_ar_cycle = 0;
    axil_r_cycle = 0;
    #(period_ns * 0.1);
    axil_start_cycle = cycle;
    forever begin
      araddr = address[11:0];
      arvalid = !address_done && waited >= address_delay;
      rready = address_done && response_wait >= response_delay;
      if (address_done) begin
        response_wait++;
      end
      @(posedge axil_clk);
      waited++;
      if (!axil_rst_n) begin
        aborted = 1'b1;
      end
      if (arvalid && arready) begin
        address_done = 1'b1;
      end
      if (rvalid && rready) begin
        data = rdata;
        response = rresp;
        done = 1'b1;
      end
      #(period_ns * 0.1);
      if (aborted || done) begin
        arvalid = 1'b0;
        rready = 1'b0;
        axil_taken = address_done;
        return;
      end
      if (waited > 4000) begin
        fail($sformatf("AXI4-Lite read of %03h got no response", address));
      end
    end
  endtask

  // AXI4-LITE SERVERS
  bit write_request;
  int write_request_address;
  bit [31:0] write_request_data;
  bit [3:0] write_request_strobe;
  bit [1:0] write_request_response;
  bit write_request_aborted;
  bit read_request;
  int read_request_address;
  bit [31:0] read_request_data;
  bit [1:0] read_request_response;
  bit read_request_aborted;

  initial begin
    int address_delay;
    int data_delay;
    int response_delay;
    write_request = 1'b0;
    forever begin
      wait (write_request);
      address_delay = axil_skew > 0 ? random_range(0, axil_skew) : 0;
      data_delay = axil_skew > 0 ? random_range(0, axil_skew) : 0;
      response_delay = axil_response_delay > 0 ? random_range(0, axil_response_delay) : 0;
      axil_write_timed(write_request_address, write_request_data, write_request_strobe, address_delay, data_delay,
                       response_delay, write_request_response, write_request_aborted);
      write_request = 1'b0;
    end
  end

  initial begin
    int address_delay;
    int response_delay;
    read_request = 1'b0;
    forever begin
      wait (read_request);
      address_delay = axil_skew > 0 ? random_range(0, axil_skew) : 0;
      response_delay = axil_response_delay > 0 ? random_range(0, axil_response_delay) : 0;
      axil_read_timed(read_request_address, address_delay, response_delay, read_request_data, read_request_response,
                      read_request_aborted);
      read_request = 1'b0;
    end
  end

  task automatic axil_write(input int address, input bit [31:0] data, input bit [3:0] strobe,
                            output bit [1:0] response);
    write_request_address = address;
    write_request_data = data;
    write_request_strobe = strobe;
    write_request = 1'b1;
    wait (!write_request);
    if (write_request_aborted) begin
      fail($sformatf("AXI4-Lite write to %03h cut by an unexpected AXI4-Lite reset", address));
    end
    response = write_request_response;
  endtask

  task automatic axil_read(input int address, output bit [31:0] data, output bit [1:0] response);
    read_request_address = address;
    read_request = 1'b1;
    wait (!read_request);
    if (read_request_aborted) begin
      fail($sformatf("AXI4-Lite read of %03h cut by an unexpected AXI4-Lite reset", address));
    end
    data = read_request_data;
    response = read_request_response;
  endtask

  // REGISTER ACCESS
  task automatic write_register(input int address, input bit [31:0] data);
    bit [1:0] response;
    axil_write(address, data, 4'hF, response);
    if (response != OKAY) begin
      fail($sformatf("write of %08h to %03h answered %0d, expected OKAY", data, address, response));
    end
  endtask

  task automatic read_register(input int address, output bit [31:0] data);
    bit [1:0] response;
    axil_read(address, data, response);
    if (response != OKAY) begin
      fail($sformatf("read of %03h answered %0d, expected OKAY", address, response));
    end
  endtask

  task automatic expect_register(input int address, input bit [31:0] mask, input bit [31:0] value,
                                 input string name);
    bit [31:0] data;
    read_register(address, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("%s (%03h) reads %0h, expected %0h under mask %08h", name, address, data & mask, value & mask, mask));
    end
  endtask

  task automatic expect_write_error(input int address, input bit [31:0] data, input bit [3:0] strobe,
                                    input string name);
    bit [1:0] response;
    axil_write(address, data, strobe, response);
    if (response != SLVERR) begin
      fail($sformatf("write to %s (%03h, strobe %h) answered %0d, expected SLVERR", name, address, strobe, response));
    end
  endtask

  task automatic expect_read_error(input int address, input string name);
    bit [31:0] data;
    bit [1:0] response;
    axil_read(address, data, response);
    if (response != SLVERR || data != 32'd0) begin
      fail($sformatf("read of %s (%03h) answered %0d with %08h, expected SLVERR with 0", name, address, response, data));
    end
  endtask

  task automatic wait_register(input int address, input bit [31:0] mask, input bit [31:0] value, input int limit,
                               input string name);
    bit [31:0] data;
    longint start;
    start = cycle;
    forever begin
      read_register(address, data);
      if ((data & mask) == (value & mask)) begin
        return;
      end
      if (cycle - start > limit) begin
        fail($sformatf("%s (%03h) stays at %0h, expected %0h", name, address, data & mask, value & mask));
      end
      run_cycles(8);
    end
  endtask
