// Lyndhurst-ATC, the always-on top with the eight bank partitions. Lookups
// are registered and hashed at the ports, take a slot and search the 1 GB
// entries, and are broadcast to the banks. Bank results pass the clamps and
// go to their ports' arbiters, where a result that must wait is kept in its
// slot's entry of the port's result buffer, and are joined with their slots
// into the response registers. The sequencer feeds fills and invalidations to the
// banks, and the power controller switches the banks' clocks, reset and clamps.
module lyndhurst_atc
  import atc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pclk,
  input  logic                 presetn,

  input  logic                 req0_valid,
  input  logic [TAG_W-1:0]     req0_tag,
  input  logic [CTX_W-1:0]     req0_ctx,
  input  logic [VA_W-1:0]      req0_va,
  output logic                 req0_ready,
  input  logic                 req1_valid,
  input  logic [TAG_W-1:0]     req1_tag,
  input  logic [CTX_W-1:0]     req1_ctx,
  input  logic [VA_W-1:0]      req1_va,
  output logic                 req1_ready,
  input  logic                 req2_valid,
  input  logic [TAG_W-1:0]     req2_tag,
  input  logic [CTX_W-1:0]     req2_ctx,
  input  logic [VA_W-1:0]      req2_va,
  output logic                 req2_ready,
  input  logic                 req3_valid,
  input  logic [TAG_W-1:0]     req3_tag,
  input  logic [CTX_W-1:0]     req3_ctx,
  input  logic [VA_W-1:0]      req3_va,
  output logic                 req3_ready,

  output logic                 rsp0_valid,
  output logic [TAG_W-1:0]     rsp0_tag,
  output logic                 rsp0_hit,
  output logic [PA_W-1:0]      rsp0_pa,
  output logic [PERM_W-1:0]    rsp0_perm,
  output logic                 rsp1_valid,
  output logic [TAG_W-1:0]     rsp1_tag,
  output logic                 rsp1_hit,
  output logic [PA_W-1:0]      rsp1_pa,
  output logic [PERM_W-1:0]    rsp1_perm,
  output logic                 rsp2_valid,
  output logic [TAG_W-1:0]     rsp2_tag,
  output logic                 rsp2_hit,
  output logic [PA_W-1:0]      rsp2_pa,
  output logic [PERM_W-1:0]    rsp2_perm,
  output logic                 rsp3_valid,
  output logic [TAG_W-1:0]     rsp3_tag,
  output logic                 rsp3_hit,
  output logic [PA_W-1:0]      rsp3_pa,
  output logic [PERM_W-1:0]    rsp3_perm,

  output logic                 miss_valid,
  output logic [CTX_W-1:0]     miss_ctx,
  output logic [VA_W-1:16]     miss_va,
  input  logic                 miss_ready,

  input  logic                 fill_valid,
  input  logic [CTX_W-1:0]     fill_ctx,
  input  logic [VA_W-1:16]     fill_va,
  input  logic [PA_W-1:16]     fill_pa,
  input  logic [PERM_W-1:0]    fill_perm,
  input  logic [1:0]           fill_size,
  output logic                 fill_ready,

  input  logic                 inv_valid,
  input  logic [CTX_W-1:0]     inv_ctx,
  input  logic [VA_W-1:16]     inv_va,
  input  logic [PAGES_W-1:0]   inv_pages,
  input  logic [1:0]           inv_scope,
  output logic                 inv_ready,
  output logic                 inv_done,

  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  output logic                 pwr_off_req,
  input  logic                 pwr_good,

  input  logic                 test_mode,
  input  logic                 scan_en,
  // scan_in[35:32] feed the top's own chains, which are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]          scan_out
);

  localparam int SLOTS = NUM_PORTS * SLOTS_PER_PORT;
  localparam int MISS_ADDR_W = CTX_W + VA_W - 16;
  localparam int GIGA_INDEX_W = $clog2(GIGA_ENTRIES);

  // Bank outputs, all of which pass a clamp
  typedef struct packed {
    logic [3:0]           scan_out;
    logic [NUM_PORTS-1:0] lk_pop;
    logic                 res_valid;
    logic [PORT_W-1:0]    res_port;
    logic [SLOT_W-1:0]    res_slot;
    logic                 res_hit;
    logic [PA_W-17:0]     res_pa;
    logic [PERM_W-1:0]    res_perm;
    logic                 op_pop;
    logic                 inv_fin;
    logic                 init_done;
  } bank_out_t;

  // The ready outputs clear asynchronously on the core reset, every other
  // register synchronously
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  logic              req_valid [NUM_PORTS];
  logic [TAG_W-1:0]  req_tag [NUM_PORTS];
  logic [CTX_W-1:0]  req_ctx [NUM_PORTS];
  logic [VA_W-1:0]   req_va [NUM_PORTS];
  logic              req_ready [NUM_PORTS];
  logic              rsp_valid [NUM_PORTS];
  logic [TAG_W-1:0]  rsp_tag [NUM_PORTS];
  logic              rsp_hit [NUM_PORTS];
  logic [PA_W-1:0]   rsp_pa [NUM_PORTS];
  logic [PERM_W-1:0] rsp_perm [NUM_PORTS];

  logic                    lookup_valid [NUM_PORTS];
  logic [TAG_W-1:0]        lookup_tag [NUM_PORTS];
  logic [CTX_W-1:0]        lookup_ctx [NUM_PORTS];
  logic [VA_W-1:0]         lookup_va [NUM_PORTS];
  logic [BANK_W-1:0]       lookup_bank [NUM_PORTS];
  logic [SET64_W-1:0]      lookup_set64 [NUM_PORTS];
  logic [VA_W-31:0]        lookup_vpn [NUM_PORTS];
  logic [NUM_PORTS-1:0]    giga_hit;
  logic [GIGA_INDEX_W-1:0] giga_index [NUM_PORTS];
  logic [GIGA_INDEX_W-1:0] giga_read_index [NUM_PORTS];
  logic [PA_W-31:0]        giga_read_pa [NUM_PORTS];
  logic [PERM_W-1:0]       giga_read_perm [NUM_PORTS];
  logic                    giga_changed_valid;
  logic [GIGA_INDEX_W-1:0] giga_changed_index;
  logic                    giga_changed_filled;

  logic [SLOT_W-1:0]         alloc_slot [NUM_PORTS];
  logic [SLOTS_PER_PORT-1:0] slot_busy [NUM_PORTS];
  logic [NUM_PORTS-1:0]      bank_held;
  logic [SLOTS-1:0]          wait_next;
  logic [NUM_PORTS-1:0]      own_valid;
  logic [SLOT_W-1:0]         own_slot [NUM_PORTS];
  logic [NUM_PORTS-1:0]      own_drop;
  logic [NUM_PORTS-1:0]      own_grant;
  logic [NUM_PORTS-1:0]      result_valid;
  logic [SLOT_W-1:0]         result_slot [NUM_PORTS];
  logic [NUM_PORTS-1:0]      result_drop;
  logic [NUM_PORTS-1:0]      result_hit;
  logic [PA_W-17:0]          result_pa [NUM_PORTS];
  logic [PERM_W-1:0]         result_perm [NUM_PORTS];
  logic [NUM_BANKS-1:0]      bank_grant [NUM_PORTS];
  logic [NUM_PORTS-1:0]      wait_valid;
  logic [SLOT_W-1:0]         wait_slot [NUM_PORTS];
  logic [NUM_PORTS-1:0]      wait_hit;
  logic [PA_W-17:0]          wait_pa [NUM_PORTS];
  logic [PERM_W-1:0]         wait_perm [NUM_PORTS];
  logic [NUM_PORTS-1:0]      wait_take;
  logic [NUM_PORTS-1:0]      credit_any;
  logic [NUM_PORTS-1:0]      credit_spare;

  logic [SLOTS-1:0]       miss_request;
  logic [MISS_ADDR_W-1:0] slot_miss_address [NUM_PORTS][SLOTS_PER_PORT];
  logic [MISS_ADDR_W-1:0] miss_address [SLOTS];
  logic [SLOTS-1:0]       miss_pick;
  logic [SLOTS-1:0]       miss_take;

  logic [NUM_BANKS-1:0]         dispatch_valid [NUM_PORTS];
  logic [SLOT_W-1:0]            dispatch_slot [NUM_PORTS];
  logic [CTX_W-1:0]             dispatch_ctx [NUM_PORTS];
  logic [VA_W-1:16]             dispatch_va [NUM_PORTS];
  logic [SET64_W-1:0]           dispatch_set64 [NUM_PORTS];
  logic [SET2M_W-1:0]           dispatch_set2m [NUM_PORTS];
  logic [NUM_PORTS-1:0]         bank_lk_valid [NUM_BANKS];
  logic [NUM_PORTS*SLOT_W-1:0]  lk_slot;
  logic [NUM_PORTS*CTX_W-1:0]   lk_ctx;
  logic [NUM_PORTS*41-1:0]      lk_va;
  logic [NUM_PORTS*SET64_W-1:0] lk_set64;
  logic [NUM_PORTS*SET2M_W-1:0] lk_set2m;
  logic [NUM_BANKS-1:0]         port_pop [NUM_PORTS];

  bank_out_t            bank_raw [NUM_BANKS];
  bank_out_t            bank_out [NUM_BANKS];
  logic [NUM_BANKS-1:0] res_valid;
  logic [PORT_W-1:0]    res_port [NUM_BANKS];
  logic [SLOT_W-1:0]    res_slot [NUM_BANKS];
  logic [NUM_BANKS-1:0] res_hit;
  logic [PA_W-17:0]     res_pa [NUM_BANKS];
  logic [PERM_W-1:0]    res_perm [NUM_BANKS];
  logic [NUM_BANKS-1:0] res_credit;

  logic [NUM_BANKS-1:0] op_valid;
  logic [2:0]           op_kind;
  logic [CTX_W-1:0]     op_ctx;
  logic [VA_W-1:16]     op_va;
  logic [PA_W-1:16]     op_pa;
  logic [PERM_W-1:0]    op_perm;
  logic [PAGES_W-1:0]   op_pages;
  logic [NUM_BANKS-1:0] op_pop;
  logic [NUM_BANKS-1:0] inv_fin;
  logic [NUM_BANKS-1:0] init_done;
  logic                 ops_idle;

  logic              giga_valid;
  logic              giga_fill;
  logic              giga_done;
  logic [1:0]        clear_scope;
  logic [CTX_W-1:0]  clear_ctx;
  logic [VA_W-31:0]  clear_first;
  logic [7:0]        clear_span;
  logic [CTX_W-1:0]  giga_ctx;
  logic [VA_W-31:0]  giga_vpn;
  logic [PA_W-31:0]  giga_pa;
  logic [PERM_W-1:0] giga_perm;

  logic [NUM_BANKS-1:0] clamp_open;
  logic [NUM_BANKS-1:0] bank_clk;
  logic                 bank_rst_n;
  logic                 to_banks;
  logic                 rail_loss;
  logic                 credit_hold;
  logic [5:0]           status_state;
  logic                 status_pwr_good;
  logic                 status_rail_err;
  logic                 status_init_err;
  logic                 status_fill_err;
  logic                 status_inv_err;
  logic                 banks_on;
  logic                 err_clr;

  logic [NUM_BANKS*4-1:0] scan_in_stage;
  logic [NUM_BANKS*4-1:0] scan_out_stage;

  // Core reset
  atc_reset_sync u_reset_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  // Request and response pins
  assign req_valid[0] = req0_valid;
  assign req_tag[0] = req0_tag;
  assign req_ctx[0] = req0_ctx;
  assign req_va[0] = req0_va;
  assign req0_ready = req_ready[0];
  assign rsp0_valid = rsp_valid[0];
  assign rsp0_tag = rsp_tag[0];
  assign rsp0_hit = rsp_hit[0];
  assign rsp0_pa = rsp_pa[0];
  assign rsp0_perm = rsp_perm[0];

  assign req_valid[1] = req1_valid;
  assign req_tag[1] = req1_tag;
  assign req_ctx[1] = req1_ctx;
  assign req_va[1] = req1_va;
  assign req1_ready = req_ready[1];
  assign rsp1_valid = rsp_valid[1];
  assign rsp1_tag = rsp_tag[1];
  assign rsp1_hit = rsp_hit[1];
  assign rsp1_pa = rsp_pa[1];
  assign rsp1_perm = rsp_perm[1];

  assign req_valid[2] = req2_valid;
  assign req_tag[2] = req2_tag;
  assign req_ctx[2] = req2_ctx;
  assign req_va[2] = req2_va;
  assign req2_ready = req_ready[2];
  assign rsp2_valid = rsp_valid[2];
  assign rsp2_tag = rsp_tag[2];
  assign rsp2_hit = rsp_hit[2];
  assign rsp2_pa = rsp_pa[2];
  assign rsp2_perm = rsp_perm[2];

  assign req_valid[3] = req3_valid;
  assign req_tag[3] = req3_tag;
  assign req_ctx[3] = req3_ctx;
  assign req_va[3] = req3_va;
  assign req3_ready = req_ready[3];
  assign rsp3_valid = rsp_valid[3];
  assign rsp3_tag = rsp_tag[3];
  assign rsp3_hit = rsp_hit[3];
  assign rsp3_pa = rsp_pa[3];
  assign rsp3_perm = rsp_perm[3];

  // Lookup path of each port
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    atc_req_port u_req_port (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .req_valid(req_valid[p]),
      .req_tag(req_tag[p]),
      .req_ctx(req_ctx[p]),
      .req_va(req_va[p]),
      .req_ready(req_ready[p]),
      .slot_busy(slot_busy[p]),
      .credit_any(credit_any[p]),
      .credit_spare(credit_spare[p]),
      .lookup_valid(lookup_valid[p]),
      .lookup_tag(lookup_tag[p]),
      .lookup_ctx(lookup_ctx[p]),
      .lookup_va(lookup_va[p]),
      .lookup_bank(lookup_bank[p]),
      .lookup_set64(lookup_set64[p])
    );

    assign lookup_vpn[p] = lookup_va[p][VA_W-1:30];

    atc_slot_table u_slot_table (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .alloc_valid(lookup_valid[p]),
      .to_banks(to_banks),
      .alloc_tag(lookup_tag[p]),
      .alloc_ctx(lookup_ctx[p]),
      .alloc_va(lookup_va[p]),
      .giga_hit(giga_hit[p]),
      .giga_index(giga_index[p]),
      .giga_changed_valid(giga_changed_valid),
      .giga_changed_index(giga_changed_index),
      .giga_changed_filled(giga_changed_filled),
      .giga_fill_ctx(giga_ctx),
      .giga_fill_vpn(giga_vpn),
      .giga_read_index(giga_read_index[p]),
      .giga_read_pa(giga_read_pa[p]),
      .giga_read_perm(giga_read_perm[p]),
      .alloc_slot(alloc_slot[p]),
      .slot_busy(slot_busy[p]),
      .bank_held(bank_held[p]),
      .wait_next(wait_next[p*SLOTS_PER_PORT +: SLOTS_PER_PORT]),
      .rail_loss(rail_loss),
      .own_valid(own_valid[p]),
      .own_slot(own_slot[p]),
      .own_drop(own_drop[p]),
      .own_grant(own_grant[p]),
      .result_valid(result_valid[p]),
      .result_slot(result_slot[p]),
      .result_drop(result_drop[p]),
      .result_hit(result_hit[p]),
      .result_pa(result_pa[p]),
      .result_perm(result_perm[p]),
      .miss_request(miss_request[p*SLOTS_PER_PORT +: SLOTS_PER_PORT]),
      .miss_address(slot_miss_address[p]),
      .miss_pick(miss_pick[p*SLOTS_PER_PORT +: SLOTS_PER_PORT]),
      .miss_take(miss_take[p*SLOTS_PER_PORT +: SLOTS_PER_PORT]),
      .rsp_valid(rsp_valid[p]),
      .rsp_tag(rsp_tag[p]),
      .rsp_hit(rsp_hit[p]),
      .rsp_pa(rsp_pa[p]),
      .rsp_perm(rsp_perm[p])
    );

    atc_dispatch u_dispatch (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .lookup_valid(lookup_valid[p]),
      .to_banks(to_banks),
      .lookup_bank(lookup_bank[p]),
      .lookup_slot(alloc_slot[p]),
      .lookup_ctx(lookup_ctx[p]),
      .lookup_va(lookup_va[p][VA_W-1:16]),
      .lookup_set64(lookup_set64[p]),
      .bank_pop(port_pop[p]),
      .credit_hold(credit_hold),
      .lk_valid(dispatch_valid[p]),
      .lk_slot(dispatch_slot[p]),
      .lk_ctx(dispatch_ctx[p]),
      .lk_va(dispatch_va[p]),
      .lk_set64(dispatch_set64[p]),
      .lk_set2m(dispatch_set2m[p]),
      .credit_any(credit_any[p]),
      .credit_spare(credit_spare[p])
    );

    atc_rsp_arb #(
      .PORT(p)
    ) u_rsp_arb (
      .clk(clk),
      .rst_n(core_rst_n),
      .in_valid(res_valid),
      .in_port(res_port),
      .in_slot(res_slot),
      .in_hit(res_hit),
      .in_pa(res_pa),
      .in_perm(res_perm),
      .wait_valid(wait_valid[p]),
      .wait_slot(wait_slot[p]),
      .wait_hit(wait_hit[p]),
      .wait_pa(wait_pa[p]),
      .wait_perm(wait_perm[p]),
      .own_valid(own_valid[p]),
      .own_slot(own_slot[p]),
      .own_drop(own_drop[p]),
      .bank_grant(bank_grant[p]),
      .wait_take(wait_take[p]),
      .own_grant(own_grant[p]),
      .result_valid(result_valid[p]),
      .result_slot(result_slot[p]),
      .result_drop(result_drop[p]),
      .result_hit(result_hit[p]),
      .result_pa(result_pa[p]),
      .result_perm(result_perm[p])
    );

    atc_result_buf #(
      .PORT(p)
    ) u_result_buf (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .flush(rail_loss),
      .in_valid(res_valid),
      .in_port(res_port),
      .in_slot(res_slot),
      .in_hit(res_hit),
      .in_pa(res_pa),
      .in_perm(res_perm),
      .answered(bank_grant[p]),
      .take(wait_take[p]),
      .wait_valid(wait_valid[p]),
      .wait_slot(wait_slot[p]),
      .wait_hit(wait_hit[p]),
      .wait_pa(wait_pa[p]),
      .wait_perm(wait_perm[p])
    );

    assign lk_slot[p*SLOT_W +: SLOT_W] = dispatch_slot[p];
    assign lk_ctx[p*CTX_W +: CTX_W] = dispatch_ctx[p];
    assign lk_va[p*41 +: 41] = dispatch_va[p];
    assign lk_set64[p*SET64_W +: SET64_W] = dispatch_set64[p];
    assign lk_set2m[p*SET2M_W +: SET2M_W] = dispatch_set2m[p];
  end

  // Bank side of the lookup path
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        bank_lk_valid[b][p] = dispatch_valid[p][b];
        port_pop[p][b] = bank_out[b].lk_pop[p];
      end
      res_valid[b] = bank_out[b].res_valid;
      res_port[b] = bank_out[b].res_port;
      res_slot[b] = bank_out[b].res_slot;
      res_hit[b] = bank_out[b].res_hit;
      res_pa[b] = bank_out[b].res_pa;
      res_perm[b] = bank_out[b].res_perm;
      op_pop[b] = bank_out[b].op_pop;
      inv_fin[b] = bank_out[b].inv_fin;
      init_done[b] = bank_out[b].init_done;
    end
  end

  // Result credits. Every result leaves for its port's arbiter or result
  // buffer as it arrives, so each returns its credit at the next edge.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      res_credit <= '0;
    end else begin
      res_credit <= res_valid;
    end
  end

  // 1 GB entries
  atc_giga_array u_giga_array (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .search_ctx(lookup_ctx),
    .search_vpn(lookup_vpn),
    .search_hit(giga_hit),
    .search_index(giga_index),
    .read_index(giga_read_index),
    .read_pa(giga_read_pa),
    .read_perm(giga_read_perm),
    .maint_valid(giga_valid),
    .maint_fill(giga_fill),
    .clear_scope(clear_scope),
    .clear_ctx(clear_ctx),
    .clear_first(clear_first),
    .clear_span(clear_span),
    .fill_ctx(giga_ctx),
    .fill_vpn(giga_vpn),
    .fill_pa(giga_pa),
    .fill_perm(giga_perm),
    .maint_done(giga_done),
    .changed_valid(giga_changed_valid),
    .changed_index(giga_changed_index),
    .changed_filled(giga_changed_filled)
  );

  // Miss port
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int s = 0; s < SLOTS_PER_PORT; s++) begin
        miss_address[p*SLOTS_PER_PORT + s] = slot_miss_address[p][s];
      end
    end
  end

  atc_miss_arb u_miss_arb (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request(miss_request),
    .address(miss_address),
    .miss_ready(miss_ready),
    .miss_valid(miss_valid),
    .miss_ctx(miss_ctx),
    .miss_va(miss_va),
    .pick(miss_pick),
    .take(miss_take)
  );

  // Fills and invalidations
  atc_maint_seq u_maint_seq (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .fill_valid(fill_valid),
    .fill_ctx(fill_ctx),
    .fill_va(fill_va),
    .fill_pa(fill_pa),
    .fill_perm(fill_perm),
    .fill_size(fill_size),
    .fill_ready(fill_ready),
    .inv_valid(inv_valid),
    .inv_ctx(inv_ctx),
    .inv_va(inv_va),
    .inv_pages(inv_pages),
    .inv_scope(inv_scope),
    .inv_ready(inv_ready),
    .inv_done(inv_done),
    .to_banks(to_banks),
    .credit_hold(credit_hold),
    .rail_loss(rail_loss),
    .wait_next(wait_next),
    .op_valid(op_valid),
    .op_kind(op_kind),
    .op_ctx(op_ctx),
    .op_va(op_va),
    .op_pa(op_pa),
    .op_perm(op_perm),
    .op_pages(op_pages),
    .op_pop(op_pop),
    .inv_fin(inv_fin),
    .giga_valid(giga_valid),
    .giga_fill(giga_fill),
    .clear_scope(clear_scope),
    .clear_ctx(clear_ctx),
    .clear_first(clear_first),
    .clear_span(clear_span),
    .giga_ctx(giga_ctx),
    .giga_vpn(giga_vpn),
    .giga_pa(giga_pa),
    .giga_perm(giga_perm),
    .giga_done(giga_done),
    .ops_idle(ops_idle),
    .err_clr(err_clr),
    .fill_err(status_fill_err),
    .inv_err(status_inv_err)
  );

  // Power and registers
  atc_pwr_ctrl u_pwr_ctrl (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .pwr_good(pwr_good),
    .banks_on(banks_on),
    .err_clr(err_clr),
    .init_done(init_done),
    .drain_idle(bank_held == '0 && ops_idle),
    .pwr_off_req(pwr_off_req),
    .clamp_open(clamp_open),
    .bank_clk(bank_clk),
    .bank_rst_n(bank_rst_n),
    .to_banks(to_banks),
    .rail_loss(rail_loss),
    .credit_hold(credit_hold),
    .status_state(status_state),
    .status_pwr_good(status_pwr_good),
    .status_rail_err(status_rail_err),
    .status_init_err(status_init_err)
  );

  atc_apb_regs u_apb_regs (
    .pclk(pclk),
    .presetn(presetn),
    .test_mode(test_mode),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .status_state(status_state),
    .status_pwr_good(status_pwr_good),
    .status_rail_err(status_rail_err),
    .status_init_err(status_init_err),
    .status_fill_err(status_fill_err),
    .status_inv_err(status_inv_err),
    .banks_on(banks_on),
    .err_clr(err_clr)
  );

  // Scan stages at the west edge
  // Each bank chain passes one register on its way in and one on its way out,
  // because a scan port's budget leaves too little of the cycle to cross the
  // die. These registers belong to the bank chains and stay out of the top's own.
  always_ff @(posedge clk) begin
    scan_in_stage <= scan_in[NUM_BANKS*4-1:0];
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      scan_out_stage <= '0;
    end else begin
      scan_out_stage <= {bank_out[7].scan_out,
                         bank_out[6].scan_out,
                         bank_out[5].scan_out,
                         bank_out[4].scan_out,
                         bank_out[3].scan_out,
                         bank_out[2].scan_out,
                         bank_out[1].scan_out,
                         bank_out[0].scan_out};
    end
  end

  assign scan_out = {4'b0000, scan_out_stage};

  // Bank clamps
  atc_iso_clamp #(.WIDTH($bits(bank_out_t))) u_clamp0 (.in(bank_raw[0]), .open(clamp_open[0]), .out(bank_out[0]));
  atc_iso_clamp #(.WIDTH($bits(bank_out_t))) u_clamp1 (.in(bank_raw[1]), .open(clamp_open[1]), .out(bank_out[1]));
  atc_iso_clamp #(.WIDTH($bits(bank_out_t))) u_clamp2 (.in(bank_raw[2]), .open(clamp_open[2]), .out(bank_out[2]));
  atc_iso_clamp #(.WIDTH($bits(bank_out_t))) u_clamp3 (.in(bank_raw[3]), .open(clamp_open[3]), .out(bank_out[3]));
  atc_iso_clamp #(.WIDTH($bits(bank_out_t))) u_clamp4 (.in(bank_raw[4]), .open(clamp_open[4]), .out(bank_out[4]));
  atc_iso_clamp #(.WIDTH($bits(bank_out_t))) u_clamp5 (.in(bank_raw[5]), .open(clamp_open[5]), .out(bank_out[5]));
  atc_iso_clamp #(.WIDTH($bits(bank_out_t))) u_clamp6 (.in(bank_raw[6]), .open(clamp_open[6]), .out(bank_out[6]));
  atc_iso_clamp #(.WIDTH($bits(bank_out_t))) u_clamp7 (.in(bank_raw[7]), .open(clamp_open[7]), .out(bank_out[7]));

  // Banks
  atc_bank u_bank0 (
    .clk(bank_clk[0]),
    .rst_n(bank_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in_stage[3:0]),
    .scan_out(bank_raw[0].scan_out),
    .lk_valid(bank_lk_valid[0]),
    .lk_slot(lk_slot),
    .lk_ctx(lk_ctx),
    .lk_va(lk_va),
    .lk_set64(lk_set64),
    .lk_set2m(lk_set2m),
    .lk_pop(bank_raw[0].lk_pop),
    .res_valid(bank_raw[0].res_valid),
    .res_port(bank_raw[0].res_port),
    .res_slot(bank_raw[0].res_slot),
    .res_hit(bank_raw[0].res_hit),
    .res_pa(bank_raw[0].res_pa),
    .res_perm(bank_raw[0].res_perm),
    .res_credit(res_credit[0]),
    .op_valid(op_valid[0]),
    .op_kind(op_kind),
    .op_ctx(op_ctx),
    .op_va(op_va),
    .op_pa(op_pa),
    .op_perm(op_perm),
    .op_pages(op_pages),
    .op_pop(bank_raw[0].op_pop),
    .inv_fin(bank_raw[0].inv_fin),
    .init_done(bank_raw[0].init_done)
  );

  atc_bank u_bank1 (
    .clk(bank_clk[1]),
    .rst_n(bank_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in_stage[7:4]),
    .scan_out(bank_raw[1].scan_out),
    .lk_valid(bank_lk_valid[1]),
    .lk_slot(lk_slot),
    .lk_ctx(lk_ctx),
    .lk_va(lk_va),
    .lk_set64(lk_set64),
    .lk_set2m(lk_set2m),
    .lk_pop(bank_raw[1].lk_pop),
    .res_valid(bank_raw[1].res_valid),
    .res_port(bank_raw[1].res_port),
    .res_slot(bank_raw[1].res_slot),
    .res_hit(bank_raw[1].res_hit),
    .res_pa(bank_raw[1].res_pa),
    .res_perm(bank_raw[1].res_perm),
    .res_credit(res_credit[1]),
    .op_valid(op_valid[1]),
    .op_kind(op_kind),
    .op_ctx(op_ctx),
    .op_va(op_va),
    .op_pa(op_pa),
    .op_perm(op_perm),
    .op_pages(op_pages),
    .op_pop(bank_raw[1].op_pop),
    .inv_fin(bank_raw[1].inv_fin),
    .init_done(bank_raw[1].init_done)
  );

  atc_bank u_bank2 (
    .clk(bank_clk[2]),
    .rst_n(bank_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in_stage[11:8]),
    .scan_out(bank_raw[2].scan_out),
    .lk_valid(bank_lk_valid[2]),
    .lk_slot(lk_slot),
    .lk_ctx(lk_ctx),
    .lk_va(lk_va),
    .lk_set64(lk_set64),
    .lk_set2m(lk_set2m),
    .lk_pop(bank_raw[2].lk_pop),
    .res_valid(bank_raw[2].res_valid),
    .res_port(bank_raw[2].res_port),
    .res_slot(bank_raw[2].res_slot),
    .res_hit(bank_raw[2].res_hit),
    .res_pa(bank_raw[2].res_pa),
    .res_perm(bank_raw[2].res_perm),
    .res_credit(res_credit[2]),
    .op_valid(op_valid[2]),
    .op_kind(op_kind),
    .op_ctx(op_ctx),
    .op_va(op_va),
    .op_pa(op_pa),
    .op_perm(op_perm),
    .op_pages(op_pages),
    .op_pop(bank_raw[2].op_pop),
    .inv_fin(bank_raw[2].inv_fin),
    .init_done(bank_raw[2].init_done)
  );

  atc_bank u_bank3 (
    .clk(bank_clk[3]),
    .rst_n(bank_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in_stage[15:12]),
    .scan_out(bank_raw[3].scan_out),
    .lk_valid(bank_lk_valid[3]),
    .lk_slot(lk_slot),
    .lk_ctx(lk_ctx),
    .lk_va(lk_va),
    .lk_set64(lk_set64),
    .lk_set2m(lk_set2m),
    .lk_pop(bank_raw[3].lk_pop),
    .res_valid(bank_raw[3].res_valid),
    .res_port(bank_raw[3].res_port),
    .res_slot(bank_raw[3].res_slot),
    .res_hit(bank_raw[3].res_hit),
    .res_pa(bank_raw[3].res_pa),
    .res_perm(bank_raw[3].res_perm),
    .res_credit(res_credit[3]),
    .op_valid(op_valid[3]),
    .op_kind(op_kind),
    .op_ctx(op_ctx),
    .op_va(op_va),
    .op_pa(op_pa),
    .op_perm(op_perm),
    .op_pages(op_pages),
    .op_pop(bank_raw[3].op_pop),
    .inv_fin(bank_raw[3].inv_fin),
    .init_done(bank_raw[3].init_done)
  );

  atc_bank u_bank4 (
    .clk(bank_clk[4]),
    .rst_n(bank_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in_stage[19:16]),
    .scan_out(bank_raw[4].scan_out),
    .lk_valid(bank_lk_valid[4]),
    .lk_slot(lk_slot),
    .lk_ctx(lk_ctx),
    .lk_va(lk_va),
    .lk_set64(lk_set64),
    .lk_set2m(lk_set2m),
    .lk_pop(bank_raw[4].lk_pop),
    .res_valid(bank_raw[4].res_valid),
    .res_port(bank_raw[4].res_port),
    .res_slot(bank_raw[4].res_slot),
    .res_hit(bank_raw[4].res_hit),
    .res_pa(bank_raw[4].res_pa),
    .res_perm(bank_raw[4].res_perm),
    .res_credit(res_credit[4]),
    .op_valid(op_valid[4]),
    .op_kind(op_kind),
    .op_ctx(op_ctx),
    .op_va(op_va),
    .op_pa(op_pa),
    .op_perm(op_perm),
    .op_pages(op_pages),
    .op_pop(bank_raw[4].op_pop),
    .inv_fin(bank_raw[4].inv_fin),
    .init_done(bank_raw[4].init_done)
  );

  atc_bank u_bank5 (
    .clk(bank_clk[5]),
    .rst_n(bank_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in_stage[23:20]),
    .scan_out(bank_raw[5].scan_out),
    .lk_valid(bank_lk_valid[5]),
    .lk_slot(lk_slot),
    .lk_ctx(lk_ctx),
    .lk_va(lk_va),
    .lk_set64(lk_set64),
    .lk_set2m(lk_set2m),
    .lk_pop(bank_raw[5].lk_pop),
    .res_valid(bank_raw[5].res_valid),
    .res_port(bank_raw[5].res_port),
    .res_slot(bank_raw[5].res_slot),
    .res_hit(bank_raw[5].res_hit),
    .res_pa(bank_raw[5].res_pa),
    .res_perm(bank_raw[5].res_perm),
    .res_credit(res_credit[5]),
    .op_valid(op_valid[5]),
    .op_kind(op_kind),
    .op_ctx(op_ctx),
    .op_va(op_va),
    .op_pa(op_pa),
    .op_perm(op_perm),
    .op_pages(op_pages),
    .op_pop(bank_raw[5].op_pop),
    .inv_fin(bank_raw[5].inv_fin),
    .init_done(bank_raw[5].init_done)
  );

  atc_bank u_bank6 (
    .clk(bank_clk[6]),
    .rst_n(bank_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in_stage[27:24]),
    .scan_out(bank_raw[6].scan_out),
    .lk_valid(bank_lk_valid[6]),
    .lk_slot(lk_slot),
    .lk_ctx(lk_ctx),
    .lk_va(lk_va),
    .lk_set64(lk_set64),
    .lk_set2m(lk_set2m),
    .lk_pop(bank_raw[6].lk_pop),
    .res_valid(bank_raw[6].res_valid),
    .res_port(bank_raw[6].res_port),
    .res_slot(bank_raw[6].res_slot),
    .res_hit(bank_raw[6].res_hit),
    .res_pa(bank_raw[6].res_pa),
    .res_perm(bank_raw[6].res_perm),
    .res_credit(res_credit[6]),
    .op_valid(op_valid[6]),
    .op_kind(op_kind),
    .op_ctx(op_ctx),
    .op_va(op_va),
    .op_pa(op_pa),
    .op_perm(op_perm),
    .op_pages(op_pages),
    .op_pop(bank_raw[6].op_pop),
    .inv_fin(bank_raw[6].inv_fin),
    .init_done(bank_raw[6].init_done)
  );

  atc_bank u_bank7 (
    .clk(bank_clk[7]),
    .rst_n(bank_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in_stage[31:28]),
    .scan_out(bank_raw[7].scan_out),
    .lk_valid(bank_lk_valid[7]),
    .lk_slot(lk_slot),
    .lk_ctx(lk_ctx),
    .lk_va(lk_va),
    .lk_set64(lk_set64),
    .lk_set2m(lk_set2m),
    .lk_pop(bank_raw[7].lk_pop),
    .res_valid(bank_raw[7].res_valid),
    .res_port(bank_raw[7].res_port),
    .res_slot(bank_raw[7].res_slot),
    .res_hit(bank_raw[7].res_hit),
    .res_pa(bank_raw[7].res_pa),
    .res_perm(bank_raw[7].res_perm),
    .res_credit(res_credit[7]),
    .op_valid(op_valid[7]),
    .op_kind(op_kind),
    .op_ctx(op_ctx),
    .op_va(op_va),
    .op_pa(op_pa),
    .op_perm(op_perm),
    .op_pages(op_pages),
    .op_pop(bank_raw[7].op_pop),
    .inv_fin(bank_raw[7].inv_fin),
    .init_done(bank_raw[7].init_done)
  );
endmodule
