// Power controller of the bank rail. It runs the four-phase handshake with the
// regulator and drives the bank clock gates, the bank reset and the clamps.
// Power-up waits for pwr_good, holds the bank reset, waits for the banks'
// clear and then opens the clamps. Power-down drains the banks first. A low
// pwr_good while the banks may be powered is a rail loss, which restarts the
// power-up.
module atc_pwr_ctrl
  import atc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 pwr_good,
  input  logic                 banks_on,
  input  logic                 err_clr,
  input  logic [NUM_BANKS-1:0] init_done,
  input  logic                 drain_idle,
  output logic                 pwr_off_req,
  output logic [NUM_BANKS-1:0] clamp_open,
  output logic [NUM_BANKS-1:0] bank_clk,
  output logic                 bank_rst_n,
  output logic                 to_banks,
  output logic                 rail_loss,
  output logic                 credit_hold,
  output logic [5:0]           status_state,
  output logic                 status_pwr_good,
  output logic                 status_rail_err,
  output logic                 status_init_err
);

  localparam int RESET_HOLD = 16;
  localparam int CLEAR_WAIT = 1024;
  localparam int COUNT_W = $clog2(CLEAR_WAIT + 2);

  typedef enum logic [2:0] {
    OFF = 3'd0,
    POWER_UP = 3'd1,
    CLEAR = 3'd2,
    ON = 3'd3,
    DRAIN = 3'd4,
    POWER_DOWN = 3'd5
  } power_state_t;

  power_state_t         state;
  power_state_t         state_next;
  logic [COUNT_W-1:0]   count;
  logic [COUNT_W-1:0]   count_next;
  logic                 clocks_on;
  logic                 clocks_next;
  logic                 release_next;
  logic [NUM_BANKS-1:0] clamp_reg;
  logic                 clamp_next;
  logic                 rail_err_set;
  logic                 init_err_set;
  logic                 pwr_good_sync;
  logic                 drained;

  atc_sync u_pwr_good_sync (
    .clk(clk),
    .in(pwr_good),
    .out(pwr_good_sync)
  );

  // Drain, seen a cycle late to keep the slots' long path off the clamp
  // registers beside the banks. Nothing new reaches the banks in DRAIN, so
  // an idle drain stays idle. The first DRAIN cycle never counts, since the
  // last ON cycle may still send work.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= state == DRAIN && drain_idle;
    end
  end

  assign rail_loss = !pwr_good_sync && ((state == POWER_UP && clocks_on) || state == CLEAR || state == ON || state == DRAIN);
  assign to_banks = state == ON && pwr_good_sync;
  assign credit_hold = !(state == ON || state == DRAIN);

  // Sequence. In CLEAR the count stops at CLEAR_WAIT + 1 when a bank has not
  // finished its clear.
  always_comb begin
    state_next = state;
    count_next = count;
    clocks_next = clocks_on;
    release_next = bank_rst_n;
    clamp_next = clamp_reg[0];
    rail_err_set = 1'b0;
    init_err_set = 1'b0;
    if (rail_loss) begin
      state_next = POWER_UP;
      clocks_next = 1'b0;
      release_next = 1'b0;
      clamp_next = 1'b0;
      rail_err_set = 1'b1;
    end else begin
      case (state)
        OFF: begin
          if (banks_on) begin
            state_next = POWER_UP;
          end
        end
        POWER_UP: begin
          if (clocks_on) begin
            if (count == COUNT_W'(RESET_HOLD - 1)) begin
              state_next = CLEAR;
              count_next = '0;
              release_next = 1'b1;
            end else begin
              count_next = count + COUNT_W'(1);
            end
          end else if (pwr_good_sync) begin
            if (banks_on) begin
              clocks_next = 1'b1;
              count_next = '0;
            end else begin
              state_next = POWER_DOWN;
            end
          end
        end
        CLEAR: begin
          if (!banks_on) begin
            state_next = POWER_DOWN;
            clocks_next = 1'b0;
            release_next = 1'b0;
            clamp_next = 1'b0;
          end else if (count == COUNT_W'(CLEAR_WAIT - 1)) begin
            count_next = count + COUNT_W'(1);
            clamp_next = 1'b1;
          end else if (count == COUNT_W'(CLEAR_WAIT)) begin
            if (init_done == '1) begin
              state_next = ON;
            end else begin
              count_next = count + COUNT_W'(1);
              clamp_next = 1'b0;
              init_err_set = 1'b1;
            end
          end else if (count < COUNT_W'(CLEAR_WAIT)) begin
            count_next = count + COUNT_W'(1);
          end
        end
        ON: begin
          if (!banks_on) begin
            state_next = DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            state_next = POWER_DOWN;
            clocks_next = 1'b0;
            release_next = 1'b0;
            clamp_next = 1'b0;
          end
        end
        POWER_DOWN: begin
          if (!pwr_good_sync) begin
            state_next = OFF;
          end
        end
        default: begin
          state_next = POWER_UP;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= banks_on ? POWER_UP : POWER_DOWN;
      count <= '0;
      clocks_on <= 1'b0;
      bank_rst_n <= 1'b0;
      clamp_reg <= '0;
      pwr_off_req <= 1'b0;
    end else begin
      state <= state_next;
      count <= count_next;
      clocks_on <= clocks_next;
      bank_rst_n <= release_next;
      clamp_reg <= {NUM_BANKS{clamp_next}};
      pwr_off_req <= !test_mode && (state_next == POWER_DOWN || state_next == OFF);
    end
  end

  // Test mode opens the clamps and the clock gates. Each bank has its own copy
  // of the clamp register, placed beside its clamps.
  assign clamp_open = clamp_reg | {NUM_BANKS{test_mode}};

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    atc_clock_gate u_clock_gate (
      .clk(clk),
      .en(clocks_on),
      .test_en(test_mode),
      .gclk(bank_clk[b])
    );
  end

  // Status, the state one-hot so that the APB side never sees a mix of two
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_state <= banks_on ? 6'(1 << POWER_UP) : 6'(1 << POWER_DOWN);
      status_rail_err <= 1'b0;
      status_init_err <= 1'b0;
    end else begin
      status_state <= 6'(1) << state_next;
      status_rail_err <= !err_clr && (status_rail_err || rail_err_set);
      status_init_err <= !err_clr && (status_init_err || init_err_set);
    end
  end

  assign status_pwr_good = pwr_good_sync;

endmodule
