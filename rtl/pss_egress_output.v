// Egress data mux with the output and skid registers.
module pss_egress_output (
  input  wire          clk,
  input  wire          rst,
  input  wire          scan_en,

  // SOURCES
  input  wire [23:0]   select_quarter,     // one-hot, one copy per quarter
  input  wire [2047:0] w_data,
  input  wire [255:0]  w_keep,
  input  wire [511:0]  r_data,
  input  wire [63:0]   r_keep,
  input  wire [511:0]  marker_data,
  input  wire [63:0]   marker_keep,
  input  wire          source_valid,
  input  wire          source_last,
  output wire          advance,            // skid register empty, registered

  // EGRESS PORT
  output wire [511:0]  m_axis_tdata,
  output wire [63:0]   m_axis_tkeep,
  output wire          m_axis_tlast,
  output wire          m_axis_tvalid,
  input  wire          m_axis_tready
);

  reg          output_valid;
  reg          output_last;
  reg          skid_valid;
  reg          skid_last;
  reg          skid_empty;                 // ~skid_valid for the grant stage
  wire         skid_valid_next;
  wire         take;
  wire         output_open;
  wire         output_load;
  wire         skid_load;

  assign m_axis_tlast = output_last;
  assign m_axis_tvalid = output_valid;
  assign advance = skid_empty;

  // HANDSHAKE
  assign take = output_valid & m_axis_tready;
  assign output_open = ~output_valid | take;
  assign output_load = skid_valid ? take : (output_open & source_valid);
  assign skid_load = ~skid_valid & source_valid & ~output_open;

  assign skid_valid_next = skid_valid ? ~take : skid_load;

  // The keep attributes stop synthesis from merging these skid state copies with skid_valid.
  (* keep *)
  always @(posedge clk)
    if (rst)
      skid_empty <= 1'b1;
    else
      skid_empty <= ~skid_valid_next;

  (* keep *)
  always @(posedge clk)
    if (rst) begin
      output_valid <= 1'b0;
      output_last <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      output_valid <= skid_valid | ~output_open | source_valid;
      skid_valid <= skid_valid_next;

      if (output_load)
        output_last <= skid_valid ? skid_last : source_last;
    end

  always @(posedge clk)
    if (skid_load)
      skid_last <= source_last;

  // QUARTERS OF THE BUS
  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : quarter
      wire [5:0]   select;
      wire [127:0] data;
      wire [15:0]  keep;
      wire         output_clk;
      wire         skid_clk;
      reg          skid_full;              // skid_valid copy
      reg  [127:0] output_data;
      reg  [15:0]  output_keep;
      reg  [127:0] skid_data;
      reg  [15:0]  skid_keep;

      assign select = select_quarter[6*k +: 6];

      // AND-OR mux on a one-hot select
      // The upper half of a marker taken live comes from the template SRAM through one 2-to-1 mux,
      // so nothing more may be placed between this mux and the output and skid registers.
      assign data = ({128{select[0]}} & w_data[128*k +: 128]) |
                    ({128{select[1]}} & w_data[512+128*k +: 128]) |
                    ({128{select[2]}} & w_data[1024+128*k +: 128]) |
                    ({128{select[3]}} & w_data[1536+128*k +: 128]) |
                    ({128{select[4]}} & r_data[128*k +: 128]) |
                    ({128{select[5]}} & marker_data[128*k +: 128]);

      assign keep = ({16{select[0]}} & w_keep[16*k +: 16]) |
                    ({16{select[1]}} & w_keep[64+16*k +: 16]) |
                    ({16{select[2]}} & w_keep[128+16*k +: 16]) |
                    ({16{select[3]}} & w_keep[192+16*k +: 16]) |
                    ({16{select[4]}} & r_keep[16*k +: 16]) |
                    ({16{select[5]}} & marker_keep[16*k +: 16]);

      pss_clock_gate output_gate (
        .clk         (clk),
        .enable      (output_load),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
      );

      pss_clock_gate skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
      );

      (* keep *)
      always @(posedge clk)
        if (rst)
          skid_full <= 1'b0;
        else
          skid_full <= skid_valid_next;

      always @(posedge output_clk) begin
        output_data <= skid_full ? skid_data : data;
        output_keep <= skid_full ? skid_keep : keep;
      end

      always @(posedge skid_clk) begin
        skid_data <= data;
        skid_keep <= keep;
      end

      assign m_axis_tdata[128*k +: 128] = output_data;
      assign m_axis_tkeep[16*k +: 16] = output_keep;
    end
  endgenerate

endmodule
