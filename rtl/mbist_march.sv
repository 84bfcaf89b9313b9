// March C- sequencer driving the BIST pins of one or two SRAM ports, one pass per port.
// A start stops the functional accesses, then each pass opens its port's BIST_EN,
// runs the ten operations per word and closes the port again, with MEN low for two
// cycles on each side of every BIST_EN change. Read operations travel down a pipeline
// so the engine compares the captured data two cycles after the read and records the
// failing address one cycle later.
module mbist_march #(
  parameter int PASSES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  output logic              busy,
  output logic              finish,
  output logic [PASSES-1:0] bist_en,
  output logic [PASSES-1:0] bist_men,
  output logic              bist_wen,
  output logic              bist_ren,
  output logic [7:0]        bist_addr,
  output logic              bist_data_even,
  output logic              bist_data_odd,
  output logic              compare_en,
  output logic              compare_value,
  output logic              compare_port,
  output logic [7:0]        record_addr,
  output logic              record_port
);

  typedef enum logic [2:0] {
    IDLE,
    STOP,
    OPEN,
    MARCH,
    CLOSE,
    FINISH
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t      state;
  state_t      state_next;
  logic        wait_second;
  logic [1:0]  stop_count;
  logic        pass;
  logic        pass_next;
  logic        last_pass;
  logic [2:0]  element;
  logic [2:0]  element_next;
  logic        second;
  logic        second_next;
  logic [7:0]  addr_next;
  logic        two_ops;
  logic        down;
  logic        last_addr;
  logic        write_next;
  logic        march_next;

  logic        read_d1;
  logic        read_d2;
  logic        value_d1;
  logic        value_d2;
  logic        pass_d1;
  logic        pass_d2;
  logic [7:0]  addr_d1;
  logic [7:0]  addr_d2;

  // Element decode
  assign two_ops = element != 3'd0 && element != LAST_ELEMENT;
  assign down = element == 3'd3 || element == 3'd4;
  assign last_addr = down ? bist_addr == 8'd0 : bist_addr == 8'd255;
  assign last_pass = PASSES == 1 || pass;

  // Next state and next operation
  always_comb begin
    state_next = state;
    pass_next = pass;
    element_next = 3'd0;
    second_next = 1'b0;
    addr_next = 8'd0;

    case (state)
      IDLE: begin
        if (start) begin
          state_next = STOP;
          pass_next = 1'b0;
        end
      end

      // Three cycles, so the datapath's registered enables are low for two before BIST_EN rises
      STOP: begin
        if (stop_count == 2'd2) begin
          state_next = OPEN;
        end
      end

      OPEN: begin
        if (wait_second) begin
          state_next = MARCH;
        end
      end

      MARCH: begin
        element_next = element;
        addr_next = bist_addr;
        if (two_ops && !second) begin
          second_next = 1'b1;
        end else if (!last_addr) begin
          addr_next = down ? bist_addr - 8'd1 : bist_addr + 8'd1;
        end else if (element != LAST_ELEMENT) begin
          element_next = element + 3'd1;
          addr_next = (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
        end else begin
          state_next = CLOSE;
          element_next = 3'd0;
          addr_next = 8'd0;
        end
      end

      CLOSE: begin
        if (wait_second) begin
          if (last_pass) begin
            state_next = FINISH;
          end else begin
            state_next = OPEN;
            pass_next = 1'b1;
          end
        end
      end

      FINISH: begin
        if (wait_second) begin
          state_next = IDLE;
        end
      end

      default: state_next = IDLE;
    endcase
  end

  assign march_next = state_next == MARCH;
  assign write_next = element_next == 3'd0 || second_next;
  assign finish = state == FINISH && wait_second;

  // Sequencer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_second <= 1'b0;
      stop_count <= 2'd0;
      pass <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      busy <= 1'b0;
    end else begin
      state <= state_next;
      wait_second <= !wait_second && state != IDLE && state != MARCH;
      stop_count <= state == STOP ? stop_count + 2'd1 : 2'd0;
      pass <= PASSES > 1 && pass_next;
      element <= element_next;
      second <= second_next;
      busy <= state_next != IDLE;
    end
  end

  // BIST pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= '0;
      bist_men <= '0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= 8'd0;
      bist_data_even <= 1'b0;
      bist_data_odd <= 1'b1;
    end else begin
      for (int p = 0; p < PASSES; p++) begin
        bist_en[p] <= (state_next == OPEN || state_next == MARCH || state_next == CLOSE) && pass_next == 1'(p);
        bist_men[p] <= march_next && pass_next == 1'(p);
      end
      bist_wen <= march_next && write_next;
      bist_ren <= march_next && !write_next;
      bist_addr <= addr_next;
      // Writes in odd elements store 1 and reads in even elements expect 1
      bist_data_even <= element_next[0] ~^ write_next;
      bist_data_odd <= element_next[0] ^ write_next;
    end
  end

  // Read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d1 <= 1'b0;
      read_d2 <= 1'b0;
    end else begin
      read_d1 <= bist_ren;
      read_d2 <= read_d1;
    end
  end

  always_ff @(posedge clk) begin
    value_d1 <= bist_data_even;
    value_d2 <= value_d1;
    pass_d1 <= pass;
    pass_d2 <= pass_d1;
    record_port <= pass_d2;
    addr_d1 <= bist_addr;
    addr_d2 <= addr_d1;
    record_addr <= addr_d2;
  end

  assign compare_en = read_d2;
  assign compare_value = value_d2;
  assign compare_port = pass_d2;

endmodule
