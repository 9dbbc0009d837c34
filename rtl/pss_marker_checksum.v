// Serial ones-complement accumulator, one 16-bit word a cycle.
module pss_marker_checksum (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        clear,         // loads start_value, clears word
  input  wire [15:0] start_value,
  input  wire        enable,        // registers word, adds previous
  input  wire [15:0] word,
  output wire [15:0] sum            // once the carries are folded
);

  reg  [15:0] word_register;
  reg  [7:0]  low_sum;
  reg  [7:0]  high_sum;
  reg         low_carry;            // carry into the high byte
  reg         high_carry;           // end-around carry into the low byte
  wire [8:0]  next_low;
  wire [8:0]  next_high;
  wire        gated_clk;

  // CLOCK GATE
  pss_clock_gate u_gate (
    .clk         (clk),
    .enable      (clear | enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // BYTE LANES
  // Each lane takes its carry-in from the other lane's previous addition, to keep the carry chain
  // eight bits long. Three more additions of zero after the last word clear both carries.
  assign next_low = {1'b0, low_sum} + {1'b0, word_register[7:0]} + {8'b0, high_carry};
  assign next_high = {1'b0, high_sum} + {1'b0, word_register[15:8]} + {8'b0, low_carry};

  // WORD AND SUM REGISTERS
  always @(posedge gated_clk) begin
    if (clear) begin
      word_register <= 16'h0000;
      low_sum <= start_value[7:0];
      high_sum <= start_value[15:8];
      low_carry <= 1'b0;
      high_carry <= 1'b0;
    end else begin
      word_register <= word;
      low_sum <= next_low[7:0];
      high_sum <= next_high[7:0];
      low_carry <= next_low[8];
      high_carry <= next_high[8];
    end
  end

  assign sum = {high_sum, low_sum};

endmodule
