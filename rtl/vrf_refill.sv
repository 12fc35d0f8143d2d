// Refill bus: two register stages, data clock gated by the valid of the stage before
module vrf_refill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_ecc,
  output logic         out_valid,
  output logic [511:0] out_data,
  output logic [63:0]  out_ecc
);

  logic         stage1_valid;
  logic [511:0] stage1_data;
  logic [63:0]  stage1_ecc;
  logic         stage1_clk;
  logic         stage2_clk;

  // valid stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      out_valid <= stage1_valid;
    end
  end

  // stage 1 data
  vrf_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= in_data;
    stage1_ecc <= in_ecc;
  end

  // stage 2 data
  vrf_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    out_data <= stage1_data;
    out_ecc <= stage1_ecc;
  end

endmodule
