// Age matrix of the queue: one block inside each half and a cross block that
// tells whether an entry of half 0 is older than an entry of half 1. A newly
// allocated entry is younger than every other, and of two allocated in one
// cycle the one in half 0 is older. Each half block keeps only the pairs
// i < j; the reverse order is the complement.
module vrf_age_matrix (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [15:0]       alloc0,
  input  logic [15:0]       alloc1,
  output logic [15:0][15:0] older0,
  output logic [15:0][15:0] older1,
  output logic [15:0][15:0] cross_older
);

  for (genvar i = 0; i < 16; i++) begin : g_row
    for (genvar j = 0; j < 16; j++) begin : g_column
      // half blocks, entry i older than entry j
      if (i < j) begin : g_pair
        logic pair0;
        logic pair1;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            pair0 <= 1'b0;
            pair1 <= 1'b0;
          end else begin
            pair0 <= alloc0[j] | (pair0 & ~alloc0[i]);
            pair1 <= alloc1[j] | (pair1 & ~alloc1[i]);
          end
        end

        assign older0[i][j] = pair0;
        assign older1[i][j] = pair1;
        assign older0[j][i] = ~pair0;
        assign older1[j][i] = ~pair1;
      end else if (i == j) begin : g_self
        assign older0[i][j] = 1'b0;
        assign older1[i][j] = 1'b0;
      end

      // cross block, half 0 entry i older than half 1 entry j
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          cross_older[i][j] <= 1'b0;
        end else begin
          cross_older[i][j] <= alloc1[j] | (cross_older[i][j] & ~alloc0[i]);
        end
      end
    end
  end

endmodule
