// Merge of one fill or invalidation into the words read from a region set and
// a 2 MB set. It decides, for each way, the new mask, whether the word takes
// its other fields from the operation or keeps its own, and whether the macro
// word is written. Every comparison is made against fields of the operation,
// which the engine has prepared, so no sum is formed on the read data.
module atc_bank_merge
  import atc_pkg::*;
(
  // Operation
  input  logic [2:0]           kind,
  input  logic [CTX_W-1:0]     ctx,
  input  logic [40:0]          va,
  input  logic [35:0]          base,
  input  logic [PERM_W-1:0]    perm,
  input  logic                 aligned,
  input  logic [40:0]          limit,
  input  logic                 wrap,
  input  logic                 touch_region,
  input  logic                 touch_page2m,

  // Words read
  input  region_entry_t [1:0]  region,
  input  page2m_entry_t [1:0]  page,
  input  logic                 region_replace,
  input  logic                 page_replace,

  // Decisions
  output logic [1:0]           region_write,
  output logic [1:0]           region_from_op,
  output logic [1:0][15:0]     region_mask,
  output logic                 page_write,
  output logic [1:0]           page_from_op,
  output logic [1:0][31:0]     page_mask,
  output logic                 region_replace_update,
  output logic                 region_replace_next,
  output logic                 page_replace_update,
  output logic                 page_replace_next
);

  logic fill_64k;
  logic fill_2m;
  logic scope_all;
  logic scope_context;

  assign fill_64k = kind == OP_FILL_64K;
  assign fill_2m = kind == OP_FILL_2M;
  assign scope_all = kind >= OP_INV_ALL;
  assign scope_context = kind == OP_INV_CONTEXT;

  // Way comparisons
  logic [1:0]        region_valid;
  logic [1:0]        region_same;
  logic [1:0]        region_run;
  logic [1:0]        region_context;
  logic [1:0][15:0]  region_inside;
  logic [1:0]        page_valid;
  logic [1:0]        page_same;
  logic [1:0]        page_run;
  logic [1:0]        page_context;
  logic [1:0][31:0]  page_inside;

  for (genvar w = 0; w < 2; w++) begin : g_way
    assign region_valid[w] = |region[w].mask;
    assign region_context[w] = region[w].ctx == ctx;
    assign region_same[w] = region_valid[w] && region_context[w] && region[w].vtag == va[40:4];
    assign region_run[w] = region[w].pa_base == base && region[w].perm == perm;

    assign page_valid[w] = |page[w].mask;
    assign page_context[w] = page[w].ctx == ctx;
    assign page_same[w] = page_valid[w] && page_context[w] && page[w].vtag == va[40:5];
    assign page_run[w] = page[w].pa_base == base[35:5] && page[w].perm == perm;

    atc_bank_range #(
      .LOW_W(4)
    ) u_region_range (
      .tag(region[w].vtag),
      .first(va),
      .limit(limit),
      .wrap(wrap),
      .covered(region_inside[w])
    );

    atc_bank_range #(
      .LOW_W(5)
    ) u_page_range (
      .tag(page[w].vtag),
      .first(va),
      .limit(limit),
      .wrap(wrap),
      .covered(page_inside[w])
    );
  end

  // Way choice, region and 2 MB
  logic region_hit;
  logic region_hit_way;
  logic region_way;
  logic page_hit;
  logic page_hit_way;
  logic page_way;

  assign region_hit = |region_same;
  assign region_hit_way = !region_same[0];
  assign page_hit = |page_same;
  assign page_hit_way = !page_same[0];

  always_comb begin
    if (region_hit) begin
      region_way = region_hit_way;
    end else if (!region_valid[0]) begin
      region_way = 1'b0;
    end else if (!region_valid[1]) begin
      region_way = 1'b1;
    end else begin
      region_way = region_replace;
    end
  end

  always_comb begin
    if (page_hit) begin
      page_way = page_hit_way;
    end else if (!page_valid[0]) begin
      page_way = 1'b0;
    end else if (!page_valid[1]) begin
      page_way = 1'b1;
    end else begin
      page_way = page_replace;
    end
  end

  // 64 KB fill: extend, replace or new region, then promotion
  logic [15:0] page_bit;
  logic        extend;
  logic [15:0] old_region_mask;
  logic [15:0] fill_mask;
  logic        promote;
  logic [31:0] half_chunks;
  logic [31:0] old_page_mask;
  logic [31:0] promote_mask;

  assign page_bit = 16'(1) << va[3:0];
  assign old_region_mask = region[region_way].mask;
  assign extend = region_hit && region_run[region_hit_way];
  assign fill_mask = (extend ? old_region_mask : 16'h0000) | page_bit;
  assign promote = fill_64k && (&fill_mask) && aligned && (!page_hit || page_run[page_hit_way]);

  assign half_chunks = va[4] ? 32'hffff_0000 : 32'h0000_ffff;
  assign old_page_mask = page[page_way].mask;
  assign promote_mask = (page_hit ? old_page_mask : 32'h0000_0000) | half_chunks;

  // Region ways
  for (genvar w = 0; w < 2; w++) begin : g_region
    logic [15:0] removed;
    logic        target;
    logic        unchanged;

    always_comb begin
      if (scope_all) begin
        removed = 16'hffff;
      end else if (!region_context[w]) begin
        removed = 16'h0000;
      end else if (scope_context) begin
        removed = 16'hffff;
      end else begin
        removed = region_inside[w];
      end
    end

    assign target = fill_64k && region_way == w;
    assign unchanged = extend && (old_region_mask & page_bit) != 16'h0000 && !promote;

    always_comb begin
      if (target) begin
        region_mask[w] = promote ? 16'h0000 : fill_mask;
        region_write[w] = touch_region && !unchanged;
      end else if (fill_64k || fill_2m) begin
        region_mask[w] = region[w].mask;
        region_write[w] = 1'b0;
      end else begin
        region_mask[w] = region[w].mask & ~removed;
        region_write[w] = touch_region && (region[w].mask & removed) != 16'h0000;
      end
    end

    assign region_from_op[w] = target;
  end

  // 2 MB ways
  logic [1:0] page_changed;

  for (genvar w = 0; w < 2; w++) begin : g_page
    logic [31:0] removed;
    logic        target;

    always_comb begin
      if (scope_all) begin
        removed = 32'hffff_ffff;
      end else if (!page_context[w]) begin
        removed = 32'h0000_0000;
      end else if (scope_context) begin
        removed = 32'hffff_ffff;
      end else begin
        removed = page_inside[w];
      end
    end

    assign target = (fill_2m || promote) && page_way == w;

    always_comb begin
      if (fill_2m) begin
        page_mask[w] = target ? 32'hffff_ffff : page[w].mask;
        page_changed[w] = target && !(page_hit && page_run[w] && &page[w].mask);
      end else if (fill_64k) begin
        page_mask[w] = target ? promote_mask : page[w].mask;
        page_changed[w] = target && (!page_hit || promote_mask != page[w].mask);
      end else begin
        page_mask[w] = page[w].mask & ~removed;
        page_changed[w] = (page[w].mask & removed) != 32'h0000_0000;
      end
    end

    assign page_from_op[w] = target;
  end

  assign page_write = touch_page2m && |page_changed;

  // Replacement state
  assign region_replace_update = touch_region && fill_64k && !region_hit;
  assign region_replace_next = !region_way;
  assign page_replace_update = touch_page2m && !page_hit && (fill_2m || promote);
  assign page_replace_next = !page_way;

endmodule
