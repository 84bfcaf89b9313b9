// Cluster sorter of one sector. We keep the CLUSTERS_PER_SECTOR highest
// corrected energies of the map in order, a new cluster going below those of
// equal energy since it comes later in the scan. The map's first marker empties
// the list, and its last marker presents the list, its own cluster included, at the pins.
module sector_sorter #(
  parameter int CLUSTERS_PER_SECTOR = 3
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            run_enable,
  input  logic                            cluster_valid,
  input  logic [15:0]                     cluster_energy,
  input  logic [7:0]                      cluster_theta,
  input  logic [3:0]                      cluster_column,
  input  logic [1:0]                      cluster_region,
  input  logic                            cluster_first,
  input  logic                            cluster_last,
  output logic                            clus_valid,
  output logic [CLUSTERS_PER_SECTOR-1:0]  clus_found,
  output logic [30*CLUSTERS_PER_SECTOR-1:0] clus_data
);

  localparam int N = CLUSTERS_PER_SECTOR;

  typedef struct packed {
    logic [1:0]  region;
    logic [3:0]  column;
    logic [7:0]  theta;
    logic [15:0] energy;
  } cluster_t;

  logic            map_open;
  logic [N-1:0]    found;
  cluster_t        list [N];
  cluster_t        incoming;
  logic [N-1:0]    kept;
  logic [N-1:0]    above;
  logic [N-1:0]    found_next;
  cluster_t        list_next [N];
  logic            present;

  assign incoming = '{region: cluster_region, column: cluster_column, theta: cluster_theta, energy: cluster_energy};

  // Slots still holding this map's clusters
  assign kept = cluster_first ? '0 : found;

  // Insert: the new cluster takes the first slot that is empty or lower
  always_comb begin
    for (int n = 0; n < N; n++) begin
      above[n] = cluster_valid & (~kept[n] | (cluster_energy > list[n].energy));
    end
    for (int n = 0; n < N; n++) begin
      if (!above[n]) begin
        found_next[n] = kept[n];
        list_next[n] = list[n];
      end else if (n == 0 || !above[n > 0 ? n - 1 : 0]) begin
        found_next[n] = 1'b1;
        list_next[n] = incoming;
      end else begin
        found_next[n] = kept[n > 0 ? n - 1 : 0];
        list_next[n] = list[n > 0 ? n - 1 : 0];
      end
    end
  end

  // A cleared run enable drops the map on its way, so its last marker is ignored
  assign present = cluster_last & map_open & run_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_open <= 1'b0;
      found <= '0;
      clus_valid <= 1'b0;
      clus_found <= '0;
    end else begin
      if (!run_enable || cluster_last) begin
        map_open <= 1'b0;
      end else if (cluster_first) begin
        map_open <= 1'b1;
      end
      found <= found_next;
      clus_valid <= present;
      if (present) begin
        clus_found <= found_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    list <= list_next;
    if (present) begin
      for (int n = 0; n < N; n++) begin
        clus_data[30*n +: 30] <= list_next[n];
      end
    end
  end

endmodule
