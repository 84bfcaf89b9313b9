// Link receiver of one sector. We register the link at the pins, accept a map
// from a start word while run enable is set, count its rows and words, and
// write each word to bank (row mod 3) at {row div 3, word} one cycle later.
// Drops, starts inside a map and words outside a map are reported as pulses
// to the link status register; clearing run enable discards the map quietly.
module sector_link_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] link_data,
  input  logic        link_valid,
  input  logic        link_start,
  input  logic        run_enable,
  input  logic        func_stop,
  output logic        map_start,
  output logic        map_end,
  output logic [2:0]  link_error_set,
  output logic        word_valid,
  output logic [3:0]  word_row,
  output logic [2:0]  word_index,
  output logic [11:0] word_low_energy,
  output logic [11:0] word_high_energy,
  output logic [2:0]  write_en,
  output logic [7:0]  write_addr,
  output logic [31:0] write_data
);

  localparam logic [3:0] LAST_ROW = 4'd11;
  localparam logic [2:0] LAST_WORD = 3'd5;

  logic [31:0] data_q;
  logic        valid_q;
  logic        start_q;

  logic        in_map;
  logic [3:0]  row;
  logic [2:0]  word;
  logic [1:0]  bank;
  logic [1:0]  group;

  logic        begin_map;
  logic        continue_map;
  logic        last_word;
  logic [3:0]  position_row;
  logic [2:0]  position_word;
  logic [1:0]  position_bank;
  logic [1:0]  position_group;
  logic        drop;
  logic        restart;
  logic        stray;

  // Link input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      valid_q <= link_valid;
      start_q <= link_start;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= link_data;
  end

  // Word decode
  assign begin_map = valid_q & start_q & run_enable;
  assign continue_map = valid_q & ~start_q & run_enable & in_map;
  assign word_valid = begin_map | continue_map;

  assign position_row = begin_map ? 4'd0 : row;
  assign position_word = begin_map ? 3'd0 : word;
  assign position_bank = begin_map ? 2'd0 : bank;
  assign position_group = begin_map ? 2'd0 : group;
  assign last_word = continue_map & (row == LAST_ROW) & (word == LAST_WORD);

  assign drop = ~valid_q & run_enable & in_map;
  assign restart = valid_q & start_q & run_enable & in_map;
  assign stray = valid_q & ~start_q & run_enable & ~in_map;

  assign word_row = position_row;
  assign word_index = position_word;
  assign word_low_energy = data_q[11:0];
  assign word_high_energy = data_q[27:16];

  // Position of the next word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_map <= 1'b0;
      row <= '0;
      word <= '0;
      bank <= '0;
      group <= '0;
    end else begin
      in_map <= word_valid & ~last_word;
      if (word_valid) begin
        if (position_word == LAST_WORD) begin
          word <= 3'd0;
          row <= position_row + 4'd1;
          if (position_bank == 2'd2) begin
            bank <= 2'd0;
            group <= position_group + 2'd1;
          end else begin
            bank <= position_bank + 2'd1;
            group <= position_group;
          end
        end else begin
          word <= position_word + 3'd1;
          row <= position_row;
          bank <= position_bank;
          group <= position_group;
        end
      end
    end
  end

  // Bank write, one cycle after the input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= '0;
    end else begin
      for (int b = 0; b < 3; b++) begin
        write_en[b] <= word_valid & (position_bank == 2'(b)) & ~func_stop;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= {3'd0, position_group, position_word};
    write_data <= data_q;
  end

  // Map markers and error pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_start <= 1'b0;
      map_end <= 1'b0;
      link_error_set <= '0;
    end else begin
      map_start <= begin_map;
      map_end <= last_word;
      link_error_set <= {stray, restart, drop};
    end
  end

endmodule
