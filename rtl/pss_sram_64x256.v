// Single-port 64x256 SRAM wrapper around the kit macro fakeram7_64x256.
module pss_sram_64x256 (
  input  wire         clk,
  input  wire         enable,      // chip enable
  input  wire         write,       // else read
  input  wire [5:0]   address,
  input  wire [255:0] write_data,
  output wire [255:0] read_data  // valid a cycle after a read
);

  fakeram7_64x256 macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
