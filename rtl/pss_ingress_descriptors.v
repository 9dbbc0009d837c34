// Eight-stage descriptor FIFO of one ingress pipe, shifted down at each pop.
module pss_ingress_descriptors (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        create,
  input  wire        create_barrier,
  input  wire [15:0] create_far,
  input  wire [7:0]  create_version,
  input  wire        update,             // youngest earlier packet updated
  input  wire [6:0]  update_words,
  input  wire        update_complete,
  input  wire        pop,
  output wire        full_next,
  output wire        d0_valid,
  output wire        d0_barrier,
  output wire [15:0] d0_far,
  output wire [7:0]  d0_version,
  output wire        d0_complete,
  output wire [6:0]  d0_words,
  output wire [7:0]  d0_age,
  output wire        d1_valid,
  output wire        d1_barrier,
  output wire [15:0] d1_far,
  output wire [7:0]  d1_version
);

  localparam STAGES = 8;

  reg  [3:0] count;                    // descriptors held, 0 to 8
  reg  [7:0] timestamp;
  reg        slot0_valid;
  reg        slot1_valid;
  reg  [7:0] slot0_age;

  // Stage s at [W*s +: W], stage 8 zero
  wire [33*STAGES+32:0] fixed_bus;     // barrier, far, version, stamp
  wire [8*STAGES+7:0]   count_bus;     // words, complete
  wire [2*STAGES+1:0]   wraps_bus;

  // PLACEMENT
  // The youngest descriptor's word count and completion are written wherever it sits after this
  // cycle's pop. An update comes a cycle after its beat and can meet the next packet's create,
  // which then goes one place further.
  wire       pop_valid = pop & slot0_valid;
  wire [3:0] count_after_pop = count - {3'd0, pop_valid};
  wire [3:0] count_next = count_after_pop + {3'd0, create};
  wire [7:0] created_count = create_barrier ? 8'b00000001 : 8'b00000010;
  wire [7:0] timestamp_next = timestamp + 8'd1;
  wire       wrap_event = timestamp_next == 8'd0;

  always @(posedge clk) begin
    if (rst) begin
      count <= 4'd0;
      timestamp <= 8'd0;
      slot0_valid <= 1'b0;
      slot1_valid <= 1'b0;
    end else begin
      count <= count_next;
      timestamp <= timestamp_next;
      slot0_valid <= count_next != 4'd0;
      slot1_valid <= count_next > 4'd1;
    end
  end

  // STAGES
  // Each stage keeps its creation timestamp and the number of wraps since, so that the age
  // saturates correctly at 255.
  genvar stage;
  generate
    for (stage = 0; stage < STAGES; stage = stage + 1) begin : g_stage
      localparam [3:0] INDEX = stage;
      wire        shift = pop_valid & (count > INDEX + 4'd1);
      wire        clear = rst & (INDEX < 4'd2);
      wire        load = create & (count_after_pop == INDEX);
      wire        write = update & (count_after_pop == INDEX + 4'd1);
      wire        fixed_clock;
      wire        count_clock;
      reg  [32:0] fixed;
      reg  [7:0]  words_complete;
      reg  [1:0]  wraps;
      wire [1:0]  wraps_from = shift ? wraps_bus[2*stage+2 +: 2] : wraps;

      pss_clock_gate u_fixed_gate (
        .clk         (clk),
        .enable      (shift | load | clear),
        .test_enable (scan_en),
        .gated_clk   (fixed_clock)
      );

      pss_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (shift | load | write | clear),
        .test_enable (scan_en),
        .gated_clk   (count_clock)
      );

      // Load and shift never meet, nor load and write, and none selects during reset.
      wire take_new = load & ~clear;
      wire take_next = shift & ~clear;
      wire take_update = write & ~clear;
      wire take_older = shift & ~write & ~clear;

      always @(posedge fixed_clock)
        fixed <= ({33{take_new}} & {create_barrier, create_far, create_version, timestamp_next}) | ({33{take_next}} & fixed_bus[33*stage+33 +: 33]);

      always @(posedge count_clock)
        words_complete <= ({8{take_new}} & created_count) | ({8{take_update}} & {update_words, update_complete}) | ({8{take_older}} & count_bus[8*stage+8 +: 8]);

      always @(posedge clk) begin
        if (load)
          wraps <= 2'd0;
        else if (wrap_event & (wraps_from != 2'd2))
          wraps <= wraps_from + 2'd1;
        else
          wraps <= wraps_from;
      end

      assign fixed_bus[33*stage +: 33] = fixed;
      assign count_bus[8*stage +: 8] = words_complete;
      assign wraps_bus[2*stage +: 2] = wraps;
    end
  endgenerate

  assign fixed_bus[33*STAGES +: 33] = 33'd0;
  assign count_bus[8*STAGES +: 8] = 8'd0;
  assign wraps_bus[2*STAGES +: 2] = 2'd0;

  // AGE OF SLOT 0
  wire [7:0] stamp1 = fixed_bus[40:33];
  wire [1:0] wraps1 = wraps_bus[3:2];
  wire [8:0] difference = {1'b0, timestamp_next} - {1'b0, stamp1};
  wire [1:0] wraps_seen = (wraps1 == 2'd2) ? 2'd2 : wraps1 + {1'b0, wrap_event};
  wire       young = (wraps_seen == {1'b0, difference[8]}) & (difference[7:0] != 8'd255);
  wire [7:0] shifted_age = young ? difference[7:0] + 8'd1 : 8'd255;

  always @(posedge clk) begin
    if (rst)
      slot0_age <= 8'd0;
    else if (create & (count_after_pop == 4'd0))
      slot0_age <= 8'd1;
    else if (pop_valid & slot1_valid)
      slot0_age <= shifted_age;
    else if (slot0_age != 8'd255)
      slot0_age <= slot0_age + 8'd1;
  end

  // OUTPUTS
  assign full_next = count_next[3];
  assign d0_valid = slot0_valid;
  assign d0_barrier = fixed_bus[32];
  assign d0_far = fixed_bus[31:16];
  assign d0_version = fixed_bus[15:8];
  assign d0_complete = count_bus[0];
  assign d0_words = count_bus[7:1];
  assign d0_age = slot0_age;
  assign d1_valid = slot1_valid;
  assign d1_barrier = fixed_bus[65];
  assign d1_far = fixed_bus[64:49];
  assign d1_version = fixed_bus[48:41];

endmodule
