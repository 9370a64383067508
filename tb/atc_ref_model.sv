// Reference model of Lyndhurst-ATC translations, fills and invalidations
package atc_ref_model_pkg;

  // Page classes of a result
  localparam int CLASS_64K = 1;
  localparam int CLASS_2M = 2;
  localparam int CLASS_1G = 3;

  // Operation kinds
  localparam int OP_FILL = 0;
  localparam int OP_INV = 1;
  localparam int OP_WIPE = 2;

  typedef struct packed {
    bit [15:0] ctx;
    bit [36:0] vtag;
    bit [35:0] pa_base;
    bit [15:0] mask;
    bit [3:0] perm;
  } region_t;

  typedef struct packed {
    bit [15:0] ctx;
    bit [35:0] vtag;
    bit [30:0] pa;
    bit [31:0] mask;
    bit [3:0] perm;
  } page2m_t;

  typedef struct packed {
    bit valid;
    bit [15:0] ctx;
    bit [26:0] vtag;
    bit [21:0] pa;
    bit [3:0] perm;
  } giga_t;

  // One 2 MB set with the four region sets that share its index
  typedef struct {
    region_t region[4][2];
    bit region_replace[4];
    page2m_t page[2];
    bit page_replace;
  } group_t;

  typedef struct {
    giga_t entry[16];
    bit [3:0] pointer;
  } giga_array_t;

  // A fill, an invalidation, or the loss of every bank entry
  typedef struct {
    int kind;
    bit [15:0] ctx;
    bit [40:0] va;
    bit [35:0] pa;
    bit [3:0] perm;
    bit [1:0] size;
    bit [20:0] pages;
    bit [1:0] scope;
  } op_t;

  typedef struct packed {
    bit hit;
    bit [1:0] page_class;
    bit [51:0] pa;
    bit [3:0] perm;
  } result_t;

  // Hash
  function automatic bit [2:0] hash_bank(bit [15:0] ctx, bit [56:0] va);
    bit [2:0] bank;
    for (int i = 0; i < 3; i++) begin
      bank[i] = va[21 + i] ^ va[24 + i] ^ va[27 + i] ^ ctx[i];
    end
    return bank;
  endfunction

  function automatic bit [5:0] hash_set2m(bit [15:0] ctx, bit [56:0] va);
    bit [5:0] set;
    for (int j = 0; j < 6; j++) begin
      set[j] = va[30 + j] ^ va[36 + j] ^ va[42 + j] ^ ctx[3 + j];
    end
    return set;
  endfunction

  function automatic bit [7:0] hash_set64(bit [15:0] ctx, bit [56:0] va);
    return {va[20], va[29] ^ ctx[9], hash_set2m(ctx, va)};
  endfunction

  // Region set of a group
  function automatic int region_index(bit [15:0] ctx, bit [56:0] va);
    return int'({va[20], va[29] ^ ctx[9]});
  endfunction

  function automatic bit page_in_range(bit [40:0] page, bit [40:0] first, bit [20:0] pages);
    bit [40:0] offset;
    offset = page - first;
    return offset < {20'd0, pages};
  endfunction

  function automatic int new_way(bit occupied0, bit occupied1, bit replace);
    if (!occupied0) begin
      return 0;
    end
    if (!occupied1) begin
      return 1;
    end
    return int'(replace);
  endfunction

  function automatic bit [56:0] op_va(op_t op);
    return {op.va, 16'h0000};
  endfunction

  // Invalidation inside one 2 MB page, sent to the hashed bank alone
  function automatic bit inv_is_local(op_t op);
    bit [40:0] last;
    if (op.scope != 2'd0 || op.pages == 21'd0) begin
      return 0;
    end
    last = op.va + 41'(op.pages) - 41'd1;
    return last[40:5] == op.va[40:5] && last >= op.va;
  endfunction

  // Group state

  function automatic void clear_group(inout group_t g);
    for (int r = 0; r < 4; r++) begin
      for (int w = 0; w < 2; w++) begin
        g.region[r][w] = '0;
      end
      g.region_replace[r] = 0;
    end
    for (int w = 0; w < 2; w++) begin
      g.page[w] = '0;
    end
    g.page_replace = 0;
  endfunction

  function automatic int find_page(group_t g, bit [15:0] ctx, bit [35:0] vtag);
    for (int w = 0; w < 2; w++) begin
      if (g.page[w].mask != 0 && g.page[w].ctx == ctx && g.page[w].vtag == vtag) begin
        return w;
      end
    end
    return -1;
  endfunction

  function automatic void promote(inout group_t g, input int r, input int way, input bit [56:0] va);
    region_t region;
    int slot;
    region = g.region[r][way];
    if (region.pa_base[4:0] != {va[20], 4'b0000}) begin
      return;
    end
    slot = find_page(g, region.ctx, va[56:21]);
    if (slot >= 0) begin
      if (g.page[slot].pa != region.pa_base[35:5] || g.page[slot].perm != region.perm) begin
        return;
      end
    end else begin
      slot = new_way(g.page[0].mask != 0, g.page[1].mask != 0, g.page_replace);
      g.page[slot] = '{ctx: region.ctx, vtag: va[56:21], pa: region.pa_base[35:5], mask: '0,
                       perm: region.perm};
      g.page_replace = (slot == 0);
    end
    if (va[20]) begin
      g.page[slot].mask[31:16] = 16'hffff;
    end else begin
      g.page[slot].mask[15:0] = 16'hffff;
    end
    g.region[r][way].mask = '0;
  endfunction

  function automatic void fill_64k(inout group_t g, input op_t op);
    bit [56:0] va;
    bit [3:0] page;
    int r;
    int way;
    va = op_va(op);
    page = va[19:16];
    r = region_index(op.ctx, va);
    way = -1;
    for (int w = 0; w < 2; w++) begin
      if (g.region[r][w].mask != 0 && g.region[r][w].ctx == op.ctx && g.region[r][w].vtag == va[56:20]) begin
        way = w;
      end
    end

    // extension, replacement or new region
    if (way >= 0 && g.region[r][way].perm == op.perm && 36'(g.region[r][way].pa_base + 36'(page)) == op.pa) begin
      g.region[r][way].mask[page] = 1'b1;
    end else begin
      if (way < 0) begin
        way = new_way(g.region[r][0].mask != 0, g.region[r][1].mask != 0, g.region_replace[r]);
        g.region_replace[r] = (way == 0);
      end
      g.region[r][way] = '{ctx: op.ctx, vtag: va[56:20], pa_base: 36'(op.pa - 36'(page)), mask: 16'(1) << page,
                           perm: op.perm};
    end

    if (&g.region[r][way].mask) begin
      promote(g, r, way, va);
    end
  endfunction

  function automatic void fill_2m(inout group_t g, input op_t op);
    bit [56:0] va;
    int slot;
    va = op_va(op);
    slot = find_page(g, op.ctx, va[56:21]);
    if (slot >= 0 && g.page[slot].pa == op.pa[35:5] && g.page[slot].perm == op.perm) begin
      g.page[slot].mask = '1;
      return;
    end
    if (slot < 0) begin
      slot = new_way(g.page[0].mask != 0, g.page[1].mask != 0, g.page_replace);
      g.page_replace = (slot == 0);
    end
    g.page[slot] = '{ctx: op.ctx, vtag: va[56:21], pa: op.pa[35:5], mask: '1, perm: op.perm};
  endfunction

  function automatic void invalidate_group(inout group_t g, input op_t op);
    for (int r = 0; r < 4; r++) begin
      for (int w = 0; w < 2; w++) begin
        if (op.scope >= 2'd2 || (op.scope == 2'd1 && g.region[r][w].ctx == op.ctx)) begin
          g.region[r][w].mask = '0;
        end else if (op.scope == 2'd0 && g.region[r][w].ctx == op.ctx) begin
          for (int k = 0; k < 16; k++) begin
            if (page_in_range({g.region[r][w].vtag, 4'(k)}, op.va, op.pages)) begin
              g.region[r][w].mask[k] = 1'b0;
            end
          end
        end
      end
    end
    for (int w = 0; w < 2; w++) begin
      if (op.scope >= 2'd2 || (op.scope == 2'd1 && g.page[w].ctx == op.ctx)) begin
        g.page[w].mask = '0;
      end else if (op.scope == 2'd0 && g.page[w].ctx == op.ctx) begin
        for (int c = 0; c < 32; c++) begin
          if (page_in_range({g.page[w].vtag, 5'(c)}, op.va, op.pages)) begin
            g.page[w].mask[c] = 1'b0;
          end
        end
      end
    end
  endfunction

  // Apply one operation of a bank to one of its groups
  function automatic void apply_to_group(inout group_t g, input op_t op, input int set2m);
    bit [56:0] va;
    va = op_va(op);
    if (op.kind == OP_WIPE) begin
      clear_group(g);
    end else if (op.kind == OP_INV) begin
      invalidate_group(g, op);
    end else if (int'(hash_set2m(op.ctx, va)) == set2m) begin
      if (op.size == 2'd0) begin
        fill_64k(g, op);
      end else if (op.size == 2'd1) begin
        fill_2m(g, op);
      end
    end
  endfunction

  function automatic result_t lookup_group(group_t g, bit [15:0] ctx, bit [56:0] va);
    result_t result;
    int r;
    result = '0;
    r = region_index(ctx, va);
    for (int w = 0; w < 2; w++) begin
      if (g.region[r][w].ctx == ctx && g.region[r][w].vtag == va[56:20] && g.region[r][w].mask[va[19:16]]) begin
        result.hit = 1'b1;
        result.page_class = 2'(CLASS_64K);
        result.pa = {36'(g.region[r][w].pa_base + 36'(va[19:16])), va[15:0]};
        result.perm = g.region[r][w].perm;
        return result;
      end
    end
    for (int w = 0; w < 2; w++) begin
      if (g.page[w].ctx == ctx && g.page[w].vtag == va[56:21] && g.page[w].mask[va[20:16]]) begin
        result.hit = 1'b1;
        result.page_class = 2'(CLASS_2M);
        result.pa = {g.page[w].pa, va[20:0]};
        result.perm = g.page[w].perm;
        return result;
      end
    end
    return result;
  endfunction

  // 1 GB entries

  function automatic void clear_giga(inout giga_array_t a);
    for (int i = 0; i < 16; i++) begin
      a.entry[i] = '0;
    end
    a.pointer = '0;
  endfunction

  function automatic void fill_giga(inout giga_array_t a, input op_t op);
    bit [56:0] va;
    giga_t entry;
    va = op_va(op);
    entry = '{valid: 1'b1, ctx: op.ctx, vtag: va[56:30], pa: op.pa[35:14], perm: op.perm};
    for (int i = 0; i < 16; i++) begin
      if (a.entry[i].valid && a.entry[i].ctx == op.ctx && a.entry[i].vtag == va[56:30]) begin
        a.entry[i] = entry;
        return;
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (!a.entry[i].valid) begin
        a.entry[i] = entry;
        return;
      end
    end
    a.entry[a.pointer] = entry;
    a.pointer = a.pointer + 4'd1;
  endfunction

  function automatic bit giga_in_range(giga_t entry, op_t op);
    bit [40:0] first_page;
    first_page = {entry.vtag, 14'h0000};
    if (op.pages == 21'd0) begin
      return 0;
    end
    return page_in_range(first_page, op.va, op.pages) || 41'(op.va - first_page) < 41'h4000;
  endfunction

  function automatic void invalidate_giga(inout giga_array_t a, input op_t op);
    for (int i = 0; i < 16; i++) begin
      if (op.scope >= 2'd2) begin
        a.entry[i].valid = 1'b0;
      end else if (a.entry[i].ctx == op.ctx && (op.scope == 2'd1 || giga_in_range(a.entry[i], op))) begin
        a.entry[i].valid = 1'b0;
      end
    end
  endfunction

  function automatic void apply_to_giga(inout giga_array_t a, input op_t op);
    if (op.kind == OP_INV) begin
      invalidate_giga(a, op);
    end else if (op.kind == OP_FILL && op.size == 2'd2) begin
      fill_giga(a, op);
    end
  endfunction

  function automatic result_t lookup_giga(giga_array_t a, bit [15:0] ctx, bit [56:0] va);
    result_t result;
    result = '0;
    for (int i = 0; i < 16; i++) begin
      if (a.entry[i].valid && a.entry[i].ctx == ctx && a.entry[i].vtag == va[56:30]) begin
        result.hit = 1'b1;
        result.page_class = 2'(CLASS_1G);
        result.pa = {a.entry[i].pa, va[29:0]};
        result.perm = a.entry[i].perm;
      end
    end
    return result;
  endfunction

  // Smallest page wins
  function automatic result_t combine(result_t bank_result, result_t giga_result);
    return bank_result.hit ? bank_result : giga_result;
  endfunction

  // Whole block, every operation applied at once
  class atc_ref_model;
    group_t groups[8][64];
    giga_array_t giga;

    function new();
      clear_banks();
      clear_giga(giga);
    endfunction

    function void clear_banks();
      for (int b = 0; b < 8; b++) begin
        for (int s = 0; s < 64; s++) begin
          clear_group(groups[b][s]);
        end
      end
    endfunction

    function void reset();
      clear_banks();
      clear_giga(giga);
    endfunction

    function void apply_bank_op(int bank, op_t op);
      bit [56:0] va;
      int set2m;
      va = op_va(op);
      if (op.kind == OP_FILL) begin
        set2m = int'(hash_set2m(op.ctx, va));
        apply_to_group(groups[bank][set2m], op, set2m);
      end else begin
        for (int s = 0; s < 64; s++) begin
          apply_to_group(groups[bank][s], op, s);
        end
      end
    endfunction

    function void apply_giga_op(op_t op);
      apply_to_giga(giga, op);
    endfunction

    function result_t lookup(bit [15:0] ctx, bit [56:0] va);
      result_t bank_result;
      bank_result = lookup_group(groups[hash_bank(ctx, va)][hash_set2m(ctx, va)], ctx, va);
      return combine(bank_result, lookup_giga(giga, ctx, va));
    endfunction
  endclass

endpackage
