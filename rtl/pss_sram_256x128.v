// Single-port 256x128 SRAM wrapper around the kit macro fakeram_256x128.
module pss_sram_256x128 (
  input  wire         clk,
  input  wire         enable,      // chip enable
  input  wire         write,       // else read
  input  wire [7:0]   address,
  input  wire [127:0] write_data,
  output wire [127:0] read_data  // valid a cycle after a read
);

  fakeram_256x128 macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
