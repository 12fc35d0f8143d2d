`timescale 1ns / 1ps

// Scan shift through every chain of a stitched netlist (LEVEL is defined on the command line)
module scan_shift_tb;

  parameter int CHAINS = 2;

  localparam real PERIOD = 10.0;
  // ring edges a quarter period after the core edges, so that no two domains
  // clock at one time step
  localparam real RING_DELAY = 2.5;
  localparam int  COMPARE_BITS = 128;
  localparam int  REPORT_LIMIT = 5;

  logic              core_clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              scan_ring_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Every functional input is left open, so it floats at Z.
  `LEVEL dut (
    .core_clk     (core_clk),
    .ring_clk     (ring_clk),
    .scan_en      (scan_en),
    .scan_ring_en (scan_ring_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(RING_DELAY);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Galois LFSR, taps 32 22 2 1
  function automatic logic [31:0] lfsr_next(logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'h80200003 : 32'h0);
  endfunction

  logic [CHAINS-1:0] finished = '0;
  logic [CHAINS-1:0] failed = '0;

  // One shifter and checker per chain. After t shifts scan_out shows the bit
  // shifted in at t - L, inverted when L is odd.
  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    wire         clk = (c == 1) ? ring_clk : core_clk;
    int          length;
    int          shifts = 0;
    int          first_known = -1;
    int          errors = 0;
    logic        invert;
    logic        expected;
    logic [31:0] source = 32'h1234_5678 ^ (32'(c + 1) * 32'h9E37_79B9);
    logic [31:0] reference = 32'h1234_5678 ^ (32'(c + 1) * 32'h9E37_79B9);

    initial begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length)) begin
        $fatal(1, "scanshift: no +length%0d", c);
      end
      invert = length[0];
      scan_in[c] = source[0];
      source = lfsr_next(source);
    end

    always @(posedge clk) shifts <= shifts + 1;

    always @(negedge clk) begin
      if (!finished[c]) begin
        if (first_known < 0 && !$isunknown(scan_out[c])) first_known = shifts;

        if (shifts >= length) begin
          expected = reference[0] ^ invert;
          reference = lfsr_next(reference);
          if (scan_out[c] !== expected) begin
            errors++;
            if (errors <= REPORT_LIMIT) begin
              $display("scanshift: chain %0d after %0d shifts: scan_out %b, expected %b",
                       c, shifts, scan_out[c], expected);
            end
          end
        end

        scan_in[c] = source[0];
        source = lfsr_next(source);

        if (shifts == length + COMPARE_BITS - 1) begin
          $display("scanshift: chain %0d (%0s): length %0d, first known scan_out after %0d shifts, %0d of %0d bits wrong, %0s",
                   c, (c == 1) ? "ring_clk" : "core_clk", length, first_known, errors, COMPARE_BITS,
                   invert ? "inverted" : "not inverted");
          // The model flops power up at X, so scan_out turns known after
          // exactly as many shifts as the chain has stages.
          failed[c] = (errors != 0) || (first_known != length);
          finished[c] = 1'b1;
        end
      end
    end
  end

  // Verdict
  initial begin
    string broken;
    wait (&finished);
    broken = "";
    for (int c = 0; c < CHAINS; c++) begin
      if (failed[c]) broken = {broken, $sformatf(" %0d", c)};
    end
    if (broken == "") begin
      $display("scanshift: PASS");
      $finish;
    end else begin
      $display("scanshift: FAIL (chain%0s)", broken);
      $fatal(1, "scanshift failed");
    end
  end

endmodule
