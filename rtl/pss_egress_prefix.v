// Logarithmic prefix OR that flags every bit with a set bit below it.
module pss_egress_prefix #(
  parameter WIDTH = 32
) (
  input  wire [WIDTH-1:0] vector,
  output wire [WIDTH-1:0] below
);

  localparam LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  wire [WIDTH*(LEVELS+1)-1:0] stage;        // level l in slice l, inclusive prefix

  assign stage[0 +: WIDTH] = vector;

  genvar l;
  genvar i;
  generate
    for (l = 0; l < LEVELS; l = l + 1) begin : level
      for (i = 0; i < WIDTH; i = i + 1) begin : position
        if (i >= (1 << l)) begin : combine
          assign stage[(l+1)*WIDTH+i] = stage[l*WIDTH+i] | stage[l*WIDTH+i-(1 << l)];
        end else begin : pass
          assign stage[(l+1)*WIDTH+i] = stage[l*WIDTH+i];
        end
      end
    end
  endgenerate

  assign below = {stage[LEVELS*WIDTH +: WIDTH-1], 1'b0};

endmodule
