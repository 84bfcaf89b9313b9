// Top registers, configuration bus to the sectors and staged settings.
// Each access from the register port is decoded here: top registers are answered
// in one cycle, sector registers go out on the configuration bus and wait for the
// sector's acknowledge, and a read of SNAP_WORD0 waits for the snapshot read.
// Staged registers are copied into a first set at sector 0's map start and into a
// second set at its map end, so each map is judged with the values of its start.
module top_regs #(
  parameter int CLUSTERS_PER_SECTOR = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         access_start,
  input  logic         access_write,
  input  logic [11:0]  access_addr,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic [31:0]  access_rdata,

  input  logic         map_start,
  input  logic         map_end,
  output logic         run_enable,
  output logic         run_enable_next,
  output logic [47:0]  threshold,
  output logic [3:0]   cfg_req,
  output logic         cfg_write,
  output logic [8:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_ack,
  input  logic [127:0] cfg_rdata,

  output logic [8:0]   theta_sum,
  output logic [7:0]   theta_window,
  output logic [4:0]   phi_window,
  output logic [16:0]  esum_min,
  output logic [16:0]  esum_max,
  output logic [63:0]  prescale,

  input  logic         align_error,
  input  logic         map_increment,
  input  logic [3:0]   veto_increment,
  input  logic [6:0]   drop_increment,
  output logic [15:0]  map_count,

  output logic         bist_start,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic         bist_fail,
  input  logic [15:0]  bist_result_snap0,
  input  logic [15:0]  bist_result_snap1,

  output logic [7:0]   snap_index,
  output logic         snap_read_request,
  input  logic         snap_read_done,
  input  logic [31:0]  snap_word0,
  input  logic [95:0]  snap_held_words,
  input  logic [7:0]   snap_next_index,
  input  logic         snap_wrapped
);

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h001;
  localparam logic [11:0] STATUS = 12'h002;
  localparam logic [11:0] THETA = 12'h003;
  localparam logic [11:0] PHI_WIN = 12'h004;
  localparam logic [11:0] ESUM_MIN = 12'h005;
  localparam logic [11:0] ESUM_MAX = 12'h006;
  localparam logic [11:0] PRESCALE0 = 12'h008;
  localparam logic [11:0] THRESHOLD0 = 12'h00C;
  localparam logic [11:0] MAP_COUNT = 12'h010;
  localparam logic [11:0] VETO_COUNT0 = 12'h011;
  localparam logic [11:0] DROP_COUNT = 12'h015;
  localparam logic [11:0] COUNT_CLEAR = 12'h016;
  localparam logic [11:0] SNAP_STATUS = 12'h018;
  localparam logic [11:0] SNAP_INDEX = 12'h019;
  localparam logic [11:0] SNAP_WORD0 = 12'h01A;
  localparam logic [11:0] BIST_CTRL = 12'h020;
  localparam logic [11:0] BIST_STATUS = 12'h021;
  localparam logic [11:0] BIST_SNAP0 = 12'h022;
  localparam logic [11:0] BIST_SNAP1 = 12'h023;

  localparam logic [31:0] ID_VALUE = {16'hBB5E, 8'(CLUSTERS_PER_SECTOR), 8'h01};

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_SECTOR,
    ACCESS_SNAPSHOT
  } access_state_t;

  typedef struct packed {
    logic [8:0]  theta_sum;
    logic [7:0]  theta_window;
    logic [4:0]  phi_window;
    logic [16:0] esum_min;
    logic [16:0] esum_max;
    logic [63:0] prescale;
  } match_settings_t;

  access_state_t   access_state;
  logic [3:0]      sector_select;
  logic            sector_access;
  logic            snapshot_read;
  logic            local_access;
  logic            local_write;
  logic [31:0]     local_rdata;
  logic [31:0]     sector_rdata;

  match_settings_t written;
  match_settings_t staged;
  logic [47:0]     threshold_written;
  logic            map_start_q;
  logic            map_end_q;

  logic            count_clear;
  logic [2:0]      map_pending;
  logic [3:0]      veto_pending [3];
  logic [15:0]     veto_count [4];
  logic [15:0]     drop_count;
  logic            align_sticky;
  logic            start_bist;

  // Address decode
  for (genvar k = 0; k < 4; k++) begin : g_sector_select
    assign sector_select[k] = access_addr[11:9] == 3'(k + 1);
  end

  assign sector_access = |sector_select;
  assign snapshot_read = !access_write && access_addr == SNAP_WORD0;
  assign local_access = access_start && access_state == ACCESS_IDLE && !sector_access && !snapshot_read;
  assign local_write = local_access && access_write;

  // Access sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      access_done <= 1'b0;
      cfg_req <= '0;
      snap_read_request <= 1'b0;
    end else begin
      access_done <= 1'b0;
      cfg_req <= '0;
      case (access_state)
        ACCESS_IDLE: begin
          if (access_start) begin
            if (sector_access) begin
              cfg_req <= sector_select;
              access_state <= ACCESS_SECTOR;
            end else if (snapshot_read) begin
              snap_read_request <= 1'b1;
              access_state <= ACCESS_SNAPSHOT;
            end else begin
              access_done <= 1'b1;
            end
          end
        end
        ACCESS_SECTOR: begin
          if (|(cfg_ack & sector_select)) begin
            access_done <= 1'b1;
            access_state <= ACCESS_IDLE;
          end
        end
        ACCESS_SNAPSHOT: begin
          if (snap_read_done) begin
            snap_read_request <= 1'b0;
            access_done <= 1'b1;
            access_state <= ACCESS_IDLE;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // The address, write and data copies in the register port stay put until the
  // access is done, so the configuration bus takes them as they are.
  assign cfg_write = access_write;
  assign cfg_addr = access_addr[8:0];
  assign cfg_wdata = access_wdata;

  always_comb begin
    sector_rdata = '0;
    for (int k = 0; k < 4; k++) begin
      sector_rdata = sector_rdata | ({32{sector_select[k]}} & cfg_rdata[32*k +: 32]);
    end
  end

  // Read data, held for the register port
  always_ff @(posedge clk) begin
    if (local_access) begin
      access_rdata <= local_rdata;
    end else if (access_state == ACCESS_SECTOR && |(cfg_ack & sector_select)) begin
      access_rdata <= sector_rdata;
    end else if (access_state == ACCESS_SNAPSHOT && snap_read_done) begin
      access_rdata <= snap_word0;
    end
  end

  always_comb begin
    local_rdata = '0;
    case (access_addr)
      ID: local_rdata = ID_VALUE;
      CTRL: local_rdata = {31'd0, run_enable};
      STATUS: local_rdata = {29'd0, align_sticky, bist_busy, run_enable};
      THETA: local_rdata = {8'd0, written.theta_window, 7'd0, written.theta_sum};
      PHI_WIN: local_rdata = {27'd0, written.phi_window};
      ESUM_MIN: local_rdata = {15'd0, written.esum_min};
      ESUM_MAX: local_rdata = {15'd0, written.esum_max};
      PRESCALE0: local_rdata = {16'd0, written.prescale[15:0]};
      PRESCALE0 + 12'd1: local_rdata = {16'd0, written.prescale[31:16]};
      PRESCALE0 + 12'd2: local_rdata = {16'd0, written.prescale[47:32]};
      PRESCALE0 + 12'd3: local_rdata = {16'd0, written.prescale[63:48]};
      THRESHOLD0: local_rdata = {20'd0, threshold_written[11:0]};
      THRESHOLD0 + 12'd1: local_rdata = {20'd0, threshold_written[23:12]};
      THRESHOLD0 + 12'd2: local_rdata = {20'd0, threshold_written[35:24]};
      THRESHOLD0 + 12'd3: local_rdata = {20'd0, threshold_written[47:36]};
      MAP_COUNT: local_rdata = {16'd0, map_count};
      VETO_COUNT0: local_rdata = {16'd0, veto_count[0]};
      VETO_COUNT0 + 12'd1: local_rdata = {16'd0, veto_count[1]};
      VETO_COUNT0 + 12'd2: local_rdata = {16'd0, veto_count[2]};
      VETO_COUNT0 + 12'd3: local_rdata = {16'd0, veto_count[3]};
      DROP_COUNT: local_rdata = {16'd0, drop_count};
      SNAP_STATUS: local_rdata = {23'd0, snap_wrapped, snap_next_index};
      SNAP_INDEX: local_rdata = {24'd0, snap_index};
      SNAP_WORD0 + 12'd1: local_rdata = snap_held_words[31:0];
      SNAP_WORD0 + 12'd2: local_rdata = snap_held_words[63:32];
      SNAP_WORD0 + 12'd3: local_rdata = snap_held_words[95:64];
      BIST_STATUS: local_rdata = {29'd0, bist_fail, bist_done, bist_busy};
      BIST_SNAP0: local_rdata = {16'd0, bist_result_snap0};
      BIST_SNAP1: local_rdata = {16'd0, bist_result_snap1};
      default: local_rdata = '0;
    endcase
  end

  // Control and status. A BIST start clears RUN in the cycle of its write, and
  // the veto stage takes the next value of RUN so that no veto word leaves after
  // the cycle in which RUN is cleared.
  assign start_bist = local_write && access_addr == BIST_CTRL && access_wdata[0] && !bist_busy;

  always_comb begin
    run_enable_next = run_enable;
    if (local_write && access_addr == CTRL) begin
      run_enable_next = access_wdata[0];
    end
    if (start_bist) begin
      run_enable_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_enable <= 1'b0;
      bist_start <= 1'b0;
      align_sticky <= 1'b0;
      snap_index <= '0;
    end else begin
      run_enable <= run_enable_next;
      bist_start <= start_bist;
      if (align_error) begin
        align_sticky <= 1'b1;
      end else if (local_write && access_addr == STATUS && access_wdata[2]) begin
        align_sticky <= 1'b0;
      end
      if (local_write && access_addr == SNAP_INDEX) begin
        snap_index <= access_wdata[7:0];
      end
    end
  end

  // Written settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
      threshold_written <= '0;
    end else if (local_write) begin
      case (access_addr)
        THETA: begin
          written.theta_sum <= access_wdata[8:0];
          written.theta_window <= access_wdata[23:16];
        end
        PHI_WIN: written.phi_window <= access_wdata[4:0];
        ESUM_MIN: written.esum_min <= access_wdata[16:0];
        ESUM_MAX: written.esum_max <= access_wdata[16:0];
        PRESCALE0: written.prescale[15:0] <= access_wdata[15:0];
        PRESCALE0 + 12'd1: written.prescale[31:16] <= access_wdata[15:0];
        PRESCALE0 + 12'd2: written.prescale[47:32] <= access_wdata[15:0];
        PRESCALE0 + 12'd3: written.prescale[63:48] <= access_wdata[15:0];
        THRESHOLD0: threshold_written[11:0] <= access_wdata[11:0];
        THRESHOLD0 + 12'd1: threshold_written[23:12] <= access_wdata[11:0];
        THRESHOLD0 + 12'd2: threshold_written[35:24] <= access_wdata[11:0];
        THRESHOLD0 + 12'd3: threshold_written[47:36] <= access_wdata[11:0];
        default: begin
        end
      endcase
    end
  end

  // Staged sets. Sector 0's map start is two cycles after the start word, so the
  // first copy takes the values that the registers hold three cycles after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_start_q <= 1'b0;
      map_end_q <= 1'b0;
      threshold <= '0;
      staged <= '0;
      {theta_sum, theta_window, phi_window, esum_min, esum_max, prescale} <= '0;
    end else begin
      map_start_q <= map_start;
      map_end_q <= map_end;
      if (map_start_q) begin
        threshold <= threshold_written;
        staged <= written;
      end
      if (map_end_q) begin
        {theta_sum, theta_window, phi_window, esum_min, esum_max, prescale} <= staged;
      end
    end
  end

  // Counters
  // The logger knows a map's dropped pairs three cycles after the map is
  // issued, so the map's other counts wait for them and all three counters
  // take the map in that cycle. A clear from the issue cycle on wins over all
  // three, which keeps the map number equal to MAP_COUNT before the map.
  assign count_clear = local_write && access_addr == COUNT_CLEAR;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_pending <= '0;
      for (int s = 0; s < 3; s++) begin
        veto_pending[s] <= '0;
      end
    end else if (count_clear) begin
      map_pending <= '0;
      for (int s = 0; s < 3; s++) begin
        veto_pending[s] <= '0;
      end
    end else begin
      map_pending <= {map_pending[1:0], map_increment};
      veto_pending[0] <= veto_increment;
      veto_pending[1] <= veto_pending[0];
      veto_pending[2] <= veto_pending[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_count <= '0;
      drop_count <= '0;
      for (int c = 0; c < 4; c++) begin
        veto_count[c] <= '0;
      end
    end else if (count_clear) begin
      map_count <= '0;
      drop_count <= '0;
      for (int c = 0; c < 4; c++) begin
        veto_count[c] <= '0;
      end
    end else if (map_pending[2]) begin
      map_count <= map_count + 16'd1;
      drop_count <= drop_count + {9'd0, drop_increment};
      for (int c = 0; c < 4; c++) begin
        veto_count[c] <= veto_count[c] + 16'(veto_pending[2][c]);
      end
    end
  end

endmodule
