// Matrix arbiter that grants the least recently granted request first.
module pss_egress_matrix #(
  parameter WIDTH = 4
) (
  input  wire             clk,
  input  wire             rst,
  input  wire [WIDTH-1:0] request,
  input  wire             update,      // granted request goes last
  output wire [WIDTH-1:0] grant
);

  // Only the pairs i < j are stored, and a set bit puts i before j.
  reg  [WIDTH*(WIDTH-1)/2-1:0] order;
  wire [WIDTH*WIDTH-1:0] ahead;        // bit i*WIDTH+j, i blocks j

  genvar i;
  genvar j;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : row
      for (j = 0; j < WIDTH; j = j + 1) begin : column
        if (i < j) begin : stored
          localparam PAIR = i*(2*WIDTH-i-1)/2 + j-i-1;

          assign ahead[i*WIDTH+j] = request[i] & order[PAIR];

          always @(posedge clk)
            if (rst)
              order[PAIR] <= 1'b1;
            else if (update && grant[i])
              order[PAIR] <= 1'b0;
            else if (update && grant[j])
              order[PAIR] <= 1'b1;
        end else if (i > j) begin : mirrored
          localparam PAIR = j*(2*WIDTH-j-1)/2 + i-j-1;

          assign ahead[i*WIDTH+j] = request[i] & ~order[PAIR];
        end else begin : self
          assign ahead[i*WIDTH+j] = 1'b0;
        end
      end
    end

    for (j = 0; j < WIDTH; j = j + 1) begin : pick
      wire [WIDTH-1:0] blockers;

      for (i = 0; i < WIDTH; i = i + 1) begin : gather
        assign blockers[i] = ahead[i*WIDTH+j];
      end

      assign grant[j] = request[j] & ~|blockers;
    end
  endgenerate

endmodule
