// Back-to-back Bhabha veto, four sector partitions and the top logic
module bbv_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] link0_data,
  input  logic        link0_valid,
  input  logic        link0_start,
  input  logic [31:0] link1_data,
  input  logic        link1_valid,
  input  logic        link1_start,
  input  logic [31:0] link2_data,
  input  logic        link2_valid,
  input  logic        link2_start,
  input  logic [31:0] link3_data,
  input  logic        link3_valid,
  input  logic        link3_start,
  output logic [15:0] veto_word,
  output logic        veto_valid,
  output logic [63:0] summary_data,
  output logic        summary_valid,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,
  output logic        bist_done,
  output logic        bist_fail
);

  // The sectors are built with their default cluster count, and the top follows it
  localparam int N = bbv_pkg::CLUSTERS_PER_SECTOR;
  localparam int CLUSTERS = 4 * N;
  localparam int PAIRS = 6 * N * N;

  logic                   core_rst_n;
  logic                   port_clk;
  logic                   port_rst_n;
  logic                   core_reset_at_port_n;

  logic [3:0]             edge_next_valid;
  logic [3:0][3:0]        edge_next_row;
  logic [3:0][11:0]       edge_next_energy;
  logic [3:0]             edge_prev_valid;
  logic [3:0][3:0]        edge_prev_row;
  logic [3:0][11:0]       edge_prev_energy;

  logic                   run_enable;
  logic                   run_enable_next;
  logic [47:0]            threshold;
  logic                   map_start;
  logic                   map_end;
  logic [3:0]             clus_valid;
  logic [CLUSTERS-1:0]    clus_found;
  logic [30*CLUSTERS-1:0] clus_data;
  logic [3:0]             cfg_req;
  logic                   cfg_write;
  logic [8:0]             cfg_addr;
  logic [31:0]            cfg_wdata;
  logic [3:0]             cfg_ack;
  logic [127:0]           cfg_rdata;
  logic                   sector_bist_start;
  logic [3:0]             sector_bist_done;
  logic [3:0]             sector_bist_fail;

  logic                   access_start;
  logic                   access_write;
  logic [11:0]            access_addr;
  logic [31:0]            access_wdata;
  logic                   access_done;
  logic [31:0]            access_rdata;

  logic [8:0]             theta_sum;
  logic [7:0]             theta_window;
  logic [4:0]             phi_window;
  logic [16:0]            esum_min;
  logic [16:0]            esum_max;
  logic [63:0]            prescale;

  logic                   align_error;
  logic                   pairs_valid;
  logic [PAIRS-1:0]       pair_matched;
  logic [CLUSTERS-1:0]    cluster_found;
  logic [30*CLUSTERS-1:0] cluster_data;
  logic [PAIRS-1:0]       log_pairs;
  logic [15:0]            map_number;
  logic [15:0]            map_count;
  logic                   map_increment;
  logic [3:0]             veto_increment;
  logic [6:0]             drop_increment;

  logic [7:0]             snap_index;
  logic                   snap_read_request;
  logic                   snap_read_done;
  logic [31:0]            snap_word0;
  logic [95:0]            snap_held_words;
  logic [7:0]             snap_next_index;
  logic                   snap_wrapped;

  logic                   bist_start;
  logic                   bist_busy;
  logic                   func_stop;
  logic                   snap_bist_en;
  logic                   snap_bist_men;
  logic                   snap_bist_wen;
  logic                   snap_bist_ren;
  logic [7:0]             snap_bist_addr;
  logic                   snap_bist_data_even;
  logic                   snap_bist_data_odd;
  logic [63:0]            snap0_read_data;
  logic [63:0]            snap1_read_data;
  logic [15:0]            bist_result_snap0;
  logic [15:0]            bist_result_snap1;

  // Clocks and resets
  clock_mux u_port_clock (
    .clk_func (reg_clk),
    .clk_test (clk),
    .select   (test_mode),
    .clk_out  (port_clk)
  );

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_port_reset (
    .clk       (port_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (port_rst_n)
  );

  // The core reset is caught asynchronously at the port, so the port sees even a
  // core reset pulse shorter than a clock cycle. Its output is only data into the
  // port's core-state synchronizer, so it is not bypassed in test mode, where a
  // bypass would let such a pulse pass unseen. A port reset reaches the core as
  // its request falling, since the request register is cleared with the port.
  reset_sync u_core_reset_at_port (
    .clk       (port_clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_reset_at_port_n)
  );

  // Sectors
  bbv_sector u_sector0 (
    .link_data            (link0_data),
    .link_valid           (link0_valid),
    .link_start           (link0_start),
    .edge_prev_out_valid  (edge_prev_valid[0]),
    .edge_prev_out_row    (edge_prev_row[0]),
    .edge_prev_out_energy (edge_prev_energy[0]),
    .edge_prev_in_valid   (edge_next_valid[3]),
    .edge_prev_in_row     (edge_next_row[3]),
    .edge_prev_in_energy  (edge_next_energy[3]),
    .edge_next_out_valid  (edge_next_valid[0]),
    .edge_next_out_row    (edge_next_row[0]),
    .edge_next_out_energy (edge_next_energy[0]),
    .edge_next_in_valid   (edge_prev_valid[1]),
    .edge_next_in_row     (edge_prev_row[1]),
    .edge_next_in_energy  (edge_prev_energy[1]),
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .run_enable           (run_enable),
    .threshold            (threshold[11:0]),
    .map_start            (map_start),
    .map_end              (map_end),
    .clus_valid           (clus_valid[0]),
    .clus_found           (clus_found[0 +: N]),
    .clus_data            (clus_data[0 +: 30*N]),
    .cfg_req              (cfg_req[0]),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_ack              (cfg_ack[0]),
    .cfg_rdata            (cfg_rdata[0 +: 32]),
    .bist_start           (sector_bist_start),
    .bist_done            (sector_bist_done[0]),
    .bist_fail            (sector_bist_fail[0]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[3:0]),
    .scan_out             (scan_out[3:0])
  );

  bbv_sector u_sector1 (
    .link_data            (link1_data),
    .link_valid           (link1_valid),
    .link_start           (link1_start),
    .edge_prev_out_valid  (edge_prev_valid[1]),
    .edge_prev_out_row    (edge_prev_row[1]),
    .edge_prev_out_energy (edge_prev_energy[1]),
    .edge_prev_in_valid   (edge_next_valid[0]),
    .edge_prev_in_row     (edge_next_row[0]),
    .edge_prev_in_energy  (edge_next_energy[0]),
    .edge_next_out_valid  (edge_next_valid[1]),
    .edge_next_out_row    (edge_next_row[1]),
    .edge_next_out_energy (edge_next_energy[1]),
    .edge_next_in_valid   (edge_prev_valid[2]),
    .edge_next_in_row     (edge_prev_row[2]),
    .edge_next_in_energy  (edge_prev_energy[2]),
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .run_enable           (run_enable),
    .threshold            (threshold[12 +: 12]),
    .map_start            (),
    .map_end              (),
    .clus_valid           (clus_valid[1]),
    .clus_found           (clus_found[N +: N]),
    .clus_data            (clus_data[30*N +: 30*N]),
    .cfg_req              (cfg_req[1]),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_ack              (cfg_ack[1]),
    .cfg_rdata            (cfg_rdata[32 +: 32]),
    .bist_start           (sector_bist_start),
    .bist_done            (sector_bist_done[1]),
    .bist_fail            (sector_bist_fail[1]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[7:4]),
    .scan_out             (scan_out[7:4])
  );

  bbv_sector u_sector2 (
    .link_data            (link2_data),
    .link_valid           (link2_valid),
    .link_start           (link2_start),
    .edge_prev_out_valid  (edge_prev_valid[2]),
    .edge_prev_out_row    (edge_prev_row[2]),
    .edge_prev_out_energy (edge_prev_energy[2]),
    .edge_prev_in_valid   (edge_next_valid[1]),
    .edge_prev_in_row     (edge_next_row[1]),
    .edge_prev_in_energy  (edge_next_energy[1]),
    .edge_next_out_valid  (edge_next_valid[2]),
    .edge_next_out_row    (edge_next_row[2]),
    .edge_next_out_energy (edge_next_energy[2]),
    .edge_next_in_valid   (edge_prev_valid[3]),
    .edge_next_in_row     (edge_prev_row[3]),
    .edge_next_in_energy  (edge_prev_energy[3]),
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .run_enable           (run_enable),
    .threshold            (threshold[24 +: 12]),
    .map_start            (),
    .map_end              (),
    .clus_valid           (clus_valid[2]),
    .clus_found           (clus_found[2*N +: N]),
    .clus_data            (clus_data[60*N +: 30*N]),
    .cfg_req              (cfg_req[2]),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_ack              (cfg_ack[2]),
    .cfg_rdata            (cfg_rdata[64 +: 32]),
    .bist_start           (sector_bist_start),
    .bist_done            (sector_bist_done[2]),
    .bist_fail            (sector_bist_fail[2]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[11:8]),
    .scan_out             (scan_out[11:8])
  );

  bbv_sector u_sector3 (
    .link_data            (link3_data),
    .link_valid           (link3_valid),
    .link_start           (link3_start),
    .edge_prev_out_valid  (edge_prev_valid[3]),
    .edge_prev_out_row    (edge_prev_row[3]),
    .edge_prev_out_energy (edge_prev_energy[3]),
    .edge_prev_in_valid   (edge_next_valid[2]),
    .edge_prev_in_row     (edge_next_row[2]),
    .edge_prev_in_energy  (edge_next_energy[2]),
    .edge_next_out_valid  (edge_next_valid[3]),
    .edge_next_out_row    (edge_next_row[3]),
    .edge_next_out_energy (edge_next_energy[3]),
    .edge_next_in_valid   (edge_prev_valid[0]),
    .edge_next_in_row     (edge_prev_row[0]),
    .edge_next_in_energy  (edge_prev_energy[0]),
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .run_enable           (run_enable),
    .threshold            (threshold[36 +: 12]),
    .map_start            (),
    .map_end              (),
    .clus_valid           (clus_valid[3]),
    .clus_found           (clus_found[3*N +: N]),
    .clus_data            (clus_data[90*N +: 30*N]),
    .cfg_req              (cfg_req[3]),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_ack              (cfg_ack[3]),
    .cfg_rdata            (cfg_rdata[96 +: 32]),
    .bist_start           (sector_bist_start),
    .bist_done            (sector_bist_done[3]),
    .bist_fail            (sector_bist_fail[3]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[15:12]),
    .scan_out             (scan_out[15:12])
  );

  // Top scan chains are stitched after synthesis
  assign scan_out[19:16] = '0;

  // Register port and registers
  top_reg_port u_reg_port (
    .port_clk             (port_clk),
    .port_rst_n           (port_rst_n),
    .core_reset_at_port_n (core_reset_at_port_n),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .access_start         (access_start),
    .access_write         (access_write),
    .access_addr          (access_addr),
    .access_wdata         (access_wdata),
    .access_done          (access_done),
    .access_rdata         (access_rdata)
  );

  top_regs #(
    .CLUSTERS_PER_SECTOR (N)
  ) u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .map_start         (map_start),
    .map_end           (map_end),
    .run_enable        (run_enable),
    .run_enable_next   (run_enable_next),
    .threshold         (threshold),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .theta_sum         (theta_sum),
    .theta_window      (theta_window),
    .phi_window        (phi_window),
    .esum_min          (esum_min),
    .esum_max          (esum_max),
    .prescale          (prescale),
    .align_error       (align_error),
    .map_increment     (map_increment),
    .veto_increment    (veto_increment),
    .drop_increment    (drop_increment),
    .map_count         (map_count),
    .bist_start        (bist_start),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_result_snap0 (bist_result_snap0),
    .bist_result_snap1 (bist_result_snap1),
    .snap_index        (snap_index),
    .snap_read_request (snap_read_request),
    .snap_read_done    (snap_read_done),
    .snap_word0        (snap_word0),
    .snap_held_words   (snap_held_words),
    .snap_next_index   (snap_next_index),
    .snap_wrapped      (snap_wrapped)
  );

  // Veto path
  top_pair_matcher #(
    .CLUSTERS_PER_SECTOR (N)
  ) u_matcher (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .run_enable    (run_enable_next),
    .clus_valid    (clus_valid),
    .clus_found    (clus_found),
    .clus_data     (clus_data),
    .theta_sum     (theta_sum),
    .theta_window  (theta_window),
    .phi_window    (phi_window),
    .esum_min      (esum_min),
    .esum_max      (esum_max),
    .align_error   (align_error),
    .pairs_valid   (pairs_valid),
    .pair_matched  (pair_matched),
    .cluster_found (cluster_found),
    .cluster_data  (cluster_data)
  );

  top_class_veto #(
    .CLUSTERS_PER_SECTOR (N)
  ) u_veto (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .run_enable     (run_enable_next),
    .pairs_valid    (pairs_valid),
    .pair_matched   (pair_matched),
    .cluster_found  (cluster_found),
    .cluster_data   (cluster_data),
    .prescale       (prescale),
    .map_count      (map_count),
    .veto_word      (veto_word),
    .veto_valid     (veto_valid),
    .summary_data   (summary_data),
    .summary_valid  (summary_valid),
    .log_pairs      (log_pairs),
    .map_number     (map_number),
    .map_increment  (map_increment),
    .veto_increment (veto_increment)
  );

  top_snapshot #(
    .CLUSTERS_PER_SECTOR (N)
  ) u_snapshot (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .log_valid       (veto_valid),
    .log_pairs       (log_pairs),
    .map_number      (map_number),
    .cluster_data    (cluster_data),
    .func_stop       (func_stop),
    .bist_en         (snap_bist_en),
    .bist_men        (snap_bist_men),
    .bist_wen        (snap_bist_wen),
    .bist_ren        (snap_bist_ren),
    .bist_addr       (snap_bist_addr),
    .bist_data_even  (snap_bist_data_even),
    .bist_data_odd   (snap_bist_data_odd),
    .snap0_read_data (snap0_read_data),
    .snap1_read_data (snap1_read_data),
    .read_index      (snap_index),
    .read_request    (snap_read_request),
    .read_done       (snap_read_done),
    .read_word0      (snap_word0),
    .held_words      (snap_held_words),
    .next_index      (snap_next_index),
    .wrapped         (snap_wrapped),
    .drop_increment  (drop_increment)
  );

  // Memory test
  top_mbist u_mbist (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .start           (bist_start),
    .busy            (bist_busy),
    .sector_start    (sector_bist_start),
    .sector_done     (sector_bist_done),
    .sector_fail     (sector_bist_fail),
    .func_stop       (func_stop),
    .bist_en         (snap_bist_en),
    .bist_men        (snap_bist_men),
    .bist_wen        (snap_bist_wen),
    .bist_ren        (snap_bist_ren),
    .bist_addr       (snap_bist_addr),
    .bist_data_even  (snap_bist_data_even),
    .bist_data_odd   (snap_bist_data_odd),
    .snap0_read_data (snap0_read_data),
    .snap1_read_data (snap1_read_data),
    .done            (bist_done),
    .fail            (bist_fail),
    .result_snap0    (bist_result_snap0),
    .result_snap1    (bist_result_snap1)
  );

endmodule
