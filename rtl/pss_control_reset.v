// Reset synchronizers and the core reset sequence, which closes the ports before the core is reset.
module pss_control_reset (
  input  wire clk,
  input  wire rst_n,
  input  wire axil_clk,
  input  wire axil_rst_n,
  output reg  rst,
  output reg  port_open,
  output wire axil_rst
);

  wire       core_release;
  wire       axil_release;
  reg  [2:0] closed_cycles;  // port closed for at least one, two, three cycles
  reg        rst_last;

  // SYNCHRONIZERS
  pss_sync u_core_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_release)
  );

  pss_sync u_axil_sync (
    .clk      (axil_clk),
    .async_in (axil_rst_n),
    .sync_out (axil_release)
  );

  assign axil_rst = ~axil_release;

  // CLOSING COUNT
  always @(posedge clk) begin
    closed_cycles[0] <= ~port_open;
    closed_cycles[1] <= closed_cycles[0] & ~port_open;
    closed_cycles[2] <= closed_cycles[1] & ~port_open;
  end

  // CORE RESET
  // Once the port has closed, the reset is applied even if rst_n rises again within the closing cycles.
  // An AXI4-Lite access answered SLVERR at the closing must never be executed after the port reopens.
  always @(posedge clk) begin
    rst <= (~core_release & (rst | closed_cycles[2])) | (closed_cycles[2] & ~port_open & ~rst & ~rst_last);
    rst_last <= rst;
  end

  // PORT OPEN
  // The port reopens only in the cycle after the core reset ends.
  always @(posedge clk) begin
    port_open <= core_release & ~rst & (port_open | rst_last);
  end

endmodule
