// Builds a context's end marker from its template and writes it as two template rows.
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
  input  wire [511:0]            build_template,  // stable until build_done
  output wire                    build_done,
  output wire [CONTEXT_BITS-1:0] build_context,
  output wire                    row_write,       // finished row waits for the port
  output wire [CONTEXT_BITS:0]   row_address,
  output wire [255:0]            row_data,
  input  wire                    port_free        // row written this cycle
);

  localparam IDLE = 2'd0;
  localparam SUM = 2'd1;
  localparam WRITE_LOW = 2'd2;
  localparam WRITE_HIGH = 2'd3;

  reg  [1:0]              state;
  reg  [4:0]              word_index;
  reg                     done;
  reg  [CONTEXT_BITS-1:0] context_index;
  reg                     ipv6;
  reg  [31:0]             teid;

  wire                    start;
  wire                    parameter_clk;
  wire                    summing;
  wire                    sum_end;
  wire [511:0]            marker_words;
  wire [15:0]             selected_field;
  wire [15:0]             checksum_word;
  wire [15:0]             sum;
  wire [15:0]             complement;
  wire [15:0]             checksum;
  wire [15:0]             checksum_field;
  wire [31:0]             teid_field;
  wire [447:0]            ipv4_marker;
  wire [447:0]            ipv6_marker;
  wire [447:0]            marker;
  wire [255:0]            row_low;
  wire [255:0]            row_high;

  // A 16-bit field in network order has its high byte in the low bits of the word.
  function [15:0] network_order;
    input [15:0] value;
    network_order = {value[7:0], value[15:8]};
  endfunction

  assign start = build_request & (state == IDLE);

  // BUILD PARAMETERS
  pss_clock_gate u_parameter_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (parameter_clk)
  );

  always @(posedge parameter_clk) begin
    context_index <= build_context_in;
    ipv6 <= build_ipv6;
    teid <= build_teid;
  end

  // SEQUENCE
  always @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (build_request)
            state <= SUM;
        SUM:
          if (sum_end)
            state <= WRITE_LOW;
        WRITE_LOW:
          if (port_free)
            state <= WRITE_HIGH;
        default:
          if (port_free)
            state <= IDLE;
      endcase
      done <= (state == WRITE_HIGH) & port_free;
    end
  end

  // WORD COUNTER
  // IPv4 sums header words 0 to 9, and IPv6 sums words 4 to 27 (source address to TEID). Four more
  // steps add the last word and fold the carries.
  always @(posedge clk) begin
    if (start)
      word_index <= build_ipv6 ? 5'd4 : 5'd0;
    else if (state == SUM)
      word_index <= word_index + 5'd1;
  end

  assign summing = ipv6 ? (word_index < 5'd28) : (word_index < 5'd10);
  assign sum_end = ipv6 ? (word_index == 5'd31) : (word_index == 5'd13);

  // FIELDS
  assign teid_field = {teid[7:0], teid[15:8], teid[23:16], teid[31:24]};
  assign complement = ~sum;

  // An IPv6 UDP checksum of zero means no checksum, so it is sent as 0xFFFF.
  assign checksum = (ipv6 & (complement == 16'h0000)) ? 16'hFFFF : complement;
  assign checksum_field = state[1] ? checksum : 16'h0000;

  // IPV4 MARKER
  assign ipv4_marker[15:0] = build_template[15:0];
  assign ipv4_marker[31:16] = network_order(16'd36);
  assign ipv4_marker[79:32] = build_template[79:32];
  assign ipv4_marker[95:80] = network_order(checksum_field);
  assign ipv4_marker[191:96] = build_template[191:96];
  assign ipv4_marker[207:192] = network_order(16'd16);
  assign ipv4_marker[223:208] = 16'h0000;
  assign ipv4_marker[231:224] = build_template[231:224];
  assign ipv4_marker[239:232] = 8'hFE;
  assign ipv4_marker[255:240] = 16'h0000;
  assign ipv4_marker[287:256] = teid_field;
  assign ipv4_marker[447:288] = 160'b0;

  // IPV6 MARKER
  assign ipv6_marker[31:0] = build_template[31:0];
  assign ipv6_marker[47:32] = network_order(16'd16);
  assign ipv6_marker[351:48] = build_template[351:48];
  assign ipv6_marker[367:352] = network_order(16'd16);
  assign ipv6_marker[383:368] = network_order(checksum_field);
  assign ipv6_marker[391:384] = build_template[391:384];
  assign ipv6_marker[399:392] = 8'hFE;
  assign ipv6_marker[415:400] = 16'h0000;
  assign ipv6_marker[447:416] = teid_field;

  assign marker = ipv6 ? ipv6_marker : ipv4_marker;

  // CHECKSUM
  // The pseudo-header's UDP length 16 and next header 17 enter as the start value 0x0021.
  assign marker_words = {64'b0, marker};
  assign selected_field = marker_words[{word_index, 4'b0000} +: 16];
  assign checksum_word = summing ? network_order(selected_field) : 16'h0000;

  pss_marker_checksum u_checksum (
    .clk         (clk),
    .scan_en     (scan_en),
    .clear       (start),
    .start_value (build_ipv6 ? 16'h0021 : 16'h0000),
    .enable      (state == SUM),
    .word        (checksum_word),
    .sum         (sum)
  );

  // ROWS
  // Byte 56 of the marker is zero on the wire, so row 2c+1 keeps the IP version there.
  assign row_low = marker[255:0];
  assign row_high = {63'b0, ipv6, marker[447:256]};
  assign row_write = state[1];
  assign row_address = {context_index, state == WRITE_HIGH};
  assign row_data = (state == WRITE_HIGH) ? row_high : row_low;

  assign build_done = done;
  assign build_context = context_index;

endmodule
