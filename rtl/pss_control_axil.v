// AXI4-Lite slave on axil_clk that hands one access at a time to the register file on clk.
module pss_control_axil (
  input  wire        axil_clk,
  input  wire        axil_rst,
  input  wire        scan_en,
  input  wire        port_open,            // clk flop, sampled directly
  input  wire [11:0] s_axil_awaddr,
  input  wire        s_axil_awvalid,
  output wire        s_axil_awready,
  input  wire [31:0] s_axil_wdata,
  input  wire [3:0]  s_axil_wstrb,
  input  wire        s_axil_wvalid,
  output wire        s_axil_wready,
  output wire [1:0]  s_axil_bresp,
  output wire        s_axil_bvalid,
  input  wire        s_axil_bready,
  input  wire [11:0] s_axil_araddr,
  input  wire        s_axil_arvalid,
  output wire        s_axil_arready,
  output wire [31:0] s_axil_rdata,
  output wire [1:0]  s_axil_rresp,
  output wire        s_axil_rvalid,
  input  wire        s_axil_rready,
  output reg         request_toggle,
  output reg         request_write,
  output wire [11:0] request_address,
  output wire [31:0] request_data,
  output reg         request_strobe_full,
  input  wire        ack_toggle,           // clk flop, sampled directly
  input  wire        response_error,
  input  wire [31:0] response_data
);

  localparam OKAY = 2'b00;
  localparam SLVERR = 2'b10;

  reg         awready;
  reg         wready;
  reg         arready;
  reg         bvalid;
  reg         rvalid;
  reg  [1:0]  response;
  reg  [31:0] read_data;
  reg         have_address;   // AW taken, write pending
  reg         have_data;      // W taken, write pending
  reg         have_read;      // AR taken, read pending
  reg         issued;         // request with the core
  reg         cut;            // a held part met the closed core
  reg  [11:0] write_address;
  reg  [11:0] read_address;
  reg  [31:0] write_data;

  wire        address_take;
  wire        data_take;
  wire        read_take;
  wire        address_in;
  wire        data_in;
  wire        read_in;
  wire        collecting;
  wire        write_go;
  wire        read_go;
  wire        issue;
  wire        core_idle;
  wire        done;
  wire        abandon;
  wire        write_end;
  wire        read_end;
  wire        issued_next;
  wire        bvalid_next;
  wire        rvalid_next;
  wire        have_address_next;
  wire        have_data_next;
  wire        have_read_next;
  wire        idle_next;
  wire        cut_next;
  wire        accept_open;
  wire        write_data_clk;
  wire        read_data_clk;

  // HANDSHAKES
  assign address_take = s_axil_awvalid & awready;
  assign data_take = s_axil_wvalid & wready;
  assign read_take = s_axil_arvalid & arready;

  assign address_in = have_address | address_take;
  assign data_in = have_data | data_take;
  assign read_in = have_read | read_take;

  // SERVICE ORDER
  // A write goes first once any part of it is in, so a read taken with it waits for its data.
  assign collecting = ~issued & ~bvalid & ~rvalid;
  assign write_go = collecting & address_in & data_in;
  assign read_go = collecting & read_in & ~address_in & ~data_in;
  assign issue = (write_go | read_go) & port_open & ~cut & ~axil_rst;

  // CORE HANDSHAKE
  // While the core is closed for its reset, an issued access is answered SLVERR at once. An access
  // completed later, or held in part when the core closed, is answered SLVERR without being issued,
  // even when its missing half arrives after the core has opened again.
  assign core_idle = ~(request_toggle ^ ack_toggle);
  assign done = issued & core_idle & port_open;
  assign abandon = issued & ~port_open;

  assign write_end = (issued & request_write & (done | abandon)) | (write_go & (~port_open | cut));
  assign read_end = (issued & ~request_write & (done | abandon)) | (read_go & (~port_open | cut));

  // NEXT STATE
  assign issued_next = issue | (issued & ~done & ~abandon);
  assign bvalid_next = write_end | (bvalid & ~s_axil_bready);
  assign rvalid_next = read_end | (rvalid & ~s_axil_rready);
  assign have_address_next = address_in & ~write_go;
  assign have_data_next = data_in & ~write_go;
  assign have_read_next = read_in & ~read_go;
  assign idle_next = ~issued_next & ~bvalid_next & ~rvalid_next;
  assign cut_next = (cut | ~port_open) & (have_address_next | have_data_next | have_read_next);

  // READIES
  // A new access waits for the core to be open and to finish the last request, which can be a
  // create still running after a reset of this side alone. The second half of a half-taken write is
  // still taken while the core is closed, so that the write can be answered.
  assign accept_open = port_open & core_idle;

  always @(posedge axil_clk) begin
    if (axil_rst) begin
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
    end else begin
      awready <= idle_next & ~have_address_next & (accept_open | have_data_next);
      wready <= idle_next & ~have_data_next & (accept_open | have_address_next);
      arready <= idle_next & accept_open & ~have_read_next & ~have_address_next & ~have_data_next;
    end
  end

  // TRANSFER STATE
  always @(posedge axil_clk) begin
    if (axil_rst) begin
      have_address <= 1'b0;
      have_data <= 1'b0;
      have_read <= 1'b0;
      issued <= 1'b0;
      cut <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      response <= OKAY;
    end else begin
      have_address <= have_address_next;
      have_data <= have_data_next;
      have_read <= have_read_next;
      issued <= issued_next;
      cut <= cut_next;
      bvalid <= bvalid_next;
      rvalid <= rvalid_next;
      if (write_end | read_end) begin
        if (done & ~response_error)
          response <= OKAY;
        else
          response <= SLVERR;
      end
    end
  end

  // REQUEST TOGGLE
  // The reset of this side leaves the toggle alone, to avoid losing or repeating an issued request.
  // It is cleared while the core is closed because the core reset clears ack_toggle.
  always @(posedge axil_clk) begin
    if (~port_open)
      request_toggle <= 1'b0;
    else if (issue)
      request_toggle <= ~request_toggle;
  end

  // REQUEST
  always @(posedge axil_clk) begin
    if (issue)
      request_write <= write_go;
  end

  always @(posedge axil_clk) begin
    if (address_take)
      write_address <= s_axil_awaddr;
  end

  always @(posedge axil_clk) begin
    if (read_take)
      read_address <= s_axil_araddr;
  end

  always @(posedge axil_clk) begin
    if (data_take)
      request_strobe_full <= &s_axil_wstrb;
  end

  pss_clock_gate u_write_data_gate (
    .clk         (axil_clk),
    .enable      (data_take),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always @(posedge write_data_clk) begin
    write_data <= s_axil_wdata;
  end

  assign request_address = request_write ? write_address : read_address;
  assign request_data = write_data;

  // READ DATA
  pss_clock_gate u_read_data_gate (
    .clk         (axil_clk),
    .enable      (read_end),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always @(posedge read_data_clk) begin
    if (done)
      read_data <= response_data;
    else
      read_data <= 32'd0;
  end

  // OUTPUTS
  assign s_axil_awready = awready;
  assign s_axil_wready = wready;
  assign s_axil_arready = arready;
  assign s_axil_bvalid = bvalid;
  assign s_axil_bresp = response;
  assign s_axil_rvalid = rvalid;
  assign s_axil_rresp = response;
  assign s_axil_rdata = read_data;

endmodule
