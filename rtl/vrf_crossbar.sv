// Operand crossbar and the operand output registers.
// Each of the six operands takes one bank pair's read data or one cache slot,
// picked by a registered one-hot select, and is registered at the end of cycle 3.
// The bank data arrives late in the cycle, so we OR the slot terms together
// first and add the bank terms last.
module vrf_crossbar
  import vrf_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        reset_n,
  input  logic                                        scan_en,
  input  logic [OPERANDS-1:0]                         select_valid,
  input  logic [OPERANDS-1:0][BANK_PAIRS-1:0]         select_bank,
  input  logic [OPERANDS-1:0][OCACHE_ENTRIES-1:0]     select_slot,
  input  logic [BANK_PAIRS-1:0][LANE_BITS-1:0]        bank_read_data,
  input  logic [OCACHE_ENTRIES-1:0][LANE_BITS-1:0]    slot_data,
  output logic [OPERANDS-1:0]                         operand_valid,
  output logic [OPERANDS*LANE_BITS-1:0]               operand_data
);

  logic [OPERANDS-1:0][LANE_BITS-1:0] operand_next;

  // Operand select
  for (genvar o = 0; o < OPERANDS; o++) begin : g_select
    logic [LANE_BITS-1:0] slot_term;
    logic [LANE_BITS-1:0] bank_term;

    always_comb begin
      slot_term = '0;
      for (int i = 0; i < OCACHE_ENTRIES; i++) begin
        slot_term = slot_term | ({LANE_BITS{select_slot[o][i]}} & slot_data[i]);
      end
    end

    always_comb begin
      bank_term = '0;
      for (int b = 0; b < BANK_PAIRS; b++) begin
        bank_term = bank_term | ({LANE_BITS{select_bank[o][b]}} & bank_read_data[b]);
      end
    end

    assign operand_next[o] = slot_term | bank_term;
  end

  // Operand valid
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_valid <= '0;
    end else begin
      operand_valid <= select_valid;
    end
  end

  // Operand data
  for (genvar o = 0; o < OPERANDS; o++) begin : g_operand
    logic                 operand_clk;
    logic [LANE_BITS-1:0] data_q;

    vrf_clock_gate u_gate (
      .clk       (clk),
      .enable    (select_valid[o]),
      .scan_en   (scan_en),
      .gated_clk (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      data_q <= operand_next[o];
    end

    assign operand_data[o*LANE_BITS +: LANE_BITS] = data_q;
  end

endmodule
