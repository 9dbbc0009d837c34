// Two-entry staging queue for end markers read from the template rows.
module pss_marker_stage (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         capture_low,    // row 2c on read_data
  input  wire         capture_high,   // row 2c+1 on read_data, the marker completes
  input  wire [255:0] read_data,
  input  wire         pop,
  output wire         head_valid,
  output wire         second_valid,
  output wire [447:0] head_data,
  output wire         head_ipv6
);

  reg          head_full;
  reg          second_full;
  reg  [255:0] head_low;
  reg  [192:0] head_high;            // IP version in bit 192
  reg  [255:0] second_low;
  reg  [192:0] second_high;

  wire         pop_head;
  wire         to_second;
  wire         head_low_enable;
  wire         head_high_enable;
  wire         second_low_enable;
  wire         second_high_enable;
  wire         head_low_clk;
  wire         head_high_clk;
  wire         second_low_clk;
  wire         second_high_clk;

  // ENTRY SELECT
  // The head register drives the marker port straight from flops. A row goes to the second entry only
  // while the head holds a marker that stays, and the second entry moves up on a pop, with a row captured
  // in that cycle written in its place. The accept rule of the parent leaves at most one marker staged
  // while a row is captured, so the row never finds both entries full.
  assign pop_head = pop & head_full;
  assign to_second = head_full & ~pop_head;

  assign head_low_enable = pop_head | (capture_low & ~to_second);
  assign head_high_enable = pop_head | (capture_high & ~to_second);
  assign second_low_enable = capture_low & to_second;
  assign second_high_enable = capture_high & to_second;

  // CLOCK GATES
  pss_clock_gate u_head_low_gate (
    .clk         (clk),
    .enable      (head_low_enable),
    .test_enable (scan_en),
    .gated_clk   (head_low_clk)
  );

  pss_clock_gate u_head_high_gate (
    .clk         (clk),
    .enable      (head_high_enable),
    .test_enable (scan_en),
    .gated_clk   (head_high_clk)
  );

  pss_clock_gate u_second_low_gate (
    .clk         (clk),
    .enable      (second_low_enable),
    .test_enable (scan_en),
    .gated_clk   (second_low_clk)
  );

  pss_clock_gate u_second_high_gate (
    .clk         (clk),
    .enable      (second_high_enable),
    .test_enable (scan_en),
    .gated_clk   (second_high_clk)
  );

  // HEAD ENTRY
  // A captured row selects the read data even when it goes to the second entry, because the head's
  // clock is then off. This keeps marker_pop off the 449 select lines.
  always @(posedge head_low_clk) begin
    if (capture_low)
      head_low <= read_data;
    else
      head_low <= second_low;
  end

  always @(posedge head_high_clk) begin
    if (capture_high)
      head_high <= read_data[192:0];
    else
      head_high <= second_high;
  end

  // SECOND ENTRY
  always @(posedge second_low_clk) begin
    second_low <= read_data;
  end

  always @(posedge second_high_clk) begin
    second_high <= read_data[192:0];
  end

  // OCCUPANCY
  always @(posedge clk) begin
    if (rst) begin
      head_full <= 1'b0;
      second_full <= 1'b0;
    end else begin
      head_full <= second_full | to_second | capture_high;
      second_full <= (second_full & ~pop_head) | (to_second & capture_high);
    end
  end

  assign head_valid = head_full;
  assign second_valid = second_full;
  assign head_data = {head_high[191:0], head_low};
  assign head_ipv6 = head_high[192];

endmodule
