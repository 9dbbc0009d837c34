// One-hot to binary index encoder.
module pss_egress_encode #(
  parameter WIDTH = 32,
  parameter BITS  = 5
) (
  input  wire [WIDTH-1:0] onehot,
  output wire [BITS-1:0]  index
);

  genvar b;
  genvar i;
  generate
    for (b = 0; b < BITS; b = b + 1) begin : index_bit
      wire [WIDTH-1:0] column;

      for (i = 0; i < WIDTH; i = i + 1) begin : entry
        if ((i >> b) % 2 == 1) begin : set
          assign column[i] = onehot[i];
        end else begin : clear
          assign column[i] = 1'b0;
        end
      end

      assign index[b] = |column;
    end
  endgenerate

endmodule
