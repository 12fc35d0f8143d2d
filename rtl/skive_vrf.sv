// Skive-VRF top level: issue queue, select and grant, payload RAMs, lane
// control, refill stages, ring node and resets, and the four slices.
module skive_vrf (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          scan_en,
  input  logic          scan_ring_en,
  input  logic [5:0]    scan_in,
  output logic [5:0]    scan_out,
  input  logic [1:0]    dispatch_valid,
  output logic [1:0]    dispatch_ready,
  input  logic [5:0]    dispatch_src_valid,
  input  logic [35:0]   dispatch_src_preg,
  input  logic [5:0]    dispatch_src_ready,
  input  logic [5:0]    dispatch_egroup,
  input  logic [183:0]  dispatch_payload,
  input  logic [1:0]    wakeup_valid,
  input  logic [11:0]   wakeup_preg,
  input  logic [5:0]    wakeup_egroup,
  output logic [1:0]    lane_valid,
  output logic [183:0]  lane_payload,
  output logic [23:0]   operand_valid,
  output logic [3071:0] operand_data,
  input  logic [7:0]    writeback_valid,
  input  logic [47:0]   writeback_preg,
  input  logic [23:0]   writeback_egroup,
  input  logic [1023:0] writeback_data,
  input  logic          refill_in_valid,
  input  logic [511:0]  refill_in_data,
  input  logic [63:0]   refill_in_ecc,
  output logic          refill_out_valid,
  output logic [511:0]  refill_out_data,
  output logic [63:0]   refill_out_ecc,
  input  logic          ring_in_data,
  input  logic          ring_in_shift,
  input  logic          ring_in_update,
  input  logic          ring_in_capture,
  output logic          ring_out_data
);

  import vrf_pkg::*;

  // resets
  logic core_dist_rst_n;
  logic core_local_rst_n;
  logic ring_dist_rst_n;
  logic ring_local_rst_n;

  vrf_reset_sync u_core_reset (
    .clk         (core_clk),
    .pin_rst_n   (core_rst_n),
    .dist_rst_n  (core_dist_rst_n),
    .local_rst_n (core_local_rst_n)
  );

  vrf_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .pin_rst_n   (ring_rst_n),
    .dist_rst_n  (ring_dist_rst_n),
    .local_rst_n (ring_local_rst_n)
  );

  // configuration ring node
  logic       ring_shift;
  logic       ring_capture;
  logic [4:0] ring_chain;
  logic       reuse_fill_enable;
  logic       dual_issue_enable;
  logic       status_clear;

  vrf_ring_top u_ring (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_local_rst_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_local_rst_n),
    .in_data           (ring_in_data),
    .in_shift          (ring_in_shift),
    .in_update         (ring_in_update),
    .in_capture        (ring_in_capture),
    .strobe_shift      (ring_shift),
    .strobe_capture    (ring_capture),
    .chain_out         (ring_chain[0]),
    .chain_return      (ring_chain[4]),
    .out_data          (ring_out_data),
    .reuse_fill_enable (reuse_fill_enable),
    .dual_issue_enable (dual_issue_enable),
    .status_clear      (status_clear)
  );

  // operand-cache tag state
  logic                                    fill_select;
  logic [1:0][1:0]                         fill_valid;
  logic [1:0][1:0][TAG_BITS-1:0]           fill_tag;
  logic [1:0][SLOT_BITS-1:0]               fill_slot;
  logic [OCACHE_ENTRIES-1:0]               slot_valid;
  logic [OCACHE_ENTRIES-1:0][TAG_BITS-1:0] slot_tag;
  logic [1:0][1:0]                         half_fill_taken;
  logic [1:0][1:0]                         half_fill_valid;
  logic [1:0][1:0][TAG_BITS-1:0]           half_fill_tag;
  logic [1:0][1:0][SLOT_BITS-1:0]          half_fill_slot;

  // dispatch and queue halves
  logic [1:0]             accept;
  logic [1:0][15:0]       alloc;
  logic [1:0][3:0]        alloc_index;
  logic [1:0][11:0]       new_bank;
  logic [1:0][2:0]        new_read;
  logic [1:0][2:0]        new_conflict;
  logic [1:0][2:0]        new_ready;
  logic [1:0][2:0]        new_hit;
  logic [1:0][11:0]       new_slot;
  logic [1:0][15:0]       entry_valid;
  logic [1:0][15:0]       entry_request;
  logic [1:0][15:0][2:0]  entry_src_valid;
  logic [1:0][15:0][17:0] entry_preg;
  logic [1:0][15:0][2:0]  entry_egroup;
  logic [1:0][15:0][11:0] entry_bank;
  logic [1:0][15:0][2:0]  entry_read;
  logic [1:0][15:0][2:0]  entry_conflict;
  logic [1:0][15:0][2:0]  entry_hit;
  logic [1:0][15:0][11:0] entry_slot;
  logic [1:0][15:0]       release_entry;

  vrf_dispatch u_dispatch0 (
    .clk            (core_clk),
    .rst_n          (core_local_rst_n),
    .dispatch_valid (dispatch_valid[0]),
    .dispatch_ready (dispatch_ready[0]),
    .src_valid      (dispatch_src_valid[2:0]),
    .src_preg       (dispatch_src_preg[17:0]),
    .src_ready      (dispatch_src_ready[2:0]),
    .egroup         (dispatch_egroup[2:0]),
    .wakeup_valid   (wakeup_valid),
    .wakeup_preg    (wakeup_preg),
    .wakeup_egroup  (wakeup_egroup),
    .entry_valid    (entry_valid[0]),
    .slot_valid     (slot_valid),
    .slot_tag       (slot_tag),
    .accept         (accept[0]),
    .alloc          (alloc[0]),
    .alloc_index    (alloc_index[0]),
    .new_bank       (new_bank[0]),
    .new_read       (new_read[0]),
    .new_conflict   (new_conflict[0]),
    .new_ready      (new_ready[0]),
    .new_hit        (new_hit[0]),
    .new_slot       (new_slot[0])
  );

  vrf_dispatch u_dispatch1 (
    .clk            (core_clk),
    .rst_n          (core_local_rst_n),
    .dispatch_valid (dispatch_valid[1]),
    .dispatch_ready (dispatch_ready[1]),
    .src_valid      (dispatch_src_valid[5:3]),
    .src_preg       (dispatch_src_preg[35:18]),
    .src_ready      (dispatch_src_ready[5:3]),
    .egroup         (dispatch_egroup[5:3]),
    .wakeup_valid   (wakeup_valid),
    .wakeup_preg    (wakeup_preg),
    .wakeup_egroup  (wakeup_egroup),
    .entry_valid    (entry_valid[1]),
    .slot_valid     (slot_valid),
    .slot_tag       (slot_tag),
    .accept         (accept[1]),
    .alloc          (alloc[1]),
    .alloc_index    (alloc_index[1]),
    .new_bank       (new_bank[1]),
    .new_read       (new_read[1]),
    .new_conflict   (new_conflict[1]),
    .new_ready      (new_ready[1]),
    .new_hit        (new_hit[1]),
    .new_slot       (new_slot[1])
  );

  vrf_issue_half u_issue0 (
    .clk             (core_clk),
    .rst_n           (core_local_rst_n),
    .scan_en         (scan_en),
    .alloc           (alloc[0]),
    .new_src_valid   (dispatch_src_valid[2:0]),
    .new_preg        (dispatch_src_preg[17:0]),
    .new_egroup      (dispatch_egroup[2:0]),
    .new_bank        (new_bank[0]),
    .new_read        (new_read[0]),
    .new_conflict    (new_conflict[0]),
    .new_ready       (new_ready[0]),
    .new_hit         (new_hit[0]),
    .new_slot        (new_slot[0]),
    .wakeup_valid    (wakeup_valid),
    .wakeup_preg     (wakeup_preg),
    .wakeup_egroup   (wakeup_egroup),
    .release_entry   (release_entry[0]),
    .last_fill_taken (half_fill_taken[0]),
    .last_fill_valid (half_fill_valid[0]),
    .last_fill_tag   (half_fill_tag[0]),
    .last_fill_slot  (half_fill_slot[0]),
    .entry_valid     (entry_valid[0]),
    .entry_request   (entry_request[0]),
    .entry_src_valid (entry_src_valid[0]),
    .entry_preg      (entry_preg[0]),
    .entry_egroup    (entry_egroup[0]),
    .entry_bank      (entry_bank[0]),
    .entry_read      (entry_read[0]),
    .entry_conflict  (entry_conflict[0]),
    .entry_hit       (entry_hit[0]),
    .entry_slot      (entry_slot[0])
  );

  vrf_issue_half u_issue1 (
    .clk             (core_clk),
    .rst_n           (core_local_rst_n),
    .scan_en         (scan_en),
    .alloc           (alloc[1]),
    .new_src_valid   (dispatch_src_valid[5:3]),
    .new_preg        (dispatch_src_preg[35:18]),
    .new_egroup      (dispatch_egroup[5:3]),
    .new_bank        (new_bank[1]),
    .new_read        (new_read[1]),
    .new_conflict    (new_conflict[1]),
    .new_ready       (new_ready[1]),
    .new_hit         (new_hit[1]),
    .new_slot        (new_slot[1]),
    .wakeup_valid    (wakeup_valid),
    .wakeup_preg     (wakeup_preg),
    .wakeup_egroup   (wakeup_egroup),
    .release_entry   (release_entry[1]),
    .last_fill_taken (half_fill_taken[1]),
    .last_fill_valid (half_fill_valid[1]),
    .last_fill_tag   (half_fill_tag[1]),
    .last_fill_slot  (half_fill_slot[1]),
    .entry_valid     (entry_valid[1]),
    .entry_request   (entry_request[1]),
    .entry_src_valid (entry_src_valid[1]),
    .entry_preg      (entry_preg[1]),
    .entry_egroup    (entry_egroup[1]),
    .entry_bank      (entry_bank[1]),
    .entry_read      (entry_read[1]),
    .entry_conflict  (entry_conflict[1]),
    .entry_hit       (entry_hit[1]),
    .entry_slot      (entry_slot[1])
  );

  // age matrix
  logic [1:0][15:0][15:0] older;
  logic [15:0][15:0]      cross_older;

  vrf_age_matrix u_age (
    .clk         (core_clk),
    .rst_n       (core_local_rst_n),
    .alloc0      (alloc[0]),
    .alloc1      (alloc[1]),
    .older0      (older[0]),
    .older1      (older[1]),
    .cross_older (cross_older)
  );

  // operand-cache tags
  vrf_tag_array u_tags (
    .clk             (core_clk),
    .rst_n           (core_local_rst_n),
    .wakeup_valid    (wakeup_valid),
    .wakeup_preg     (wakeup_preg),
    .wakeup_egroup   (wakeup_egroup),
    .fill_select     (fill_select),
    .fill_valid      (fill_valid),
    .fill_tag        (fill_tag),
    .fill_slot       (fill_slot),
    .slot_valid      (slot_valid),
    .slot_tag        (slot_tag),
    .half_fill_taken (half_fill_taken),
    .half_fill_valid (half_fill_valid),
    .half_fill_tag   (half_fill_tag),
    .half_fill_slot  (half_fill_slot)
  );

  // select and grant
  logic [3:0]  grant_read_valid;
  logic [27:0] grant_read_row;
  logic [5:0]  grant_operand_valid;
  logic [29:0] grant_operand_select;
  logic [1:0]  grant_fill_valid;
  logic [7:0]  grant_fill_slot;
  logic [3:0]  grant_fill_bank;
  logic [1:0]  lane_grant_valid;
  logic [7:0]  lane_grant_entry;

  vrf_select_grant u_select (
    .clk                  (core_clk),
    .rst_n                (core_local_rst_n),
    .reuse_fill_enable    (reuse_fill_enable),
    .dual_issue_enable    (dual_issue_enable),
    .request              (entry_request),
    .older                (older),
    .cross_older          (cross_older),
    .entry_src_valid      (entry_src_valid),
    .entry_preg           (entry_preg),
    .entry_egroup         (entry_egroup),
    .entry_bank           (entry_bank),
    .entry_read           (entry_read),
    .entry_conflict       (entry_conflict),
    .entry_hit            (entry_hit),
    .entry_slot           (entry_slot),
    .fill_slot            (fill_slot),
    .release_entry        (release_entry),
    .fill_select          (fill_select),
    .fill_valid           (fill_valid),
    .fill_tag             (fill_tag),
    .grant_read_valid     (grant_read_valid),
    .grant_read_row       (grant_read_row),
    .grant_operand_valid  (grant_operand_valid),
    .grant_operand_select (grant_operand_select),
    .grant_fill_valid     (grant_fill_valid),
    .grant_fill_slot      (grant_fill_slot),
    .grant_fill_bank      (grant_fill_bank),
    .lane_grant_valid     (lane_grant_valid),
    .lane_grant_entry     (lane_grant_entry)
  );

  // payload RAMs, bits 45 to 0 and 91 to 46 of each half
  logic [1:0]   ram_read_enable;
  logic [9:0]   ram_read_address;
  logic [183:0] ram_read_data;

  vrf_payload_ram u_payload0_low (
    .clk           (core_clk),
    .read_enable   (ram_read_enable[0]),
    .read_address  (ram_read_address[4:0]),
    .read_data     (ram_read_data[45:0]),
    .write_enable  (accept[0]),
    .write_address ({1'b0, alloc_index[0]}),
    .write_data    (dispatch_payload[45:0])
  );

  vrf_payload_ram u_payload0_high (
    .clk           (core_clk),
    .read_enable   (ram_read_enable[0]),
    .read_address  (ram_read_address[4:0]),
    .read_data     (ram_read_data[91:46]),
    .write_enable  (accept[0]),
    .write_address ({1'b0, alloc_index[0]}),
    .write_data    (dispatch_payload[91:46])
  );

  vrf_payload_ram u_payload1_low (
    .clk           (core_clk),
    .read_enable   (ram_read_enable[1]),
    .read_address  (ram_read_address[9:5]),
    .read_data     (ram_read_data[137:92]),
    .write_enable  (accept[1]),
    .write_address ({1'b0, alloc_index[1]}),
    .write_data    (dispatch_payload[137:92])
  );

  vrf_payload_ram u_payload1_high (
    .clk           (core_clk),
    .read_enable   (ram_read_enable[1]),
    .read_address  (ram_read_address[9:5]),
    .read_data     (ram_read_data[183:138]),
    .write_enable  (accept[1]),
    .write_address ({1'b0, alloc_index[1]}),
    .write_data    (dispatch_payload[183:138])
  );

  // lane control
  vrf_lane_control u_lane (
    .clk              (core_clk),
    .rst_n            (core_local_rst_n),
    .scan_en          (scan_en),
    .grant_valid      (lane_grant_valid),
    .grant_entry      (lane_grant_entry),
    .ram_read_enable  (ram_read_enable),
    .ram_read_address (ram_read_address),
    .ram_read_data    (ram_read_data),
    .lane_valid       (lane_valid),
    .lane_payload     (lane_payload)
  );

  // refill stages
  vrf_refill u_refill (
    .clk       (core_clk),
    .rst_n     (core_local_rst_n),
    .scan_en   (scan_en),
    .in_valid  (refill_in_valid),
    .in_data   (refill_in_data),
    .in_ecc    (refill_in_ecc),
    .out_valid (refill_out_valid),
    .out_data  (refill_out_data),
    .out_ecc   (refill_out_ecc)
  );

  // Scan: the top's own core chain is stitched at scan insertion, so chain 0
  // is open here. The ring chain runs through the slices in order.
  logic [4:0] scan_ring;

  assign scan_out[0] = 1'b0;
  assign scan_ring[0] = scan_in[1];
  assign scan_out[1] = scan_ring[4];

  // slices, west to east
  vrf_slice u_slice0 (
    .core_clk             (core_clk),
    .ring_clk             (ring_clk),
    .scan_en              (scan_en),
    .scan_ring_en         (scan_ring_en),
    .scan_in              ({scan_ring[0], scan_in[2]}),
    .scan_out             ({scan_ring[1], scan_out[2]}),
    .core_rst_n           (core_dist_rst_n),
    .ring_rst_n           (ring_dist_rst_n),
    .grant_read_valid     (grant_read_valid),
    .grant_read_row       (grant_read_row),
    .grant_operand_valid  (grant_operand_valid),
    .grant_operand_select (grant_operand_select),
    .grant_fill_valid     (grant_fill_valid),
    .grant_fill_slot      (grant_fill_slot),
    .grant_fill_bank      (grant_fill_bank),
    .grant_status_clear   (status_clear),
    .ring_in_shift        (ring_shift),
    .ring_in_capture      (ring_capture),
    .ring_in_data         (ring_chain[0]),
    .ring_out_data        (ring_chain[1]),
    .operand_valid        (operand_valid[5:0]),
    .operand_data         (operand_data[767:0]),
    .writeback_valid      (writeback_valid[1:0]),
    .writeback_preg       (writeback_preg[11:0]),
    .writeback_egroup     (writeback_egroup[5:0]),
    .writeback_data       (writeback_data[255:0])
  );

  vrf_slice u_slice1 (
    .core_clk             (core_clk),
    .ring_clk             (ring_clk),
    .scan_en              (scan_en),
    .scan_ring_en         (scan_ring_en),
    .scan_in              ({scan_ring[1], scan_in[3]}),
    .scan_out             ({scan_ring[2], scan_out[3]}),
    .core_rst_n           (core_dist_rst_n),
    .ring_rst_n           (ring_dist_rst_n),
    .grant_read_valid     (grant_read_valid),
    .grant_read_row       (grant_read_row),
    .grant_operand_valid  (grant_operand_valid),
    .grant_operand_select (grant_operand_select),
    .grant_fill_valid     (grant_fill_valid),
    .grant_fill_slot      (grant_fill_slot),
    .grant_fill_bank      (grant_fill_bank),
    .grant_status_clear   (status_clear),
    .ring_in_shift        (ring_shift),
    .ring_in_capture      (ring_capture),
    .ring_in_data         (ring_chain[1]),
    .ring_out_data        (ring_chain[2]),
    .operand_valid        (operand_valid[11:6]),
    .operand_data         (operand_data[1535:768]),
    .writeback_valid      (writeback_valid[3:2]),
    .writeback_preg       (writeback_preg[23:12]),
    .writeback_egroup     (writeback_egroup[11:6]),
    .writeback_data       (writeback_data[511:256])
  );

  vrf_slice u_slice2 (
    .core_clk             (core_clk),
    .ring_clk             (ring_clk),
    .scan_en              (scan_en),
    .scan_ring_en         (scan_ring_en),
    .scan_in              ({scan_ring[2], scan_in[4]}),
    .scan_out             ({scan_ring[3], scan_out[4]}),
    .core_rst_n           (core_dist_rst_n),
    .ring_rst_n           (ring_dist_rst_n),
    .grant_read_valid     (grant_read_valid),
    .grant_read_row       (grant_read_row),
    .grant_operand_valid  (grant_operand_valid),
    .grant_operand_select (grant_operand_select),
    .grant_fill_valid     (grant_fill_valid),
    .grant_fill_slot      (grant_fill_slot),
    .grant_fill_bank      (grant_fill_bank),
    .grant_status_clear   (status_clear),
    .ring_in_shift        (ring_shift),
    .ring_in_capture      (ring_capture),
    .ring_in_data         (ring_chain[2]),
    .ring_out_data        (ring_chain[3]),
    .operand_valid        (operand_valid[17:12]),
    .operand_data         (operand_data[2303:1536]),
    .writeback_valid      (writeback_valid[5:4]),
    .writeback_preg       (writeback_preg[35:24]),
    .writeback_egroup     (writeback_egroup[17:12]),
    .writeback_data       (writeback_data[767:512])
  );

  vrf_slice u_slice3 (
    .core_clk             (core_clk),
    .ring_clk             (ring_clk),
    .scan_en              (scan_en),
    .scan_ring_en         (scan_ring_en),
    .scan_in              ({scan_ring[3], scan_in[5]}),
    .scan_out             ({scan_ring[4], scan_out[5]}),
    .core_rst_n           (core_dist_rst_n),
    .ring_rst_n           (ring_dist_rst_n),
    .grant_read_valid     (grant_read_valid),
    .grant_read_row       (grant_read_row),
    .grant_operand_valid  (grant_operand_valid),
    .grant_operand_select (grant_operand_select),
    .grant_fill_valid     (grant_fill_valid),
    .grant_fill_slot      (grant_fill_slot),
    .grant_fill_bank      (grant_fill_bank),
    .grant_status_clear   (status_clear),
    .ring_in_shift        (ring_shift),
    .ring_in_capture      (ring_capture),
    .ring_in_data         (ring_chain[3]),
    .ring_out_data        (ring_chain[4]),
    .operand_valid        (operand_valid[23:18]),
    .operand_data         (operand_data[3071:2304]),
    .writeback_valid      (writeback_valid[7:6]),
    .writeback_preg       (writeback_preg[47:36]),
    .writeback_egroup     (writeback_egroup[23:18]),
    .writeback_data       (writeback_data[1023:768])
  );

endmodule
