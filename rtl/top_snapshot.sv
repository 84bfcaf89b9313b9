// Snapshot log of the vetoed pairs and its register readback.
// An issued map hands over its vetoed pairs and clusters, and we write one 128-bit
// record a cycle in pair order into u_snap0 (words 1 and 0) and u_snap1 (words 3
// and 2), at most 63 records a map. A pair is chosen in one cycle and its
// clusters are fetched in the next. One cycle in eight is never used by the log, so
// a register read waits at most eight cycles. A read takes the whole record at once
// and holds words 1 to 3 for the following register reads.
module top_snapshot #(
  parameter  int CLUSTERS_PER_SECTOR = 3,
  localparam int CLUSTERS = 4 * CLUSTERS_PER_SECTOR,
  localparam int PAIRS = 6 * CLUSTERS_PER_SECTOR * CLUSTERS_PER_SECTOR
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   log_valid,
  input  logic [PAIRS-1:0]       log_pairs,
  input  logic [15:0]            map_number,
  input  logic [30*CLUSTERS-1:0] cluster_data,
  input  logic                   func_stop,
  input  logic                   bist_en,
  input  logic                   bist_men,
  input  logic                   bist_wen,
  input  logic                   bist_ren,
  input  logic [7:0]             bist_addr,
  input  logic                   bist_data_even,
  input  logic                   bist_data_odd,
  output logic [63:0]            snap0_read_data,
  output logic [63:0]            snap1_read_data,
  input  logic [7:0]             read_index,
  input  logic                   read_request,
  output logic                   read_done,
  output logic [31:0]            read_word0,
  output logic [95:0]            held_words,
  output logic [7:0]             next_index,
  output logic                   wrapped,
  output logic [6:0]             drop_increment
);

  localparam int N = CLUSTERS_PER_SECTOR;
  localparam int FIRSTS = 3 * N;
  localparam int RECORDS_PER_MAP = 63;
  localparam logic [2:0] READ_SLOT = 3'd7;

  // Pairs in which a cluster is the first or the second, in pair order
  function automatic logic [PAIRS-1:0] pairs_of_cluster(int cluster, bit second);
    logic [PAIRS-1:0] mask;
    int pair;
    mask = '0;
    pair = 0;
    for (int i = 0; i < CLUSTERS; i++) begin
      for (int j = i + 1; j < CLUSTERS; j++) begin
        if (i / N != j / N) begin
          mask[pair] = (second ? j : i) == cluster;
          pair++;
        end
      end
    end
    return mask;
  endfunction

  // First pair of the block of pairs that share first cluster c
  function automatic int block_start(int cluster);
    int start;
    start = 0;
    for (int c = 0; c < cluster; c++) begin
      start += (3 - c / N) * N;
    end
    return start;
  endfunction

  logic [PAIRS-1:0]       pending;
  logic [PAIRS-1:0]       pending_first;
  logic [FIRSTS-1:0]      block_any;
  logic [FIRSTS-1:0]      block_multiple;
  logic [FIRSTS-1:0]      log_any;
  logic [FIRSTS-1:0]      block_below;
  logic [30*CLUSTERS-1:0] clusters;
  logic [15:0]            log_map_number;
  logic [2:0]             slot;
  logic                   records_left;
  logic                   step;
  logic                   select;
  logic                   log_valid_q;

  logic                   chosen_step;
  logic                   chosen_valid;
  logic [15:0]            chosen_map_number;
  logic [FIRSTS-1:0]      chosen_first_select;
  logic [PAIRS-1:0]       chosen_pair;

  logic [FIRSTS-1:0]      first_select;
  logic [CLUSTERS-1:0]    second_select;
  logic [29:0]            first_cluster;
  logic [29:0]            second_cluster;

  logic                   record_valid;
  logic [15:0]            record_map_number;
  logic [FIRSTS-1:0]      record_first_select;
  logic [CLUSTERS-1:0]    record_second_select;
  logic [29:0]            record_first;
  logic [29:0]            record_second;
  logic [1:0]             record_first_sector;
  logic [1:0]             record_second_sector;
  logic [6:0]             pair_base;
  logic [6:0]             second_index;
  logic [6:0]             record_pair;

  logic [5:0]             first_phi;
  logic [5:0]             second_phi;
  logic [6:0]             phi_difference;
  logic [5:0]             dphi;
  logic [1:0]             first_region;
  logic [1:0]             second_region;
  logic [1:0]             record_class;
  logic [31:0]            word0;
  logic [31:0]            word1;
  logic [31:0]            word2;
  logic [31:0]            word3;

  logic                   read_issue;
  logic                   read_busy;
  logic [1:0]             read_stage;
  logic                   sram_enable;
  logic                   sram_write;
  logic [7:0]             sram_addr;
  logic [63:0]            sram_wdata0;
  logic [63:0]            sram_wdata1;

  // Pairs of the map and their clusters. The clusters are copied a cycle after
  // the pairs, because the last pair chosen for the previous map fetches its
  // clusters in the cycle after log_valid. The matcher holds cluster_data for
  // the whole map, so the copy is the same.
  always_ff @(posedge clk) begin
    if (log_valid) begin
      log_map_number <= map_number;
    end
    if (log_valid_q) begin
      clusters <= cluster_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      block_any <= '0;
      slot <= '0;
      log_valid_q <= 1'b0;
      chosen_step <= 1'b0;
      chosen_valid <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      slot <= slot + 3'd1;
      log_valid_q <= log_valid;
      chosen_step <= step;
      chosen_valid <= select;
      record_valid <= chosen_valid && !func_stop;
      if (func_stop) begin
        pending <= '0;
        block_any <= '0;
      end else if (log_valid) begin
        pending <= log_pairs;
        block_any <= log_any;
      end else if (step) begin
        pending <= pending & ~pending_first;
        block_any <= block_any & ~(first_select & ~block_multiple);
      end
    end
  end

  // Record budget, needed only when a map can have more pairs than records
  if (PAIRS > RECORDS_PER_MAP) begin : g_budget
    logic [5:0] budget;
    logic [4:0] group_count [6];
    logic [4:0] group_count_q [6];
    logic       count_valid;
    logic [6:0] pair_total;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        budget <= '0;
      end else if (log_valid) begin
        budget <= 6'(RECORDS_PER_MAP);
      end else if (select) begin
        budget <= budget - 6'd1;
      end
    end

    assign records_left = budget != 6'd0;

    // Dropped records, counted in two steps from the pairs handed over
    always_comb begin
      for (int g = 0; g < 6; g++) begin
        group_count[g] = '0;
        for (int m = 0; m < N * N; m++) begin
          group_count[g] = group_count[g] + 5'(log_pairs[N*N*g + m]);
        end
      end
      pair_total = '0;
      for (int g = 0; g < 6; g++) begin
        pair_total = pair_total + {2'b00, group_count_q[g]};
      end
    end

    always_ff @(posedge clk) begin
      if (log_valid) begin
        group_count_q <= group_count;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count_valid <= 1'b0;
        drop_increment <= '0;
      end else begin
        count_valid <= log_valid;
        drop_increment <= count_valid && pair_total > 7'(RECORDS_PER_MAP)
                          ? pair_total - 7'(RECORDS_PER_MAP) : 7'd0;
      end
    end
  end else begin : g_no_budget
    assign records_left = 1'b1;
    assign drop_increment = '0;
  end

  // Next pair in order. The pair registers load on every step, empty or not,
  // so that only the valid flag waits for the OR of all pending pairs.
  assign step = slot != READ_SLOT && !func_stop && records_left;
  assign select = step && |block_any;

  // Lowest pending pair, in two levels: the lowest block of pairs with a
  // pending pair, and the lowest pending pair inside each block. Pairs are
  // ordered by first cluster, so each priority chain is at most 3N long.
  // Whether each block has a pending pair is kept in block_any, a register
  // beside pending, so that the block priority starts from flops and runs
  // beside the chains inside the blocks rather than after them. A block
  // empties when its only pending pair is chosen.
  for (genvar c = 0; c < FIRSTS; c++) begin : g_block
    localparam int START = block_start(c);
    localparam int SIZE = (3 - c / N) * N;

    logic [SIZE-1:0] block;
    logic [SIZE-1:0] below;

    assign block = pending[START +: SIZE];
    assign log_any[c] = |log_pairs[START +: SIZE];
    assign below[0] = 1'b0;

    for (genvar m = 1; m < SIZE; m++) begin : g_below
      assign below[m] = |block[m-1:0];
    end

    assign block_multiple[c] = |(block & below);

    assign pending_first[START +: SIZE] = block & ~below & {SIZE{first_select[c]}};
  end

  assign block_below[0] = 1'b0;

  for (genvar c = 1; c < FIRSTS; c++) begin : g_block_below
    assign block_below[c] = |block_any[c-1:0];
  end

  assign first_select = block_any & ~block_below;

  // Chosen pair
  always_ff @(posedge clk) begin
    if (step) begin
      chosen_map_number <= log_map_number;
      chosen_first_select <= first_select;
      chosen_pair <= pending_first;
    end
  end

  // Its clusters
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_second_select
    assign second_select[c] = |(chosen_pair & pairs_of_cluster(c, 1'b1));
  end

  always_comb begin
    first_cluster = '0;
    second_cluster = '0;
    for (int c = 0; c < FIRSTS; c++) begin
      first_cluster = first_cluster | ({30{chosen_first_select[c]}} & clusters[30*c +: 30]);
    end
    for (int c = N; c < CLUSTERS; c++) begin
      second_cluster = second_cluster | ({30{second_select[c]}} & clusters[30*c +: 30]);
    end
  end

  always_ff @(posedge clk) begin
    if (chosen_step) begin
      record_map_number <= chosen_map_number;
      record_first_select <= chosen_first_select;
      record_second_select <= second_select;
      record_first <= first_cluster;
      record_second <= second_cluster;
    end
  end

  // Pair number and sectors, from the two clusters
  always_comb begin
    pair_base = '0;
    second_index = '0;
    record_first_sector = '0;
    record_second_sector = '0;
    for (int c = 0; c < FIRSTS; c++) begin
      pair_base = pair_base | ({7{record_first_select[c]}} & 7'(block_start(c) - (c / N + 1) * N));
      record_first_sector = record_first_sector | ({2{record_first_select[c]}} & 2'(c / N));
    end
    for (int c = N; c < CLUSTERS; c++) begin
      second_index = second_index | ({7{record_second_select[c]}} & 7'(c));
      record_second_sector = record_second_sector | ({2{record_second_select[c]}} & 2'(c / N));
    end
  end

  assign record_pair = pair_base + second_index;

  // Record words
  assign first_phi = 6'(12 * record_first_sector) + {2'b00, record_first[27:24]};
  assign second_phi = 6'(12 * record_second_sector) + {2'b00, record_second[27:24]};
  assign phi_difference = {1'b0, first_phi} - {1'b0, second_phi};
  assign dphi = phi_difference[6] ? 6'(phi_difference + 7'd48) : phi_difference[5:0];

  assign first_region = record_first[29:28];
  assign second_region = record_second[29:28];
  assign record_class = first_region != 2'd0 && second_region != 2'd0 ? 2'd3
                                                                      : first_region | second_region;

  assign word0 = {7'd0, record_class, record_pair, record_map_number};
  assign word1 = {first_region, first_phi, record_first[23:0]};
  assign word2 = {second_region, second_phi, record_second[23:0]};
  assign word3 = {dphi,
                  {1'b0, record_first[23:16]} + {1'b0, record_second[23:16]},
                  {1'b0, record_first[15:0]} + {1'b0, record_second[15:0]}};

  // SRAM access, a log write or a register read
  assign read_issue = read_request && !read_busy && !record_valid && !func_stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      next_index <= '0;
      wrapped <= 1'b0;
      read_busy <= 1'b0;
      read_stage <= '0;
      read_done <= 1'b0;
    end else begin
      sram_enable <= !func_stop && (record_valid || read_issue);
      sram_write <= !func_stop && record_valid;
      if (record_valid && !func_stop) begin
        next_index <= next_index + 8'd1;
        if (next_index == 8'hFF) begin
          wrapped <= 1'b1;
        end
      end
      if (read_issue) begin
        read_busy <= 1'b1;
      end else if (read_done) begin
        read_busy <= 1'b0;
      end
      read_stage <= {read_stage[0], read_issue};
      read_done <= read_stage[1];
    end
  end

  always_ff @(posedge clk) begin
    sram_addr <= record_valid ? next_index : read_index;
    if (record_valid) begin
      sram_wdata0 <= {word1, word0};
      sram_wdata1 <= {word3, word2};
    end
  end

  // Held words of the last record read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_words <= '0;
    end else if (read_done) begin
      held_words <= {snap1_read_data, snap0_read_data[63:32]};
    end
  end

  assign read_word0 = snap0_read_data[31:0];

  sram_1p_256x64 u_snap0 (
    .clk            (clk),
    .en             (sram_enable),
    .write          (sram_write),
    .addr           (sram_addr),
    .wdata          (sram_wdata0),
    .rdata          (snap0_read_data),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data_even (bist_data_even),
    .bist_data_odd  (bist_data_odd)
  );

  sram_1p_256x64 u_snap1 (
    .clk            (clk),
    .en             (sram_enable),
    .write          (sram_write),
    .addr           (sram_addr),
    .wdata          (sram_wdata1),
    .rdata          (snap1_read_data),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data_even (bist_data_even),
    .bist_data_odd  (bist_data_odd)
  );

endmodule
