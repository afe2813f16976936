// Parallel-prefix adder

module prefix_add #(
  parameter int WIDTH = 28
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  // The trees compute K[i] = c[i] without its local generate term, which
  // toggles less often than c[i]. Odd and even bit positions form separate
  // Kogge-Stone trees, each one level shallower than a tree on (g, p).
  localparam int HALF   = (WIDTH + 1) / 2;
  localparam int LEVELS = (HALF > 1) ? $clog2(HALF) : 0;

  logic [WIDTH-1:0] gen;
  logic [WIDTH-1:0] prop;
  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] pair_gen;
  logic [WIDTH-1:0] pair_prop;
  logic [WIDTH-1:0] pseudo_carry;

  logic [LEVELS:0][WIDTH-1:0] tree_gen;
  // The last level's group propagate is built for a uniform tree and left
  // unused, and synthesis removes it.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LEVELS:0][WIDTH-1:0] tree_prop;
  /* verilator lint_on UNUSEDSIGNAL */

  // bitwise generate, propagate and half sum
  assign gen      = a & b;
  assign prop     = a | b;
  assign half_sum = a ^ b;

  // pair terms G*[i] = p[i] p[i-1] (g[i-1] + g[i-2]), P[i] = p[i] p[i-1]
  assign pair_prop[0] = prop[0];
  assign pair_gen[0]  = prop[0] & carry_in;

  if (WIDTH > 1) begin : g_pair1
    assign pair_prop[1] = prop[1] & prop[0];
    assign pair_gen[1]  = prop[1] & prop[0] & (gen[0] | carry_in);
  end

  for (genvar i = 2; i < WIDTH; i++) begin : g_pair
    assign pair_prop[i] = prop[i] & prop[i-1];
    assign pair_gen[i]  = prop[i] & prop[i-1] & (gen[i-1] | gen[i-2]);
  end

  assign tree_gen[0]  = pair_gen;
  assign tree_prop[0] = pair_prop;

  // odd and even trees, span doubling each level
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 2 ** level;
    for (genvar i = 0; i < WIDTH; i++) begin : g_node
      if (i >= SPAN) begin : g_merge
        assign tree_gen[level][i]  = tree_gen[level-1][i]
                     | (tree_prop[level-1][i] & tree_gen[level-1][i-SPAN]);
        assign tree_prop[level][i] = tree_prop[level-1][i] & tree_prop[level-1][i-SPAN];
      end else begin : g_pass
        assign tree_gen[level][i]  = tree_gen[level-1][i];
        assign tree_prop[level][i] = tree_prop[level-1][i];
      end
    end
  end

  assign pseudo_carry = tree_gen[LEVELS];

  // Select the sum bit on K[i-1], with c[i-1] = g[i-1] | K[i-1]. The
  // asserted arm is the inverted half sum because the carry is then one.
  assign sum[0] = half_sum[0] ^ carry_in;

  for (genvar i = 1; i < WIDTH; i++) begin : g_sum
    assign sum[i] = pseudo_carry[i-1] ? ~half_sum[i] : (half_sum[i] ^ gen[i-1]);
  end

  assign carry_out = gen[WIDTH-1] | pseudo_carry[WIDTH-1];

endmodule
