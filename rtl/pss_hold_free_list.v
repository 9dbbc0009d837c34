// Free-cell list of the hold buffer, kept as a bitmap behind four prefetched cells.
module pss_hold_free_list (
  input  wire       clk,
  input  wire       rst,
  input  wire       scan_en,
  input  wire       allocate,       // takes first_cell if first_valid
  input  wire       return_valid,   // give return_cell back
  input  wire [7:0] return_cell,
  output wire       first_valid,
  output wire [7:0] first_cell,
  output wire [7:0] second_cell,    // valid with two or more free
  output wire [8:0] free_cells
);

  // A pick clears its cell from the bitmap and enters the prefetch slots a cycle later, and picks run
  // whenever the slots and the pick in flight hold fewer than four cells. Parking starts at least three
  // cycles after the last return, and two free cells are then always in the slots, so second_cell is
  // known with first_cell.

  integer group;
  integer position;

  reg [255:0] free_map;        // neither picked nor prefetched
  reg         pick_valid;
  reg [15:0]  pick_path;       // one-hot per level, quad to cell
  reg [3:0]   slot_valid;      // filled from slot 0 up
  reg [31:0]  slot_cell;
  reg [8:0]   free_count;

  // FIND FIRST FREE CELL
  // The search is a tree of four-way priority choices (quads of 64 cells, groups of 16, nibbles of 4, cells),
  // made at every level in parallel, so no priority term spans more than three inputs.
  reg  [63:0]  nibble_any;
  reg  [15:0]  group_any;
  reg  [3:0]   quad_any;
  reg  [3:0]   quad_first;
  reg  [15:0]  group_first;      // first group within each quad
  reg  [63:0]  nibble_first;     // first nibble within each group
  reg  [255:0] cell_first;       // first cell within each nibble
  reg  [63:0]  group_cell;       // first cell of each group, one-hot within its nibble
  reg  [15:0]  quad_nibble;      // first nibble of each quad, one-hot within its group
  reg  [15:0]  quad_cell;
  reg  [255:0] found_onehot;
  reg  [15:0]  chosen_path;
  wire         found;

  function [3:0] first_of_four;
    input [3:0] request;
    begin
      first_of_four[0] = request[0];
      first_of_four[1] = request[1] & ~request[0];
      first_of_four[2] = request[2] & ~request[1] & ~request[0];
      first_of_four[3] = request[3] & ~request[2] & ~request[1] & ~request[0];
    end
  endfunction

  always @* begin
    for (position = 0; position < 64; position = position + 1)
      nibble_any[position] = |free_map[position*4 +: 4];
    for (position = 0; position < 16; position = position + 1)
      group_any[position] = |nibble_any[position*4 +: 4];
    for (position = 0; position < 4; position = position + 1)
      quad_any[position] = |group_any[position*4 +: 4];
  end

  always @* begin
    quad_first = first_of_four(quad_any);
    for (position = 0; position < 4; position = position + 1)
      group_first[position*4 +: 4] = first_of_four(group_any[position*4 +: 4]);
    for (position = 0; position < 16; position = position + 1)
      nibble_first[position*4 +: 4] = first_of_four(nibble_any[position*4 +: 4]);
    for (position = 0; position < 64; position = position + 1)
      cell_first[position*4 +: 4] = first_of_four(free_map[position*4 +: 4]);
  end

  always @* begin
    for (position = 0; position < 256; position = position + 1)
      found_onehot[position] = quad_first[position/64] & group_first[position/16] & nibble_first[position/4]
                               & cell_first[position];
  end

  // Chosen path, latest choice last
  always @* begin
    group_cell = 64'd0;
    quad_nibble = 16'd0;
    quad_cell = 16'd0;
    for (position = 0; position < 64; position = position + 1)
      group_cell[(position/4)*4 +: 4] = group_cell[(position/4)*4 +: 4] | ({4{nibble_first[position]}} & cell_first[position*4 +: 4]);
    for (position = 0; position < 16; position = position + 1) begin
      quad_nibble[(position/4)*4 +: 4] = quad_nibble[(position/4)*4 +: 4] | ({4{group_first[position]}} & nibble_first[position*4 +: 4]);
      quad_cell[(position/4)*4 +: 4] = quad_cell[(position/4)*4 +: 4] | ({4{group_first[position]}} & group_cell[position*4 +: 4]);
    end
    chosen_path = {12'd0, quad_first};
    for (position = 0; position < 4; position = position + 1) begin
      chosen_path[7:4] = chosen_path[7:4] | ({4{quad_first[position]}} & group_first[position*4 +: 4]);
      chosen_path[11:8] = chosen_path[11:8] | ({4{quad_first[position]}} & quad_nibble[position*4 +: 4]);
      chosen_path[15:12] = chosen_path[15:12] | ({4{quad_first[position]}} & quad_cell[position*4 +: 4]);
    end
  end

  assign found = |quad_any;

  // MAP UPDATE
  wire         pick_room;
  wire         pick;
  wire         map_enable;
  wire         map_clock;
  wire [255:0] return_onehot;
  wire [255:0] map_next;

  // found_onehot is zero on an empty bitmap, so the clear needs only the room in the slots.
  assign pick_room = ~slot_valid[3] & ~(slot_valid[2] & pick_valid);
  assign pick = pick_room & found;
  assign map_enable = rst | pick_room | return_valid;

  assign return_onehot = {255'b0, return_valid} << return_cell;
  assign map_next = (free_map & ~({256{pick_room}} & found_onehot)) | return_onehot;

  pss_clock_gate map_gate (
    .clk         (clk),
    .enable      (map_enable),
    .test_enable (scan_en),
    .gated_clk   (map_clock)
  );

  // Cells 0 to 3 start in the prefetch slots.
  always @(posedge map_clock) begin
    if (rst)
      free_map <= {{252{1'b1}}, 4'b0000};
    else
      free_map <= map_next;
  end

  // PICKED CELL
  reg [7:0] pick_cell;

  always @(posedge clk) begin
    if (rst)
      pick_valid <= 1'b0;
    else
      pick_valid <= pick;
    pick_path <= chosen_path;
  end

  always @* begin
    for (group = 0; group < 4; group = group + 1) begin
      pick_cell[7-2*group] = pick_path[group*4+2] | pick_path[group*4+3];
      pick_cell[6-2*group] = pick_path[group*4+1] | pick_path[group*4+3];
    end
  end

  // PREFETCH SLOTS
  wire [3:0]  shifted_valid;
  wire [31:0] shifted_cell;
  wire [3:0]  below_valid;

  assign shifted_valid = allocate ? {1'b0, slot_valid[3:1]} : slot_valid;
  assign shifted_cell = allocate ? {8'd0, slot_cell[31:8]} : slot_cell;
  assign below_valid = {shifted_valid[2:0], 1'b1};

  always @(posedge clk) begin
    if (rst) begin
      slot_valid <= 4'b1111;
      slot_cell <= {8'd3, 8'd2, 8'd1, 8'd0};
    end else begin
      slot_valid <= shifted_valid | ({4{pick_valid}} & below_valid);
      slot_cell[7:0] <= shifted_valid[0] ? shifted_cell[7:0] : pick_cell;
      slot_cell[15:8] <= shifted_valid[1] ? shifted_cell[15:8] : pick_cell;
      slot_cell[23:16] <= shifted_valid[2] ? shifted_cell[23:16] : pick_cell;
      slot_cell[31:24] <= shifted_valid[3] ? shifted_cell[31:24] : pick_cell;
    end
  end

  // FREE COUNT
  always @(posedge clk) begin
    if (rst)
      free_count <= 9'd256;
    else if (allocate)
      free_count <= free_count - 9'd1;
    else if (return_valid)
      free_count <= free_count + 9'd1;
  end

  assign first_valid = slot_valid[0];
  assign first_cell = slot_cell[7:0];
  assign second_cell = slot_cell[15:8];
  assign free_cells = free_count;

endmodule
