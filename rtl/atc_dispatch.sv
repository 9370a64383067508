// Dispatch register of one request port and its credits for the eight bank
// queues. The register is broadcast to every bank with one valid per bank. A
// credit is taken when a lookup enters the register and comes back through a
// register from the bank's queue pop.
module atc_dispatch
  import atc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 lookup_valid,
  input  logic                 to_banks,
  input  logic [BANK_W-1:0]    lookup_bank,
  input  logic [SLOT_W-1:0]    lookup_slot,
  input  logic [CTX_W-1:0]     lookup_ctx,
  input  logic [VA_W-1:16]     lookup_va,
  input  logic [SET64_W-1:0]   lookup_set64,
  input  logic [NUM_BANKS-1:0] bank_pop,
  input  logic                 credit_hold,
  output logic [NUM_BANKS-1:0] lk_valid,
  output logic [SLOT_W-1:0]    lk_slot,
  output logic [CTX_W-1:0]     lk_ctx,
  output logic [VA_W-1:16]     lk_va,
  output logic [SET64_W-1:0]   lk_set64,
  output logic [SET2M_W-1:0]   lk_set2m,
  output logic                 credit_any,
  output logic                 credit_spare
);

  localparam int CREDIT_W = $clog2(BANK_QUEUE_DEPTH + 1);

  logic                 dispatch;
  logic                 data_clk;
  logic [NUM_BANKS-1:0] take;
  logic [NUM_BANKS-1:0] pop_returned;
  logic [CREDIT_W-1:0]  credit [NUM_BANKS];
  logic [CREDIT_W-1:0]  credit_next [NUM_BANKS];
  logic [NUM_BANKS-1:0] has_one;
  logic [NUM_BANKS-1:0] has_two;

  assign dispatch = lookup_valid && to_banks;

  // Dispatch register
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      take[b] = dispatch && (lookup_bank == BANK_W'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid <= '0;
    end else begin
      lk_valid <= take;
    end
  end

  atc_clock_gate u_data_gate (
    .clk(clk),
    .en(dispatch),
    .test_en(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    lk_slot <= lookup_slot;
    lk_ctx <= lookup_ctx;
    lk_va <= lookup_va;
    lk_set64 <= lookup_set64;
  end

  // The 2 MB set is the low part of the region set
  assign lk_set2m = lk_set64[SET2M_W-1:0];

  // Queue credits
  always_ff @(posedge clk) begin
    if (!rst_n || credit_hold) begin
      pop_returned <= '0;
    end else begin
      pop_returned <= bank_pop;
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (credit_hold) begin
        credit_next[b] = CREDIT_W'(BANK_QUEUE_DEPTH);
      end else begin
        credit_next[b] = credit[b] - CREDIT_W'(take[b]) + CREDIT_W'(pop_returned[b]);
      end
      has_one[b] = credit_next[b] != '0;
      has_two[b] = credit_next[b] > CREDIT_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (!rst_n) begin
        credit[b] <= CREDIT_W'(BANK_QUEUE_DEPTH);
      end else begin
        credit[b] <= credit_next[b];
      end
    end
  end

  assign credit_any = &has_one;
  assign credit_spare = &has_two;

endmodule
