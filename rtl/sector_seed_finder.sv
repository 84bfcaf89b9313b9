// Seed finder of one sector. For row r of a map we read rows r-1, r and r+1
// from the three banks, one word each a cycle, 12 cycles after each word of row r
// was at the link pins, so the neighbours' edge cells of row r+1 are in by then.
// Each cycle tests the two cells of one word for a local maximum over threshold,
// forms the 3x3 sum of the seed and its lab theta code, and passes the result,
// with the map's first and last markers, to the boost.
module sector_seed_finder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run_enable,
  input  logic        func_stop,
  input  logic        map_start,
  input  logic        map_end,
  input  logic [11:0] threshold,
  output logic [2:0]  read_en,
  output logic [23:0] read_addr,
  input  logic [71:0] read_energy,
  input  logic [35:0] prev_cells,
  input  logic [35:0] next_cells,
  output logic        seed_valid,
  output logic [7:0]  seed_theta,
  output logic [15:0] seed_sum,
  output logic [3:0]  seed_column,
  output logic        seed_first,
  output logic        seed_last
);

  localparam int STAGES = 5;
  localparam logic [3:0] START_DELAY = 4'd8;
  localparam logic [3:0] LAST_ROW = 4'd11;
  localparam logic [2:0] LAST_WORD = 3'd5;

  typedef struct packed {
    logic valid;
    logic first;
    logic last;
  } marker_t;

  typedef struct packed {
    logic [3:0] row;
    logic [2:0] word;
    logic [2:0] top;
    logic [2:0] middle;
    logic [2:0] bottom;
  } position_t;

  // Scan sequencer
  logic        pending;
  logic [3:0]  delay;
  logic        active;
  logic        complete;
  logic [3:0]  row;
  logic [2:0]  word;
  logic [1:0]  phase;
  logic [1:0]  group;

  logic        launch;
  logic        issue;
  logic [3:0]  issue_row;
  logic [2:0]  issue_word;
  logic [1:0]  issue_phase;
  logic [1:0]  issue_group;
  logic        issue_last;
  logic [2:0]  bank_used;
  logic [1:0]  bank_group [3];
  position_t   issue_position;

  // Pipeline
  marker_t     marker [STAGES];
  position_t   position [STAGES];
  logic [11:0] threshold_work;
  logic [71:0] window;
  logic [35:0] left_cells;
  logic [35:0] right_edge;

  // Local maximum and row sums
  logic [11:0] top_left, top_low, top_high;
  logic [11:0] middle_left, middle_low, middle_high;
  logic [11:0] bottom_left, bottom_low, bottom_high;
  logic        low_above_high;
  logic        low_seed;
  logic        high_seed_part;
  logic        flag_low;
  logic        flag_high_part;
  logic        right_from_edge;
  logic [11:0] high_value;
  logic [13:0] low_row_sum [3];
  logic [12:0] pair_row_sum [3];

  // Right column and the seed's row sums
  logic [35:0] right_cells;
  logic [11:0] right_cell [3];
  logic        flag_high;
  logic [13:0] high_row_sum [3];
  logic        found;
  logic [13:0] up_sum;
  logic [13:0] centre_sum;
  logic [13:0] down_sum;
  logic [3:0]  found_row;
  logic [3:0]  found_column;
  logic        found_first;
  logic        found_last;

  // Cluster sum and offset
  logic [14:0] difference;
  logic [13:0] difference_neg;
  logic [13:0] seed_offset;
  logic        seed_negative;
  logic [3:0]  seed_row;

  // Theta code
  logic [20:0] offset_x8;
  logic [20:0] total_x1;
  logic [6:0]  reached;
  logic [2:0]  magnitude;
  logic [3:0]  sub_row;

  function automatic logic [11:0] pick(input logic [2:0] select, input logic [35:0] cells);
    pick = '0;
    for (int b = 0; b < 3; b++) begin
      pick = pick | (cells[12*b +: 12] & {12{select[b]}});
    end
  endfunction

  function automatic logic [35:0] low_cells(input logic [71:0] words);
    for (int b = 0; b < 3; b++) begin
      low_cells[12*b +: 12] = words[24*b +: 12];
    end
  endfunction

  function automatic logic [35:0] high_cells(input logic [71:0] words);
    for (int b = 0; b < 3; b++) begin
      high_cells[12*b +: 12] = words[24*b+12 +: 12];
    end
  endfunction

  function automatic logic not_negative(input logic [20:0] x, input logic [20:0] y, input logic [20:0] z,
                                        input logic [20:0] constant);
    logic [20:0] sum;
    logic [20:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    not_negative = ((sum + carry + constant) >> 20) == 21'd0;
  endfunction

  // Scan position of this cycle's read
  assign launch = pending & (delay == 4'd0);
  assign issue = launch | active;
  assign issue_row = launch ? 4'd0 : row;
  assign issue_word = launch ? 3'd0 : word;
  assign issue_phase = launch ? 2'd0 : phase;
  assign issue_group = launch ? 2'd0 : group;
  assign issue_last = (issue_row == LAST_ROW) & (issue_word == LAST_WORD);

  // Bank b holds row r when b = r mod 3, row r+1 one bank up and row r-1 one bank down
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      if (2'(b) == issue_phase) begin
        bank_used[b] = 1'b1;
        bank_group[b] = issue_group;
        issue_position.middle[b] = 1'b1;
        issue_position.bottom[b] = 1'b0;
        issue_position.top[b] = 1'b0;
      end else if (2'(b) == ((issue_phase == 2'd2) ? 2'd0 : issue_phase + 2'd1)) begin
        bank_used[b] = issue_row != LAST_ROW;
        bank_group[b] = issue_group + 2'((issue_phase == 2'd2) ? 1 : 0);
        issue_position.middle[b] = 1'b0;
        issue_position.bottom[b] = issue_row != LAST_ROW;
        issue_position.top[b] = 1'b0;
      end else begin
        bank_used[b] = issue_row != 4'd0;
        bank_group[b] = issue_group - 2'((issue_phase == 2'd0) ? 1 : 0);
        issue_position.middle[b] = 1'b0;
        issue_position.bottom[b] = 1'b0;
        issue_position.top[b] = issue_row != 4'd0;
      end
    end
    issue_position.row = issue_row;
    issue_position.word = issue_word;
  end

  // Sequencer. A map's reads start 10 cycles after map_start; a later map_start
  // restarts the wait, and a cleared run enable stops everything.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      delay <= '0;
      active <= 1'b0;
      complete <= 1'b0;
      row <= '0;
      word <= '0;
      phase <= '0;
      group <= '0;
    end else if (!run_enable) begin
      pending <= 1'b0;
      active <= 1'b0;
      complete <= 1'b0;
    end else begin
      if (map_start) begin
        pending <= 1'b1;
        delay <= START_DELAY;
      end else if (pending) begin
        pending <= delay != 4'd0;
        delay <= delay - 4'd1;
      end

      if (map_end) begin
        complete <= 1'b1;
      end else if (launch) begin
        complete <= 1'b0;
      end

      active <= issue & ~issue_last;
      if (issue) begin
        if (issue_word == LAST_WORD) begin
          word <= 3'd0;
          row <= issue_row + 4'd1;
          if (issue_phase == 2'd2) begin
            phase <= 2'd0;
            group <= issue_group + 2'd1;
          end else begin
            phase <= issue_phase + 2'd1;
            group <= issue_group;
          end
        end else begin
          word <= issue_word + 3'd1;
          row <= issue_row;
          phase <= issue_phase;
          group <= issue_group;
        end
      end
    end
  end

  // Bank reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en <= '0;
    end else begin
      read_en <= bank_used & {3{issue & ~func_stop}};
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      read_addr[8*b +: 8] <= {3'd0, bank_group[b], issue_word};
    end
  end

  // Markers and positions travel with the reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        marker[s] <= '0;
      end
    end else begin
      marker[0].valid <= issue;
      marker[0].first <= issue & (issue_row == 4'd0) & (issue_word == 3'd0);
      marker[0].last <= issue & issue_last & complete;
      for (int s = 1; s < STAGES; s++) begin
        marker[s] <= marker[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    position[0] <= issue_position;
    for (int s = 1; s < STAGES; s++) begin
      position[s] <= position[s-1];
    end
  end

  // Window. Bank words arrive in bank order and are rotated into rows only at
  // the compares, so read_data goes straight into the window register.
  always_ff @(posedge clk) begin
    window <= read_energy;
    for (int b = 0; b < 3; b++) begin
      left_cells[12*b +: 12] <= (position[2].word == 3'd0) ? prev_cells[12*b +: 12] : window[24*b+12 +: 12];
    end
    if (position[3].word == 3'd0) begin
      right_edge <= next_cells;
    end
    if (marker[2].valid && marker[2].first) begin
      threshold_work <= threshold;
    end
  end

  // Rows of the window: left column, low and high cell of the word
  assign top_left = pick(position[3].top, left_cells);
  assign top_low = pick(position[3].top, low_cells(window));
  assign top_high = pick(position[3].top, high_cells(window));
  assign middle_left = pick(position[3].middle, left_cells);
  assign middle_low = pick(position[3].middle, low_cells(window));
  assign middle_high = pick(position[3].middle, high_cells(window));
  assign bottom_left = pick(position[3].bottom, left_cells);
  assign bottom_low = pick(position[3].bottom, low_cells(window));
  assign bottom_high = pick(position[3].bottom, high_cells(window));

  // Local maximum: not below the cells above and to the left, above the others
  assign low_above_high = middle_low > middle_high;

  assign low_seed = (middle_low > threshold_work)
                  & (middle_low >= top_left) & (middle_low >= top_low) & (middle_low >= top_high)
                  & (middle_low >= middle_left) & low_above_high
                  & (middle_low > bottom_left) & (middle_low > bottom_low) & (middle_low > bottom_high);

  assign high_seed_part = (middle_high > threshold_work)
                        & (middle_high >= top_low) & (middle_high >= top_high)
                        & ~low_above_high
                        & (middle_high > bottom_low) & (middle_high > bottom_high);

  // Row sums around the low cell, and of the word alone for the high cell
  always_ff @(posedge clk) begin
    flag_low <= marker[3].valid & low_seed;
    flag_high_part <= marker[3].valid & high_seed_part;
    right_from_edge <= position[3].word == LAST_WORD;
    high_value <= middle_high;
    low_row_sum[0] <= 14'(top_left) + 14'(top_low) + 14'(top_high);
    low_row_sum[1] <= 14'(middle_left) + 14'(middle_low) + 14'(middle_high);
    low_row_sum[2] <= 14'(bottom_left) + 14'(bottom_low) + 14'(bottom_high);
    pair_row_sum[0] <= 13'(top_low) + 13'(top_high);
    pair_row_sum[1] <= 13'(middle_low) + 13'(middle_high);
    pair_row_sum[2] <= 13'(bottom_low) + 13'(bottom_high);
  end

  // Right column: next word's low cells, or the next sector's cells after word 5
  assign right_cells = right_from_edge ? right_edge : low_cells(window);
  assign right_cell[0] = pick(position[4].top, right_cells);
  assign right_cell[1] = pick(position[4].middle, right_cells);
  assign right_cell[2] = pick(position[4].bottom, right_cells);

  assign flag_high = flag_high_part
                   & (high_value >= right_cell[0]) & (high_value > right_cell[1]) & (high_value > right_cell[2]);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      high_row_sum[i] = 14'(pair_row_sum[i]) + 14'(right_cell[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found <= 1'b0;
      found_first <= 1'b0;
      found_last <= 1'b0;
    end else begin
      found <= flag_low | flag_high;
      found_first <= marker[4].valid & marker[4].first;
      found_last <= marker[4].valid & marker[4].last;
    end
  end

  always_ff @(posedge clk) begin
    up_sum <= flag_high ? high_row_sum[0] : low_row_sum[0];
    centre_sum <= flag_high ? high_row_sum[1] : low_row_sum[1];
    down_sum <= flag_high ? high_row_sum[2] : low_row_sum[2];
    found_row <= position[4].row;
    found_column <= {position[4].word, flag_high};
  end

  // T = U + C + D and a = |D - U|
  assign difference = 15'(down_sum) - 15'(up_sum);
  assign difference_neg = up_sum - down_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_valid <= 1'b0;
      seed_first <= 1'b0;
      seed_last <= 1'b0;
    end else begin
      seed_valid <= found;
      seed_first <= found_first;
      seed_last <= found_last;
    end
  end

  always_ff @(posedge clk) begin
    seed_sum <= 16'(up_sum) + 16'(centre_sum) + 16'(down_sum);
    seed_offset <= difference[14] ? difference_neg : difference[13:0];
    seed_negative <= difference[14];
    seed_row <= found_row;
    seed_column <= found_column;
  end

  // Theta code: m counts the k in 1..7 with 8a >= kT. The multiples with two
  // terms are compared as the sign of a carry-save sum, which saves an adder
  // in front of each comparator.
  assign offset_x8 = {4'd0, seed_offset, 3'd0};
  assign total_x1 = {5'd0, seed_sum};

  assign reached[0] = offset_x8 >= total_x1;
  assign reached[1] = offset_x8 >= (total_x1 << 1);
  assign reached[2] = not_negative(offset_x8, ~(total_x1 << 1), ~total_x1, 21'd2);
  assign reached[3] = offset_x8 >= (total_x1 << 2);
  assign reached[4] = not_negative(offset_x8, ~(total_x1 << 2), ~total_x1, 21'd2);
  assign reached[5] = not_negative(offset_x8, ~(total_x1 << 2), ~(total_x1 << 1), 21'd2);
  assign reached[6] = not_negative(offset_x8, total_x1, ~(total_x1 << 3), 21'd1);

  // The flags are a thermometer code, so m is its length
  assign magnitude[2] = reached[3];
  assign magnitude[1] = reached[5] | (reached[1] & ~reached[3]);
  assign magnitude[0] = reached[6] | (reached[4] & ~reached[5]) | (reached[2] & ~reached[3]) | (reached[0] & ~reached[1]);
  assign sub_row = seed_negative ? 4'd8 - {1'b0, magnitude} : 4'd8 + {1'b0, magnitude};

  assign seed_theta = {seed_row, sub_row};

endmodule
