// Block, clocks, regulator and port tasks shared by the four-state benches

localparam real CLK_PERIOD_NS = 0.941;
localparam real PCLK_PERIOD_NS = 10.0;
localparam int CORE_RESET_CYCLES = 16;
localparam int APB_RESET_CYCLES = 4;

localparam bit [11:0] ADDR_ID = 12'h000;
localparam bit [11:0] ADDR_CTRL = 12'h004;
localparam bit [11:0] ADDR_STATUS = 12'h008;
localparam bit [11:0] ADDR_UNMAPPED = 12'h0f0;
localparam bit [31:0] ID_VALUE = 32'h4154_4331;

localparam int STATE_OFF = 0;
localparam int STATE_ON = 3;

localparam bit [1:0] SIZE_64K = 2'd0;
localparam bit [1:0] SIZE_2M = 2'd1;
localparam bit [1:0] SIZE_1G = 2'd2;

logic clk = 1'b0;
logic pclk = 1'b0;
logic rst_n = 1'b0;
logic presetn = 1'b0;

logic [3:0] req_valid = '0;
logic [7:0] req_tag [4] = '{default: '0};
logic [15:0] req_ctx [4] = '{default: '0};
logic [56:0] req_va [4] = '{default: '0};
wire [3:0] req_ready;
wire [3:0] rsp_valid;
wire [7:0] rsp_tag [4];
wire [3:0] rsp_hit;
wire [51:0] rsp_pa [4];
wire [3:0] rsp_perm [4];
wire miss_valid;
wire [15:0] miss_ctx;
wire [40:0] miss_va;
logic miss_ready = 1'b1;
logic fill_valid = 1'b0;
logic [15:0] fill_ctx = '0;
logic [40:0] fill_va = '0;
logic [35:0] fill_pa = '0;
logic [3:0] fill_perm = '0;
logic [1:0] fill_size = '0;
wire fill_ready;
logic inv_valid = 1'b0;
logic [15:0] inv_ctx = '0;
logic [40:0] inv_va = '0;
logic [20:0] inv_pages = '0;
logic [1:0] inv_scope = '0;
wire inv_ready;
wire inv_done;
logic apb_psel = 1'b0;
logic apb_penable = 1'b0;
logic apb_pwrite = 1'b0;
logic [11:0] apb_paddr = '0;
logic [31:0] apb_pwdata = '0;
wire [31:0] apb_prdata;
wire apb_pready;
wire apb_pslverr;
wire pwr_off_req;
wire pwr_good;
wire [35:0] scan_out;

logic rail_loss = 1'b0;
wire rail_ok;

lyndhurst_atc dut (
  .clk(clk),
  .rst_n(rst_n),
  .pclk(pclk),
  .presetn(presetn),
  .req0_valid(req_valid[0]),
  .req0_tag(req_tag[0]),
  .req0_ctx(req_ctx[0]),
  .req0_va(req_va[0]),
  .req0_ready(req_ready[0]),
  .req1_valid(req_valid[1]),
  .req1_tag(req_tag[1]),
  .req1_ctx(req_ctx[1]),
  .req1_va(req_va[1]),
  .req1_ready(req_ready[1]),
  .req2_valid(req_valid[2]),
  .req2_tag(req_tag[2]),
  .req2_ctx(req_ctx[2]),
  .req2_va(req_va[2]),
  .req2_ready(req_ready[2]),
  .req3_valid(req_valid[3]),
  .req3_tag(req_tag[3]),
  .req3_ctx(req_ctx[3]),
  .req3_va(req_va[3]),
  .req3_ready(req_ready[3]),
  .rsp0_valid(rsp_valid[0]),
  .rsp0_tag(rsp_tag[0]),
  .rsp0_hit(rsp_hit[0]),
  .rsp0_pa(rsp_pa[0]),
  .rsp0_perm(rsp_perm[0]),
  .rsp1_valid(rsp_valid[1]),
  .rsp1_tag(rsp_tag[1]),
  .rsp1_hit(rsp_hit[1]),
  .rsp1_pa(rsp_pa[1]),
  .rsp1_perm(rsp_perm[1]),
  .rsp2_valid(rsp_valid[2]),
  .rsp2_tag(rsp_tag[2]),
  .rsp2_hit(rsp_hit[2]),
  .rsp2_pa(rsp_pa[2]),
  .rsp2_perm(rsp_perm[2]),
  .rsp3_valid(rsp_valid[3]),
  .rsp3_tag(rsp_tag[3]),
  .rsp3_hit(rsp_hit[3]),
  .rsp3_pa(rsp_pa[3]),
  .rsp3_perm(rsp_perm[3]),
  .miss_valid(miss_valid),
  .miss_ctx(miss_ctx),
  .miss_va(miss_va),
  .miss_ready(miss_ready),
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
  .apb_psel(apb_psel),
  .apb_penable(apb_penable),
  .apb_pwrite(apb_pwrite),
  .apb_paddr(apb_paddr),
  .apb_pwdata(apb_pwdata),
  .apb_prdata(apb_prdata),
  .apb_pready(apb_pready),
  .apb_pslverr(apb_pslverr),
  .pwr_off_req(pwr_off_req),
  .pwr_good(pwr_good),
  .test_mode(1'b0),
  .scan_en(1'b0),
  .scan_in('0),
  .scan_out(scan_out)
);

atc_regulator u_regulator (
  .pwr_off_req(pwr_off_req),
  .loss(rail_loss),
  .min_delay_ns(50),
  .max_delay_ns(200),
  .pwr_good(pwr_good),
  .rail_ok(rail_ok)
);

always #(CLK_PERIOD_NS / 2) clk = ~clk;
always #(PCLK_PERIOD_NS / 2) pclk = ~pclk;

int errors = 0;

// A run stops at the hundredth error, since unknowns only spread from there
function automatic void fail(string message);
  errors++;
  if (errors <= 20) begin
    $display("%0.1f ns: %s", $realtime, message);
  end
  if (errors == 100) begin
    $error("stopped after %0d errors", errors);
    $finish;
  end
endfunction

// Resets, at the minimum lengths of the specification
task automatic reset_block();
  rst_n = 1'b0;
  presetn = 1'b0;
  fork
    begin
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
    end
    begin
      repeat (APB_RESET_CYCLES) @(posedge pclk);
      @(negedge pclk);
      presetn = 1'b1;
    end
  join

  // The ready outputs rise no earlier than the third edge after a release
  repeat (4) @(negedge pclk);
endtask

// APB, without wait states
task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                          output bit [31:0] rdata, output bit slverr);
  @(posedge pclk);
  #1;
  apb_psel = 1'b1;
  apb_penable = 1'b0;
  apb_pwrite = write;
  apb_paddr = addr;
  apb_pwdata = wdata;
  @(posedge pclk);
  #1;
  apb_penable = 1'b1;
  @(negedge pclk);
  if (apb_pready !== 1'b1) begin
    fail($sformatf("apb_pready is %b in the access phase at %03h", apb_pready, addr));
  end
  rdata = apb_prdata;
  slverr = apb_pslverr;
  @(posedge pclk);
  #1;
  apb_psel = 1'b0;
  apb_penable = 1'b0;
endtask

task automatic apb_write(input bit [11:0] addr, input bit [31:0] data);
  bit [31:0] rdata;
  bit slverr;
  apb_access(1'b1, addr, data, rdata, slverr);
  if (slverr !== 1'b0) begin
    fail($sformatf("write to %03h: apb_pslverr is %b", addr, slverr));
  end
endtask

task automatic apb_read(input bit [11:0] addr, input bit expect_error, output bit [31:0] data);
  bit slverr;
  apb_access(1'b0, addr, '0, data, slverr);
  if (slverr !== expect_error || $isunknown(data)) begin
    fail($sformatf("read of %03h gives %h with apb_pslverr %b", addr, data, slverr));
  end
endtask

task automatic wait_state(input int state, input real timeout_ns);
  bit [31:0] status;
  real start = $realtime;
  forever begin
    apb_read(ADDR_STATUS, 1'b0, status);
    if (int'(status[2:0]) == state) begin
      break;
    end
    if ($realtime - start > timeout_ns) begin
      fail($sformatf("STATUS.STATE stays %0d, waiting for %0d", status[2:0], state));
      break;
    end
  end
endtask

// Hash of the specification, and addresses aimed at a bank through it
function automatic int bank_of(bit [15:0] ctx, bit [56:0] va);
  bit [2:0] bank;
  for (int i = 0; i < 3; i++) begin
    bank[i] = va[21 + i] ^ va[24 + i] ^ va[27 + i] ^ ctx[i];
  end
  return int'(bank);
endfunction

function automatic bit [56:0] aim_bank(bit [15:0] ctx, bit [56:0] va, int bank);
  bit [2:0] target = 3'(bank);
  for (int i = 0; i < 3; i++) begin
    va[21 + i] = target[i] ^ va[24 + i] ^ va[27 + i] ^ ctx[i];
  end
  return va;
endfunction

// Responses and misses, sampled between edges
bit response_seen [4][256];
bit response_hit [4][256];
bit [51:0] response_pa [4][256];
bit [3:0] response_perm [4][256];
int misses = 0;
int inv_done_count = 0;

always @(negedge clk) begin
  for (int p = 0; p < 4; p++) begin
    if (rsp_valid[p] === 1'b1) begin
      response_seen[p][rsp_tag[p]] = 1'b1;
      response_hit[p][rsp_tag[p]] = rsp_hit[p];
      response_pa[p][rsp_tag[p]] = rsp_pa[p];
      response_perm[p][rsp_tag[p]] = rsp_perm[p];
    end
  end
  if (miss_valid === 1'b1 && miss_ready === 1'b1) begin
    misses++;
  end
  if (inv_done === 1'b1) begin
    inv_done_count++;
  end
end

// A valid is held until the edge at which the registered ready is high
bit [7:0] next_tag [4] = '{default: '0};

task automatic lookup(input int port, input bit [15:0] ctx, input bit [56:0] va,
                      output bit hit, output bit [51:0] pa, output bit [3:0] perm);
  bit [7:0] tag = next_tag[port];
  int waited = 0;
  next_tag[port]++;
  response_seen[port][tag] = 1'b0;
  @(negedge clk);
  req_valid[port] = 1'b1;
  req_tag[port] = tag;
  req_ctx[port] = ctx;
  req_va[port] = va;
  while (req_ready[port] !== 1'b1) begin
    @(negedge clk);
  end
  @(negedge clk);
  req_valid[port] = 1'b0;
  while (!response_seen[port][tag] && waited < 2000) begin
    @(negedge clk);
    waited++;
  end
  if (!response_seen[port][tag]) begin
    fail($sformatf("no response on port %0d for tag %0d", port, tag));
  end
  hit = response_hit[port][tag];
  pa = response_pa[port][tag];
  perm = response_perm[port][tag];
endtask

task automatic expect_lookup(input int port, input bit [15:0] ctx, input bit [56:0] va,
                             input bit expect_hit, input bit [51:0] expect_pa, input bit [3:0] expect_perm);
  bit hit;
  bit [51:0] pa;
  bit [3:0] perm;
  lookup(port, ctx, va, hit, pa, perm);
  if (!expect_hit) begin
    expect_pa = '0;
    expect_perm = '0;
  end
  if (hit !== expect_hit || pa !== expect_pa || perm !== expect_perm) begin
    fail($sformatf("lookup ctx %h va %h on port %0d: hit %b pa %h perm %h, expected %b %h %h",
                   ctx, va, port, hit, pa, perm, expect_hit, expect_pa, expect_perm));
  end
endtask

task automatic fill(input bit [1:0] size, input bit [15:0] ctx, input bit [56:0] va, input bit [35:0] pa,
                    input bit [3:0] perm);
  @(negedge clk);
  fill_valid = 1'b1;
  fill_size = size;
  fill_ctx = ctx;
  fill_va = va[56:16];
  fill_pa = pa;
  fill_perm = perm;
  while (fill_ready !== 1'b1) begin
    @(negedge clk);
  end
  @(negedge clk);
  fill_valid = 1'b0;
endtask

task automatic invalidate(input bit [1:0] scope, input bit [15:0] ctx, input bit [56:0] va, input bit [20:0] pages);
  int done_before = inv_done_count;
  int waited = 0;
  @(negedge clk);
  inv_valid = 1'b1;
  inv_scope = scope;
  inv_ctx = ctx;
  inv_va = va[56:16];
  inv_pages = pages;
  while (inv_ready !== 1'b1) begin
    @(negedge clk);
  end
  @(negedge clk);
  inv_valid = 1'b0;
  while (inv_done_count == done_before && waited < 5000) begin
    @(negedge clk);
    waited++;
  end
  if (inv_done_count == done_before) begin
    fail("no inv_done");
  end
endtask

// An empty range reaches every bank, so its inv_done follows every earlier fill
task automatic fence();
  invalidate(2'd0, 16'h0000, '0, '0);
endtask
