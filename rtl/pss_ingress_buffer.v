// Word entries of one ingress pipe, shared by packed words and words read ahead from the FIFO.
module pss_ingress_buffer #(
  parameter ENTRIES = 10,
  parameter AHEAD = 8
) (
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
  input  wire         land,               // word read ahead arrives
  input  wire         refill,             // its missing lane arrives
  input  wire [511:0] land_word,
  input  wire         land_last,
  input  wire         land_whole,
  input  wire         packed_remove,      // oldest packed word leaves
  input  wire         ahead_remove,       // oldest word read ahead leaves
  input  wire         ahead_select,       // read mux shows the oldest word read ahead
  output wire         packed_ready,       // oldest packed word finished
  output wire         ahead_ready,        // oldest word read ahead complete
  output wire         missing,            // a word read ahead lacks one lane
  output wire [1:0]   missing_lane,
  output wire [511:0] word,
  output wire         packed_last,
  output wire         packed_whole,
  output wire [5:0]   packed_top,
  output wire         ahead_last,
  output wire         ahead_whole,
  output wire [5:0]   ahead_top
);

  localparam PLACE_BITS = $clog2(ENTRIES + 1);
  localparam AHEAD_BITS = $clog2(AHEAD + 1);

  reg  [ENTRIES-1:0]         used;
  reg  [ENTRIES*ENTRIES-1:0] packed_order;     // one-hot entry per place, oldest low
  reg  [PLACE_BITS-1:0]      packed_length;
  reg  [ENTRIES*AHEAD-1:0]   ahead_order;
  reg  [AHEAD_BITS-1:0]      ahead_length;
  reg  [ENTRIES-1:0]         packing;          // latest beat's entry
  reg                        tail_open;        // youngest packed entry still packing
  reg  [ENTRIES-1:0]         complete;         // read-ahead word fully written
  wire [ENTRIES-1:0]         complete_next;
  reg                        ahead_complete;   // oldest word read ahead complete
  reg  [ENTRIES-1:0]         last_flags;
  reg  [ENTRIES-1:0]         whole_flags;
  wire [512*ENTRIES-1:0]     entry_bus;

  wire [ENTRIES-1:0] packed_first = packed_order[ENTRIES-1:0];
  wire [ENTRIES-1:0] ahead_first = ahead_order[ENTRIES-1:0];

  // FREE ENTRIES
  // Beats take the lowest free entry and words read ahead the highest. The caller keeps two free
  // whenever both can arrive in one cycle.
  reg [ENTRIES-1:0] beat_entry;
  reg [ENTRIES-1:0] land_entry;
  integer candidate;
  always @* begin
    beat_entry = {ENTRIES{1'b0}};
    land_entry = {ENTRIES{1'b0}};
    for (candidate = ENTRIES - 1; candidate >= 0; candidate = candidate - 1)
      if (~used[candidate])
        beat_entry = {{(ENTRIES-1){1'b0}}, 1'b1} << candidate;
    for (candidate = 0; candidate < ENTRIES; candidate = candidate + 1)
      if (~used[candidate])
        land_entry = {{(ENTRIES-1){1'b0}}, 1'b1} << candidate;
  end

  wire [ENTRIES-1:0] fill = (beat_lane == 2'd0) ? beat_entry : packing;
  wire [ENTRIES-1:0] landing = {ENTRIES{land}} & land_entry;
  wire               partial_close = beat_closes & ~beat_whole;

  // MISSING LANE
  // A word read ahead shares each lane's input with the beats. The lane that a beat takes in the
  // cycle the word arrives is left out, and the caller reads the word again for that lane alone.
  reg  [1:0]         gap_lane;
  reg  [ENTRIES-1:0] gap_entry;
  reg                gap_valid;

  always @(posedge clk)
    if (land & beat_write) begin
      gap_lane <= beat_lane;
      gap_entry <= land_entry;
    end

  always @(posedge clk) begin
    if (rst)
      gap_valid <= 1'b0;
    else
      gap_valid <= (gap_valid & ~refill) | (land & beat_write);
  end

  // LANE INPUTS
  wire [511:0] land_padded = {6'd0, land_word[505:0]};
  wire [3:0]   beat_on;
  wire [3:0]   land_on;
  wire [3:0]   refill_on;
  wire [511:0] lane_input;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_input
      localparam [1:0] LANE = lane;

      assign beat_on[lane] = beat_write & (beat_lane == LANE);
      assign refill_on[lane] = refill & (gap_lane == LANE);
      assign land_on[lane] = (land & ~beat_on[lane]) | refill_on[lane];
      assign lane_input[128*lane +: 128] = ({128{land_on[lane]}} & land_padded[128*lane +: 128]) | ({128{beat_on[lane]}} & beat_data);
    end
  endgenerate

  // ENTRIES
  // Lane 3 stops at bit 505. Bits 511:506 take the beat's top bits, or the byte count less one
  // when the word closes short of 64 bytes, since byte 63 is then unused.
  genvar entry;
  genvar part;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
      wire [505:0] lanes;
      reg  [5:0]   top;
      wire         top_write = beat_write & fill[entry] & ((beat_lane == 2'd3) | partial_close);

      for (part = 0; part < 4; part = part + 1) begin : g_lane
        localparam WIDTH = (part == 3) ? 122 : 128;
        wire             lane_clock;
        reg  [WIDTH-1:0] data;
        wire             lane_write = (beat_on[part] & fill[entry]) | (landing[entry] & ~beat_on[part]) |
                                      (refill_on[part] & gap_entry[entry]);

        pss_clock_gate u_gate (
          .clk         (clk),
          .enable      (lane_write),
          .test_enable (scan_en),
          .gated_clk   (lane_clock)
        );

        always @(posedge lane_clock)
          data <= lane_input[128*part +: WIDTH];

        assign lanes[128*part +: WIDTH] = data;
      end

      always @(posedge clk)
        if (landing[entry])
          top <= land_word[511:506];
        else if (top_write)
          top <= partial_close ? beat_count : beat_data[127:122];

      always @(posedge clk)
        if (landing[entry]) begin
          last_flags[entry] <= land_last;
          whole_flags[entry] <= land_whole;
        end else if (beat_write & fill[entry] & beat_closes) begin
          last_flags[entry] <= beat_last;
          whole_flags[entry] <= beat_whole;
        end

      assign complete_next[entry] = landing[entry] ? ~beat_write : ((refill & gap_entry[entry]) | complete[entry]);

      always @(posedge clk) begin
        if (rst)
          complete[entry] <= 1'b0;
        else
          complete[entry] <= complete_next[entry];
      end

      assign entry_bus[512*entry +: 512] = {top, lanes};
    end
  endgenerate

  // ARRIVAL ORDER
  // Both lists leave from place 0 only, so a removal shifts every place down.
  wire [PLACE_BITS-1:0] packed_kept = packed_length - {{(PLACE_BITS-1){1'b0}}, packed_remove};
  wire [AHEAD_BITS-1:0] ahead_kept = ahead_length - {{(AHEAD_BITS-1){1'b0}}, ahead_remove};
  wire [ENTRIES*(ENTRIES+1)-1:0] packed_padded = {{ENTRIES{1'b0}}, packed_order};
  wire [ENTRIES*(AHEAD+1)-1:0]   ahead_padded = {{ENTRIES{1'b0}}, ahead_order};
  reg  [ENTRIES*ENTRIES-1:0]     packed_order_next;
  reg  [ENTRIES*AHEAD-1:0]       ahead_order_next;
  integer slot;
  always @* begin
    for (slot = 0; slot < ENTRIES; slot = slot + 1) begin
      packed_order_next[ENTRIES*slot +: ENTRIES] = packed_remove ? packed_padded[ENTRIES*(slot+1) +: ENTRIES] :
                                                                   packed_order[ENTRIES*slot +: ENTRIES];
      if (beat_allocate & (packed_kept == slot[PLACE_BITS-1:0]))
        packed_order_next[ENTRIES*slot +: ENTRIES] = beat_entry;
    end

    for (slot = 0; slot < AHEAD; slot = slot + 1) begin
      ahead_order_next[ENTRIES*slot +: ENTRIES] = ahead_remove ? ahead_padded[ENTRIES*(slot+1) +: ENTRIES] :
                                                                 ahead_order[ENTRIES*slot +: ENTRIES];
      if (land & (ahead_kept == slot[AHEAD_BITS-1:0]))
        ahead_order_next[ENTRIES*slot +: ENTRIES] = land_entry;
    end
  end

  wire [ENTRIES-1:0] removed = ({ENTRIES{packed_remove}} & packed_first) | ({ENTRIES{ahead_remove}} & ahead_first);

  always @(posedge clk) begin
    if (rst) begin
      used <= {ENTRIES{1'b0}};
      packed_order <= {(ENTRIES*ENTRIES){1'b0}};
      packed_length <= {PLACE_BITS{1'b0}};
      ahead_order <= {(ENTRIES*AHEAD){1'b0}};
      ahead_length <= {AHEAD_BITS{1'b0}};
      ahead_complete <= 1'b0;
      packing <= {ENTRIES{1'b0}};
      tail_open <= 1'b0;
    end else begin
      used <= (used & ~removed) | ({ENTRIES{beat_allocate}} & beat_entry) | landing;
      packed_order <= packed_order_next;
      packed_length <= packed_kept + {{(PLACE_BITS-1){1'b0}}, beat_allocate};
      ahead_order <= ahead_order_next;
      ahead_length <= ahead_kept + {{(AHEAD_BITS-1){1'b0}}, land};
      ahead_complete <= |(ahead_order_next[ENTRIES-1:0] & complete_next);
      tail_open <= (beat_allocate | tail_open) & ~(beat_write & beat_closes);

      if (beat_allocate)
        packing <= beat_entry;
    end
  end

  // A packed word is finished from the cycle after its closing beat is written. Whether the oldest
  // word read ahead is complete is kept in a flop, because it steers the read mux.
  assign packed_ready = (packed_length != {PLACE_BITS{1'b0}}) & ~(tail_open & (packed_length == 1));
  assign ahead_ready = ahead_complete;
  assign missing = gap_valid;
  assign missing_lane = gap_lane;

  // READ MUX
  wire [ENTRIES-1:0] selected = ahead_select ? ahead_first : packed_first;
  reg  [511:0] word_select;
  reg  [5:0]   packed_top_select;
  reg  [5:0]   ahead_top_select;
  integer source;
  always @* begin
    word_select = 512'd0;
    packed_top_select = 6'd0;
    ahead_top_select = 6'd0;
    for (source = 0; source < ENTRIES; source = source + 1) begin
      word_select = word_select | ({512{selected[source]}} & entry_bus[512*source +: 512]);
      packed_top_select = packed_top_select | ({6{packed_first[source]}} & entry_bus[512*source+506 +: 6]);
      ahead_top_select = ahead_top_select | ({6{ahead_first[source]}} & entry_bus[512*source+506 +: 6]);
    end
  end

  assign word = word_select;
  assign packed_last = |(packed_first & last_flags);
  assign packed_whole = |(packed_first & whole_flags);
  assign packed_top = packed_top_select;
  assign ahead_last = |(ahead_first & last_flags);
  assign ahead_whole = |(ahead_first & whole_flags);
  assign ahead_top = ahead_top_select;

endmodule
