// Bank pair: low-lane and high-lane macros on one row address
module vrf_bank_pair
  import vrf_pkg::*;
(
  input  logic                 clk,
  input  logic                 read_enable,
  input  logic [ROW_BITS-1:0]  read_row,
  output logic [LANE_BITS-1:0] read_data,
  input  logic                 write_enable,
  input  logic [ROW_BITS-1:0]  write_row,
  input  logic [LANE_BITS-1:0] write_data
);

  localparam int HALF_BITS = LANE_BITS / 2;

  vrf_bank_ram u_low (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (read_data[HALF_BITS-1:0]),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_data   (write_data[HALF_BITS-1:0])
  );

  vrf_bank_ram u_high (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (read_data[LANE_BITS-1:HALF_BITS]),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_data   (write_data[LANE_BITS-1:HALF_BITS])
  );

endmodule
