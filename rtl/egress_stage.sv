// Egress register and skid

module egress_stage (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          load_valid,
  input  logic [1023:0] load_data,
  input  logic [63:0]   load_desc,
  output logic          out_valid,
  input  logic          out_ready,
  output logic [1023:0] out_data,
  output logic [63:0]   out_desc,
  output logic          stall
);

  logic          skid_valid;
  logic [1023:0] skid_data;
  logic [63:0]   skid_desc;

  // Load the egress register when it is empty or being taken
  logic output_free;
  logic output_load;
  logic skid_load;

  assign output_free = ~out_valid | out_ready;
  assign output_load = output_free & (skid_valid | load_valid);
  assign skid_load = load_valid & ~output_free;

  // Gate the data registers
  logic output_clk;
  logic skid_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  // Track occupancy. No head arrives while the skid is full, because stall has stopped S11.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= ~output_free | skid_valid | load_valid;
      skid_valid <= ~output_free & (skid_valid | load_valid);
    end
  end

  // Drain the skid first to keep the order
  always_ff @(posedge output_clk) begin
    out_data <= skid_valid ? skid_data : load_data;
    out_desc <= skid_valid ? skid_desc : load_desc;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= load_data;
    skid_desc <= load_desc;
  end

  assign stall = skid_valid;

endmodule
