// Queue pointers of the hold buffer, one pair per context.
module pss_hold_queues #(
  parameter NUM_CONTEXTS = 32,
  parameter CONTEXT_BITS = 5
) (
  input  wire                    clk,
  input  wire                    rst,
  input  wire                    scan_en,
  input  wire [CONTEXT_BITS-1:0] queue_context,
  output reg  [7:0]              head_cell,       // of queue_context one cycle earlier
  output reg  [7:0]              tail_cell,
  output reg                     occupied,        // holds a linked packet
  input  wire                    pointer_write,   // load new_head and new_tail
  input  wire [7:0]              new_head,
  input  wire [7:0]              new_tail,
  input  wire                    set_occupied,
  input  wire                    clear_occupied
);

  integer index;

  reg  [NUM_CONTEXTS-1:0]    selected;
  reg  [NUM_CONTEXTS-1:0]    occupied_flags;
  wire [16*NUM_CONTEXTS-1:0] pointers;   // {tail, head} per context

  // CONTEXT DECODE
  always @* begin
    for (index = 0; index < NUM_CONTEXTS; index = index + 1)
      selected[index] = (queue_context == index[CONTEXT_BITS-1:0]);
  end

  // POINTER BANKS
  // The pointers need no reset because a queue is read only while its occupied flag is set.
  genvar context_number;
  generate
    for (context_number = 0; context_number < NUM_CONTEXTS; context_number = context_number + 1) begin : g_queue
      wire       bank_clock;
      reg  [7:0] head;
      reg  [7:0] tail;

      pss_clock_gate bank_gate (
        .clk         (clk),
        .enable      (pointer_write & selected[context_number]),
        .test_enable (scan_en),
        .gated_clk   (bank_clock)
      );

      always @(posedge bank_clock) begin
        head <= new_head;
        tail <= new_tail;
      end

      assign pointers[16*context_number +: 16] = {tail, head};
    end
  endgenerate

  // OCCUPIED FLAGS
  always @(posedge clk) begin
    if (rst)
      occupied_flags <= {NUM_CONTEXTS{1'b0}};
    else if (set_occupied)
      occupied_flags <= occupied_flags | selected;
    else if (clear_occupied)
      occupied_flags <= occupied_flags & ~selected;
  end

  // SELECTED QUEUE
  // A write reaches the registered pointers two cycles later, before the next operation can use them.
  reg [7:0] head_read;
  reg [7:0] tail_read;
  reg       occupied_read;

  always @* begin
    head_read = 8'd0;
    tail_read = 8'd0;
    occupied_read = 1'b0;
    for (index = 0; index < NUM_CONTEXTS; index = index + 1) begin
      head_read = head_read | ({8{selected[index]}} & pointers[16*index +: 8]);
      tail_read = tail_read | ({8{selected[index]}} & pointers[16*index+8 +: 8]);
      occupied_read = occupied_read | (selected[index] & occupied_flags[index]);
    end
  end

  always @(posedge clk) begin
    head_cell <= head_read;
    tail_cell <= tail_read;
    if (rst)
      occupied <= 1'b0;
    else
      occupied <= occupied_read;
  end

endmodule
