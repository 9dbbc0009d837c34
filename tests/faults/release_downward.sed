s/^  wire             upper_none;$/&\
  wire [WIDTH-1:0] request_reversed;\
  wire [WIDTH-1:0] last_reversed;\
  wire [WIDTH-1:0] grant_reversed;\
\
  genvar position;\
  generate\
    for (position = 0; position < WIDTH; position = position + 1) begin : reverse\
      assign request_reversed[position] = request[WIDTH-1-position];\
      assign last_reversed[position] = last[WIDTH-1-position];\
      assign grant[position] = grant_reversed[WIDTH-1-position];\
    end\
  endgenerate/
s/\.vector (last),/.vector (last_reversed),/
s/\.vector (request),/.vector (request_reversed),/
s/^  assign upper = request & above;$/  assign upper = request_reversed \& above;/
s/^  assign request_first = request & ~request_below;$/  assign request_first = request_reversed \& ~request_below;/
s/^  assign grant = /  assign grant_reversed = /
