// Fill and invalidation engine of one bank. Operations wait in their FIFO and
// are applied one at a time by read-modify-write visits: read the region set
// and the 2 MB set, capture the words, merge, and write back the words that
// change, from read to write in four cycles when the macros are free. Range,
// context and global invalidations visit every set that was occupied when
// they started. After reset the engine first writes zero to every word.
module atc_bank_maint
  import atc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_en,

  // Operation pins
  input  logic                      op_valid,
  input  logic [2:0]                op_kind,
  input  logic [CTX_W-1:0]          op_ctx,
  input  logic [40:0]               op_va,
  input  logic [35:0]               op_pa,
  input  logic [PERM_W-1:0]         op_perm,
  input  logic [PAGES_W-1:0]        op_pages,
  output logic                      op_pop,
  output logic                      inv_fin,
  output logic                      init_done,

  // Macro cycle request
  output logic                      engine_request,
  output logic                      engine_urgent,
  output logic [SET64_W-1:0]        engine_set64,
  output logic [SET2M_W-1:0]        engine_set2m,
  output logic [2:0]                engine_access,
  output logic [2:0]                engine_write,
  input  logic                      engine_grant,

  // Macro words, of which the zero bits above each entry are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][127:0]         region_read_data,
  input  logic [255:0]              page_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0][127:0]         region_write_data,
  output logic [255:0]              page_write_data
);

  localparam int OP_W = 3 + CTX_W + 41 + 36 + PERM_W + PAGES_W;
  localparam int REGION_FIELDS_W = 109;
  localparam int PAGE_FIELDS_W = 119;

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    START,
    NEXT,
    READ,
    CAPTURE,
    MERGE,
    WRITE
  } state_t;

  state_t state;

  // Operation FIFO
  logic                 head_valid;
  logic [OP_W-1:0]      head_data;
  logic                 op_load;
  logic [2:0]           head_kind;
  logic [CTX_W-1:0]     head_ctx;
  logic [40:0]          head_va;
  logic [35:0]          head_pa;
  logic [PERM_W-1:0]    head_perm;
  logic [PAGES_W-1:0]   head_pages;

  atc_bank_queue #(
    .WIDTH(OP_W),
    .DEPTH(OP_FIFO_DEPTH)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .push(op_valid),
    .push_data({op_kind, op_ctx, op_va, op_pa, op_perm, op_pages}),
    .pop(op_load),
    .head_valid(head_valid),
    .head_data(head_data)
  );

  assign {head_kind, head_ctx, head_va, head_pa, head_perm, head_pages} = head_data;

  // Operation preparation
  logic                 head_walk;
  logic [35:0]          head_base;
  logic [40:0]          head_limit;
  logic                 head_wrap;
  logic                 head_aligned;
  logic                 head_cross;
  logic [21:0]          head_local_end;

  assign head_walk = head_kind >= OP_INV_RANGE;
  assign head_base = head_pa - ((head_kind == OP_FILL_64K) ? 36'(head_va[3:0]) : 36'd0);
  assign {head_wrap, head_limit} = {1'b0, head_va} + 42'(head_pages);
  assign head_aligned = head_base[4:0] == {head_va[4], 4'b0000};
  assign head_local_end = 22'(head_va[3:0]) + 22'(head_pages);
  assign head_cross = head_kind == OP_INV_LOCAL && !head_va[4] && head_local_end > 22'd16;

  // Current operation
  logic                 op_clk;
  logic [2:0]           kind;
  logic [CTX_W-1:0]     ctx;
  logic [40:0]          va;
  logic [35:0]          base;
  logic [PERM_W-1:0]    perm;
  logic [40:0]          limit;
  logic                 wrap;
  logic                 aligned;
  logic                 crosses_half;

  atc_clock_gate u_op_gate (
    .clk(clk),
    .en(op_load),
    .test_en(test_en),
    .gclk(op_clk)
  );

  always_ff @(posedge op_clk) begin
    kind <= head_kind;
    ctx <= head_ctx;
    va <= head_va;
    base <= head_base;
    perm <= head_perm;
    limit <= head_limit;
    wrap <= head_wrap;
    aligned <= head_aligned;
    crosses_half <= head_cross;
  end

  // Occupancy, replacement and walk
  logic [REGION_SETS-1:0] region_occupancy;
  logic [PAGE2M_SETS-1:0] page_occupancy;
  logic [REGION_SETS-1:0] region_replace;
  logic [PAGE2M_SETS-1:0] page_replace;
  logic                   walk_any;
  logic [8:0]             walk_first;
  logic                   walk_step;

  atc_walk_bitmap u_walk (
    .clk(clk),
    .load(state == START),
    .occupied({page_occupancy, region_occupancy}),
    .visit(walk_step),
    .any(walk_any),
    .first(walk_first)
  );

  // Visit sequencing
  logic [SET64_W-1:0] set64;
  logic [SET2M_W-1:0] set2m;
  logic               touch_region;
  logic               touch_page2m;
  logic               second_half;
  logic [2:0]         decision_write;
  logic               step_done;
  logic               more_local;
  logic               more_walk;
  logic               next_visit;
  logic               op_done;
  logic               clear_last;

  assign step_done = state == NEXT || (state == WRITE && (engine_grant || decision_write == 3'b000));
  assign more_local = kind == OP_INV_LOCAL && crosses_half && !second_half;
  assign more_walk = kind >= OP_INV_RANGE && walk_any;
  assign next_visit = step_done && (more_local || more_walk);
  assign op_done = step_done && !more_local && !more_walk;
  assign op_load = head_valid && (state == IDLE || op_done);
  assign walk_step = next_visit && more_walk;
  assign clear_last = touch_page2m && set2m == SET2M_W'(PAGE2M_SETS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR;
    end else begin
      case (state)
        CLEAR: begin
          if (engine_grant && clear_last) begin
            state <= IDLE;
          end
        end
        READ: begin
          if (engine_grant) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          state <= MERGE;
        end
        MERGE: begin
          state <= WRITE;
        end
        START: begin
          state <= NEXT;
        end
        default: begin
          if (op_load) begin
            state <= head_walk ? START : READ;
          end else if (next_visit) begin
            state <= READ;
          end else if (op_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The clear steps through the region sets and then the 2 MB sets, and the
  // visit register holds its position.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set64 <= '0;
      set2m <= '0;
      touch_region <= 1'b1;
      touch_page2m <= 1'b0;
      second_half <= 1'b0;
    end else if (state == CLEAR) begin
      if (engine_grant && touch_region) begin
        set64 <= set64 + 1'b1;
        touch_region <= set64 != SET64_W'(REGION_SETS - 1);
        touch_page2m <= set64 == SET64_W'(REGION_SETS - 1);
      end
      if (engine_grant && touch_page2m) begin
        set2m <= set2m + 1'b1;
      end
    end else if (op_load) begin
      set64 <= hash_set64(head_ctx, head_va[40:4]);
      set2m <= hash_set2m(head_ctx, head_va[40:5]);
      touch_region <= head_kind != OP_FILL_2M;
      touch_page2m <= 1'b1;
      second_half <= 1'b0;
    end else if (next_visit && more_local) begin
      set64[SET64_W-1] <= 1'b1;
      touch_page2m <= 1'b0;
      second_half <= 1'b1;
    end else if (walk_step) begin
      set64 <= walk_first[7:0];
      set2m <= walk_first[5:0];
      touch_region <= !walk_first[8];
      touch_page2m <= walk_first[8];
    end
  end

  // Macro cycle request
  logic [4:0] wait_count;
  logic [2:0] touched;

  assign touched = {touch_page2m, touch_region, touch_region};
  assign engine_request = state == CLEAR || state == READ || (state == WRITE && decision_write != 3'b000);
  assign engine_urgent = state == CLEAR || wait_count[4];
  assign engine_set64 = set64;
  assign engine_set2m = set2m;

  always_comb begin
    engine_access = touched;
    engine_write = 3'b000;
    if (state == CLEAR) begin
      engine_write = touched;
    end else if (state == WRITE) begin
      engine_access = decision_write;
      engine_write = decision_write;
    end
  end

  // Lookups win a macro cycle until the engine has waited 16 cycles for it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (engine_request && !engine_grant) begin
      wait_count <= wait_count + 1'b1;
    end else begin
      wait_count <= '0;
    end
  end

  // Captured words
  logic                             capture_clk;
  logic [1:0][REGION_FIELDS_W-1:0]  region_fields;
  logic [1:0][PAGE_FIELDS_W-1:0]    page_fields;
  logic                             region_replace_read;
  logic                             page_replace_read;

  atc_clock_gate u_capture_gate (
    .clk(clk),
    .en(state == CAPTURE),
    .test_en(test_en),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    region_fields[0] <= region_read_data[0][REGION_FIELDS_W-1:0];
    region_fields[1] <= region_read_data[1][REGION_FIELDS_W-1:0];
    page_fields[0] <= page_read_data[PAGE_FIELDS_W-1:0];
    page_fields[1] <= page_read_data[128 +: PAGE_FIELDS_W];
    region_replace_read <= region_replace[set64];
    page_replace_read <= page_replace[set2m];
  end

  // Merge
  region_entry_t [1:0]  region_words;
  page2m_entry_t [1:0]  page_words;
  logic [1:0]           merge_region_write;
  logic [1:0]           merge_region_from_op;
  logic [1:0][15:0]     merge_region_mask;
  logic                 merge_page_write;
  logic [1:0]           merge_page_from_op;
  logic [1:0][31:0]     merge_page_mask;
  logic                 region_replace_update;
  logic                 region_replace_next;
  logic                 page_replace_update;
  logic                 page_replace_next;

  for (genvar w = 0; w < 2; w++) begin : g_words
    assign region_words[w] = region_entry_t'({19'b0, region_fields[w]});
    assign page_words[w] = page2m_entry_t'({9'b0, page_fields[w]});
  end

  atc_bank_merge u_merge (
    .kind(kind),
    .ctx(ctx),
    .va(va),
    .base(base),
    .perm(perm),
    .aligned(aligned),
    .limit(limit),
    .wrap(wrap),
    .touch_region(touch_region),
    .touch_page2m(touch_page2m),
    .region(region_words),
    .page(page_words),
    .region_replace(region_replace_read),
    .page_replace(page_replace_read),
    .region_write(merge_region_write),
    .region_from_op(merge_region_from_op),
    .region_mask(merge_region_mask),
    .page_write(merge_page_write),
    .page_from_op(merge_page_from_op),
    .page_mask(merge_page_mask),
    .region_replace_update(region_replace_update),
    .region_replace_next(region_replace_next),
    .page_replace_update(page_replace_update),
    .page_replace_next(page_replace_next)
  );

  // Decisions
  logic             decision_clk;
  logic             region_replace_write;
  logic             region_replace_value;
  logic             page_replace_write;
  logic             page_replace_value;
  logic [1:0]       region_from_op;
  logic [1:0][15:0] region_mask;
  logic [1:0]       page_from_op;
  logic [1:0][31:0] page_mask;

  atc_clock_gate u_decision_gate (
    .clk(clk),
    .en(state == MERGE || !rst_n),
    .test_en(test_en),
    .gclk(decision_clk)
  );

  // Reset leaves every mask zero, so the words built below are zero during
  // the clear.
  always_ff @(posedge decision_clk) begin
    if (!rst_n) begin
      decision_write <= '0;
      region_replace_write <= 1'b0;
      region_replace_value <= 1'b0;
      page_replace_write <= 1'b0;
      page_replace_value <= 1'b0;
      region_from_op <= '0;
      region_mask <= '0;
      page_from_op <= '0;
      page_mask <= '0;
    end else begin
      decision_write <= {merge_page_write, merge_region_write};
      region_replace_write <= region_replace_update;
      region_replace_value <= region_replace_next;
      page_replace_write <= page_replace_update;
      page_replace_value <= page_replace_next;
      region_from_op <= merge_region_from_op;
      region_mask <= merge_region_mask;
      page_from_op <= merge_page_from_op;
      page_mask <= merge_page_mask;
    end
  end

  // Occupancy and replacement bits are written from the decisions in every
  // cycle of the write step. A walk copies the occupancy one cycle after it is
  // loaded, so it sees the last visit of the operation before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_occupancy <= '0;
      page_occupancy <= '0;
      region_replace <= '0;
      page_replace <= '0;
    end else if (state == WRITE) begin
      if (touch_region) begin
        region_occupancy[set64] <= region_mask[0] != 16'h0000 || region_mask[1] != 16'h0000;
      end
      if (touch_page2m) begin
        page_occupancy[set2m] <= page_mask[0] != 32'h0000_0000 || page_mask[1] != 32'h0000_0000;
      end
      if (region_replace_write) begin
        region_replace[set64] <= region_replace_value;
      end
      if (page_replace_write) begin
        page_replace[set2m] <= page_replace_value;
      end
    end
  end

  // Words written
  for (genvar w = 0; w < 2; w++) begin : g_build
    region_entry_t region_word;
    page2m_entry_t page_word;

    always_comb begin
      region_word = region_words[w];
      if (region_from_op[w]) begin
        region_word.ctx = ctx;
        region_word.vtag = va[40:4];
        region_word.pa_base = base;
        region_word.perm = perm;
      end
      region_word.mask = region_mask[w];
    end

    always_comb begin
      page_word = page_words[w];
      if (page_from_op[w]) begin
        page_word.ctx = ctx;
        page_word.vtag = va[40:5];
        page_word.pa_base = base[35:5];
        page_word.perm = perm;
      end
      page_word.mask = page_mask[w];
    end

    // A freed entry is written as zero
    assign region_write_data[w] = (region_mask[w] != 16'h0000) ? region_word : '0;
    assign page_write_data[128*w +: 128] = (page_mask[w] != 32'h0000_0000) ? page_word : '0;
  end

  // Status outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_pop <= 1'b0;
      inv_fin <= 1'b0;
      init_done <= 1'b0;
    end else begin
      op_pop <= op_load;
      inv_fin <= op_done && kind >= OP_INV_LOCAL;
      if (state == CLEAR && engine_grant && clear_last) begin
        init_done <= 1'b1;
      end
    end
  end

endmodule
