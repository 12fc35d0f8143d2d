// Operand-cache slot data, filled from the bank pairs' read data
module vrf_operand_cache
  import vrf_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        scan_en,
  input  logic [BANK_PAIRS-1:0][LANE_BITS-1:0]        bank_read_data,
  input  logic [1:0][OCACHE_ENTRIES-1:0]              fill_slot,
  input  logic [1:0][BANK_PAIRS-1:0]                  fill_bank,
  output logic [OCACHE_ENTRIES-1:0][LANE_BITS-1:0]    slot_data
);

  logic [1:0][LANE_BITS-1:0] fill_data;

  // Fill data select
  for (genvar f = 0; f < 2; f++) begin : g_fill
    logic [LANE_BITS-1:0] selected;

    always_comb begin
      selected = '0;
      for (int b = 0; b < BANK_PAIRS; b++) begin
        selected = selected | ({LANE_BITS{fill_bank[f][b]}} & bank_read_data[b]);
      end
    end

    assign fill_data[f] = selected;
  end

  // Slot registers
  for (genvar slot = 0; slot < OCACHE_ENTRIES; slot++) begin : g_slot
    logic                 write_enable;
    logic                 slot_clk;
    logic [LANE_BITS-1:0] data_q;

    assign write_enable = fill_slot[0][slot] | fill_slot[1][slot];

    vrf_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= ({LANE_BITS{fill_slot[0][slot]}} & fill_data[0]) | ({LANE_BITS{fill_slot[1][slot]}} & fill_data[1]);
    end

    assign slot_data[slot] = data_q;
  end

endmodule
