// Class reduction, prescale and veto word of a judged map.
// Three stages follow the pair tests: class OR and partial pair counts, then the
// prescale decision from the counters, then the output registers. The map is
// issued and prescaled in that last stage, and its counts are handed to the
// registers, only while run enable stays set, so a map discarded by RUN or BIST
// leaves no trace.
module top_class_veto #(
  parameter  int CLUSTERS_PER_SECTOR = 3,
  localparam int CLUSTERS = 4 * CLUSTERS_PER_SECTOR,
  localparam int PAIRS = 6 * CLUSTERS_PER_SECTOR * CLUSTERS_PER_SECTOR
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   run_enable,
  input  logic                   pairs_valid,
  input  logic [PAIRS-1:0]       pair_matched,
  input  logic [CLUSTERS-1:0]    cluster_found,
  input  logic [30*CLUSTERS-1:0] cluster_data,
  input  logic [63:0]            prescale,
  input  logic [15:0]            map_count,
  output logic [15:0]            veto_word,
  output logic                   veto_valid,
  output logic [63:0]            summary_data,
  output logic                   summary_valid,
  output logic [PAIRS-1:0]       log_pairs,
  output logic [15:0]            map_number,
  output logic                   map_increment,
  output logic [3:0]             veto_increment
);

  localparam int N = CLUSTERS_PER_SECTOR;
  localparam int GROUP = N * N;
  localparam int GROUPS = 6;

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

  logic [1:0]        pair_class [PAIRS];
  logic [3:0]        class_hit;
  logic [4:0]        group_count [GROUPS];
  logic [6:0]        pair_total;
  logic [3:0]        keep;
  logic [3:0]        class_active;
  logic              issue;

  logic              reduce_valid;
  logic [3:0]        class_matched_reduce;
  logic [4:0]        group_count_q [GROUPS];

  logic              decide_valid;
  logic [3:0]        class_matched_decide;
  logic [3:0]        class_vetoed_decide;
  logic [3:0]        keep_decide;
  logic [3:0]        pair_count_decide;

  logic [15:0]       prescale_count [4];
  logic [3:0]        class_matched_q;
  logic [3:0]        class_vetoed_q;
  logic              veto_q;
  logic [3:0]        pair_count_q;

  // Class of each pair
  for (genvar p = 0; p < PAIRS; p++) begin : g_class
    localparam int I = pair_cluster(p, 1'b0);
    localparam int J = pair_cluster(p, 1'b1);

    logic [1:0] region_first;
    logic [1:0] region_second;

    assign region_first = cluster_data[30*I + 28 +: 2];
    assign region_second = cluster_data[30*J + 28 +: 2];
    assign pair_class[p] = region_first != 2'd0 && region_second != 2'd0 ? 2'd3
                                                                          : region_first | region_second;
  end

  // Class reduction and partial pair counts
  always_comb begin
    class_hit = '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (pair_matched[p]) begin
        class_hit[pair_class[p]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_count[g] = '0;
      for (int m = 0; m < GROUP; m++) begin
        group_count[g] = group_count[g] + 5'(pair_matched[GROUP*g + m]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reduce_valid <= 1'b0;
    end else begin
      reduce_valid <= pairs_valid & run_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (pairs_valid) begin
      class_matched_reduce <= class_hit;
      group_count_q <= group_count;
    end
  end

  // Prescale decision
  always_comb begin
    pair_total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      pair_total = pair_total + {2'b00, group_count_q[g]};
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_keep
    assign class_active[c] = prescale[16*c +: 16] != 16'd0;
    assign keep[c] = class_active[c] && {1'b0, prescale_count[c]} + 17'd1 >= {1'b0, prescale[16*c +: 16]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= reduce_valid & run_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (reduce_valid) begin
      class_matched_decide <= class_matched_reduce;
      class_vetoed_decide <= class_matched_reduce & ~keep;
      keep_decide <= keep;
      pair_count_decide <= pair_total > 7'd15 ? 4'd15 : pair_total[3:0];
    end
  end

  // Issue, counters and output registers
  assign issue = decide_valid & run_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      veto_valid <= 1'b0;
      for (int c = 0; c < 4; c++) begin
        prescale_count[c] <= '0;
      end
      class_matched_q <= '0;
      class_vetoed_q <= '0;
      veto_q <= 1'b0;
      pair_count_q <= '0;
      map_number <= '0;
      summary_data <= '0;
    end else begin
      veto_valid <= issue;
      for (int c = 0; c < 4; c++) begin
        if (issue && class_matched_decide[c] && class_active[c]) begin
          prescale_count[c] <= keep_decide[c] ? 16'd0 : prescale_count[c] + 16'd1;
        end
      end
      if (issue) begin
        class_matched_q <= class_matched_decide;
        class_vetoed_q <= class_vetoed_decide;
        veto_q <= |class_vetoed_decide;
        pair_count_q <= pair_count_decide;
        map_number <= map_count;
        for (int k = 0; k < 4; k++) begin
          summary_data[16*k +: 16] <= cluster_found[N*k] ? cluster_data[30*N*k +: 16] : 16'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      for (int p = 0; p < PAIRS; p++) begin
        log_pairs[p] <= pair_matched[p] & class_vetoed_decide[pair_class[p]];
      end
    end
  end

  assign veto_word = {map_number[2:0], pair_count_q, veto_q, class_vetoed_q, class_matched_q};
  assign summary_valid = veto_valid;
  assign map_increment = issue;
  assign veto_increment = {4{issue}} & class_vetoed_decide;

endmodule
