// Single-port 256x32 SRAM wrapper around the kit macro fakeram7_256x32.
module pss_sram_256x32 (
  input  wire         clk,
  input  wire         enable,      // chip enable
  input  wire         write,       // else read
  input  wire [7:0]   address,
  input  wire [31:0] write_data,
  output wire [31:0] read_data  // valid a cycle after a read
);

  fakeram7_256x32 macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
