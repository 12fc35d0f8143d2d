// Writeback input registers, bank write steering and the collision bit.
// Both writeback ports are registered at the end of the cycle in which they
// arrive and written into their bank pairs at the end of the next cycle. We
// decode each port's bank pair before the input register, so the write cycle
// starts from one-hot flops that already include the valid. When both ports
// land on one bank pair, port 0 is written and the sticky collision bit is set.
module vrf_writeback
  import vrf_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              reset_n,
  input  logic                                              scan_en,
  input  logic                                              status_clear,

  input  logic [WRITEBACK_PORTS-1:0]                        writeback_valid,
  input  logic [WRITEBACK_PORTS*PREG_BITS-1:0]              writeback_preg,
  input  logic [WRITEBACK_PORTS*EGROUP_BITS-1:0]            writeback_egroup,
  input  logic [WRITEBACK_PORTS*LANE_BITS-1:0]              writeback_data,

  output logic [BANK_PAIRS-1:0]                             write_enable,
  output logic [BANK_PAIRS-1:0][ROW_BITS-1:0]               write_row,
  output logic [BANK_PAIRS-1:0][LANE_BITS-1:0]              write_data,
  output logic                                              collision
);

  logic [WRITEBACK_PORTS-1:0][BANK_PAIRS-1:0]  bank_next;
  logic [WRITEBACK_PORTS-1:0][BANK_PAIRS-1:0]  bank_q;
  logic [WRITEBACK_PORTS-1:0][ROW_BITS-1:0]    row;
  logic [WRITEBACK_PORTS-1:0][LANE_BITS-1:0]   data;
  logic [BANK_PAIRS-1:0]                       port1_only;
  logic                                        same_bank;

  // Bank pair decode
  for (genvar w = 0; w < WRITEBACK_PORTS; w++) begin : g_decode
    logic [1:0] bank;
    assign bank = writeback_preg[w*PREG_BITS +: 2] + writeback_egroup[w*EGROUP_BITS +: 2];
    for (genvar b = 0; b < BANK_PAIRS; b++) begin : g_bank
      assign bank_next[w][b] = writeback_valid[w] & (bank == 2'(b));
    end
  end

  // Input registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_q <= '0;
    end else begin
      bank_q <= bank_next;
    end
  end

  for (genvar w = 0; w < WRITEBACK_PORTS; w++) begin : g_port
    logic                   port_clk;
    logic [PREG_BITS-1:0]   preg_q;
    logic                   egroup_high_q;
    logic [LANE_BITS-1:0]   data_q;

    vrf_clock_gate u_gate (
      .clk       (clk),
      .enable    (writeback_valid[w]),
      .scan_en   (scan_en),
      .gated_clk (port_clk)
    );

    always_ff @(posedge port_clk) begin
      preg_q <= writeback_preg[w*PREG_BITS +: PREG_BITS];
      egroup_high_q <= writeback_egroup[w*EGROUP_BITS+EGROUP_BITS-1];
      data_q <= writeback_data[w*LANE_BITS +: LANE_BITS];
    end

    assign row[w] = {preg_q, egroup_high_q};
    assign data[w] = data_q;
  end

  // Bank write steering
  assign port1_only = bank_q[1] & ~bank_q[0];

  always_comb begin
    for (int b = 0; b < BANK_PAIRS; b++) begin
      write_enable[b] = bank_q[0][b] | bank_q[1][b];
      write_row[b] = port1_only[b] ? row[1] : row[0];
      write_data[b] = port1_only[b] ? data[1] : data[0];
    end
  end

  // Collision bit
  assign same_bank = |(bank_q[0] & bank_q[1]);

  always_ff @(posedge clk) begin
    if (!reset_n || status_clear) begin
      collision <= 1'b0;
    end else if (same_bank) begin
      collision <= 1'b1;
    end
  end

endmodule
