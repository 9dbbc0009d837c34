// Hold-queue manager that parks packets in linked 64-byte cells and releases them in order.
module pss_hold #(
  parameter NUM_CONTEXTS = 32,
  parameter CONTEXT_BITS = 5
) (
  input  wire                    clk,
  input  wire                    rst,
  input  wire                    scan_en,
  input  wire                    park_start,
  input  wire [1:0]              park_pipe,
  input  wire [CONTEXT_BITS-1:0] park_context,
  output wire                    hold_idle,
  output wire                    park_done,
  output wire                    park_dropped,
  input  wire [3:0]              w_valid,
  input  wire [3:0]              w_last,
  input  wire [2047:0]           w_data,
  input  wire [255:0]            w_keep,
  output wire [3:0]              w_pop,
  input  wire                    release_start,
  input  wire [CONTEXT_BITS-1:0] release_context,
  output wire                    r_valid,
  output wire                    r_last,
  output wire [511:0]            r_data,
  output wire [63:0]             r_keep,
  input  wire                    r_pop,
  output wire [8:0]              free_cells
);

  integer pipe;
  integer position;

  // STATE
  reg                    state_idle;
  reg                    state_select;        // park, pointers read
  reg                    state_setup;         // park, tail link read
  reg                    state_words;         // park, one cell per word
  reg                    state_link;          // park, packet joins its queue
  reg                    state_discard;       // dropped park, drain and free
  reg                    state_release;
  reg [3:0]              pipe_select;
  reg [CONTEXT_BITS-1:0] operation_context;
  reg                    park_done_reg;
  reg                    park_dropped_reg;

  // PARKED PACKET
  reg        packet_written;                  // at least one cell written
  reg [7:0]  packet_first_cell;
  reg [7:0]  packet_last_cell;
  reg        draining;                        // dropped packet words still due
  reg        tail_read;                       // tail link read lands now
  reg [14:0] tail_size;

  // READ ENGINE
  reg       release_select;                   // release, pointers read
  reg       reading;
  reg       issued;                           // read issued last cycle
  reg       first_read;
  reg       captured;                         // cell taken at the last edge
  reg       captured_end;                     // queue tail or dropped packet end
  reg [7:0] read_cell;
  reg       free_valid;
  reg [7:0] free_cell;

  // READ REGISTER
  reg          read_valid;
  wire [511:0] read_data;
  reg  [14:0]  read_size;
  reg          read_last;
  reg  [63:0]  read_keep;

  // SRAM BUSES
  wire [7:0]   cell_address;
  wire         data_enable;
  wire         data_write;
  wire [511:0] data_read_data;
  wire         link_enable;
  wire         link_write;
  wire [31:0]  link_write_data;
  wire [31:0]  link_read_data;

  // FREE LIST AND QUEUE WIRES
  wire       free_first_valid;
  wire [7:0] free_first;
  wire [7:0] free_second;
  wire [7:0] head_cell;
  wire [7:0] tail_cell;
  wire       occupied;
  wire       pointer_write;
  wire [7:0] new_head;
  wire [7:0] new_tail;

  // PARKED PIPE WORD
  reg [511:0] word_data;
  reg [63:0]  word_keep;
  reg         word_valid;
  reg         word_last;
  reg [14:0]  word_size;

  always @* begin
    word_data = 512'b0;
    word_keep = 64'b0;
    word_valid = 1'b0;
    word_last = 1'b0;
    for (pipe = 0; pipe < 4; pipe = pipe + 1) begin
      word_data = word_data | ({512{pipe_select[pipe]}} & w_data[pipe*512 +: 512]);
      word_keep = word_keep | ({64{pipe_select[pipe]}} & w_keep[pipe*64 +: 64]);
      word_valid = word_valid | (pipe_select[pipe] & w_valid[pipe]);
      word_last = word_last | (pipe_select[pipe] & w_last[pipe]);
    end
  end

  // Bytes in the cell
  reg [7:0] word_open;

  always @* begin
    for (position = 0; position < 8; position = position + 1) begin
      word_size[position] = word_keep[position*8 + 7];
      word_open[position] = ~word_keep[position*8 + 7] & ((position == 0) | word_keep[(position*8 + 63) % 64]);
    end
    word_size[14:8] = 7'd0;
    for (position = 0; position < 8; position = position + 1)
      word_size[14:8] = word_size[14:8] | ({7{word_open[position]}} & word_keep[position*8 +: 7]);
  end

  // PARK CONTROL
  wire start_park;
  wire start_release;
  wire taking;
  wire accept;
  wire drop;
  wire packet_end;
  wire tail_read_start;
  wire tail_write;
  wire discard_end;

  assign start_park = state_idle & park_start;
  assign start_release = state_idle & release_start & ~park_start;
  assign taking = state_words | draining;
  assign accept = state_words & word_valid & free_first_valid;
  assign drop = state_words & word_valid & ~free_first_valid;
  assign packet_end = accept & word_last;
  assign tail_read_start = state_setup & occupied;
  assign tail_write = state_link & occupied;
  assign discard_end = state_discard & ~draining & ~reading;

  assign w_pop = pipe_select & {4{taking}} & w_valid;

  // READ ENGINE
  // While the read register is full a landed cell is dropped and read again, so that a restarted
  // r_pop finds the cell on the SRAM outputs and the release goes on without a gap.
  wire       read_space;
  wire       read_end;
  wire       capture;
  wire       issue;
  wire       load_output;
  wire       release_end;
  wire [7:0] end_cell;
  reg  [7:0] base_cell;

  assign read_space = state_discard | ~read_valid | r_pop;
  assign read_end = captured & (state_discard ? captured_end : read_last);
  assign capture = reading & issued & read_space & ~read_end;
  assign issue = reading & ~read_end;
  assign load_output = capture & ~state_discard;
  assign release_end = state_release & read_end;
  assign end_cell = state_discard ? packet_last_cell : tail_cell;

  always @* begin
    if (state_words)
      base_cell = free_first;
    else if (state_setup | state_link)
      base_cell = tail_cell;
    else if (first_read & state_discard)
      base_cell = packet_first_cell;
    else if (first_read)
      base_cell = head_cell;
    else
      base_cell = read_cell;
  end

  // The link RAM's read data addresses the next reads through this one mux without a flop, so a release
  // follows its chain at one cell a cycle.
  assign cell_address = capture ? link_read_data[7:0] : base_cell;

  always @(posedge clk) begin
    read_cell <= cell_address;
    free_cell <= read_cell;
    captured_end <= (read_cell == end_cell);
  end

  always @(posedge clk) begin
    if (rst) begin
      release_select <= 1'b0;
      reading <= 1'b0;
      issued <= 1'b0;
      first_read <= 1'b0;
      captured <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      issued <= issue;
      captured <= capture;
      free_valid <= capture;
      release_select <= start_release;
      first_read <= release_select | (drop & packet_written);
      if (release_select | (drop & packet_written))
        reading <= 1'b1;
      else if (read_end)
        reading <= 1'b0;
    end
  end

  // STATE MACHINE
  always @(posedge clk) begin
    if (rst) begin
      state_idle <= 1'b1;
      state_select <= 1'b0;
      state_setup <= 1'b0;
      state_words <= 1'b0;
      state_link <= 1'b0;
      state_discard <= 1'b0;
      state_release <= 1'b0;
      park_done_reg <= 1'b0;
      park_dropped_reg <= 1'b0;
    end else begin
      state_idle <= (state_idle & ~start_park & ~start_release) | state_link | discard_end | release_end;
      state_select <= start_park;
      state_setup <= state_select;
      state_words <= state_setup | (state_words & ~packet_end & ~drop);
      state_link <= packet_end;
      state_discard <= drop | (state_discard & ~discard_end);
      state_release <= start_release | (state_release & ~release_end);
      park_done_reg <= state_link;
      park_dropped_reg <= discard_end;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      pipe_select <= 4'b0;
      operation_context <= {CONTEXT_BITS{1'b0}};
    end else if (start_park) begin
      pipe_select <= 4'b1 << park_pipe;
      operation_context <= park_context;
    end else if (start_release) begin
      operation_context <= release_context;
    end
  end

  // PARKED PACKET TRACKING
  always @(posedge clk) begin
    if (rst) begin
      packet_written <= 1'b0;
      draining <= 1'b0;
      tail_read <= 1'b0;
    end else begin
      tail_read <= tail_read_start;
      if (state_setup)
        packet_written <= 1'b0;
      else if (accept)
        packet_written <= 1'b1;
      if (drop)
        draining <= ~word_last;
      else if (draining & word_valid & word_last)
        draining <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (accept & ~packet_written)
      packet_first_cell <= free_first;
    if (accept)
      packet_last_cell <= free_first;
  end

  // Tail cell bytes for its link rewrite
  wire tail_clock;

  pss_clock_gate tail_gate (
    .clk         (clk),
    .enable      (tail_read),
    .test_enable (scan_en),
    .gated_clk   (tail_clock)
  );

  always @(posedge tail_clock)
    tail_size <= link_read_data[22:8];

  // FREE LIST
  pss_hold_free_list u_free_list (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .allocate     (accept),
    .return_valid (free_valid),
    .return_cell  (free_cell),
    .first_valid  (free_first_valid),
    .first_cell   (free_first),
    .second_cell  (free_second),
    .free_cells   (free_cells)
  );

  // QUEUE POINTERS
  assign pointer_write = state_link | (release_end & ~captured_end);
  assign new_head = state_link ? (occupied ? head_cell : packet_first_cell) : read_cell;
  assign new_tail = state_link ? packet_last_cell : tail_cell;

  pss_hold_queues #(
    .NUM_CONTEXTS (NUM_CONTEXTS),
    .CONTEXT_BITS (CONTEXT_BITS)
  ) u_queues (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .queue_context  (operation_context),
    .head_cell      (head_cell),
    .tail_cell      (tail_cell),
    .occupied       (occupied),
    .pointer_write  (pointer_write),
    .new_head       (new_head),
    .new_tail       (new_tail),
    .set_occupied   (state_link),
    .clear_occupied (release_end & captured_end)
  );

  // CELL BUFFER
  assign data_enable = accept | (issue & ~state_discard);
  assign data_write = state_words;

  genvar slice;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_data
      wire         read_clock;
      reg  [127:0] read_slice;

      pss_sram_256x128 u_data (
        .clk        (clk),
        .enable     (data_enable),
        .write      (data_write),
        .address    (cell_address),
        .write_data (word_data[slice*128 +: 128]),
        .read_data  (data_read_data[slice*128 +: 128])
      );

      pss_clock_gate read_gate (
        .clk         (clk),
        .enable      (load_output),
        .test_enable (scan_en),
        .gated_clk   (read_clock)
      );

      always @(posedge read_clock)
        read_slice <= data_read_data[slice*128 +: 128];

      assign read_data[slice*128 +: 128] = read_slice;
    end
  endgenerate

  // CELL LINKS
  // Link word: [7:0] next cell, [15:8] full 8-byte groups, [22:16] kept bytes of the next group,
  // [23] last cell of the packet
  assign link_enable = accept | issue | tail_read_start | tail_write;
  assign link_write = state_words | state_link;
  assign link_write_data = state_link ? {8'b0, 1'b1, tail_size, packet_first_cell}
                                      : {8'b0, word_last, word_size, free_second};

  pss_sram_256x32 u_link (
    .clk        (clk),
    .enable     (link_enable),
    .write      (link_write),
    .address    (cell_address),
    .write_data (link_write_data),
    .read_data  (link_read_data)
  );

  wire link_field_clock;

  pss_clock_gate link_field_gate (
    .clk         (clk),
    .enable      (load_output),
    .test_enable (scan_en),
    .gated_clk   (link_field_clock)
  );

  always @(posedge link_field_clock) begin
    read_size <= link_read_data[22:8];
    read_last <= link_read_data[23];
  end

  // READ OUTPUT
  always @(posedge clk) begin
    if (rst)
      read_valid <= 1'b0;
    else
      read_valid <= load_output | (read_valid & ~r_pop);
  end

  reg [7:0] read_open;

  always @* begin
    for (position = 0; position < 8; position = position + 1) begin
      read_open[position] = ~read_size[position] & ((position == 0) | read_size[(position + 7) % 8]);
      read_keep[position*8 +: 8] = {8{read_size[position]}} | ({8{read_open[position]}} & {1'b0, read_size[14:8]});
    end
  end

  // A release ends once its last cell is in the read register, so hold_idle can rise before r_last
  // is popped. The next operation leaves the read register alone.
  assign hold_idle = state_idle;
  assign park_done = park_done_reg;
  assign park_dropped = park_dropped_reg;
  assign r_valid = read_valid;
  assign r_last = read_valid & read_last;
  assign r_data = read_data;
  assign r_keep = read_keep;

endmodule
