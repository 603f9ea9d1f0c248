module lpm_popcount #(
  parameter  int WIDTH = 32,
  localparam int COUNT_WIDTH = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]       bits,
  output logic [COUNT_WIDTH-1:0] count
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int LEAVES = 1 << LEVELS;

  logic [LEAVES-1:0] padded;

  assign padded = LEAVES'(bits);

  // balanced adder tree
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int SUM_WIDTH = (level + 1 < COUNT_WIDTH) ? level + 1 : COUNT_WIDTH;
    logic [SUM_WIDTH-1:0] sum [LEAVES >> level];
    for (genvar node = 0; node < (LEAVES >> level); node++) begin : g_node
      if (level == 0) begin : g_leaf
        assign sum[node] = padded[node];
      end
      else begin : g_add
        assign sum[node] = SUM_WIDTH'(g_level[level-1].sum[2*node]) + SUM_WIDTH'(g_level[level-1].sum[2*node+1]);
      end
    end
  end

  assign count = g_level[LEVELS].sum[0];

endmodule
