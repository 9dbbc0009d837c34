// Status and FAR words of the context selected by software.
module pss_egress_status #(
  parameter NUM_CONTEXTS = 32,
  parameter CONTEXT_BITS = 5
) (
  input  wire                       clk,
  input  wire                       rst,
  input  wire [CONTEXT_BITS-1:0]    status_context,
  input  wire [NUM_CONTEXTS-1:0]    context_building,
  input  wire [NUM_CONTEXTS-1:0]    context_waiting,
  input  wire [NUM_CONTEXTS-1:0]    context_due,
  input  wire [NUM_CONTEXTS-1:0]    context_releasing,
  input  wire [NUM_CONTEXTS-1:0]    context_guard,
  input  wire [NUM_CONTEXTS-1:0]    context_timed_out,
  input  wire [4*NUM_CONTEXTS-1:0]  context_mask,       // slice i holds mask bit i
  input  wire [9*NUM_CONTEXTS-1:0]  context_count,
  input  wire [16*NUM_CONTEXTS-1:0] context_far,
  input  wire [8*NUM_CONTEXTS-1:0]  context_old_version,
  input  wire [8*NUM_CONTEXTS-1:0]  context_new_version,
  output reg  [31:0]                status_word,
  output reg  [31:0]                far_word
);

  wire [NUM_CONTEXTS-1:0] selected;
  wire [NUM_CONTEXTS-1:0] state_code0;
  wire [NUM_CONTEXTS-1:0] state_code1;
  wire [NUM_CONTEXTS-1:0] state_code2;
  wire [16:0]             status_read;
  wire [31:0]             far_read;

  // STATE CODES, IDLE 0 TO GUARD 5
  assign state_code0 = context_building | context_due | context_guard;
  assign state_code1 = context_waiting | context_due;
  assign state_code2 = context_releasing | context_guard;

  // AND-OR READ OF THE SELECTED CONTEXT
  genvar c;
  genvar b;
  generate
    for (c = 0; c < NUM_CONTEXTS; c = c + 1) begin : entry
      localparam [CONTEXT_BITS-1:0] INDEX = c;

      assign selected[c] = status_context == INDEX;
    end

    for (b = 0; b < 9; b = b + 1) begin : count_bit
      wire [NUM_CONTEXTS-1:0] column;

      for (c = 0; c < NUM_CONTEXTS; c = c + 1) begin : entry
        assign column[c] = context_count[9*c+b];
      end

      assign status_read[8+b] = |(selected & column);
    end

    for (b = 0; b < 32; b = b + 1) begin : far_bit
      wire [NUM_CONTEXTS-1:0] column;

      for (c = 0; c < NUM_CONTEXTS; c = c + 1) begin : entry
        if (b < 16) begin : far_field
          assign column[c] = context_far[16*c+b];
        end else if (b < 24) begin : old_field
          assign column[c] = context_old_version[8*c+b-16];
        end else begin : new_field
          assign column[c] = context_new_version[8*c+b-24];
        end
      end

      assign far_read[b] = |(selected & column);
    end

    for (b = 0; b < 4; b = b + 1) begin : mask_bit
      assign status_read[4+b] = |(selected & context_mask[b*NUM_CONTEXTS +: NUM_CONTEXTS]);
    end
  endgenerate

  assign status_read[0] = |(selected & state_code0);
  assign status_read[1] = |(selected & state_code1);
  assign status_read[2] = |(selected & state_code2);
  assign status_read[3] = |(selected & context_timed_out);

  always @(posedge clk)
    if (rst) begin
      status_word <= 32'd0;
      far_word <= 32'd0;
    end else begin
      status_word <= {15'd0, status_read};
      far_word <= far_read;
    end

endmodule
