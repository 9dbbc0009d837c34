// Ingress gearbox that packs one 128-bit pipe into 512-bit words.
module pss_ingress (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         port_open,
  input  wire [127:0] s_axis_tdata,
  input  wire [15:0]  s_axis_tkeep,
  input  wire         s_axis_tlast,
  input  wire [24:0]  s_axis_tuser,
  input  wire         s_axis_tvalid,
  output wire         s_axis_tready,
  output wire         d0_valid,
  output wire         d0_barrier,
  output wire [15:0]  d0_far,
  output wire [7:0]   d0_version,
  output wire         d0_complete,
  output wire [6:0]   d0_words,
  output wire [7:0]   d0_age,
  output wire         d1_valid,
  output wire         d1_barrier,
  output wire [15:0]  d1_far,
  output wire [7:0]   d1_version,
  output wire         barrier_entering,
  input  wire         desc_pop,
  output wire         pipe_full,
  output wire         w_valid,
  output wire [511:0] w_data,
  output wire [63:0]  w_keep,
  output wire         w_last,
  input  wire         w_pop
);

  // INPUT REGISTER
  // Every beat is packed a cycle after it lands here, to keep the input ports off the entry and
  // descriptor enables. A beat that cannot be taken waits here, and the port closes in time for it.
  reg          port_ready;
  reg          take_ready;             // beat can be taken now
  reg          full_flag;
  reg          in_valid;
  reg  [127:0] in_data;
  reg  [15:0]  in_keep;
  reg          in_last;
  reg  [24:0]  in_user;
  wire         in_clock;
  wire         port_accept = port_ready & s_axis_tvalid;

  pss_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (port_accept),
    .test_enable (scan_en),
    .gated_clk   (in_clock)
  );

  always @(posedge in_clock) begin
    in_data <= s_axis_tdata;
    in_keep <= s_axis_tkeep;
    in_last <= s_axis_tlast;
    in_user <= s_axis_tuser;
  end

  // BEAT TAKEN FROM THE REGISTER
  reg        packet_open;              // a packet has begun
  reg  [1:0] next_lane;

  wire       take = in_valid & take_ready;
  wire       beat_first = ~packet_open;
  wire       beat_barrier = beat_first & in_user[24];
  wire       beat_end = in_last | beat_barrier;
  wire       beat_closes = ~beat_barrier & (in_last | (next_lane == 2'd3));
  wire       beat_whole = ~in_last | ((next_lane == 2'd3) & in_keep[15]);
  wire       data_beat = take & ~beat_barrier;
  wire       word_start = data_beat & (next_lane == 2'd0);
  wire [1:0] lane_after = (take & (beat_end | (next_lane == 2'd3))) ? 2'd0 : next_lane + {1'b0, take};
  wire       open_after = take ? ~beat_end : packet_open;

  always @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      packet_open <= 1'b0;
      next_lane <= 2'd0;
    end else begin
      in_valid <= port_accept | (in_valid & ~take);
      packet_open <= open_after;
      next_lane <= lane_after;
    end
  end

  // Highest kept byte
  reg [3:0] keep_top;
  integer position;
  always @* begin
    keep_top = 4'd0;
    for (position = 1; position < 16; position = position + 1)
      if (in_keep[position])
        keep_top = position[3:0];
  end

  // PACKET WORD COUNT
  // A descriptor is made at its first beat. Its word count and completion follow one cycle after
  // each beat, when the beat's word can be read from the buffer.
  wire       descriptor_full_next;
  wire       create = take & beat_first;
  wire       new_word = data_beat & ~beat_first & (next_lane == 2'd0);
  reg  [6:0] receive_words;
  reg        update_pending;
  reg  [6:0] update_words;
  reg        update_complete;
  wire [6:0] words_now = create ? 7'd1 : receive_words + {6'd0, new_word};

  always @(posedge clk) begin
    if (rst) begin
      receive_words <= 7'd0;
      update_pending <= 1'b0;
    end else begin
      receive_words <= words_now;
      update_pending <= new_word | (data_beat & beat_end);
    end
  end

  always @(posedge clk)
    if (data_beat) begin
      update_words <= words_now;
      update_complete <= beat_end;
    end

  // DESCRIPTORS
  pss_ingress_descriptors u_descriptors (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .create          (create),
    .create_barrier  (beat_barrier),
    .create_far      (in_user[15:0]),
    .create_version  (in_user[23:16]),
    .update          (update_pending),
    .update_words    (update_words),
    .update_complete (update_complete),
    .pop             (desc_pop),
    .full_next       (descriptor_full_next),
    .d0_valid        (d0_valid),
    .d0_barrier      (d0_barrier),
    .d0_far          (d0_far),
    .d0_version      (d0_version),
    .d0_complete     (d0_complete),
    .d0_words        (d0_words),
    .d0_age          (d0_age),
    .d1_valid        (d1_valid),
    .d1_barrier      (d1_barrier),
    .d1_far          (d1_far),
    .d1_version      (d1_version)
  );

  // WORD BUFFER
  localparam ENTRIES = 9;
  localparam AHEAD = 8;                // eighth addresses in the FIFO
  localparam ENTRY_BITS = $clog2(ENTRIES + 1);
  localparam AHEAD_BITS = $clog2(AHEAD + 1);

  wire         packed_remove;
  wire         ahead_remove;
  wire         ahead_select;
  wire         packed_ready;
  wire         ahead_ready;
  wire [511:0] buffer_word;
  wire         packed_last;
  wire         packed_whole;
  wire [5:0]   packed_top;
  wire         ahead_last;
  wire         ahead_whole;
  wire [5:0]   ahead_top;
  wire [255:0] sram_low;
  wire [255:0] sram_high;
  reg          ahead_pending;          // word read ahead lands now
  reg          refill_pending;         // its missing lane lands now
  wire         missing;
  wire [1:0]   missing_lane;
  reg          read_last;
  reg          read_whole;

  pss_ingress_buffer #(
    .ENTRIES (ENTRIES),
    .AHEAD   (AHEAD)
  ) u_buffer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .beat_write    (data_beat),
    .beat_lane     (next_lane),
    .beat_data     (in_data),
    .beat_allocate (word_start),
    .beat_closes   (beat_closes),
    .beat_last     (beat_end),
    .beat_whole    (beat_whole),
    .beat_count    ({next_lane, keep_top}),
    .land          (ahead_pending),
    .refill        (refill_pending),
    .land_word     ({sram_high, sram_low}),
    .land_last     (read_last),
    .land_whole    (read_whole),
    .packed_remove (packed_remove),
    .ahead_remove  (ahead_remove),
    .ahead_select  (ahead_select),
    .packed_ready  (packed_ready),
    .ahead_ready   (ahead_ready),
    .missing       (missing),
    .missing_lane  (missing_lane),
    .word          (buffer_word),
    .packed_last   (packed_last),
    .packed_whole  (packed_whole),
    .packed_top    (packed_top),
    .ahead_last    (ahead_last),
    .ahead_whole   (ahead_whole),
    .ahead_top     (ahead_top)
  );

  // OUTPUT ORDER
  // Words leave in FIFO order. The word at every eighth FIFO address (address bits 2:0 all ones)
  // can be read into an entry ahead of its turn while the FIFO port is idle. When the head later
  // takes it from the entry, the port is free for a write, so packed words keep moving into the
  // FIFO while a long packet drains at one word a cycle.
  reg                  head_valid;
  reg  [511:0]         head_data;
  reg  [63:0]          head_keep;
  reg                  head_last;
  reg                  read_pending;     // read for the head lands now
  reg  [6:0]           fifo_count;       // FIFO words not yet in the head
  reg  [5:0]           next_address;     // oldest of them
  reg  [5:0]           write_address;
  reg  [AHEAD_BITS-1:0] ahead_held;      // words read ahead, landed or landing
  reg  [2:0]           ahead_first;      // octant of the oldest of them
  reg                  next_ahead;       // the head's next word is the oldest of them
  reg                  open_likely;      // head empty, draining or just granted
  reg  [2:0]           ahead_latest;
  reg  [ENTRY_BITS-1:0] entries_held;    // entries in use or promised to a landing
  reg  [127:0]         flag_line;        // last and whole flags, newest low

  // The pop arrives late, so each choice below is worked out for an open head (empty or popped)
  // and a held head, and the pop picks one.
  wire pop = w_pop & head_valid;
  wire head_open = ~head_valid | w_pop;
  wire fifo_empty = fifo_count == 7'd0;
  wire ahead_any = ahead_held != {AHEAD_BITS{1'b0}};
  // The read mux shows the oldest word read ahead only when the head is likely to take it, which is
  // known from flops. A pop that was not foreseen leaves the head empty for one cycle instead.
  wire ahead_next = open_likely & next_ahead & ahead_ready;
  wire take_ahead = head_open & ahead_next;
  wire land = head_open & read_pending;
  wire bypass = head_open & fifo_empty & packed_ready;
  wire head_load = take_ahead | land | bypass;
  wire advance = take_ahead | land;

  // FIFO PORT
  // A read for the head lands one cycle later and is dropped, to be read again, if the head is not
  // free then. Reads for the head go first, then the read that completes a word read ahead, then
  // writes, then reads ahead.
  wire       advance_open = ahead_next | read_pending;
  wire [5:0] after_open = next_address + {5'd0, advance_open};
  wire [6:0] left_open = fifo_count - {6'd0, advance_open};
  wire       covered_open = (after_open[2:0] == 3'd7) & (after_open[5:3] == ahead_first) & ahead_any;
  wire       read_open = (left_open != 7'd0) & ~covered_open;
  wire       read_held = desc_pop & ~fifo_empty & ~next_ahead;
  wire       fifo_read = head_open ? read_open : read_held;
  wire [5:0] read_address = head_open ? after_open : next_address;

  // OTHER PORT USES
  // A grant makes the read for the head late, so the other uses of the port are worked out as if it
  // stays idle, and that read overrides them last.

  // MISSING LANE
  // The word is read again, ahead of any write, once the next beat cannot take the missing lane.
  // After three cycles without one, the next beat waits instead, so that the read cannot be held off.
  reg  [5:0] land_address;             // latest word read ahead
  reg  [1:0] refill_wait;
  wire       refill_free = ~ahead_pending & ~refill_pending & missing;
  wire       lane_clear = lane_after != missing_lane;
  wire       refill_idle = refill_free & (lane_clear | (refill_wait == 2'd3));
  wire       refill_read = ~fifo_read & refill_idle;
  wire       refill_blocks = refill_read & ~lane_clear;

  always @(posedge clk) begin
    if (rst)
      refill_wait <= 2'd0;
    else if (~missing | refill_read)
      refill_wait <= 2'd0;
    else if (~fifo_read & refill_free & (refill_wait != 2'd3))
      refill_wait <= refill_wait + 2'd1;
  end

  // A packed word is not written while an open head empties the FIFO, because the head takes it
  // straight from its entry in the next cycle.
  wire write_idle = ~refill_idle & ~bypass & ~ahead_next & packed_ready & ~fifo_count[6] &
                    ~(head_open & (left_open == 7'd0));
  wire fifo_write = ~fifo_read & write_idle;

  // READ AHEAD
  // The next eighth address after the latest word read ahead, or the first one at least two words
  // past the head's next word, which a read for the head may already be fetching.
  wire [2:0]            ahead_octant = ahead_any ? ahead_latest + 3'd1 :
                                       next_address[5:3] + {2'b00, next_address[2:1] == 2'b11};
  wire [5:0]            ahead_address = {ahead_octant, 3'b111};
  wire [5:0]            ahead_distance = ahead_address - next_address;
  wire [ENTRY_BITS+1:0] entries_wanted = {2'b00, entries_held} + 3;
  wire                  ahead_room = (ahead_held != AHEAD) & (entries_wanted <= ENTRIES);
  wire                  ahead_in_fifo = (ahead_distance >= 6'd2) & ({1'b0, ahead_distance} < fifo_count);
  wire                  ahead_idle = ~write_idle & ~ahead_pending & ~missing & ahead_room & ahead_in_fifo;
  wire                  ahead_read = ~fifo_read & ahead_idle;

  always @(posedge clk)
    if (ahead_read)
      land_address <= ahead_address;

  assign packed_remove = fifo_write | bypass;
  assign ahead_remove = take_ahead;
  assign ahead_select = ahead_next;

  wire [6:0]            fifo_count_next = fifo_count - {6'd0, advance} + {6'd0, fifo_write};
  wire [ENTRY_BITS-1:0] entries_kept = entries_held + {{(ENTRY_BITS-1){1'b0}}, word_start} -
                                       {{(ENTRY_BITS-1){1'b0}}, bypass} - {{(ENTRY_BITS-1){1'b0}}, ahead_remove};
  wire [ENTRY_BITS-1:0] entries_idle = entries_kept + {{(ENTRY_BITS-1){1'b0}}, ahead_idle} -
                                       {{(ENTRY_BITS-1){1'b0}}, write_idle};
  wire [ENTRY_BITS-1:0] entries_held_next = fifo_read ? entries_kept : entries_idle;
  wire                  entries_full_next = fifo_read ? (entries_kept == ENTRIES) : (entries_idle == ENTRIES);

  // The next values of the read-ahead state also give whether the head's next word is read ahead,
  // which is kept in a flop because it steers the read mux.
  wire [5:0]            next_address_next = next_address + {5'd0, advance};
  wire [AHEAD_BITS-1:0] ahead_held_next = ahead_held + {{(AHEAD_BITS-1){1'b0}}, ahead_read} -
                                          {{(AHEAD_BITS-1){1'b0}}, take_ahead};
  wire [2:0]            ahead_first_next = take_ahead ? ahead_first + 3'd1 :
                                           ((ahead_read & ~ahead_any) ? ahead_octant : ahead_first);
  wire                  next_ahead_next = (next_address_next[2:0] == 3'd7) &
                                          (next_address_next[5:3] == ahead_first_next) &
                                          (ahead_held_next != {AHEAD_BITS{1'b0}});

  always @(posedge clk) begin
    if (rst) begin
      fifo_count <= 7'd0;
      next_address <= 6'd0;
      write_address <= 6'd0;
      ahead_held <= {AHEAD_BITS{1'b0}};
      ahead_first <= 3'd0;
      ahead_latest <= 3'd0;
      next_ahead <= 1'b0;
      entries_held <= {ENTRY_BITS{1'b0}};
      read_pending <= 1'b0;
      ahead_pending <= 1'b0;
      refill_pending <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;
      next_address <= next_address_next;
      write_address <= write_address + {5'd0, fifo_write};
      ahead_held <= ahead_held_next;
      ahead_first <= ahead_first_next;
      next_ahead <= next_ahead_next;
      entries_held <= entries_held_next;
      read_pending <= fifo_read;
      ahead_pending <= ahead_read;
      refill_pending <= refill_read;

      if (ahead_read)
        ahead_latest <= ahead_octant;
    end
  end

  // WORD FLAGS
  // The flags move one place at each write, so a macro word has its flags at the place given by
  // its distance from the newest word. The three places that a read can want are looked up from
  // registers, and the late pop only picks one.
  wire       flag_clock;
  wire [5:0] idle_address = refill_idle ? land_address : (ahead_idle ? ahead_address : write_address);
  wire [5:0] next_place = fifo_count[5:0] - 6'd1;
  wire [5:0] after_place = next_place - {5'd0, advance_open};
  wire [5:0] ahead_place = write_address - ahead_address - 6'd1;
  wire [1:0] next_flags = {flag_line[2*next_place+1], flag_line[2*next_place]};
  wire [1:0] after_flags = {flag_line[2*after_place+1], flag_line[2*after_place]};
  wire [1:0] ahead_flags = {flag_line[2*ahead_place+1], flag_line[2*ahead_place]};
  wire [1:0] read_flags = ~fifo_read ? ahead_flags : (head_open ? after_flags : next_flags);

  pss_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (fifo_write),
    .test_enable (scan_en),
    .gated_clk   (flag_clock)
  );

  always @(posedge flag_clock)
    flag_line <= {flag_line[125:0], packed_whole, packed_last};

  always @(posedge clk)
    if (fifo_read | ahead_idle) begin
      read_last <= read_flags[0];
      read_whole <= read_flags[1];
    end

  // FIFO MACROS
  wire       sram_enable = fifo_read | refill_idle | write_idle | ahead_idle;
  wire [5:0] sram_address = fifo_read ? read_address : idle_address;

  pss_sram_64x256 u_sram_low (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (fifo_write),
    .address    (sram_address),
    .write_data (buffer_word[255:0]),
    .read_data  (sram_low)
  );

  pss_sram_64x256 u_sram_high (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (fifo_write),
    .address    (sram_address),
    .write_data (buffer_word[511:256]),
    .read_data  (sram_high)
  );

  // HEAD REGISTER
  // The macro read data passes one 2-to-1 mux into the head. The keep of a word from an entry
  // comes from that entry's top bits directly, off the late pop path.
  wire         head_clock;
  wire [511:0] head_source = ({512{land}} & {sram_high, sram_low}) | ({512{take_ahead | bypass}} & buffer_word);
  wire         source_last = land ? read_last : (take_ahead ? ahead_last : packed_last);
  wire [63:0]  packed_mask = ~({64{1'b1}} << ({1'b0, packed_top} + 7'd1));
  wire [63:0]  ahead_mask = ~({64{1'b1}} << ({1'b0, ahead_top} + 7'd1));
  wire [63:0]  read_mask = ~({64{1'b1}} << ({1'b0, sram_high[255:250]} + 7'd1));
  wire [63:0]  packed_keep = packed_whole ? {64{1'b1}} : packed_mask;
  wire [63:0]  ahead_keep = ahead_whole ? {64{1'b1}} : ahead_mask;
  wire [63:0]  read_keep = read_whole ? {64{1'b1}} : read_mask;

  pss_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always @(posedge head_clock) begin
    head_data <= head_source;
    head_last <= source_last;
    head_keep <= land ? read_keep : (take_ahead ? ahead_keep : packed_keep);
  end

  wire head_valid_next = (head_valid & ~pop) | head_load;

  always @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      open_likely <= 1'b1;
    end else begin
      head_valid <= head_valid_next;
      open_likely <= ~head_valid_next | (pop & ~head_last) | desc_pop;
    end
  end

  // READY AND FULL
  // The port opens for a beat only when the beat it lands behind can be taken at the same edge, so
  // the input register never overflows.
  wire needs_entry = lane_after == 2'd0;
  wire entry_short = needs_entry & entries_full_next;
  wire take_ready_next = ~entry_short & ~refill_blocks & ~(~open_after & descriptor_full_next);

  always @(posedge clk) begin
    if (rst) begin
      take_ready <= 1'b0;
      port_ready <= 1'b0;
      full_flag <= 1'b0;
    end else begin
      take_ready <= take_ready_next;
      port_ready <= port_open & take_ready_next;
      full_flag <= entries_full_next & fifo_count_next[6];
    end
  end

  assign s_axis_tready = port_ready;
  assign barrier_entering = in_valid & beat_barrier;
  assign pipe_full = full_flag;
  assign w_valid = head_valid;
  assign w_data = head_data;
  assign w_keep = head_keep;
  assign w_last = head_last;

endmodule
