// Ring node of a slice: one ring position holding the collision bit
module vrf_ring_slice (
  input  logic ring_clk,
  input  logic reset_n,
  input  logic collision,
  input  logic ring_in_shift,
  input  logic ring_in_capture,
  input  logic ring_in_data,
  output logic ring_out_data
);

  logic collision_sync;

  vrf_sync u_collision_sync (
    .clk      (ring_clk),
    .async_in (collision),
    .sync_out (collision_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      ring_out_data <= 1'b0;
    end else if (ring_in_capture) begin
      ring_out_data <= collision_sync;
    end else if (ring_in_shift) begin
      ring_out_data <= ring_in_data;
    end
  end

endmodule
