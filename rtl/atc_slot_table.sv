// Sixteen lookup slots of one request port. A slot is written when its lookup
// leaves the port register and keeps the tag, context, address and 1 GB result
// until the response has left, and after a miss until the miss port has taken
// the address. The 1 GB result is the index of the hit entry, which is read
// for the response, and it holds only while that entry holds the slot's
// page. The response register joins the slot with the selected result, and a
// bank hit wins over a 1 GB hit.
module atc_slot_table
  import atc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            alloc_valid,
  input  logic                            to_banks,
  input  logic [TAG_W-1:0]                alloc_tag,
  input  logic [CTX_W-1:0]                alloc_ctx,
  input  logic [VA_W-1:0]                 alloc_va,
  input  logic                            giga_hit,
  input  logic [$clog2(GIGA_ENTRIES)-1:0] giga_index,
  input  logic                            giga_changed_valid,
  input  logic [$clog2(GIGA_ENTRIES)-1:0] giga_changed_index,
  input  logic                            giga_changed_filled,
  input  logic [CTX_W-1:0]                giga_fill_ctx,
  input  logic [VA_W-31:0]                giga_fill_vpn,
  output logic [$clog2(GIGA_ENTRIES)-1:0] giga_read_index,
  input  logic [PA_W-31:0]                giga_read_pa,
  input  logic [PERM_W-1:0]               giga_read_perm,
  output logic [SLOT_W-1:0]               alloc_slot,
  output logic [SLOTS_PER_PORT-1:0]       slot_busy,
  output logic                            bank_held,
  output logic [SLOTS_PER_PORT-1:0]       wait_next,
  input  logic                            rail_loss,
  output logic                            own_valid,
  output logic [SLOT_W-1:0]               own_slot,
  output logic                            own_drop,
  input  logic                            own_grant,
  input  logic                            result_valid,
  input  logic [SLOT_W-1:0]               result_slot,
  input  logic                            result_drop,
  input  logic                            result_hit,
  input  logic [PA_W-17:0]                result_pa,
  input  logic [PERM_W-1:0]               result_perm,
  output logic [SLOTS_PER_PORT-1:0]       miss_request,
  output logic [CTX_W+VA_W-17:0]          miss_address [SLOTS_PER_PORT],
  input  logic [SLOTS_PER_PORT-1:0]       miss_pick,
  input  logic [SLOTS_PER_PORT-1:0]       miss_take,
  output logic                            rsp_valid,
  output logic [TAG_W-1:0]                rsp_tag,
  output logic                            rsp_hit,
  output logic [PA_W-1:0]                 rsp_pa,
  output logic [PERM_W-1:0]               rsp_perm
);

  typedef struct packed {
    logic [TAG_W-1:0]                tag;
    logic [CTX_W-1:0]                ctx;
    logic [VA_W-1:0]                 va;
    logic [$clog2(GIGA_ENTRIES)-1:0] giga_index;
  } slot_entry_t;

  typedef enum logic [2:0] {
    FREE,
    AT_BANK,
    OWN,
    OWN_MISS,
    MISS_WAIT,
    MISS_SENT
  } slot_state_t;

  slot_state_t               state [SLOTS_PER_PORT];
  slot_state_t               state_next [SLOTS_PER_PORT];
  slot_entry_t               entry [SLOTS_PER_PORT];
  slot_entry_t               write_entry;
  logic [SLOTS_PER_PORT-1:0] giga_hit_seen;
  logic [SLOTS_PER_PORT-1:0] giga_hit_held;
  logic [SLOTS_PER_PORT-1:0] giga_changed;
  logic [SLOTS_PER_PORT-1:0] giga_fill_page;
  logic [SLOT_W-1:0]         scan_slot;
  logic                      scan_match;
  logic                      alloc_match;
  logic [SLOTS_PER_PORT-1:0] giga_hit_now;
  logic [TAG_W-1:0]          result_tag;
  logic [29:0]               result_va;
  logic [SLOTS_PER_PORT-1:0] free;
  logic [SLOTS_PER_PORT-1:0] alloc_onehot;
  logic [SLOTS_PER_PORT-1:0] write;
  logic [SLOTS_PER_PORT-1:0] slot_clk;
  logic [SLOTS_PER_PORT-1:0] responding;
  logic [SLOTS_PER_PORT-1:0] own_request;
  logic [SLOTS_PER_PORT-1:0] own_candidate;
  logic [SLOTS_PER_PORT-1:0] own_choice;
  logic [SLOTS_PER_PORT-1:0] own_held;
  logic [SLOT_W-1:0]         own_choice_slot;
  logic                      own_choice_drop;
  logic                      own_load;
  logic [SLOTS_PER_PORT-1:0] held_by_bank;
  logic                      result_giga;
  logic                      final_hit;

  // Allocation, lowest free slot first
  always_comb begin
    for (int s = 0; s < SLOTS_PER_PORT; s++) begin
      free[s] = state[s] == FREE;
    end
  end

  assign alloc_onehot = free & (~free + SLOTS_PER_PORT'(1));
  assign write = alloc_valid ? alloc_onehot : '0;
  assign slot_busy = ~free;

  always_comb begin
    alloc_slot = '0;
    for (int s = 0; s < SLOTS_PER_PORT; s++) begin
      if (alloc_onehot[s]) begin
        alloc_slot = alloc_slot | SLOT_W'(s);
      end
    end
  end

  assign write_entry.tag = alloc_tag;
  assign write_entry.ctx = alloc_ctx;
  assign write_entry.va = alloc_va;
  assign write_entry.giga_index = giga_index;

  // Slot contents, one clock gate each
  for (genvar s = 0; s < SLOTS_PER_PORT; s++) begin : g_slot
    atc_clock_gate u_gate (
      .clk(clk),
      .en(write[s]),
      .test_en(scan_en),
      .gclk(slot_clk[s])
    );

    slot_entry_t stored;

    always_ff @(posedge slot_clk[s]) begin
      stored <= write_entry;
    end

    assign entry[s] = stored;

    assign miss_address[s] = {entry[s].ctx, entry[s].va[VA_W-1:16]};
  end

  // Slots that hold the page of the 1 GB fill in progress. One slot a cycle is
  // compared, and each slot as it is written, so every bit is up to date
  // once the fill page has stood for 16 cycles. A fill that gives an entry to
  // a new page has visited all 16 entries first, one a cycle, with its page
  // standing throughout.
  assign scan_match = entry[scan_slot].ctx == giga_fill_ctx && entry[scan_slot].va[VA_W-1:30] == giga_fill_vpn;
  assign alloc_match = alloc_ctx == giga_fill_ctx && alloc_va[VA_W-1:30] == giga_fill_vpn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_slot <= '0;
    end else begin
      scan_slot <= scan_slot + SLOT_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS_PER_PORT; s++) begin
      if (write[s]) begin
        giga_fill_page[s] <= alloc_match;
      end else if (scan_slot == SLOT_W'(s)) begin
        giga_fill_page[s] <= scan_match;
      end
    end
  end

  // 1 GB hits. A hit holds while its entry holds the slot's context and page,
  // so every change of the entry decides it again: a clear ends it, and a
  // fill keeps or restores it only with the slot's page. The change arrives
  // one cycle after the entry's edge, so it also reaches a slot written at
  // that edge, and the response takes the new value in that cycle.
  always_comb begin
    for (int s = 0; s < SLOTS_PER_PORT; s++) begin
      giga_changed[s] = giga_changed_valid && entry[s].giga_index == giga_changed_index;
      giga_hit_now[s] = giga_changed[s] ? giga_hit_seen[s] && giga_changed_filled && giga_fill_page[s]
                                        : giga_hit_held[s];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS_PER_PORT; s++) begin
      if (!rst_n) begin
        giga_hit_seen[s] <= 1'b0;
        giga_hit_held[s] <= 1'b0;
      end else if (write[s]) begin
        giga_hit_seen[s] <= giga_hit;
        giga_hit_held[s] <= giga_hit;
      end else begin
        giga_hit_held[s] <= giga_hit_now[s];
      end
    end
  end

  // Own answers, round robin over the slots into a register that the
  // response arbiter reads, so that its choice does not wait for this one.
  // The answer taken at this edge is left out of the next choice.
  always_comb begin
    for (int s = 0; s < SLOTS_PER_PORT; s++) begin
      own_request[s] = state[s] == OWN || state[s] == OWN_MISS;
      held_by_bank[s] = state[s] == AT_BANK;
      miss_request[s] = state[s] == MISS_WAIT;
    end
  end

  assign own_load = !own_valid || own_grant;
  assign own_candidate = own_request & ~own_held & ~responding;

  atc_rr_arbiter #(
    .WIDTH(SLOTS_PER_PORT)
  ) u_own_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(own_candidate),
    .advance(own_load),
    .grant(own_choice)
  );

  always_comb begin
    own_choice_slot = '0;
    own_choice_drop = 1'b0;
    for (int s = 0; s < SLOTS_PER_PORT; s++) begin
      if (own_choice[s]) begin
        own_choice_slot = own_choice_slot | SLOT_W'(s);
        own_choice_drop = own_choice_drop | (state[s] == OWN_MISS);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_valid <= 1'b0;
      own_held <= '0;
    end else if (own_load) begin
      own_valid <= own_candidate != '0;
      own_held <= own_choice;
    end
  end

  always_ff @(posedge clk) begin
    if (own_load) begin
      own_slot <= own_choice_slot;
      own_drop <= own_choice_drop;
    end
  end

  assign bank_held = held_by_bank != '0;

  // Response join
  assign result_tag = entry[result_slot].tag;
  assign result_va = entry[result_slot].va[29:0];
  assign giga_read_index = entry[result_slot].giga_index;
  assign result_giga = giga_hit_now[result_slot] && !result_drop;
  assign final_hit = result_hit || result_giga;

  always_ff @(posedge clk) begin
    if (!rst_n || !result_valid) begin
      rsp_valid <= 1'b0;
      rsp_tag <= '0;
      rsp_hit <= 1'b0;
      rsp_pa <= '0;
      rsp_perm <= '0;
    end else begin
      rsp_valid <= 1'b1;
      rsp_tag <= result_tag;
      rsp_hit <= final_hit;
      if (result_hit) begin
        rsp_pa <= {result_pa, result_va[15:0]};
        rsp_perm <= result_perm;
      end else if (result_giga) begin
        rsp_pa <= {giga_read_pa, result_va};
        rsp_perm <= giga_read_perm;
      end else begin
        rsp_pa <= '0;
        rsp_perm <= '0;
      end
    end
  end

  // Slot states. A slot waits for its answer until the cycle in which the
  // response register takes it, one cycle after its selection, so that the
  // selection's long path from the banks ends in the response arbiter.
  always_comb begin
    for (int s = 0; s < SLOTS_PER_PORT; s++) begin
      responding[s] = result_valid && result_slot == SLOT_W'(s);
    end
  end

  // A result already selected at the edge of a rail loss is still answered
  // from the bank, even where its slot has become a miss at that edge. Every
  // other slot that the banks hold becomes a miss.
  always_comb begin
    for (int s = 0; s < SLOTS_PER_PORT; s++) begin
      state_next[s] = state[s];
      case (state[s])
        FREE: begin
          if (write[s]) begin
            state_next[s] = to_banks ? AT_BANK : OWN;
          end
        end
        AT_BANK: begin
          if (responding[s]) begin
            state_next[s] = final_hit ? FREE : MISS_WAIT;
          end else if (rail_loss) begin
            state_next[s] = OWN_MISS;
          end
        end
        OWN,
        OWN_MISS: begin
          if (responding[s]) begin
            state_next[s] = final_hit ? FREE : MISS_WAIT;
          end
        end
        MISS_WAIT: begin
          if (miss_pick[s]) begin
            state_next[s] = MISS_SENT;
          end
        end
        MISS_SENT: begin
          if (miss_take[s]) begin
            state_next[s] = FREE;
          end
        end
        default: begin
          state_next[s] = FREE;
        end
      endcase
    end
  end

  // Slots that owe a response after this edge, kept apart from the miss port
  // handshake, which never changes them
  always_comb begin
    for (int s = 0; s < SLOTS_PER_PORT; s++) begin
      wait_next[s] = (state[s] inside {AT_BANK, OWN, OWN_MISS} && !responding[s]) || write[s];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS_PER_PORT; s++) begin
      if (!rst_n) begin
        state[s] <= FREE;
      end else begin
        state[s] <= state_next[s];
      end
    end
  end

endmodule
