module lpm_reset_pipe #(
  parameter int TILES = 8,
  parameter int HUB_RESETS = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  output logic [HUB_RESETS-1:0] hub_reset,
  output logic [TILES-1:0]      tile_rst_n,
  output logic                  cluster_ready
);

  logic                  edge_rst_n;
  logic [HUB_RESETS-1:0] hub_rst_n;

  // West edge, hub, hub side of each tile port. The hub stage has a copy for
  // each part of the hub, so no single register drives every reset of it.
  always_ff @(posedge clk) begin
    edge_rst_n <= rst_n;
    hub_rst_n <= {HUB_RESETS{edge_rst_n}};
    tile_rst_n <= {TILES{hub_rst_n[0]}};
  end

  // same stage as the register inside each tile, the last to leave reset
  always_ff @(posedge clk) begin
    cluster_ready <= tile_rst_n[0];
  end

  assign hub_reset = ~hub_rst_n;

endmodule
