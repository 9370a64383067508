// Lookup pipeline of one bank. Each cycle one queue head, chosen round robin,
// or the maintenance engine gets the three macros, and a lookup goes only
// with a result credit in hand. The cycle after the read compares the four
// ways, and the next selects the region hit before the 2 MB hit and forms the
// physical address in the result register at the partition edge.
module atc_bank_lookup
  import atc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Queue heads
  input  logic [NUM_PORTS-1:0]                 head_valid,
  input  logic [NUM_PORTS-1:0][SLOT_W-1:0]     head_slot,
  input  logic [NUM_PORTS-1:0][CTX_W-1:0]      head_ctx,
  input  logic [NUM_PORTS-1:0][40:0]           head_va,
  input  logic [NUM_PORTS-1:0][SET64_W-1:0]    head_set64,
  input  logic [NUM_PORTS-1:0][SET2M_W-1:0]    head_set2m,
  output logic [NUM_PORTS-1:0]                 pop,

  // Maintenance engine
  input  logic                                 engine_request,
  input  logic                                 engine_urgent,
  input  logic [SET64_W-1:0]                   engine_set64,
  input  logic [SET2M_W-1:0]                   engine_set2m,
  input  logic [2:0]                           engine_access,
  input  logic [2:0]                           engine_write,
  output logic                                 engine_grant,

  // Macro pins, region way 0, region way 1 and 2 MB
  output logic [2:0]                           macro_enable,
  output logic [2:0]                           macro_write,
  output logic [SET64_W-1:0]                   region_address,
  output logic [SET2M_W-1:0]                   page_address,
  input  logic [1:0][127:0]                    region_read_data,
  input  logic [255:0]                         page_read_data,

  // Result
  input  logic                                 res_credit,
  output logic                                 res_valid,
  output logic [PORT_W-1:0]                    res_port,
  output logic [SLOT_W-1:0]                    res_slot,
  output logic                                 res_hit,
  output logic [35:0]                          res_pa,
  output logic [PERM_W-1:0]                    res_perm
);

  localparam int CREDIT_W = $clog2(RESULT_BUF_DEPTH + 1);

  // Result credits
  logic [CREDIT_W-1:0] credits;
  logic                lookup_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(RESULT_BUF_DEPTH);
    end else begin
      credits <= credits - CREDIT_W'(lookup_issue) + CREDIT_W'(res_credit);
    end
  end

  // Arbitration, E3 to E4
  logic [PORT_W-1:0] next_port;
  logic [PORT_W-1:0] select;
  logic              lookup_ready;

  always_comb begin
    select = next_port;
    for (int offset = NUM_PORTS - 1; offset >= 0; offset--) begin
      if (head_valid[next_port + PORT_W'(offset)]) begin
        select = next_port + PORT_W'(offset);
      end
    end
  end

  assign lookup_ready = |head_valid && credits != '0;
  assign engine_grant = engine_request && (engine_urgent || !lookup_ready);
  assign lookup_issue = lookup_ready && !engine_grant;
  assign pop = lookup_issue ? NUM_PORTS'(1) << select : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_port <= '0;
    end else if (lookup_issue) begin
      next_port <= select + 1'b1;
    end
  end

  // Macro address and enable
  assign region_address = engine_grant ? engine_set64 : head_set64[select];
  assign page_address = engine_grant ? engine_set2m : head_set2m[select];
  assign macro_enable = {3{lookup_issue}} | ({3{engine_grant}} & engine_access);
  assign macro_write = {3{engine_grant}} & engine_write;

  // Issued lookup, E4
  logic               issued_valid;
  logic [PORT_W-1:0]  issued_port;
  logic [SLOT_W-1:0]  issued_slot;
  logic [CTX_W-1:0]   issued_ctx;
  logic [40:0]        issued_va;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
    end else begin
      issued_valid <= lookup_issue;
    end
  end

  always_ff @(posedge clk) begin
    issued_port <= select;
    issued_slot <= head_slot[select];
    issued_ctx <= head_ctx[select];
    issued_va <= head_va[select];
  end

  // Way compare, E4 to E5
  region_entry_t [1:0] region;
  page2m_entry_t [1:0] page;
  logic [1:0]          region_match;
  logic [1:0]          page_match;

  for (genvar w = 0; w < 2; w++) begin : g_way
    assign region[w] = region_entry_t'(region_read_data[w]);
    assign page[w] = page2m_entry_t'(page_read_data[128*w +: 128]);

    assign region_match[w] = region[w].mask[issued_va[3:0]]
                             && region[w].ctx == issued_ctx
                             && region[w].vtag == issued_va[40:4];
    assign page_match[w] = page[w].mask[issued_va[4:0]]
                           && page[w].ctx == issued_ctx
                           && page[w].vtag == issued_va[40:5];
  end

  logic               compared_valid;
  logic [PORT_W-1:0]  compared_port;
  logic [SLOT_W-1:0]  compared_slot;
  logic [4:0]         compared_chunk;
  logic               region_hit;
  logic [35:0]        region_base;
  logic [PERM_W-1:0]  region_perm;
  logic               page_hit;
  logic [30:0]        page_base;
  logic [PERM_W-1:0]  page_perm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compared_valid <= 1'b0;
      region_hit <= 1'b0;
      page_hit <= 1'b0;
    end else begin
      compared_valid <= issued_valid;
      region_hit <= issued_valid && |region_match;
      page_hit <= issued_valid && |page_match;
    end
  end

  // Way 0 wins within a class
  always_ff @(posedge clk) begin
    compared_port <= issued_port;
    compared_slot <= issued_slot;
    compared_chunk <= issued_va[4:0];
    region_base <= region_match[0] ? region[0].pa_base : region[1].pa_base;
    region_perm <= region_match[0] ? region[0].perm : region[1].perm;
    page_base <= page_match[0] ? page[0].pa_base : page[1].pa_base;
    page_perm <= page_match[0] ? page[0].perm : page[1].perm;
  end

  // Hit select and result register, E5 to E6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_port <= '0;
      res_slot <= '0;
      res_hit <= 1'b0;
      res_pa <= '0;
      res_perm <= '0;
    end else begin
      res_valid <= compared_valid;
      res_port <= compared_valid ? compared_port : '0;
      res_slot <= compared_valid ? compared_slot : '0;
      res_hit <= region_hit || page_hit;
      if (region_hit) begin
        res_pa <= region_base + 36'(compared_chunk[3:0]);
        res_perm <= region_perm;
      end else if (page_hit) begin
        res_pa <= {page_base, compared_chunk};
        res_perm <= page_perm;
      end else begin
        res_pa <= '0;
        res_perm <= '0;
      end
    end
  end

endmodule
