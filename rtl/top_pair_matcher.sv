// Pair tests on the clusters of one map from all four sectors.
// The clusters are registered at the sector pins and held until the next map.
// A map is judged only when all four sectors deliver in the same cycle. In the
// first cycle after that we turn the settings and the second cluster of each
// pair into bounds, so that the second cycle compares each pair without adders.
module top_pair_matcher #(
  parameter  int CLUSTERS_PER_SECTOR = 3,
  localparam int CLUSTERS = 4 * CLUSTERS_PER_SECTOR,
  localparam int PAIRS = 6 * CLUSTERS_PER_SECTOR * CLUSTERS_PER_SECTOR
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   run_enable,
  input  logic [3:0]             clus_valid,
  input  logic [CLUSTERS-1:0]    clus_found,
  input  logic [30*CLUSTERS-1:0] clus_data,
  input  logic [8:0]             theta_sum,
  input  logic [7:0]             theta_window,
  input  logic [4:0]             phi_window,
  input  logic [16:0]            esum_min,
  input  logic [16:0]            esum_max,
  output logic                   align_error,
  output logic                   pairs_valid,
  output logic [PAIRS-1:0]       pair_matched,
  output logic [CLUSTERS-1:0]    cluster_found,
  output logic [30*CLUSTERS-1:0] cluster_data
);

  localparam int N = CLUSTERS_PER_SECTOR;

  // Cluster i or j of pair p, with pairs in increasing order of i and then j
  function automatic int pair_cluster(int pair, bit second);
    int count;
    count = 0;
    for (int i = 0; i < CLUSTERS; i++) begin
      for (int j = i + 1; j < CLUSTERS; j++) begin
        if (i / N != j / N) begin
          if (count == pair) begin
            return second ? j : i;
          end
          count++;
        end
      end
    end
    return 0;
  endfunction

  logic [3:0]            arrived;
  logic                  judged;
  logic                  bounds_valid;
  logic                  phi_open;
  logic [5:0]            phi_span;

  logic [15:0]           energy [CLUSTERS];
  logic [7:0]            theta [CLUSTERS];
  logic [5:0]            phi [CLUSTERS];
  logic                  usable [CLUSTERS];

  logic signed [10:0]    theta_low [N:CLUSTERS-1];
  logic signed [10:0]    theta_high [N:CLUSTERS-1];
  logic signed [17:0]    energy_low [N:CLUSTERS-1];
  logic signed [17:0]    energy_high [N:CLUSTERS-1];
  logic [5:0]            phi_start [N:CLUSTERS-1];

  logic [PAIRS-1:0]      pair_pass;

  // Input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived <= '0;
    end else begin
      arrived <= clus_valid & {4{run_enable}};
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_input
    always_ff @(posedge clk) begin
      if (clus_valid[k]) begin
        cluster_found[N*k +: N] <= clus_found[N*k +: N];
        cluster_data[30*N*k +: 30*N] <= clus_data[30*N*k +: 30*N];
      end
    end
  end

  // Alignment check
  assign judged = &arrived & run_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_error <= 1'b0;
      bounds_valid <= 1'b0;
      pairs_valid <= 1'b0;
    end else begin
      align_error <= |arrived & ~&arrived;
      bounds_valid <= judged;
      pairs_valid <= bounds_valid & run_enable;
    end
  end

  // Cluster fields
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_fields
    assign energy[c] = cluster_data[30*c +: 16];
    assign theta[c] = cluster_data[30*c + 16 +: 8];
    assign phi[c] = 6'(12 * (c / N)) + {2'b00, cluster_data[30*c + 24 +: 4]};
    assign usable[c] = cluster_found[c] && cluster_data[30*c + 28 +: 2] != 2'd3;
  end

  // Bounds of the second cluster of a pair. With a phi window of 24 or more
  // every pair passes. Below that, the window is the cyclic range of 2W+1
  // columns that starts W columns before the antipode of the second cluster.
  assign phi_open = phi_window >= 5'd24;
  assign phi_span = {phi_window, 1'b0};

  for (genvar c = N; c < CLUSTERS; c++) begin : g_bounds
    logic [6:0] phi_raw;

    assign phi_raw = {1'b0, phi[c]} + 7'd24 - {2'b00, phi_window};

    always_ff @(posedge clk) begin
      if (judged) begin
        theta_low[c] <= $signed({2'b00, theta_sum}) - $signed({3'b000, theta_window})
                        - $signed({3'b000, theta[c]});
        theta_high[c] <= $signed({2'b00, theta_sum}) + $signed({3'b000, theta_window})
                         - $signed({3'b000, theta[c]});
        energy_low[c] <= $signed({1'b0, esum_min}) - $signed({2'b00, energy[c]});
        energy_high[c] <= $signed({1'b0, esum_max}) - $signed({2'b00, energy[c]});
        phi_start[c] <= phi_raw >= 7'd48 ? 6'(phi_raw - 7'd48) : phi_raw[5:0];
      end
    end
  end

  // Pair tests
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    localparam int I = pair_cluster(p, 1'b0);
    localparam int J = pair_cluster(p, 1'b1);

    logic signed [10:0] theta_first;
    logic signed [17:0] energy_first;
    logic signed [6:0]  phi_offset;
    logic [5:0]         phi_distance;
    logic               theta_pass;
    logic               energy_pass;
    logic               phi_pass;

    assign theta_first = $signed({3'b000, theta[I]});
    assign energy_first = $signed({2'b00, energy[I]});
    assign theta_pass = theta_first >= theta_low[J] && theta_first <= theta_high[J];
    assign energy_pass = energy_first >= energy_low[J] && energy_first <= energy_high[J];

    assign phi_offset = $signed({1'b0, phi[I]}) - $signed({1'b0, phi_start[J]});
    assign phi_distance = phi_offset < 0 ? 6'(phi_offset + 7'sd48) : 6'(phi_offset);
    assign phi_pass = phi_open || phi_distance <= phi_span;

    assign pair_pass[p] = usable[I] && usable[J] && theta_pass && energy_pass && phi_pass;
  end

  always_ff @(posedge clk) begin
    if (bounds_valid) begin
      pair_matched <= pair_pass;
    end
  end

endmodule
