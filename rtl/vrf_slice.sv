// One slice of the register file: four bank pairs, the operand cache and the
// operand crossbar for two lanes. Grants from the top read the bank pairs in
// cycle 2, and the crossbar registers each operand from a bank pair or a cache
// slot at the end of cycle 3. Writebacks are registered on arrival and written
// one cycle later, and the collision bit is read out through the ring node.
module vrf_slice
  import vrf_pkg::*;
(
  input  logic                                        core_clk,
  input  logic                                        ring_clk,
  input  logic                                        core_rst_n,
  input  logic                                        ring_rst_n,
  input  logic                                        scan_en,
  input  logic                                        scan_ring_en,
  input  logic [1:0]                                  scan_in,
  output logic [1:0]                                  scan_out,

  // Grants from the top
  input  logic [BANK_PAIRS-1:0]                       grant_read_valid,
  input  logic [BANK_PAIRS*ROW_BITS-1:0]              grant_read_row,
  input  logic [OPERANDS-1:0]                         grant_operand_valid,
  input  logic [OPERANDS*(SLOT_BITS+1)-1:0]           grant_operand_select,
  input  logic [1:0]                                  grant_fill_valid,
  input  logic [2*SLOT_BITS-1:0]                      grant_fill_slot,
  input  logic [3:0]                                  grant_fill_bank,
  input  logic                                        grant_status_clear,

  // Ring
  input  logic                                        ring_in_shift,
  input  logic                                        ring_in_capture,
  input  logic                                        ring_in_data,
  output logic                                        ring_out_data,

  // North edge
  output logic [OPERANDS-1:0]                         operand_valid,
  output logic [OPERANDS*LANE_BITS-1:0]               operand_data,
  input  logic [WRITEBACK_PORTS-1:0]                  writeback_valid,
  input  logic [WRITEBACK_PORTS*PREG_BITS-1:0]        writeback_preg,
  input  logic [WRITEBACK_PORTS*EGROUP_BITS-1:0]      writeback_egroup,
  input  logic [WRITEBACK_PORTS*LANE_BITS-1:0]        writeback_data
);

  logic                                      core_reset_n;
  logic                                      ring_reset_n;

  logic [BANK_PAIRS-1:0]                     read_valid;
  logic [BANK_PAIRS-1:0][ROW_BITS-1:0]       read_row;
  logic [BANK_PAIRS-1:0][LANE_BITS-1:0]      bank_read_data;
  logic [BANK_PAIRS-1:0]                     write_enable;
  logic [BANK_PAIRS-1:0][ROW_BITS-1:0]       write_row;
  logic [BANK_PAIRS-1:0][LANE_BITS-1:0]      write_data;

  logic [OPERANDS-1:0]                       select_valid;
  logic [OPERANDS-1:0][BANK_PAIRS-1:0]       select_bank;
  logic [OPERANDS-1:0][OCACHE_ENTRIES-1:0]   select_slot;
  logic [1:0][OCACHE_ENTRIES-1:0]            fill_slot;
  logic [1:0][BANK_PAIRS-1:0]                fill_bank;
  logic [OCACHE_ENTRIES-1:0][LANE_BITS-1:0]  slot_data;

  logic                                      status_clear;
  logic                                      collision;

  // Leaf resets
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
  end

  // The flow stitches the chains and connects scan_en to the core_clk flops
  // and scan_ring_en to the ring_clk flops.
  assign scan_out = '0;

  vrf_slice_grant u_grant (
    .clk                  (core_clk),
    .reset_n              (core_reset_n),
    .grant_read_valid     (grant_read_valid),
    .grant_read_row       (grant_read_row),
    .grant_operand_valid  (grant_operand_valid),
    .grant_operand_select (grant_operand_select),
    .grant_fill_valid     (grant_fill_valid),
    .grant_fill_slot      (grant_fill_slot),
    .grant_fill_bank      (grant_fill_bank),
    .grant_status_clear   (grant_status_clear),
    .read_valid           (read_valid),
    .read_row             (read_row),
    .select_valid         (select_valid),
    .select_bank          (select_bank),
    .select_slot          (select_slot),
    .fill_slot            (fill_slot),
    .fill_bank            (fill_bank),
    .status_clear         (status_clear)
  );

  // Bank pairs
  for (genvar b = 0; b < BANK_PAIRS; b++) begin : g_bank
    vrf_bank_pair u_bank_pair (
      .clk          (core_clk),
      .read_enable  (read_valid[b]),
      .read_row     (read_row[b]),
      .read_data    (bank_read_data[b]),
      .write_enable (write_enable[b]),
      .write_row    (write_row[b]),
      .write_data   (write_data[b])
    );
  end

  vrf_operand_cache u_operand_cache (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .bank_read_data (bank_read_data),
    .fill_slot      (fill_slot),
    .fill_bank      (fill_bank),
    .slot_data      (slot_data)
  );

  vrf_crossbar u_crossbar (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .select_valid   (select_valid),
    .select_bank    (select_bank),
    .select_slot    (select_slot),
    .bank_read_data (bank_read_data),
    .slot_data      (slot_data),
    .operand_valid  (operand_valid),
    .operand_data   (operand_data)
  );

  vrf_writeback u_writeback (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .status_clear     (status_clear),
    .writeback_valid  (writeback_valid),
    .writeback_preg   (writeback_preg),
    .writeback_egroup (writeback_egroup),
    .writeback_data   (writeback_data),
    .write_enable     (write_enable),
    .write_row        (write_row),
    .write_data       (write_data),
    .collision        (collision)
  );

  vrf_ring_slice u_ring (
    .ring_clk        (ring_clk),
    .reset_n         (ring_reset_n),
    .collision       (collision),
    .ring_in_shift   (ring_in_shift),
    .ring_in_capture (ring_in_capture),
    .ring_in_data    (ring_in_data),
    .ring_out_data   (ring_out_data)
  );

endmodule
