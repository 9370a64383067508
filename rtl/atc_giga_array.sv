// The sixteen 1 GB entries. The four port registers search them in parallel
// for the index of a hit, and the response stage reads the entry by that
// index. One maintenance port fills or clears, walking the entries one a
// cycle while the sequencer holds its request. A fill overwrites the entry of
// its context and page, else takes the lowest free entry, else the one that
// the replacement pointer names. A clear removes every entry of its scope
// with a page in its range, and a fill finds its page as a range of one.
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
  input  logic [1:0]                      maint_scope,
  input  logic [CTX_W-1:0]                maint_ctx,
  input  logic [VA_W-31:0]                maint_first,
  input  logic [7:0]                      maint_span,
  input  logic [PA_W-31:0]                fill_pa,
  input  logic [PERM_W-1:0]               fill_perm,
  output logic                            maint_done,
  output logic                            replaced_valid,
  output logic [$clog2(GIGA_ENTRIES)-1:0] replaced_index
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
  logic [CTX_W-1:0]        visit_ctx;
  logic [VA_W-31:0]        visit_vpn;
  logic [GIGA_ENTRIES-1:0] valid;
  logic [GIGA_ENTRIES-1:0] at_walk;
  logic [GIGA_ENTRIES-1:0] lowest_free;
  logic [GIGA_ENTRIES-1:0] victim;
  logic [GIGA_ENTRIES-1:0] write;
  logic [GIGA_ENTRIES-1:0] clear;
  logic [GIGA_ENTRIES-1:0] entry_clk;
  logic [INDEX_W-1:0]      replace_ptr;
  logic [INDEX_W-1:0]      write_index;
  logic [INDEX_W-1:0]      walk;
  logic                    walk_last;
  logic                    visit_selected;
  logic                    fill;
  logic                    fill_place;
  logic                    fill_new;
  logic [VA_W-31:0]        distance;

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

  // Maintenance walk, one entry a cycle. A fill stops at the entry of its
  // page, or places itself after the last entry.
  assign walk_last = walk == INDEX_W'(GIGA_ENTRIES - 1);
  assign visit_ctx = entry[walk].ctx;
  assign visit_vpn = entry[walk].vpn;
  assign distance = visit_vpn - maint_first;

  always_comb begin
    if (!valid[walk]) begin
      visit_selected = 1'b0;
    end else if (maint_scope == SCOPE_RANGE) begin
      visit_selected = visit_ctx == maint_ctx && distance[VA_W-31:8] == '0 && distance[7:0] <= maint_span;
    end else if (maint_scope == SCOPE_CONTEXT) begin
      visit_selected = visit_ctx == maint_ctx;
    end else begin
      visit_selected = 1'b1;
    end
  end

  always_comb begin
    for (int i = 0; i < GIGA_ENTRIES; i++) begin
      at_walk[i] = walk == INDEX_W'(i);
    end
  end

  assign fill = maint_valid && maint_fill;
  assign fill_place = fill && (visit_selected || walk_last);
  assign fill_new = !visit_selected;
  assign maint_done = maint_valid && (maint_fill ? fill_place : walk_last);
  assign clear = (maint_valid && !maint_fill && visit_selected) ? at_walk : '0;

  always_ff @(posedge clk) begin
    if (!rst_n || !maint_valid || maint_done) begin
      walk <= '0;
    end else begin
      walk <= walk + INDEX_W'(1);
    end
  end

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

  // A fill that gives an entry to another page tells the slots that hold its
  // index, one cycle later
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
      replaced_valid <= 1'b0;
      replaced_index <= '0;
    end else begin
      replaced_valid <= fill_place && fill_new;
      replaced_index <= write_index;
    end
  end

  assign fill_entry.ctx = maint_ctx;
  assign fill_entry.vpn = maint_first;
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      replace_ptr <= '0;
    end else begin
      valid <= (valid & ~clear) | write;
      if (fill_place && fill_new && valid == '1) begin
        replace_ptr <= replace_ptr + INDEX_W'(1);
      end
    end
  end

endmodule
