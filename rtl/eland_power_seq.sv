module eland_power_seq
  import eland_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       power_on_reset,
  input  logic       test_mode,

  // power manager handshake
  output logic       pwr_req,
  input  logic       pwr_ack_synced,

  // commands from the configuration master
  input  logic       power_up,
  input  logic       power_down,
  output logic       power_accepted,
  output logic [8:0] status,

  // controls carried up the chain
  output logic       xb_reset,
  output logic       xb_clock_on,
  output logic       clamp_open
);

  localparam logic [5:0] STEP_END = 6'd15;
  localparam logic [5:0] SECOND_STEP_END = 6'd31;
  localparam logic [5:0] THIRD_STEP_END = 6'd47;

  logic [2:0] state;
  logic [2:0] next_state;
  logic [2:0] resume_state;
  logic       pwr_req_held;
  logic       resumed;
  logic [5:0] step_timer;
  logic       timed_state;
  logic       accept_up;
  logic       accept_down;

  // commands
  assign accept_up = power_up & (state == PWR_OFF | state == PWR_POWERED);
  assign accept_down = power_down & (state == PWR_ON | state == PWR_POWERED);
  assign power_accepted = accept_up | accept_down;

  // state after a core reset, from the handshake as found
  always_comb begin
    case ({pwr_req_held, pwr_ack_synced})
      2'b00: resume_state = PWR_OFF;
      2'b01: resume_state = PWR_WAIT_DOWN;
      2'b10: resume_state = PWR_WAIT_UP;
      default: resume_state = PWR_POWERED;
    endcase
  end

  always_comb begin
    next_state = state;
    case (state)
      PWR_OFF: begin
        if (accept_up) begin
          next_state = PWR_WAIT_UP;
        end
      end
      PWR_WAIT_UP: begin
        if (pwr_ack_synced) begin
          next_state = resumed ? PWR_POWERED : PWR_UP_RESET;
        end
      end
      PWR_POWERED: begin
        if (accept_up) begin
          next_state = PWR_UP_RESET;
        end else if (accept_down) begin
          next_state = PWR_DOWN;
        end
      end
      PWR_UP_RESET: begin
        if (step_timer == STEP_END) begin
          next_state = PWR_UP_RELEASE;
        end
      end
      PWR_UP_RELEASE: begin
        if (step_timer == SECOND_STEP_END) begin
          next_state = PWR_ON;
        end
      end
      PWR_ON: begin
        if (accept_down) begin
          next_state = PWR_DOWN;
        end
      end
      PWR_DOWN: begin
        if (step_timer == THIRD_STEP_END) begin
          next_state = PWR_WAIT_DOWN;
        end
      end
      default: begin
        if (~pwr_ack_synced) begin
          next_state = PWR_OFF;
        end
      end
    endcase
  end

  assign timed_state = state == PWR_UP_RESET | state == PWR_UP_RELEASE | state == PWR_DOWN;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= resume_state;
      resumed <= 1'b1;
      step_timer <= '0;
    end else begin
      state <= next_state;
      resumed <= resumed & state == PWR_WAIT_UP;
      if (next_state != state) begin
        step_timer <= '0;
      end else if (timed_state) begin
        step_timer <= step_timer + 6'd1;
      end
    end
  end

  // tile controls, changed 16 cycles apart
  always_ff @(posedge clk) begin
    if (reset) begin
      xb_reset <= 1'b1;
      xb_clock_on <= 1'b0;
      clamp_open <= 1'b0;
    end else begin
      if (next_state == PWR_UP_RESET & state != PWR_UP_RESET) begin
        xb_clock_on <= 1'b1;
      end
      if (state == PWR_UP_RESET & next_state == PWR_UP_RELEASE) begin
        xb_reset <= 1'b0;
      end
      if (state == PWR_UP_RELEASE & step_timer == STEP_END) begin
        clamp_open <= 1'b1;
      end
      if (next_state == PWR_DOWN & state != PWR_DOWN) begin
        clamp_open <= 1'b0;
      end
      if (state == PWR_DOWN & step_timer == STEP_END) begin
        xb_reset <= 1'b1;
      end
      if (state == PWR_DOWN & step_timer == SECOND_STEP_END) begin
        xb_clock_on <= 1'b0;
      end
    end
  end

  // A core reset leaves the request as it is, so the rail stays up and the
  // sequencer can resume the handshake. Only the power-on reset clears it.
  always_ff @(posedge clk) begin
    if (power_on_reset) begin
      pwr_req_held <= 1'b0;
    end else if (~reset) begin
      if (state == PWR_OFF & next_state == PWR_WAIT_UP) begin
        pwr_req_held <= 1'b1;
      end
      if (state == PWR_DOWN & next_state == PWR_WAIT_DOWN) begin
        pwr_req_held <= 1'b0;
      end
    end
  end

  // scan shift must never request power-down
  assign pwr_req = pwr_req_held | test_mode;

  assign status = {xb_clock_on, xb_reset, clamp_open, pwr_ack_synced, pwr_req, 1'b0, state};

endmodule
