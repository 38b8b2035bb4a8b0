// The bridge is the APB3 slave in apb_clk. It holds the address, data and direction of an
// access while a four-phase request to the core registers is up, and ends the access with
// the core's answer once the acknowledge has been synchronized. If it sees a core reset
// while an access is open, however short the reset, it ends the access at once with
// pslverr. A request already up stays up until the core answers, so the handshake always
// finishes its four phases before the next request.
module psb_apb_bridge (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,

  // APB3 slave
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Core registers, held while request is up
  output logic        request,
  output logic [11:0] address,
  output logic        write,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        error,

  // Reset of the core logic, and the bridge's view of it
  input  logic        core_reset_n,
  output logic        core_running
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_REQUEST,
    STATE_RELEASE
  } state_t;

  state_t      state;
  logic        acknowledge_seen;
  logic        core_reset_caught_n;
  logic [1:0]  settle;
  logic        answered;
  logic        open_access;
  logic        start;
  logic        core_answer;
  logic        reset_answer;
  logic        access_clk;
  logic        response;
  logic        read_clk;

  // Acknowledge and core reset into apb_clk
  psb_sync u_acknowledge_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  // A core reset shorter than an apb_clk cycle is caught by the asynchronous assertion
  // of a reset synchronizer, which holds it for two edges, and then synchronized.
  psb_reset_sync u_core_reset_catch (
    .clk           (clk),
    .async_reset_n (core_reset_n),
    .sync_reset_n  (core_reset_caught_n)
  );

  psb_sync u_core_reset_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .async_in (core_reset_caught_n),
    .sync_out (core_running)
  );

  // The synchronizers start low, so nothing is answered until they show the core.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // An access not yet answered
  assign open_access = psel && !pready;
  assign start = (state == STATE_IDLE) && open_access && settle[1] && !acknowledge_seen && core_running;
  assign core_answer = (state == STATE_REQUEST) && !answered && acknowledge_seen;
  assign reset_answer = open_access && settle[1] && !core_running && !core_answer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      request <= 1'b0;
      answered <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_REQUEST;
            request <= 1'b1;
            answered <= 1'b0;
          end
        end
        STATE_REQUEST: begin
          if (acknowledge_seen) begin
            state <= STATE_RELEASE;
            request <= 1'b0;
          end else if (reset_answer) begin
            answered <= 1'b1;
          end
        end
        default: begin
          if (!acknowledge_seen) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  psb_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    address <= paddr;
    write <= pwrite;
    write_data <= pwdata;
  end

  // Response, held low from the moment the reset asserts
  assign pready = response && reset_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      response <= core_answer || reset_answer;
      pslverr <= reset_answer || (core_answer && error);
    end
  end

  psb_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (core_answer),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    prdata <= read_data;
  end

endmodule
