// Reset pin synchronizer, distribution register and the top's own leaf register
module vrf_reset_sync (
  input  logic clk,
  input  logic pin_rst_n,
  output logic dist_rst_n,
  output logic local_rst_n
);

  logic synced_rst_n;

  vrf_sync u_sync (
    .clk      (clk),
    .async_in (pin_rst_n),
    .sync_out (synced_rst_n)
  );

  // the reset path itself has no reset
  always_ff @(posedge clk) begin
    dist_rst_n <= synced_rst_n;
    local_rst_n <= dist_rst_n;
  end

endmodule
