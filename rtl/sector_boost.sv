// Boost of one sector. Each seed reads its lookup entry at its theta code; a
// pending configuration access gets the lookup in a cycle without a seed read.
// The entry gives the centre-of-mass theta, the region and the energy scale,
// and the corrected energy min(65535, T x scale / 256) is formed over two cycles.
module sector_boost (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        func_stop,
  input  logic        seed_valid,
  input  logic [7:0]  seed_theta,
  input  logic [15:0] seed_sum,
  input  logic [3:0]  seed_column,
  input  logic        seed_first,
  input  logic        seed_last,
  input  logic        access_req,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_grant,
  output logic        lookup_en,
  output logic        lookup_write,
  output logic [7:0]  lookup_addr,
  output logic [31:0] lookup_wdata,
  input  logic [21:0] lookup_rdata,
  output logic        cluster_valid,
  output logic [15:0] cluster_energy,
  output logic [7:0]  cluster_theta,
  output logic [3:0]  cluster_column,
  output logic [1:0]  cluster_region,
  output logic        cluster_first,
  output logic        cluster_last
);

  localparam int LOOKUP_STAGES = 3;

  typedef struct packed {
    logic valid;
    logic first;
    logic last;
  } marker_t;

  typedef struct packed {
    logic [15:0] sum;
    logic [3:0]  column;
  } seed_t;

  logic        seed_read;
  logic        access_take;
  marker_t     marker [LOOKUP_STAGES];
  seed_t       seed [LOOKUP_STAGES];

  logic [11:0] scale;
  logic [27:0] partial [12];
  logic [27:0] level1 [8];
  logic [27:0] level2 [6];
  logic [27:0] level3 [4];
  logic [27:0] level4 [3];
  logic [27:0] product_sum;
  logic [27:0] product_carry;
  logic [19:0] upper_sum;
  logic [19:0] upper_carry;
  logic        fraction_carry;
  marker_t     product_marker;
  logic [7:0]  product_theta;
  logic [3:0]  product_column;
  logic [1:0]  product_region;
  logic [19:0] energy;

  function automatic logic [27:0] sum3(input logic [27:0] x, input logic [27:0] y, input logic [27:0] z);
    sum3 = x ^ y ^ z;
  endfunction

  function automatic logic [27:0] carry3(input logic [27:0] x, input logic [27:0] y, input logic [27:0] z);
    carry3 = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Lookup arbitration: the seed first, then a pending access, none during BIST.
  // The access is still requested in its grant cycle, so it is not taken twice.
  assign seed_read = seed_valid & ~func_stop;
  assign access_take = access_req & ~access_grant & ~seed_valid & ~func_stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_en <= 1'b0;
      access_grant <= 1'b0;
    end else begin
      lookup_en <= seed_read | access_take;
      access_grant <= access_take;
    end
  end

  always_ff @(posedge clk) begin
    lookup_write <= access_take & access_write;
    lookup_addr <= seed_valid ? seed_theta : access_addr;
    lookup_wdata <= access_wdata;
  end

  // Seed data waits for the lookup read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < LOOKUP_STAGES; s++) begin
        marker[s] <= '0;
      end
    end else begin
      marker[0] <= '{valid: seed_valid, first: seed_first, last: seed_last};
      for (int s = 1; s < LOOKUP_STAGES; s++) begin
        marker[s] <= marker[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    seed[0] <= '{sum: seed_sum, column: seed_column};
    for (int s = 1; s < LOOKUP_STAGES; s++) begin
      seed[s] <= seed[s-1];
    end
  end

  // Energy scaling, first cycle: T x scale reduced to a sum and a carry word,
  // and the carry out of their fraction byte. We write the reduction out so the
  // cycle ends in one short adder instead of a full multiplier.
  assign scale = lookup_rdata[19:8];

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      partial[i] = scale[i] ? 28'(seed[LOOKUP_STAGES-1].sum) << i : '0;
    end
    for (int i = 0; i < 4; i++) begin
      level1[2*i] = sum3(partial[3*i], partial[3*i+1], partial[3*i+2]);
      level1[2*i+1] = carry3(partial[3*i], partial[3*i+1], partial[3*i+2]);
    end
    for (int i = 0; i < 2; i++) begin
      level2[2*i] = sum3(level1[3*i], level1[3*i+1], level1[3*i+2]);
      level2[2*i+1] = carry3(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    level2[4] = level1[6];
    level2[5] = level1[7];
    for (int i = 0; i < 2; i++) begin
      level3[2*i] = sum3(level2[3*i], level2[3*i+1], level2[3*i+2]);
      level3[2*i+1] = carry3(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end
    level4[0] = sum3(level3[0], level3[1], level3[2]);
    level4[1] = carry3(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    product_sum = sum3(level4[0], level4[1], level4[2]);
    product_carry = carry3(level4[0], level4[1], level4[2]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_marker <= '0;
    end else begin
      product_marker <= marker[LOOKUP_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    upper_sum <= product_sum[27:8];
    upper_carry <= product_carry[27:8];
    fraction_carry <= (9'(product_sum[7:0]) + 9'(product_carry[7:0])) > 9'd255;
    product_theta <= lookup_rdata[7:0];
    product_region <= lookup_rdata[21:20];
    product_column <= seed[LOOKUP_STAGES-1].column;
  end

  // Second cycle: add, and saturate what does not fit 16 bits
  assign energy = upper_sum + upper_carry + 20'(fraction_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cluster_valid <= 1'b0;
      cluster_first <= 1'b0;
      cluster_last <= 1'b0;
    end else begin
      cluster_valid <= product_marker.valid;
      cluster_first <= product_marker.first;
      cluster_last <= product_marker.last;
    end
  end

  always_ff @(posedge clk) begin
    cluster_energy <= (energy[19:16] != 4'd0) ? 16'hFFFF : energy[15:0];
    cluster_theta <= product_theta;
    cluster_column <= product_column;
    cluster_region <= product_region;
  end

endmodule
