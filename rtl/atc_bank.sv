// Bank partition of the translation cache: four lookup queues, the lookup
// pipeline, the fill and invalidation engine and the three macros. Every input
// is registered at the edge, the queue and FIFO writes serving as the register
// for the lookup and operation pins, and every output leaves a register.
module atc_bank
  import atc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                 test_mode,
  input  logic                                 scan_en,
  input  logic [3:0]                           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                           scan_out,

  // Lookups
  input  logic [NUM_PORTS-1:0]                 lk_valid,
  input  logic [NUM_PORTS*SLOT_W-1:0]          lk_slot,
  input  logic [NUM_PORTS*CTX_W-1:0]           lk_ctx,
  input  logic [NUM_PORTS*41-1:0]              lk_va,
  input  logic [NUM_PORTS*SET64_W-1:0]         lk_set64,
  input  logic [NUM_PORTS*SET2M_W-1:0]         lk_set2m,
  output logic [NUM_PORTS-1:0]                 lk_pop,

  // Results
  output logic                                 res_valid,
  output logic [PORT_W-1:0]                    res_port,
  output logic [SLOT_W-1:0]                    res_slot,
  output logic                                 res_hit,
  output logic [35:0]                          res_pa,
  output logic [PERM_W-1:0]                    res_perm,
  input  logic                                 res_credit,

  // Fills and invalidations
  input  logic                                 op_valid,
  input  logic [2:0]                           op_kind,
  input  logic [CTX_W-1:0]                     op_ctx,
  input  logic [40:0]                          op_va,
  input  logic [35:0]                          op_pa,
  input  logic [PERM_W-1:0]                    op_perm,
  input  logic [PAGES_W-1:0]                   op_pages,
  output logic                                 op_pop,
  output logic                                 inv_fin,
  output logic                                 init_done
);

  localparam int ENTRY_W = SLOT_W + CTX_W + 41 + SET64_W + SET2M_W;

  // Scan chains are stitched after placement, and test_mode has no load here
  // because the bank has neither an asynchronous reset nor a clock multiplexer.
  assign scan_out = 4'b0000;

  // Input registers
  logic reset_n;
  logic credit_returned;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_returned <= 1'b0;
    end else begin
      credit_returned <= res_credit;
    end
  end

  // Lookup queues
  logic [NUM_PORTS-1:0]              head_valid;
  logic [NUM_PORTS-1:0][SLOT_W-1:0]  head_slot;
  logic [NUM_PORTS-1:0][CTX_W-1:0]   head_ctx;
  logic [NUM_PORTS-1:0][40:0]        head_va;
  logic [NUM_PORTS-1:0][SET64_W-1:0] head_set64;
  logic [NUM_PORTS-1:0][SET2M_W-1:0] head_set2m;
  logic [NUM_PORTS-1:0]              pop;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_queue
    atc_bank_queue #(
      .WIDTH(ENTRY_W),
      .DEPTH(BANK_QUEUE_DEPTH)
    ) u_queue (
      .clk(clk),
      .rst_n(reset_n),
      .test_en(scan_en),
      .push(lk_valid[p]),
      .push_data({lk_slot[SLOT_W*p +: SLOT_W],
                  lk_ctx[CTX_W*p +: CTX_W],
                  lk_va[41*p +: 41],
                  lk_set64[SET64_W*p +: SET64_W],
                  lk_set2m[SET2M_W*p +: SET2M_W]}),
      .pop(pop[p]),
      .head_valid(head_valid[p]),
      .head_data({head_slot[p], head_ctx[p], head_va[p], head_set64[p], head_set2m[p]})
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lk_pop <= '0;
    end else begin
      lk_pop <= pop;
    end
  end

  // Macros
  logic [2:0]           macro_enable;
  logic [2:0]           macro_write;
  logic [SET64_W-1:0]   region_address;
  logic [SET2M_W-1:0]   page_address;
  logic [1:0][127:0]    region_read_data;
  logic [1:0][127:0]    region_write_data;
  logic [255:0]         page_read_data;
  logic [255:0]         page_write_data;

  atc_sram_256x128 u_region_way0 (
    .clk(clk),
    .enable(macro_enable[0]),
    .write(macro_write[0]),
    .address(region_address),
    .write_data(region_write_data[0]),
    .read_data(region_read_data[0])
  );

  atc_sram_256x128 u_region_way1 (
    .clk(clk),
    .enable(macro_enable[1]),
    .write(macro_write[1]),
    .address(region_address),
    .write_data(region_write_data[1]),
    .read_data(region_read_data[1])
  );

  atc_sram_64x256 u_page2m (
    .clk(clk),
    .enable(macro_enable[2]),
    .write(macro_write[2]),
    .address(page_address),
    .write_data(page_write_data),
    .read_data(page_read_data)
  );

  // Lookup pipeline
  logic               engine_request;
  logic               engine_urgent;
  logic [SET64_W-1:0] engine_set64;
  logic [SET2M_W-1:0] engine_set2m;
  logic [2:0]         engine_access;
  logic [2:0]         engine_write;
  logic               engine_grant;

  atc_bank_lookup u_lookup (
    .clk(clk),
    .rst_n(reset_n),
    .head_valid(head_valid),
    .head_slot(head_slot),
    .head_ctx(head_ctx),
    .head_va(head_va),
    .head_set64(head_set64),
    .head_set2m(head_set2m),
    .pop(pop),
    .engine_request(engine_request),
    .engine_urgent(engine_urgent),
    .engine_set64(engine_set64),
    .engine_set2m(engine_set2m),
    .engine_access(engine_access),
    .engine_write(engine_write),
    .engine_grant(engine_grant),
    .macro_enable(macro_enable),
    .macro_write(macro_write),
    .region_address(region_address),
    .page_address(page_address),
    .region_read_data(region_read_data),
    .page_read_data(page_read_data),
    .res_credit(credit_returned),
    .res_valid(res_valid),
    .res_port(res_port),
    .res_slot(res_slot),
    .res_hit(res_hit),
    .res_pa(res_pa),
    .res_perm(res_perm)
  );

  // Fill and invalidation engine
  atc_bank_maint u_maint (
    .clk(clk),
    .rst_n(reset_n),
    .test_en(scan_en),
    .op_valid(op_valid),
    .op_kind(op_kind),
    .op_ctx(op_ctx),
    .op_va(op_va),
    .op_pa(op_pa),
    .op_perm(op_perm),
    .op_pages(op_pages),
    .op_pop(op_pop),
    .inv_fin(inv_fin),
    .init_done(init_done),
    .engine_request(engine_request),
    .engine_urgent(engine_urgent),
    .engine_set64(engine_set64),
    .engine_set2m(engine_set2m),
    .engine_access(engine_access),
    .engine_write(engine_write),
    .engine_grant(engine_grant),
    .region_read_data(region_read_data),
    .page_read_data(page_read_data),
    .region_write_data(region_write_data),
    .page_write_data(page_write_data)
  );

endmodule
