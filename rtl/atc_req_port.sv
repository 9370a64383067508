// Request port register with the bank and set hash, and the port's ready.
// Ready is registered and only rises when the port will still have a free
// slot and a credit in every bank queue after the transfer it may take.
module atc_req_port
  import atc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      req_valid,
  input  logic [TAG_W-1:0]          req_tag,
  input  logic [CTX_W-1:0]          req_ctx,
  input  logic [VA_W-1:0]           req_va,
  output logic                      req_ready,
  input  logic [SLOTS_PER_PORT-1:0] slot_busy,
  input  logic                      credit_any,
  input  logic                      credit_spare,
  output logic                      lookup_valid,
  output logic [TAG_W-1:0]          lookup_tag,
  output logic [CTX_W-1:0]          lookup_ctx,
  output logic [VA_W-1:0]           lookup_va,
  output logic [BANK_W-1:0]         lookup_bank,
  output logic [SET64_W-1:0]        lookup_set64
);

  logic       fire;
  logic       data_clk;
  logic [4:0] free_count;
  logic [4:0] free_needed;
  logic       slots_ok;
  logic       credits_ok;

  assign fire = req_valid && req_ready;

  // Port register
  atc_clock_gate u_data_gate (
    .clk(clk),
    .en(fire),
    .test_en(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    lookup_tag <= req_tag;
    lookup_ctx <= req_ctx;
    lookup_va <= req_va;
    lookup_bank <= hash_bank(req_ctx, req_va[VA_W-1:21]);
    lookup_set64 <= hash_set64(req_ctx, req_va[VA_W-1:20]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= fire;
    end
  end

  // Ready
  always_comb begin
    free_count = '0;
    for (int i = 0; i < SLOTS_PER_PORT; i++) begin
      free_count = free_count + 5'(!slot_busy[i]);
    end
  end

  // The lookup in the port register takes a slot at this edge and a transfer
  // now takes one at the next; slots freed at this edge are counted later.
  assign free_needed = 5'd1 + 5'(lookup_valid) + 5'(fire);
  assign slots_ok = free_count >= free_needed;
  assign credits_ok = fire ? credit_spare : credit_any;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= slots_ok && credits_ok;
    end
  end

endmodule
