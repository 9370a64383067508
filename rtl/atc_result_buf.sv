// Result buffer of one bank, behind its clamp. An empty buffer passes the
// bank's result straight to the arbiters, so a result without competition
// loses no cycle. Each entry that leaves returns one credit to the bank. The
// arbiters' pop comes late in the cycle, so it only selects between next
// pointer and count values that are ready before it, and an arriving result
// is written at the write pointer even when it leaves at once.
module atc_result_buf
  import atc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic [PORT_W-1:0]   in_port,
  input  logic [SLOT_W-1:0]   in_slot,
  input  logic                in_hit,
  input  logic [PA_W-17:0]    in_pa,
  input  logic [PERM_W-1:0]   in_perm,
  input  logic                pop,
  input  logic                flush,
  output logic                head_valid,
  output logic                head_held,
  output logic [PORT_W-1:0]   held_port,
  output logic [PORT_W-1:0]   head_port,
  output logic [SLOT_W-1:0]   head_slot,
  output logic                head_hit,
  output logic [PA_W-17:0]    head_pa,
  output logic [PERM_W-1:0]   head_perm,
  output logic                res_credit
);

  localparam int PTR_W = $clog2(RESULT_BUF_DEPTH);
  localparam int COUNT_W = $clog2(RESULT_BUF_DEPTH + 1);
  localparam logic [PTR_W-1:0] LAST = PTR_W'(RESULT_BUF_DEPTH - 1);

  typedef struct packed {
    logic [PORT_W-1:0] port;
    logic [SLOT_W-1:0] slot;
    logic              hit;
    logic [PA_W-17:0]  pa;
    logic [PERM_W-1:0] perm;
  } result_t;

  result_t                     incoming;
  result_t                     stored [RESULT_BUF_DEPTH];
  result_t                     head;
  logic [PTR_W-1:0]            read_ptr;
  logic [PTR_W-1:0]            write_ptr;
  logic [COUNT_W-1:0]          count;
  logic                        empty;
  logic                        write;
  logic                        push_held;
  logic                        push_popped;
  logic [PTR_W-1:0]            write_next;
  logic [PTR_W-1:0]            read_next;
  logic [COUNT_W-1:0]          count_held;
  logic [COUNT_W-1:0]          count_popped;
  logic [RESULT_BUF_DEPTH-1:0] entry_clk;

  assign incoming.port = in_port;
  assign incoming.slot = in_slot;
  assign incoming.hit = in_hit;
  assign incoming.pa = in_pa;
  assign incoming.perm = in_perm;

  assign empty = count == '0;
  assign write = in_valid && !flush;
  assign push_held = write;
  assign push_popped = write && !empty;

  // Entries, one clock gate each
  for (genvar i = 0; i < RESULT_BUF_DEPTH; i++) begin : g_entry
    atc_clock_gate u_gate (
      .clk(clk),
      .en(write && write_ptr == PTR_W'(i)),
      .test_en(scan_en),
      .gclk(entry_clk[i])
    );

    result_t data;

    always_ff @(posedge entry_clk[i]) begin
      data <= incoming;
    end

    assign stored[i] = data;
  end

  // Pointers
  assign write_next = (write_ptr == LAST) ? '0 : write_ptr + PTR_W'(1);
  assign read_next = (read_ptr == LAST) ? '0 : read_ptr + PTR_W'(1);
  assign count_held = count + COUNT_W'(push_held);
  assign count_popped = count + COUNT_W'(push_popped) - COUNT_W'(!empty);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else if (pop) begin
      if (push_popped) begin
        write_ptr <= write_next;
      end
      if (!empty) begin
        read_ptr <= read_next;
      end
      count <= count_popped;
    end else begin
      if (push_held) begin
        write_ptr <= write_next;
      end
      count <= count_held;
    end
  end

  // Head, bypassed when empty
  assign head = empty ? incoming : stored[read_ptr];
  assign head_valid = !empty || in_valid;
  assign head_held = !empty;
  assign held_port = stored[read_ptr].port;
  assign head_port = head.port;
  assign head_slot = head.slot;
  assign head_hit = head.hit;
  assign head_pa = head.pa;
  assign head_perm = head.perm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_credit <= 1'b0;
    end else begin
      res_credit <= pop;
    end
  end

endmodule
