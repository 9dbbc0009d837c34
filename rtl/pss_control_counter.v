// Wrapping 32-bit event counter, cleared by the core reset.
module pss_control_counter (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        event_pulse,
  output wire [31:0] count
);

  reg  [15:0] low;
  reg  [15:0] high;
  reg         low_full;   // low half all ones
  wire        count_clk;

  pss_clock_gate u_gate (
    .clk         (clk),
    .enable      (event_pulse | rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // The carry into the high half is registered to keep the 32-bit increment off one path.
  always @(posedge count_clk) begin
    if (rst) begin
      low <= 16'd0;
      high <= 16'd0;
      low_full <= 1'b0;
    end else begin
      low <= low + 16'd1;
      low_full <= (low == 16'hFFFE);
      if (low_full)
        high <= high + 16'd1;
    end
  end

  assign count = {high, low};

endmodule
