// Register port, from the register-port clock into the core clock.
// The port side takes the host's request, copies address and data into holding
// registers and raises a request to the core, which copies them again when it
// accepts. Request and acknowledge are four-phase through two-flop synchronizers.
// The port side also sees the core's reset, and a port reset clears the request,
// so that an access is performed at most once and acknowledged only when
// performed or ended by a core reset. The core reset reaches each side only
// through that side's synchronizers.
module top_reg_port (
  input  logic        port_clk,
  input  logic        port_rst_n,
  input  logic        core_reset_at_port_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst_n,
  output logic        access_start,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  localparam logic [11:0] PORT_STATUS = 12'hFFF;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_LOST,
    PORT_ACK
  } port_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  port_state_t port_state;
  logic        port_request;
  logic        ack_sync;
  logic        core_running;
  logic        core_running_q;
  logic        access_lost;
  logic [1:0]  request_age;
  logic        forward;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;

  core_state_t core_state;
  logic [1:0]  core_settle;
  logic        request_sync;
  logic        request_low;
  logic        request_low_seen;
  logic        request_dropped;
  logic        port_running;
  logic        port_saw_reset;
  logic        port_caught_up;
  logic        accept;
  logic        core_ack;

  // Port side

  sync_2ff #(.WIDTH(1)) u_core_state_sync (
    .clk   (port_clk),
    .rst_n (port_rst_n),
    .d     (core_reset_at_port_n),
    .q     (core_running)
  );

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk   (port_clk),
    .rst_n (port_rst_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  // We forward a request only in its third cycle. By then the core's reset state
  // has crossed its synchronizer, so a core reset that began before the request
  // makes it wait rather than get lost. The acknowledge synchronizer reads low out
  // of a port reset whatever the core drives, but core_running rises only after
  // that synchronizer has sampled twice, so its low is then an observation.
  // core_running must also have been high at the edge before. A core reset that
  // followed an earlier one closely can show the core side a low and a high of
  // core_running that both came from the earlier reset, and this keeps the port
  // from forwarding anything while that second reset is still crossing.
  assign forward = port_state == PORT_IDLE && reg_req && reg_addr != PORT_STATUS && request_age == 2'd2
                   && core_running && core_running_q && !ack_sync;

  always_ff @(posedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      port_state <= PORT_IDLE;
      core_running_q <= 1'b0;
      request_age <= '0;
      port_request <= 1'b0;
      access_lost <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      core_running_q <= core_running;
      if (port_state == PORT_IDLE && reg_req && !forward) begin
        request_age <= request_age == 2'd2 ? 2'd2 : request_age + 2'd1;
      end else begin
        request_age <= '0;
      end
      case (port_state)
        PORT_IDLE: begin
          if (reg_req && reg_addr == PORT_STATUS) begin
            reg_rdata <= {30'd0, access_lost, !core_running};
            if (!reg_write) begin
              access_lost <= 1'b0;
            end
            reg_ack <= 1'b1;
            port_state <= PORT_ACK;
          end else if (forward) begin
            port_request <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (!core_running) begin
            port_request <= 1'b0;
            port_state <= PORT_LOST;
          end else if (ack_sync) begin
            reg_rdata <= access_rdata;
            port_request <= 1'b0;
            reg_ack <= 1'b1;
            port_state <= PORT_ACK;
          end
        end
        PORT_LOST: begin
          if (core_running && !ack_sync) begin
            reg_rdata <= '0;
            access_lost <= 1'b1;
            reg_ack <= 1'b1;
            port_state <= PORT_ACK;
          end
        end
        PORT_ACK: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  // Holding registers have no reset, so a reset never changes them under a
  // request that the core may still be synchronizing.
  always_ff @(posedge port_clk) begin
    if (forward) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // Core side

  sync_2ff #(.WIDTH(1)) u_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (port_request),
    .q     (request_sync)
  );

  // The port learns of a core reset two port cycles late, and in that time it
  // can forward a request to a core that is already out of reset. Out of reset
  // we therefore wait until the port's core_running has been seen low and then
  // high, which tells us that the port has ended whatever it forwarded before it
  // saw the reset. The low lasts at least two port cycles, so this needs the core
  // clock to be at least twice as fast as the port clock.
  sync_2ff #(.WIDTH(1)) u_port_running_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_running),
    .q     (port_running)
  );

  // The synchronizers read low out of reset, which is no sign that the port
  // withdrew its request or saw the reset, so we count a low only after two
  // samples.
  assign request_low = !request_sync;
  assign accept = core_state == CORE_IDLE && !request_low && request_low_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      core_settle <= '0;
      port_saw_reset <= 1'b0;
      port_caught_up <= 1'b0;
      request_low_seen <= 1'b0;
      request_dropped <= 1'b0;
      core_ack <= 1'b0;
      access_start <= 1'b0;
    end else begin
      core_settle <= {core_settle[0], 1'b1};
      if (core_settle[1] && !port_running) begin
        port_saw_reset <= 1'b1;
      end
      if (port_saw_reset && port_running) begin
        port_caught_up <= 1'b1;
      end
      access_start <= accept;
      case (core_state)
        CORE_IDLE: begin
          if (port_caught_up && request_low) begin
            request_low_seen <= 1'b1;
          end
          if (accept) begin
            request_low_seen <= 1'b0;
            request_dropped <= 1'b0;
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (request_low) begin
            request_dropped <= 1'b1;
          end
          if (access_done) begin
            if (request_dropped || request_low) begin
              request_low_seen <= 1'b1;
              core_state <= CORE_IDLE;
            end else begin
              core_ack <= 1'b1;
              core_state <= CORE_ACK;
            end
          end
        end
        CORE_ACK: begin
          if (request_low) begin
            core_ack <= 1'b0;
            request_low_seen <= 1'b1;
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      access_write <= hold_write;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

endmodule
