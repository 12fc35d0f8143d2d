// Pin activity of every fakeregfile_128x64, counted for the testbench, which clears it each cycle.
// The scan-shift and four-state simulations run on Icarus, which takes neither the package nor
// its use from a module, and read no activity, so they leave them out (SKIVE_NO_MACRO_ACTIVITY).
`ifndef SKIVE_NO_MACRO_ACTIVITY
package fakeregfile_128x64_activity;
  bit          check_write_pins = 1'b0;
  int unsigned reads [128] = '{default: 0};
  int unsigned writes [128] = '{default: 0};
  int unsigned idle_write_changes = 0;
  string       idle_write_instance = "";
endpackage
`endif

// Simulation model of the kit's 128 x 64 register-file macro
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];
  logic [70:0] write_pins;
  logic        write_pins_held;

  // A read and a write of one row at one edge return the old data, because both use nonblocking updates.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

`ifndef SKIVE_NO_MACRO_ACTIVITY
  // Activity
  always @(posedge rclk) begin
    if (ren_in) begin
      fakeregfile_128x64_activity::reads[raddr_in]++;
    end
  end

  // The write row and data come from registers that load only ahead of a write, so while the bench checks
  // them they may change only in a cycle in which wen_in is 1.
  always @(posedge wclk) begin
    if (wen_in) begin
      fakeregfile_128x64_activity::writes[waddr_in]++;
    end else if (write_pins_held && fakeregfile_128x64_activity::check_write_pins
                 && {waddr_in, wdata_in} != write_pins) begin
      fakeregfile_128x64_activity::idle_write_changes++;
      fakeregfile_128x64_activity::idle_write_instance = $sformatf("%m");
    end
    write_pins = {waddr_in, wdata_in};
    write_pins_held = fakeregfile_128x64_activity::check_write_pins;
  end
`endif

endmodule
