// Stand-ins behind the end-marker builder's template port for the proofs.
module pss_marker_build #(
  parameter CONTEXT_BITS = 5
) (
  input  wire                    clk,
  input  wire                    rst,
  input  wire                    scan_en,
  input  wire                    build_request,
  input  wire [CONTEXT_BITS-1:0] build_context_in,
  input  wire                    build_ipv6,
  input  wire [31:0]             build_teid,
  input  wire [511:0]            build_template,
  output wire                    build_done,
  output wire [CONTEXT_BITS-1:0] build_context,
  output wire                    row_write,
  output wire [CONTEXT_BITS:0]   row_address,
  output wire [255:0]            row_data,
  input  wire                    port_free
);

  assign build_done = 1'b0;
  assign build_context = {CONTEXT_BITS{1'b0}};
  assign row_data = 256'd0;

  // Free row writes unless FIXED_TEMPLATE is defined
`ifdef FIXED_TEMPLATE
  assign row_write = 1'b0;
  assign row_address = {(CONTEXT_BITS+1){1'b0}};
`else
  (* anyseq *) reg                  any_write;
  (* anyseq *) reg [CONTEXT_BITS:0] any_address;

  assign row_write = any_write;
  assign row_address = any_address;
`endif

endmodule

// Each side of a miter has its own copy, so the fixed read data follow the last access instead of being free.
module pss_sram_64x256 (
  input  wire         clk,
  input  wire         enable,
  input  wire         write,
  input  wire [5:0]   address,
  input  wire [255:0] write_data,
  output wire [255:0] read_data
);

`ifdef FIXED_TEMPLATE
  reg [7:0] last_access;

  always @(posedge clk)
    last_access <= {enable, write, address};

  assign read_data = {32{last_access}};
`else
  (* anyseq *) reg [255:0] any_data;

  assign read_data = any_data;
`endif

endmodule

module pss_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gated_clk
);

  assign gated_clk = clk;

endmodule
