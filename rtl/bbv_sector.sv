// Sector partition: link receiver, map banks, edge exchange, seed finder, boost
// with its lookup, sorter, configuration slave and memory BIST. Every input is
// registered next to its pin and every output comes from a register.
module bbv_sector #(
  parameter int CLUSTERS_PER_SECTOR = bbv_pkg::CLUSTERS_PER_SECTOR
) (
  input  logic [31:0]                       link_data,
  input  logic                              link_valid,
  input  logic                              link_start,
  output logic                              edge_prev_out_valid,
  output logic [3:0]                        edge_prev_out_row,
  output logic [11:0]                       edge_prev_out_energy,
  input  logic                              edge_prev_in_valid,
  input  logic [3:0]                        edge_prev_in_row,
  input  logic [11:0]                       edge_prev_in_energy,
  output logic                              edge_next_out_valid,
  output logic [3:0]                        edge_next_out_row,
  output logic [11:0]                       edge_next_out_energy,
  input  logic                              edge_next_in_valid,
  input  logic [3:0]                        edge_next_in_row,
  input  logic [11:0]                       edge_next_in_energy,
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              run_enable,
  input  logic [11:0]                       threshold,
  output logic                              map_start,
  output logic                              map_end,
  output logic                              clus_valid,
  output logic [CLUSTERS_PER_SECTOR-1:0]    clus_found,
  output logic [30*CLUSTERS_PER_SECTOR-1:0] clus_data,
  input  logic                              cfg_req,
  input  logic                              cfg_write,
  input  logic [8:0]                        cfg_addr,
  input  logic [31:0]                       cfg_wdata,
  output logic                              cfg_ack,
  output logic [31:0]                       cfg_rdata,
  input  logic                              bist_start,
  output logic                              bist_done,
  output logic                              bist_fail,
  input  logic                              scan_en,
  input  logic [3:0]                        scan_in,
  output logic [3:0]                        scan_out
);

  // Pin registers of the east inputs
  logic        run_enable_q;
  logic [11:0] threshold_q;
  logic        cfg_req_q;
  logic        cfg_write_q;
  logic [8:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic        bist_start_q;

  // Link receiver to banks, edge exchange and finder
  logic        word_valid;
  logic [3:0]  word_row;
  logic [2:0]  word_index;
  logic [11:0] word_low_energy;
  logic [11:0] word_high_energy;
  logic [2:0]  write_en;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic [2:0]  link_error_set;

  // Banks
  logic [2:0]  read_en;
  logic [23:0] read_addr;
  logic [95:0] bank_read_data;
  logic [95:0] bank_bist_data;
  logic [71:0] read_energy;

  // Edge cells
  logic [35:0] prev_cells;
  logic [35:0] next_cells;

  // Seeds and clusters
  logic        seed_valid;
  logic [7:0]  seed_theta;
  logic [15:0] seed_sum;
  logic [3:0]  seed_column;
  logic        seed_first;
  logic        seed_last;
  logic        cluster_valid;
  logic [15:0] cluster_energy;
  logic [7:0]  cluster_theta;
  logic [3:0]  cluster_column;
  logic [1:0]  cluster_region;
  logic        cluster_first;
  logic        cluster_last;

  // Lookup and its configuration access
  logic        lookup_en;
  logic        lookup_write;
  logic [7:0]  lookup_addr;
  logic [31:0] lookup_wdata;
  logic [31:0] lookup_rdata;
  logic        access_req;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_grant;

  // BIST
  logic        func_stop;
  logic        bist_en_a;
  logic        bist_en_b;
  logic        bist_en_lookup;
  logic        bist_men_a;
  logic        bist_men_b;
  logic        bist_men_lookup;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic        bist_data_even;
  logic        bist_data_odd;
  logic [15:0] result_bank0;
  logic [15:0] result_bank1;
  logic [15:0] result_bank2;
  logic [15:0] result_lookup;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_enable_q <= 1'b0;
      cfg_req_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      run_enable_q <= run_enable;
      cfg_req_q <= cfg_req;
      bist_start_q <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    threshold_q <= threshold;
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  sector_link_rx u_link_rx (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_data      (link_data),
    .link_valid     (link_valid),
    .link_start     (link_start),
    .run_enable     (run_enable_q),
    .func_stop      (func_stop),
    .map_start      (map_start),
    .map_end        (map_end),
    .link_error_set (link_error_set),
    .word_valid     (word_valid),
    .word_row       (word_row),
    .word_index     (word_index),
    .word_low_energy  (word_low_energy),
    .word_high_energy (word_high_energy),
    .write_en       (write_en),
    .write_addr     (write_addr),
    .write_data     (write_data)
  );

  sector_edge_xchg u_edge (
    .clk                  (clk),
    .rst_n                (rst_n),
    .word_valid           (word_valid),
    .word_row             (word_row),
    .word_index           (word_index),
    .low_energy           (word_low_energy),
    .high_energy          (word_high_energy),
    .edge_prev_out_valid  (edge_prev_out_valid),
    .edge_prev_out_row    (edge_prev_out_row),
    .edge_prev_out_energy (edge_prev_out_energy),
    .edge_next_out_valid  (edge_next_out_valid),
    .edge_next_out_row    (edge_next_out_row),
    .edge_next_out_energy (edge_next_out_energy),
    .edge_prev_in_valid   (edge_prev_in_valid),
    .edge_prev_in_row     (edge_prev_in_row),
    .edge_prev_in_energy  (edge_prev_in_energy),
    .edge_next_in_valid   (edge_next_in_valid),
    .edge_next_in_row     (edge_next_in_row),
    .edge_next_in_energy  (edge_next_in_energy),
    .prev_cells           (prev_cells),
    .next_cells           (next_cells)
  );

  sram_2p_256x32 u_bank0 (
    .clk              (clk),
    .write_en         (write_en[0]),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .read_en          (read_en[0]),
    .read_addr        (read_addr[7:0]),
    .read_data        (bank_read_data[31:0]),
    .bist_read_data_a (bank_bist_data[31:0]),
    .bist_en_a        (bist_en_a),
    .bist_en_b        (bist_en_b),
    .bist_men_a       (bist_men_a),
    .bist_men_b       (bist_men_b),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_data_even   (bist_data_even),
    .bist_data_odd    (bist_data_odd)
  );

  sram_2p_256x32 u_bank1 (
    .clk              (clk),
    .write_en         (write_en[1]),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .read_en          (read_en[1]),
    .read_addr        (read_addr[15:8]),
    .read_data        (bank_read_data[63:32]),
    .bist_read_data_a (bank_bist_data[63:32]),
    .bist_en_a        (bist_en_a),
    .bist_en_b        (bist_en_b),
    .bist_men_a       (bist_men_a),
    .bist_men_b       (bist_men_b),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_data_even   (bist_data_even),
    .bist_data_odd    (bist_data_odd)
  );

  sram_2p_256x32 u_bank2 (
    .clk              (clk),
    .write_en         (write_en[2]),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .read_en          (read_en[2]),
    .read_addr        (read_addr[23:16]),
    .read_data        (bank_read_data[95:64]),
    .bist_read_data_a (bank_bist_data[95:64]),
    .bist_en_a        (bist_en_a),
    .bist_en_b        (bist_en_b),
    .bist_men_a       (bist_men_a),
    .bist_men_b       (bist_men_b),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_data_even   (bist_data_even),
    .bist_data_odd    (bist_data_odd)
  );

  // Energies of each bank word, timing nibbles left out
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      read_energy[24*b +: 24] = {bank_read_data[32*b+16 +: 12], bank_read_data[32*b +: 12]};
    end
  end

  sector_seed_finder u_finder (
    .clk         (clk),
    .rst_n       (rst_n),
    .run_enable  (run_enable_q),
    .func_stop   (func_stop),
    .map_start   (map_start),
    .map_end     (map_end),
    .threshold   (threshold_q),
    .read_en     (read_en),
    .read_addr   (read_addr),
    .read_energy (read_energy),
    .prev_cells  (prev_cells),
    .next_cells  (next_cells),
    .seed_valid  (seed_valid),
    .seed_theta  (seed_theta),
    .seed_sum    (seed_sum),
    .seed_column (seed_column),
    .seed_first  (seed_first),
    .seed_last   (seed_last)
  );

  sector_boost u_boost (
    .clk            (clk),
    .rst_n          (rst_n),
    .func_stop      (func_stop),
    .seed_valid     (seed_valid),
    .seed_theta     (seed_theta),
    .seed_sum       (seed_sum),
    .seed_column    (seed_column),
    .seed_first     (seed_first),
    .seed_last      (seed_last),
    .access_req     (access_req),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_grant   (access_grant),
    .lookup_en      (lookup_en),
    .lookup_write   (lookup_write),
    .lookup_addr    (lookup_addr),
    .lookup_wdata   (lookup_wdata),
    .lookup_rdata   (lookup_rdata[21:0]),
    .cluster_valid  (cluster_valid),
    .cluster_energy (cluster_energy),
    .cluster_theta  (cluster_theta),
    .cluster_column (cluster_column),
    .cluster_region (cluster_region),
    .cluster_first  (cluster_first),
    .cluster_last   (cluster_last)
  );

  sram_1p_256x32 u_lookup (
    .clk            (clk),
    .en             (lookup_en),
    .write          (lookup_write),
    .addr           (lookup_addr),
    .wdata          (lookup_wdata),
    .rdata          (lookup_rdata),
    .bist_en        (bist_en_lookup),
    .bist_men       (bist_men_lookup),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data_even (bist_data_even),
    .bist_data_odd  (bist_data_odd)
  );

  sector_sorter #(
    .CLUSTERS_PER_SECTOR (CLUSTERS_PER_SECTOR)
  ) u_sorter (
    .clk            (clk),
    .rst_n          (rst_n),
    .run_enable     (run_enable_q),
    .cluster_valid  (cluster_valid),
    .cluster_energy (cluster_energy),
    .cluster_theta  (cluster_theta),
    .cluster_column (cluster_column),
    .cluster_region (cluster_region),
    .cluster_first  (cluster_first),
    .cluster_last   (cluster_last),
    .clus_valid     (clus_valid),
    .clus_found     (clus_found),
    .clus_data      (clus_data)
  );

  sector_cfg #(
    .CLUSTERS_PER_SECTOR (CLUSTERS_PER_SECTOR)
  ) u_cfg (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_req            (cfg_req_q),
    .cfg_write          (cfg_write_q),
    .cfg_addr           (cfg_addr_q),
    .cfg_wdata          (cfg_wdata_q),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .lookup_req         (access_req),
    .lookup_write       (access_write),
    .lookup_addr        (access_addr),
    .lookup_wdata       (access_wdata),
    .lookup_grant       (access_grant),
    .lookup_rdata       (lookup_rdata),
    .link_error_set     (link_error_set),
    .bist_result_bank0  (result_bank0),
    .bist_result_bank1  (result_bank1),
    .bist_result_bank2  (result_bank2),
    .bist_result_lookup (result_lookup)
  );

  sector_mbist u_mbist (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (bist_start_q),
    .func_stop        (func_stop),
    .bist_en_a        (bist_en_a),
    .bist_en_b        (bist_en_b),
    .bist_en_lookup   (bist_en_lookup),
    .bist_men_a       (bist_men_a),
    .bist_men_b       (bist_men_b),
    .bist_men_lookup  (bist_men_lookup),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_data_even   (bist_data_even),
    .bist_data_odd    (bist_data_odd),
    .bank_read_data_a (bank_bist_data),
    .bank_read_data_b (bank_read_data),
    .lookup_read_data (lookup_rdata),
    .done             (bist_done),
    .fail             (bist_fail),
    .result_bank0     (result_bank0),
    .result_bank1     (result_bank1),
    .result_bank2     (result_bank2),
    .result_lookup    (result_lookup)
  );

endmodule
