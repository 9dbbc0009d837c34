// Round-robin pick of one request, starting after the last winner.
module pss_egress_pick #(
  parameter WIDTH = 32
) (
  input  wire [WIDTH-1:0] request,
  input  wire [WIDTH-1:0] last,        // one-hot, zero starts at bit 0
  output wire [WIDTH-1:0] grant
);

  wire [WIDTH-1:0] last_below;         // positions above the last winner
  wire [WIDTH-1:0] above;              // requests above it go first
  wire [WIDTH-1:0] upper;
  wire [WIDTH-1:0] upper_below;
  wire [WIDTH-1:0] request_below;
  wire [WIDTH-1:0] upper_first;
  wire [WIDTH-1:0] request_first;
  wire             upper_none;

  // PREFIX SCANS
  pss_egress_prefix #(
    .WIDTH (WIDTH)
  ) last_scan (
    .vector (last),
    .below  (last_below)
  );

  assign above = last_below;
  assign upper = request & above;

  pss_egress_prefix #(
    .WIDTH (WIDTH)
  ) upper_scan (
    .vector (upper),
    .below  (upper_below)
  );

  pss_egress_prefix #(
    .WIDTH (WIDTH)
  ) request_scan (
    .vector (request),
    .below  (request_below)
  );

  // FIRST REQUEST
  assign upper_first = upper & ~upper_below;
  assign request_first = request & ~request_below;
  assign upper_none = ~|upper;
  assign grant = upper_first | (request_first & {WIDTH{upper_none}});

endmodule
