// Two-entry staging queue for end markers read from the template rows.
module pss_marker_stage (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         capture_low,    // row 2c on read_data
  input  wire         capture_high,   // row 2c+1, the marker completes
  input  wire [255:0] read_data,
  input  wire         pop,
  output wire         head_valid,
  output wire         second_valid,
  output wire         port_valid,     // marker staged or live
  output wire [447:0] port_data,
  output wire         port_ipv6
);

  reg          head_full;
  reg          second_full;
  reg          live;                 // port marker from read_data
  reg  [255:0] head_low;
  reg  [192:0] head_high;            // IP version in bit 192
  reg  [255:0] second_low;
  reg  [192:0] second_high;

  wire         pop_head;
  wire         pop_live;
  wire         to_second;
  wire         head_full_next;
  wire         head_low_enable;
  wire         head_high_enable;
  wire         second_low_enable;
  wire         second_high_enable;
  wire         head_low_clk;
  wire         head_high_clk;
  wire         second_low_clk;
  wire         second_high_clk;

  // ENTRY SELECT
  // A row goes to the second entry only while the head holds a marker that stays. The parent's
  // accept rule leaves at most one marker staged while a row is captured, so the row never finds
  // both entries full.
  assign pop_head = pop & head_full;
  assign pop_live = pop & live;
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
  // A marker whose second row arrives while the head is empty is offered live in that cycle, and
  // stays staged as usual unless it is popped then.
  assign head_full_next = second_full | to_second | (capture_high & ~pop_live);

  always @(posedge clk) begin
    if (rst) begin
      head_full <= 1'b0;
      second_full <= 1'b0;
      live <= 1'b0;
    end else begin
      head_full <= head_full_next;
      second_full <= (second_full & ~pop_head) | (to_second & capture_high);
      live <= capture_low & ~head_full_next;
    end
  end

  // MARKER PORT
  // The live second row is the one SRAM output of this unit that does not go straight into a flop.
  // It passes one 2-to-1 mux, selected by a flop, on its way to the egress output register.
  assign head_valid = head_full;
  assign second_valid = second_full;
  assign port_valid = head_full | live;
  assign port_data[255:0] = head_low;
  assign port_data[447:256] = live ? read_data[191:0] : head_high[191:0];
  assign port_ipv6 = live ? read_data[192] : head_high[192];

endmodule
