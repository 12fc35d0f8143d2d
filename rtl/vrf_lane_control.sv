// Lane control for both halves. The grant registers address the payload
// macros in cycle 1; the row read out in cycle 2 is registered at the end of
// cycles 2 and 3 and leaves on the lane ports in cycle 4. The data stages are
// clock gated by the valid of their stage and hold while idle.
module vrf_lane_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   grant_valid,
  input  logic [7:0]   grant_entry,
  output logic [1:0]   ram_read_enable,
  output logic [9:0]   ram_read_address,
  input  logic [183:0] ram_read_data,
  output logic [1:0]   lane_valid,
  output logic [183:0] lane_payload
);

  logic [1:0]   read_valid;
  logic [1:0]   data_valid;

  // macro read in cycle 1, top row bit tied low
  for (genvar h = 0; h < 2; h++) begin : g_address
    assign ram_read_enable[h] = grant_valid[h];
    assign ram_read_address[5*h +: 5] = {1'b0, grant_entry[4*h +: 4]};
  end

  // valid stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 2'b00;
      data_valid <= 2'b00;
      lane_valid <= 2'b00;
    end else begin
      read_valid <= grant_valid;
      data_valid <= read_valid;
      lane_valid <= data_valid;
    end
  end

  // data stages per half
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic        data_clk;
    logic        lane_clk;
    logic [91:0] data_stage;
    logic [91:0] payload_q;

    vrf_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (read_valid[h]),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_stage <= ram_read_data[92*h +: 92];
    end

    vrf_clock_gate u_lane_gate (
      .clk       (clk),
      .enable    (data_valid[h]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      payload_q <= data_stage;
    end

    assign lane_payload[92*h +: 92] = payload_q;
  end

endmodule
