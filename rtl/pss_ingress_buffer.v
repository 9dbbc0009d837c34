// Word buffer of one ingress pipe, with six entries kept in arrival order.
module pss_ingress_buffer (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         beat_write,         // beat lands in its lane
  input  wire [1:0]   beat_lane,
  input  wire [127:0] beat_data,
  input  wire         beat_allocate,      // beat starts a word
  input  wire         beat_closes,
  input  wire         beat_last,
  input  wire         beat_whole,
  input  wire [5:0]   beat_count,         // bytes less one of a partial word
  input  wire         remove,
  input  wire         open,               // head empty or popped
  input  wire [4:0]   place_open,         // one-hot place read out when open
  input  wire [4:0]   place_held,         // one-hot place read out otherwise
  output wire [2:0]   count,
  output wire [4:0]   place_ready,        // finished words in places 0 to 4
  output wire [511:0] word,
  output wire         word_last,
  output wire         word_whole,
  output wire [5:0]   first_top,          // oldest entry, for the head keep
  output wire         first_last,
  output wire         first_whole
);

  reg  [5:0]  used;
  reg  [35:0] order;                   // one-hot entry per place, oldest low
  reg  [2:0]  length;
  reg  [5:0]  packing;                 // latest beat's entry, one-hot
  reg         tail_open;               // youngest entry still packing
  reg  [5:0]  last_flags;
  reg  [5:0]  whole_flags;
  wire [3071:0] entry_bus;

  // READ SELECT
  reg  [5:0] selected_open;
  reg  [5:0] selected_held;
  integer pick;
  always @* begin
    selected_open = 6'd0;
    selected_held = 6'd0;
    for (pick = 0; pick < 5; pick = pick + 1) begin
      selected_open = selected_open | ({6{place_open[pick]}} & order[6*pick +: 6]);
      selected_held = selected_held | ({6{place_held[pick]}} & order[6*pick +: 6]);
    end
  end

  wire [5:0] selected = open ? selected_open : selected_held;
  wire [4:0] place = open ? place_open : place_held;
  wire [5:0] removed = {6{remove}} & selected;

  // FREE ENTRY
  // An entry read out for the FIFO at this edge can take a new beat at the same edge.
  wire [5:0] free = ~used | removed;
  reg  [5:0] free_entry;
  integer candidate;
  always @* begin
    free_entry = 6'd0;
    for (candidate = 5; candidate >= 0; candidate = candidate - 1)
      if (free[candidate])
        free_entry = 6'd1 << candidate;
  end

  wire [5:0] fill = (beat_lane == 2'd0) ? free_entry : packing;
  wire       partial_close = beat_closes & ~beat_whole;

  // ENTRIES
  // Lane 3 stops at bit 505. Bits 511:506 take the beat's top bits, or the byte count less one
  // when the word closes short of 64 bytes, since byte 63 is then unused.
  genvar entry;
  genvar lane;
  generate
    for (entry = 0; entry < 6; entry = entry + 1) begin : g_entry
      wire [505:0] lanes;
      reg  [5:0]   top;
      wire         top_write = beat_write & fill[entry] & ((beat_lane == 2'd3) | partial_close);

      for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
        localparam [1:0] LANE = lane;
        localparam WIDTH = (lane == 3) ? 122 : 128;
        wire             lane_clock;
        reg  [WIDTH-1:0] data;

        pss_clock_gate u_gate (
          .clk         (clk),
          .enable      (beat_write & fill[entry] & (beat_lane == LANE)),
          .test_enable (scan_en),
          .gated_clk   (lane_clock)
        );

        always @(posedge lane_clock)
          data <= beat_data[WIDTH-1:0];

        assign lanes[128*lane +: WIDTH] = data;
      end

      always @(posedge clk)
        if (top_write)
          top <= partial_close ? beat_count : beat_data[127:122];

      always @(posedge clk)
        if (beat_write & fill[entry] & beat_closes) begin
          last_flags[entry] <= beat_last;
          whole_flags[entry] <= beat_whole;
        end

      assign entry_bus[512*entry +: 512] = {top, lanes};
    end
  endgenerate

  // ARRIVAL ORDER
  // Words leave from the oldest five places only, so a removal shifts the younger places down.
  wire [2:0]  length_kept = length - {2'b00, remove};
  wire [41:0] order_padded = {6'd0, order};
  wire [5:0]  at_or_after = {1'b1, place[4] | place[3] | place[2] | place[1] | place[0], place[3] | place[2] | place[1] | place[0], place[2] | place[1] | place[0], place[1] | place[0], place[0]};
  reg  [35:0] order_next;
  integer slot;
  always @* begin
    for (slot = 0; slot < 6; slot = slot + 1) begin
      if (remove & at_or_after[slot])
        order_next[6*slot +: 6] = order_padded[6*slot + 6 +: 6];
      else
        order_next[6*slot +: 6] = order[6*slot +: 6];

      if (beat_allocate & (length_kept == slot[2:0]))
        order_next[6*slot +: 6] = free_entry;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      used <= 6'd0;
      order <= 36'd0;
      length <= 3'd0;
      packing <= 6'd0;
      tail_open <= 1'b0;
    end else begin
      used <= (used & ~removed) | ({6{beat_allocate}} & free_entry);
      order <= order_next;
      length <= length_kept + {2'b00, beat_allocate};
      tail_open <= (beat_allocate | tail_open) & ~(beat_write & beat_closes);

      if (beat_allocate)
        packing <= free_entry;
    end
  end

  // FINISHED PLACES
  // A word is finished from the cycle after its closing beat is written.
  wire [2:0] youngest = length - 3'd1;

  genvar ready_place;
  generate
    for (ready_place = 0; ready_place < 5; ready_place = ready_place + 1) begin : g_ready
      assign place_ready[ready_place] = (ready_place < length) & ~(tail_open & (youngest == ready_place));
    end
  endgenerate

  // READ MUX
  reg [511:0] word_select;
  integer source;
  always @* begin
    word_select = 512'd0;
    for (source = 0; source < 6; source = source + 1)
      word_select = word_select | ({512{selected[source]}} & entry_bus[512*source +: 512]);
  end

  // OLDEST ENTRY
  reg [5:0] top_select;
  integer oldest;
  always @* begin
    top_select = 6'd0;
    for (oldest = 0; oldest < 6; oldest = oldest + 1)
      top_select = top_select | ({6{order[oldest]}} & entry_bus[512*oldest+506 +: 6]);
  end

  assign count = length;
  assign word = word_select;
  assign word_last = |(selected & last_flags);
  assign word_whole = |(selected & whole_flags);
  assign first_top = top_select;
  assign first_last = |(order[5:0] & last_flags);
  assign first_whole = |(order[5:0] & whole_flags);

endmodule
