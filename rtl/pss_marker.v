// End-marker builder with its template SRAM and staging queue.
module pss_marker #(
  parameter NUM_CONTEXTS = 32,
  parameter CONTEXT_BITS = 5
) (
  input  wire                    clk,
  input  wire                    rst,
  input  wire                    scan_en,
  input  wire                    build_request,
  input  wire [CONTEXT_BITS-1:0] build_context_in,
  input  wire                    build_ipv6,
  input  wire [31:0]             build_teid,
  input  wire [511:0]            build_template,
  output wire                    build_done,
  output wire [CONTEXT_BITS-1:0] build_context,
  input  wire                    marker_request,
  input  wire [CONTEXT_BITS-1:0] marker_context,
  output wire                    marker_ready,
  output wire                    marker_valid,
  output wire                    marker_soon,
  output wire [511:0]            marker_data,
  output wire [63:0]             marker_keep,
  input  wire                    marker_pop
);

  reg                     request_seen;   // marker_request of last cycle
  reg                     ready_seen;     // marker_ready of last cycle
  reg                     read_high;      // row 2c+1 addressed
  reg                     capture_high;   // row 2c+1 on read_data
  reg  [CONTEXT_BITS-1:0] read_context;

  wire                    read_low;       // row 2c addressed, context valid
  wire                    slot_free;
  wire                    reading;
  wire                    row_write;
  wire [CONTEXT_BITS:0]   row_address;
  wire [255:0]            row_data;
  wire                    sram_enable;
  wire [CONTEXT_BITS:0]   sram_address;
  wire [255:0]            read_data;
  wire                    head_valid;
  wire                    second_valid;
  wire                    port_valid;
  wire [447:0]            port_data;
  wire                    port_ipv6;

  // BUILD
  pss_marker_build #(
    .CONTEXT_BITS (CONTEXT_BITS)
  ) u_build (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .build_request    (build_request),
    .build_context_in (build_context_in),
    .build_ipv6       (build_ipv6),
    .build_teid       (build_teid),
    .build_template   (build_template),
    .build_done       (build_done),
    .build_context    (build_context),
    .row_write        (row_write),
    .row_address      (row_address),
    .row_data         (row_data),
    .port_free        (~reading)
  );

  // REQUEST ACCEPT
  // A request is taken when the port is free for its two reads and a staging entry is left after
  // the markers staged and in flight. A pop frees an entry in time, so marker_ready depends on
  // marker_pop within the cycle.
  assign slot_free = ~second_valid & ~(head_valid & (read_high | capture_high));
  assign marker_ready = ~rst & ~read_low & (slot_free | (marker_pop & head_valid));

  // READ PIPELINE
  // The request arrives late, so it is registered and accepted one cycle later, in the cycle that
  // reads row 2c and takes the context.
  always @(posedge clk) begin
    if (rst) begin
      request_seen <= 1'b0;
      ready_seen <= 1'b0;
      read_high <= 1'b0;
      capture_high <= 1'b0;
    end else begin
      request_seen <= marker_request;
      ready_seen <= marker_ready;
      read_high <= read_low;
      capture_high <= read_high;
    end
  end

  assign read_low = request_seen & ready_seen;

  always @(posedge clk) begin
    if (read_low)
      read_context <= marker_context;
  end

  // TEMPLATE PORT
  // Marker reads take the port first, and a finished build row waits for a free cycle.
  assign reading = read_low | read_high;
  assign sram_enable = reading | row_write;
  assign sram_address = read_low ? {marker_context, 1'b0} :
                        read_high ? {read_context, 1'b1} :
                        row_address;

  pss_sram_64x256 u_rows (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (~reading),
    .address    (sram_address),
    .write_data (row_data),
    .read_data  (read_data)
  );

  // STAGING
  pss_marker_stage u_stage (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .capture_low  (read_high),
    .capture_high (capture_high),
    .read_data    (read_data),
    .pop          (marker_pop),
    .head_valid   (head_valid),
    .second_valid (second_valid),
    .port_valid   (port_valid),
    .port_data    (port_data),
    .port_ipv6    (port_ipv6)
  );

  // MARKER PORT
  // marker_soon is high whenever marker_valid will be high in the next cycle, whether or not the
  // head is popped now.
  assign marker_valid = port_valid;
  assign marker_soon = read_high | (capture_high & head_valid) | second_valid;
  assign marker_data = {64'b0, port_data};
  assign marker_keep = {8'b0, {20{port_ipv6}}, {36{1'b1}}};

endmodule
