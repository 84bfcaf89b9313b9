// Edge exchange with the two phi neighbours. We send local column 0 of each
// row to the sector before and column 11 to the sector after, one cycle after
// the link input register. The neighbours' cells of the last three rows are
// kept in stores indexed by row mod 3, so the seed finder gets them in the
// same bank order as the words it reads from the map banks.
module sector_edge_xchg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [3:0]  word_row,
  input  logic [2:0]  word_index,
  input  logic [11:0] low_energy,
  input  logic [11:0] high_energy,
  output logic        edge_prev_out_valid,
  output logic [3:0]  edge_prev_out_row,
  output logic [11:0] edge_prev_out_energy,
  output logic        edge_next_out_valid,
  output logic [3:0]  edge_next_out_row,
  output logic [11:0] edge_next_out_energy,
  input  logic        edge_prev_in_valid,
  input  logic [3:0]  edge_prev_in_row,
  input  logic [11:0] edge_prev_in_energy,
  input  logic        edge_next_in_valid,
  input  logic [3:0]  edge_next_in_row,
  input  logic [11:0] edge_next_in_energy,
  output logic [35:0] prev_cells,
  output logic [35:0] next_cells
);

  localparam logic [2:0] FIRST_WORD = 3'd0;
  localparam logic [2:0] LAST_WORD = 3'd5;

  logic        prev_valid_q;
  logic [3:0]  prev_row_q;
  logic [11:0] prev_energy_q;
  logic        next_valid_q;
  logic [3:0]  next_row_q;
  logic [11:0] next_energy_q;
  logic [1:0]  prev_slot;
  logic [1:0]  next_slot;
  logic [11:0] prev_store [3];
  logic [11:0] next_store [3];

  // Row mod 3 as arithmetic, since 4 = 1 mod 3. A case table here would become a
  // ROM that synthesis merges with the pin register in front of it.
  function automatic logic [1:0] row_mod3(input logic [3:0] row);
    logic [2:0] sum;
    sum = 3'(row[3:2]) + 3'(row[1:0]);
    if (sum >= 3'd3) begin
      row_mod3 = 2'(sum - 3'd3);
    end else begin
      row_mod3 = 2'(sum);
    end
  endfunction

  // Edge outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_prev_out_valid <= 1'b0;
      edge_next_out_valid <= 1'b0;
    end else begin
      edge_prev_out_valid <= word_valid & (word_index == FIRST_WORD);
      edge_next_out_valid <= word_valid & (word_index == LAST_WORD);
    end
  end

  // The data holds between rows to keep the long neighbour wires quiet
  always_ff @(posedge clk) begin
    if (word_valid && word_index == FIRST_WORD) begin
      edge_prev_out_row <= word_row;
      edge_prev_out_energy <= low_energy;
    end
    if (word_valid && word_index == LAST_WORD) begin
      edge_next_out_row <= word_row;
      edge_next_out_energy <= high_energy;
    end
  end

  // Edge input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
    end else begin
      prev_valid_q <= edge_prev_in_valid;
      next_valid_q <= edge_next_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    prev_row_q <= edge_prev_in_row;
    prev_energy_q <= edge_prev_in_energy;
    next_row_q <= edge_next_in_row;
    next_energy_q <= edge_next_in_energy;
  end

  // Row stores
  assign prev_slot = row_mod3(prev_row_q);
  assign next_slot = row_mod3(next_row_q);

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      if (prev_valid_q && prev_slot == 2'(s)) begin
        prev_store[s] <= prev_energy_q;
      end
      if (next_valid_q && next_slot == 2'(s)) begin
        next_store[s] <= next_energy_q;
      end
    end
  end

  // The previous sector's cell of row r+1 is taken in the cycle it reaches the
  // input register, so we forward it past the store.
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      prev_cells[12*s +: 12] = (prev_valid_q && prev_slot == 2'(s)) ? prev_energy_q : prev_store[s];
      next_cells[12*s +: 12] = next_store[s];
    end
  end

endmodule
