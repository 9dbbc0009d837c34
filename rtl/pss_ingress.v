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
  wire         buffer_remove;
  wire         buffer_open;
  wire [4:0]   buffer_place_open;
  wire [4:0]   buffer_place_held;
  wire [2:0]   buffer_count;
  wire [4:0]   buffer_ready;
  wire [511:0] buffer_word;
  wire         buffer_last;
  wire         buffer_whole;
  wire [5:0]   first_top;
  wire         first_last;
  wire         first_whole;

  pss_ingress_buffer u_buffer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .beat_write     (data_beat),
    .beat_lane      (next_lane),
    .beat_data      (in_data),
    .beat_allocate  (word_start),
    .beat_closes    (beat_closes),
    .beat_last      (beat_end),
    .beat_whole     (beat_whole),
    .beat_count     ({next_lane, keep_top}),
    .remove         (buffer_remove),
    .open           (buffer_open),
    .place_open     (buffer_place_open),
    .place_held     (buffer_place_held),
    .count          (buffer_count),
    .place_ready    (buffer_ready),
    .word           (buffer_word),
    .word_last      (buffer_last),
    .word_whole     (buffer_whole),
    .first_top      (first_top),
    .first_last     (first_last),
    .first_whole    (first_whole)
  );

  // OUTPUT ORDER
  // Words leave in the order head, parked buffer entries, FIFO, other buffer entries. While the FIFO
  // is empty the four oldest entries stay parked, so that a pop after a pause needs no macro read.
  reg          head_valid;
  reg  [511:0] head_data;
  reg  [63:0]  head_keep;
  reg          head_last;
  reg          read_pending;           // macro read data lands now
  reg          read_last;
  reg          read_whole;
  reg  [6:0]   fifo_count;             // macro words not in the head
  reg  [5:0]   read_address;
  reg  [5:0]   write_address;
  reg  [2:0]   parked;                 // oldest entries ahead of the FIFO
  reg  [4:0]   write_open;             // write place, open head
  reg  [4:0]   write_held;             // write place, held head
  reg          promised;               // write due whatever the pops
  reg  [127:0] flag_line;              // last and whole flags, newest low

  // The pop arrives late, so each choice below is worked out for an open head (empty or popped)
  // and a held head, and the pop picks one.
  wire pop = w_pop & head_valid;
  wire head_open = ~head_valid | w_pop;
  wire fifo_empty = fifo_count == 7'd0;
  wire count_one = fifo_count == 7'd1;
  wire count_two = fifo_count == 7'd2;
  wire parked_any = parked != 3'd0;
  wire next_in_buffer = parked_any | fifo_empty;
  wire bypass_ready = next_in_buffer & buffer_ready[0];
  wire bypass = head_open & bypass_ready;
  wire land = head_open & read_pending;   // only FIFO words are read
  wire head_load = bypass | land;

  // FIFO PORT
  // A read lands one cycle later and is dropped, to be read again, if the head is not free then.
  // Reads go out only when a pop is likely next cycle, and writes take the cycles left over.
  wire       last_landing = read_pending & count_one;
  wire [6:0] fifo_left = fifo_count - {6'd0, land};
  wire       fifo_left_empty = fifo_empty | (head_open & last_landing);
  wire [2:0] parked_left = parked - {2'b00, bypass & parked_any};
  wire       next_in_fifo_open = (parked == {2'b00, bypass_ready}) & ~fifo_empty & ~last_landing;
  wire       next_in_fifo_held = ~parked_any & ~fifo_empty;
  wire       fifo_read = ~promised & (head_open ? next_in_fifo_open : next_in_fifo_held & desc_pop);
  wire [5:0] read_after = read_address + 6'd1;
  wire [5:0] read_next = land ? read_after : read_address;

  wire write_ready = head_open ? |(write_open & buffer_ready) : |(write_held & buffer_ready);
  wire fifo_write = ~fifo_read & ~bypass & ~fifo_count[6] & write_ready;
  wire park = fifo_write & fifo_left_empty;

  assign buffer_remove = bypass | fifo_write;
  assign buffer_open = head_open;
  assign buffer_place_open = bypass_ready ? 5'b00001 : write_open;
  assign buffer_place_held = write_held;

  // PROMISED WRITE
  // When the last FIFO word is read while the buffer is full, the next cycle's write is promised
  // now, because that cycle needs no read and cannot bypass. Only a read asked for by a descriptor
  // pop alone gives way to it.
  wire [2:0] buffer_count_next = buffer_count + {2'b00, word_start} - {2'b00, buffer_remove};
  wire       buffer_full_next = buffer_count_next == 3'd6;
  wire       one_left = (count_one & ~land) | (count_two & land);
  wire       promise = fifo_read & one_left & buffer_full_next;

  // WRITE PLACES
  // A write parks the four entries ahead of it when the FIFO is empty and goes behind them
  // otherwise. The places are one-hot flops because they steer the 512-bit read mux.
  wire [2:0] parked_next = park ? 3'd4 : parked_left;
  wire [6:0] fifo_count_next = fifo_left + {6'd0, fifo_write};
  wire       empty_next = ~fifo_write & (fifo_empty | (land & count_one));
  wire       one_next = (fifo_empty & fifo_write) | (count_one & (land == fifo_write)) | (count_two & land & ~fifo_write);
  wire       last_landing_next = fifo_read & one_next;
  wire [4:0] parked_place = 5'd1 << parked_next;
  wire [4:0] write_open_next = (parked_next != 3'd0) ? parked_place : ((empty_next | last_landing_next) ? 5'b10000 : 5'b00001);
  wire [4:0] write_held_next = (parked_next != 3'd0) ? parked_place : (empty_next ? 5'b10000 : 5'b00001);

  always @(posedge clk) begin
    if (rst) begin
      fifo_count <= 7'd0;
      read_address <= 6'd0;
      write_address <= 6'd0;
      parked <= 3'd0;
      write_open <= 5'b10000;
      write_held <= 5'b10000;
      read_pending <= 1'b0;
      promised <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;
      read_address <= read_next;
      write_address <= write_address + {5'd0, fifo_write};
      parked <= parked_next;
      write_open <= write_open_next;
      write_held <= write_held_next;
      read_pending <= fifo_read;
      promised <= promise;
    end
  end

  // WORD FLAGS
  // The flags move one place at each write, so the oldest macro word has its flags at the place
  // given by the FIFO count.
  wire       flag_clock;
  wire [5:0] flag_place = land ? fifo_count[5:0] - 6'd2 : fifo_count[5:0] - 6'd1;

  pss_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (fifo_write),
    .test_enable (scan_en),
    .gated_clk   (flag_clock)
  );

  always @(posedge flag_clock)
    flag_line <= {flag_line[125:0], buffer_whole, buffer_last};

  always @(posedge clk)
    if (fifo_read) begin
      read_last <= flag_line[2*flag_place];
      read_whole <= flag_line[2*flag_place+1];
    end

  // FIFO MACROS
  wire         sram_enable = fifo_read | fifo_write;
  wire [5:0]   sram_address = fifo_read ? read_next : write_address;
  wire [255:0] sram_low;
  wire [255:0] sram_high;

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
  // The macro read data passes one 2-to-1 mux into the head. The keep of a bypassed word comes from
  // the oldest entry directly, off the late pop path.
  wire         head_clock;
  wire [511:0] head_source = ({512{bypass}} & buffer_word) | ({512{land}} & {sram_high, sram_low});
  wire         source_last = (bypass & first_last) | (land & read_last);
  wire [63:0]  first_mask = ~({64{1'b1}} << ({1'b0, first_top} + 7'd1));
  wire [63:0]  read_mask = ~({64{1'b1}} << ({1'b0, sram_high[255:250]} + 7'd1));
  wire [63:0]  first_keep = first_whole ? {64{1'b1}} : first_mask;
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
    head_keep <= ({64{bypass}} & first_keep) | ({64{land}} & read_keep);
  end

  always @(posedge clk) begin
    if (rst)
      head_valid <= 1'b0;
    else
      head_valid <= (head_valid & ~pop) | head_load;
  end

  // READY AND FULL
  // The port opens for a beat only when the beat it lands behind can be taken at the same edge, so
  // the input register never overflows.
  wire needs_entry = lane_after == 2'd0;
  wire entry_short = needs_entry & buffer_full_next & ~promise;
  wire take_ready_next = ~entry_short & ~(~open_after & descriptor_full_next);

  always @(posedge clk) begin
    if (rst) begin
      take_ready <= 1'b0;
      port_ready <= 1'b0;
      full_flag <= 1'b0;
    end else begin
      take_ready <= take_ready_next;
      port_ready <= port_open & take_ready_next;
      full_flag <= buffer_full_next & fifo_count_next[6];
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
