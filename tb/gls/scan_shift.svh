// Pattern shift through every chain, and the delay at which it comes out

localparam real PERIOD_NS = 40.0;
localparam int MAX_CYCLES = 4096;
localparam int MIN_COMPARED = 64;

logic [MAX_CYCLES-1:0] pattern [CHAINS];
logic [MAX_CYCLES-1:0] seen [CHAINS];
int                    shift_cycles;
int                    cycle = 0;

always #(PERIOD_NS / 2.0) clk = ~clk;

// 31-bit LFSR, one seed a chain
function automatic logic [MAX_CYCLES-1:0] chain_pattern(int chain);
  logic [30:0] state;
  logic [MAX_CYCLES-1:0] bits;
  state = 31'h1234567 + 31'(chain) * 31'h9E3779B;
  for (int t = 0; t < MAX_CYCLES; t++) begin
    bits[t] = state[30];
    state = {state[29:0], state[30] ^ state[27]};
  end
  return bits;
endfunction

// Smallest delay that reproduces the whole tail of the pattern, or -1
function automatic int chain_delay(int chain);
  bit match;
  for (int delay = 1; delay <= shift_cycles - MIN_COMPARED; delay++) begin
    match = 1;
    for (int t = delay; t < shift_cycles && match; t++) begin
      if (seen[chain][t] !== pattern[chain][t - delay]) match = 0;
    end
    if (match) return delay;
  end
  return -1;
endfunction

initial begin
  int delay;
  if (!$value$plusargs("shift_cycles=%d", shift_cycles)) shift_cycles = 1024;
  if (shift_cycles > MAX_CYCLES) shift_cycles = MAX_CYCLES;
  for (int k = 0; k < CHAINS; k++) pattern[k] = chain_pattern(k);

  // Reset pulse in test mode, then shift
  repeat (2) @(negedge clk);
  rst_n = 1'b1;
  repeat (2) @(negedge clk);
  scan_en = 1'b1;

  // Drive and sample half a period away from the rising edge
  for (cycle = 0; cycle < shift_cycles; cycle++) begin
    @(negedge clk);
    for (int k = 0; k < CHAINS; k++) begin
      seen[k][cycle] = scan_out[k];
      scan_in[k] = pattern[k][cycle];
    end
  end

  $display("SHIFT chains %0d cycles %0d", CHAINS, shift_cycles);
  for (int k = 0; k < CHAINS; k++) begin
    delay = chain_delay(k);
    if (delay < 0) $display("CHAIN %0d measured none", k);
    else $display("CHAIN %0d measured %0d compared %0d", k, delay, shift_cycles - delay);
  end
  $display("SHIFT DONE");
  $finish;
end
