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
  logic [1:0] free_pair [SLOTS_PER_PORT/2];
  logic [1:0] free_quad [SLOTS_PER_PORT/4];
  logic [1:0] free_octet [2];
  logic [1:0] free_count;
  logic [1:0] free_needed;
  logic       ready_idle;
  logic       ready_transfer;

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

  // Ready needs at most three free slots, so they are counted up to three
  function automatic logic [1:0] add_capped(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = 3'(a) + 3'(b);
    return sum > 3'd3 ? 2'd3 : sum[1:0];
  endfunction

  always_comb begin
    for (int i = 0; i < SLOTS_PER_PORT / 2; i++) begin
      free_pair[i] = 2'(!slot_busy[2*i]) + 2'(!slot_busy[2*i+1]);
    end
    for (int i = 0; i < SLOTS_PER_PORT / 4; i++) begin
      free_quad[i] = add_capped(free_pair[2*i], free_pair[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      free_octet[i] = add_capped(free_quad[2*i], free_quad[2*i+1]);
    end
    free_count = add_capped(free_octet[0], free_octet[1]);
  end

  // The lookup in the port register takes a slot at this edge and a transfer
  // now takes one at the next; slots freed at this edge are counted later.
  // Both outcomes are ready before the transfer is known, which then only
  // selects between them beside the pin.
  assign free_needed = 2'd1 + 2'(lookup_valid);
  assign ready_idle = free_count >= free_needed && credit_any;
  assign ready_transfer = free_count > free_needed && credit_spare;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= fire ? ready_transfer : ready_idle;
    end
  end

endmodule
