// Reset synchronizers and the core reset sequence.
module pss_control_reset #(
  parameter COPIES = 10
) (
  input  wire              clk,
  input  wire              rst_n,
  input  wire              axil_clk,
  input  wire              axil_rst_n,
  output wire [COPIES-1:0] rst,          // one per unit or large part
  output reg               port_open,
  output wire              axil_rst
);

  wire       core_release;
  wire       axil_release;
  wire       rst_next;
  reg  [2:0] closed_cycles;  // closed at least one, two, three cycles
  reg        core_rst;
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
  // Once the port has closed, the reset is applied even if rst_n rises again within the closing
  // cycles. An access answered SLVERR at the closing must never be executed after the port reopens.
  assign rst_next = (~core_release & (core_rst | closed_cycles[2])) | (closed_cycles[2] & ~port_open & ~core_rst & ~rst_last);

  // RESET COPIES
  // Every copy loads the next value of core_rst, so that each unit is reset in the same cycles from
  // a flop placed among its own loads. The keep attributes stop synthesis from merging the copies.
  (* keep *)
  always @(posedge clk) begin
    core_rst <= rst_next;
    rst_last <= core_rst;
  end

  genvar k;
  generate
    for (k = 0; k < COPIES; k = k + 1) begin : copy
      reg value;

      (* keep *)
      always @(posedge clk)
        value <= rst_next;

      assign rst[k] = value;
    end
  endgenerate

  // PORT OPEN
  always @(posedge clk) begin
    port_open <= core_release & ~core_rst & (port_open | rst_last);
  end

endmodule
