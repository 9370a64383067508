// The sixteen 1 GB entries. The four port registers search them in parallel
// for the index of a hit, which the response stage reads again, and every
// entry that a fill gives to a new page or a clear empties is reported. One
// maintenance port fills or clears one entry a cycle: an entry is read into a
// register ahead of its turn, compared in its turn and acted on in the cycle
// after, so a request takes one cycle more than the entries it visits. A fill
// overwrites the entry of its context and page, else takes the lowest free
// entry, else the one that the replacement pointer names, and a clear removes
// every entry of its scope with a page in its range.
module atc_giga_array
  import atc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [CTX_W-1:0]                search_ctx [NUM_PORTS],
  input  logic [VA_W-31:0]                search_vpn [NUM_PORTS],
  output logic [NUM_PORTS-1:0]            search_hit,
  output logic [$clog2(GIGA_ENTRIES)-1:0] search_index [NUM_PORTS],
  input  logic [$clog2(GIGA_ENTRIES)-1:0] read_index [NUM_PORTS],
  output logic [PA_W-31:0]                read_pa [NUM_PORTS],
  output logic [PERM_W-1:0]               read_perm [NUM_PORTS],
  input  logic                            maint_valid,
  input  logic                            maint_fill,
  input  logic [1:0]                      clear_scope,
  input  logic [CTX_W-1:0]                clear_ctx,
  input  logic [VA_W-31:0]                clear_first,
  input  logic [7:0]                      clear_span,
  input  logic [CTX_W-1:0]                fill_ctx,
  input  logic [VA_W-31:0]                fill_vpn,
  input  logic [PA_W-31:0]                fill_pa,
  input  logic [PERM_W-1:0]               fill_perm,
  output logic                            maint_done,
  output logic                            changed_valid,
  output logic [$clog2(GIGA_ENTRIES)-1:0] changed_index,
  output logic                            changed_filled
);

  localparam int INDEX_W = $clog2(GIGA_ENTRIES);

  typedef struct packed {
    logic [CTX_W-1:0]  ctx;
    logic [VA_W-31:0]  vpn;
    logic [PA_W-31:0]  pa;
    logic [PERM_W-1:0] perm;
  } giga_entry_t;

  giga_entry_t             entry [GIGA_ENTRIES];
  giga_entry_t             fill_entry;
  logic                    visit_valid;
  logic [CTX_W-1:0]        visit_ctx;
  logic [VA_W-31:0]        visit_vpn;
  logic [GIGA_ENTRIES-1:0] valid;
  logic [GIGA_ENTRIES-1:0] valid_next;
  logic [GIGA_ENTRIES-1:0] at_walk;
  logic [GIGA_ENTRIES-1:0] lowest_free;
  logic [GIGA_ENTRIES-1:0] victim;
  logic [GIGA_ENTRIES-1:0] write;
  logic [GIGA_ENTRIES-1:0] clear;
  logic [GIGA_ENTRIES-1:0] entry_clk;
  logic [INDEX_W-1:0]      replace_ptr;
  logic [INDEX_W-1:0]      write_index;
  logic [INDEX_W-1:0]      walk;
  logic [INDEX_W-1:0]      walk_next;
  logic                    visit_selected;
  logic                    compared;
  logic [INDEX_W-1:0]      compared_index;
  logic                    compared_selected;
  logic                    compared_last;
  logic                    fill;
  logic                    fill_place;
  logic                    fill_new;
  logic [8:0]              low_distance;
  logic [VA_W-31:8]        next_high;
  logic                    in_range;

  // Search
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      search_hit[p] = 1'b0;
      search_index[p] = '0;
      for (int i = 0; i < GIGA_ENTRIES; i++) begin
        if (valid[i] && entry[i].ctx == search_ctx[p] && entry[i].vpn == search_vpn[p]) begin
          search_hit[p] = 1'b1;
          search_index[p] = search_index[p] | INDEX_W'(i);
        end
      end
    end
  end

  // Read by index
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      read_pa[p] = entry[read_index[p]].pa;
      read_perm[p] = entry[read_index[p]].perm;
    end
  end

  // Maintenance walk, one entry a cycle. The entry of the next turn is read
  // as it will be after this edge, since the last action of a fill may write
  // it at the same edge.
  assign walk_next = (maint_valid && !maint_done) ? walk + INDEX_W'(1) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk <= '0;
      compared <= 1'b0;
      visit_valid <= 1'b0;
    end else begin
      walk <= walk_next;
      compared <= maint_valid && !maint_done;
      visit_valid <= valid_next[walk_next];
    end
  end

  always_ff @(posedge clk) begin
    if (write[walk_next]) begin
      visit_ctx <= fill_entry.ctx;
      visit_vpn <= fill_entry.vpn;
    end else begin
      visit_ctx <= entry[walk_next].ctx;
      visit_vpn <= entry[walk_next].vpn;
    end
  end

  // Compare, into a register. A fill stops at the entry of its page, or
  // places itself after the last entry. The range test avoids a long carry:
  // the low byte of the distance from the first page decides whether the
  // upper bits must equal those of the first page or the ones after.
  assign low_distance = {1'b0, visit_vpn[7:0]} - {1'b0, clear_first[7:0]};
  assign next_high = clear_first[VA_W-31:8] + 1'b1;
  assign in_range = (low_distance[8] ? visit_vpn[VA_W-31:8] == next_high : visit_vpn[VA_W-31:8] == clear_first[VA_W-31:8])
                    && low_distance[7:0] <= clear_span;

  always_comb begin
    if (!visit_valid) begin
      visit_selected = 1'b0;
    end else if (maint_fill) begin
      visit_selected = visit_ctx == fill_ctx && visit_vpn == fill_vpn;
    end else if (clear_scope == SCOPE_RANGE) begin
      visit_selected = visit_ctx == clear_ctx && in_range;
    end else if (clear_scope == SCOPE_CONTEXT) begin
      visit_selected = visit_ctx == clear_ctx;
    end else begin
      visit_selected = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    compared_index <= walk;
    compared_selected <= visit_selected;
    compared_last <= walk == INDEX_W'(GIGA_ENTRIES - 1);
  end

  // Action on the compared entry
  always_comb begin
    for (int i = 0; i < GIGA_ENTRIES; i++) begin
      at_walk[i] = compared_index == INDEX_W'(i);
    end
  end

  assign fill = maint_valid && maint_fill && compared;
  assign fill_place = fill && (compared_selected || compared_last);
  assign fill_new = !compared_selected;
  assign maint_done = maint_valid && compared && (maint_fill ? fill_place : compared_last);
  assign clear = (maint_valid && !maint_fill && compared && compared_selected) ? at_walk : '0;

  // Fill placement
  assign lowest_free = ~valid & (valid + GIGA_ENTRIES'(1));

  always_comb begin
    for (int i = 0; i < GIGA_ENTRIES; i++) begin
      victim[i] = replace_ptr == INDEX_W'(i);
    end
  end

  always_comb begin
    if (!fill_place) begin
      write = '0;
    end else if (!fill_new) begin
      write = at_walk;
    end else if (valid == '1) begin
      write = victim;
    end else begin
      write = lowest_free;
    end
  end

  // A fill that gives an entry to a new page, or a clear, tells the slots that
  // hold its index one cycle later, when the entry holds its new state. A fill
  // that only updates its page's entry is no change for them.
  always_comb begin
    write_index = '0;
    for (int i = 0; i < GIGA_ENTRIES; i++) begin
      if (write[i]) begin
        write_index = write_index | INDEX_W'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      changed_valid <= 1'b0;
      changed_index <= '0;
      changed_filled <= 1'b0;
    end else begin
      changed_valid <= (fill_place && fill_new) || clear != '0;
      changed_index <= fill_place ? write_index : compared_index;
      changed_filled <= fill_place;
    end
  end

  assign fill_entry.ctx = fill_ctx;
  assign fill_entry.vpn = fill_vpn;
  assign fill_entry.pa = fill_pa;
  assign fill_entry.perm = fill_perm;

  // Entries, one clock gate each
  for (genvar i = 0; i < GIGA_ENTRIES; i++) begin : g_entry
    giga_entry_t stored;

    atc_clock_gate u_gate (
      .clk(clk),
      .en(write[i]),
      .test_en(scan_en),
      .gclk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= fill_entry;
    end

    assign entry[i] = stored;
  end

  assign valid_next = (valid & ~clear) | write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      replace_ptr <= '0;
    end else begin
      valid <= valid_next;
      if (fill_place && fill_new && valid == '1) begin
        replace_ptr <= replace_ptr + INDEX_W'(1);
      end
    end
  end

endmodule
