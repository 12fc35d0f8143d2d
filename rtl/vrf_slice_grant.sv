// Grant input registers and the second grant stage of a slice.
// The first stage takes the grant bundle from the top at the end of cycle 1 and
// drives the bank pairs' read ports through cycle 2. In cycle 2 we decode the
// operand selects and fills into one-hot form and register them, so that the
// crossbar and the slot writes in cycle 3 see only AND-OR gates after the late
// bank read data. The valid bits are folded into the one-hot selects.
module vrf_slice_grant
  import vrf_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        reset_n,

  input  logic [BANK_PAIRS-1:0]                       grant_read_valid,
  input  logic [BANK_PAIRS*ROW_BITS-1:0]              grant_read_row,
  input  logic [OPERANDS-1:0]                         grant_operand_valid,
  input  logic [OPERANDS*(SLOT_BITS+1)-1:0]           grant_operand_select,
  input  logic [1:0]                                  grant_fill_valid,
  input  logic [2*SLOT_BITS-1:0]                      grant_fill_slot,
  input  logic [3:0]                                  grant_fill_bank,
  input  logic                                        grant_status_clear,

  output logic [BANK_PAIRS-1:0]                       read_valid,
  output logic [BANK_PAIRS-1:0][ROW_BITS-1:0]         read_row,
  output logic [OPERANDS-1:0]                         select_valid,
  output logic [OPERANDS-1:0][BANK_PAIRS-1:0]         select_bank,
  output logic [OPERANDS-1:0][OCACHE_ENTRIES-1:0]     select_slot,
  output logic [1:0][OCACHE_ENTRIES-1:0]              fill_slot,
  output logic [1:0][BANK_PAIRS-1:0]                  fill_bank,
  output logic                                        status_clear
);

  localparam int SELECT_BITS = SLOT_BITS + 1;

  logic [OPERANDS-1:0]                       operand_valid_q;
  logic [OPERANDS-1:0][SELECT_BITS-1:0]      operand_select_q;
  logic [1:0]                                fill_valid_q;
  logic [1:0][SLOT_BITS-1:0]                 fill_slot_q;
  logic [1:0][1:0]                           fill_bank_q;

  logic [OPERANDS-1:0]                       wants_slot;
  logic [OPERANDS-1:0]                       wants_bank;
  logic [1:0][OCACHE_ENTRIES-1:0]            fill_slot_match;

  logic [OPERANDS-1:0][BANK_PAIRS-1:0]       select_bank_next;
  logic [OPERANDS-1:0][OCACHE_ENTRIES-1:0]   select_slot_next;
  logic [1:0][OCACHE_ENTRIES-1:0]            fill_slot_next;
  logic [1:0][BANK_PAIRS-1:0]                fill_bank_next;

  // Stage 1 valids and status
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= '0;
      operand_valid_q <= '0;
      fill_valid_q <= '0;
      status_clear <= 1'b0;
    end else begin
      read_valid <= grant_read_valid;
      operand_valid_q <= grant_operand_valid;
      fill_valid_q <= grant_fill_valid;
      status_clear <= grant_status_clear;
    end
  end

  // Stage 1 fields
  always_ff @(posedge clk) begin
    read_row <= grant_read_row;
    operand_select_q <= grant_operand_select;
    fill_slot_q <= grant_fill_slot;
    fill_bank_q <= grant_fill_bank;
  end

  // Operand select decode
  for (genvar o = 0; o < OPERANDS; o++) begin : g_decode
    assign wants_slot[o] = operand_valid_q[o] & operand_select_q[o][SLOT_BITS];
    assign wants_bank[o] = operand_valid_q[o] & ~operand_select_q[o][SLOT_BITS];
    for (genvar b = 0; b < BANK_PAIRS; b++) begin : g_bank
      assign select_bank_next[o][b] = wants_bank[o] & (operand_select_q[o][1:0] == 2'(b));
    end
    for (genvar i = 0; i < OCACHE_ENTRIES; i++) begin : g_slot
      assign select_slot_next[o][i] = wants_slot[o] & (operand_select_q[o][SLOT_BITS-1:0] == SLOT_BITS'(i));
    end
  end

  // Fill decode
  for (genvar f = 0; f < 2; f++) begin : g_fill
    for (genvar i = 0; i < OCACHE_ENTRIES; i++) begin : g_slot
      assign fill_slot_match[f][i] = fill_valid_q[f] & (fill_slot_q[f] == SLOT_BITS'(i));
    end
    for (genvar b = 0; b < BANK_PAIRS; b++) begin : g_bank
      assign fill_bank_next[f][b] = fill_bank_q[f] == 2'(b);
    end
  end

  // Fill 0 wins if both fills name one slot, which the replacement order never does.
  assign fill_slot_next[0] = fill_slot_match[0];
  assign fill_slot_next[1] = fill_slot_match[1] & ~fill_slot_match[0];

  // Stage 2
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_valid <= '0;
      select_bank <= '0;
      select_slot <= '0;
      fill_slot <= '0;
      fill_bank <= '0;
    end else begin
      select_valid <= operand_valid_q;
      select_bank <= select_bank_next;
      select_slot <= select_slot_next;
      fill_slot <= fill_slot_next;
      fill_bank <= fill_bank_next;
    end
  end

endmodule
