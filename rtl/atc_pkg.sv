// Lyndhurst-ATC shared sizes, formats and hash
package atc_pkg;

  // Sizing
  localparam int NUM_PORTS = 4;
  localparam int NUM_BANKS = 8;
  localparam int SLOTS_PER_PORT = 16;
  localparam int BANK_QUEUE_DEPTH = 8;
  localparam int RESULT_BUF_DEPTH = 8;
  localparam int OP_FIFO_DEPTH = 4;
  localparam int INV_TRACK_DEPTH = 4;
  localparam int GIGA_ENTRIES = 16;
  localparam int REGION_SETS = 256;
  localparam int PAGE2M_SETS = 64;

  // Field widths
  localparam int TAG_W = 8;
  localparam int CTX_W = 16;
  localparam int VA_W = 57;
  localparam int PA_W = 52;
  localparam int PERM_W = 4;
  localparam int PAGES_W = 21;
  localparam int SLOT_W = 4;
  localparam int PORT_W = 2;
  localparam int BANK_W = 3;
  localparam int SET64_W = 8;
  localparam int SET2M_W = 6;

  // Page sizes on fill_size
  localparam logic [1:0] SIZE_64K = 2'd0;
  localparam logic [1:0] SIZE_2M = 2'd1;
  localparam logic [1:0] SIZE_1G = 2'd2;

  // Invalidation scopes on inv_scope
  localparam logic [1:0] SCOPE_RANGE = 2'd0;
  localparam logic [1:0] SCOPE_CONTEXT = 2'd1;
  localparam logic [1:0] SCOPE_ALL = 2'd2;

  // Bank operation codes
  localparam logic [2:0] OP_FILL_64K = 3'd0;
  localparam logic [2:0] OP_FILL_2M = 3'd1;
  localparam logic [2:0] OP_INV_LOCAL = 3'd2;
  localparam logic [2:0] OP_INV_RANGE = 3'd3;
  localparam logic [2:0] OP_INV_CONTEXT = 3'd4;
  localparam logic [2:0] OP_INV_ALL = 3'd5;

  // Region entry, one way of a 256x128 word
  typedef struct packed {
    logic [18:0] unused;
    logic [PERM_W-1:0] perm;
    logic [15:0] mask;
    logic [35:0] pa_base;
    logic [36:0] vtag;
    logic [CTX_W-1:0] ctx;
  } region_entry_t;

  // 2 MB entry, one way, half of a 64x256 word
  typedef struct packed {
    logic [8:0] unused;
    logic [PERM_W-1:0] perm;
    logic [31:0] mask;
    logic [30:0] pa_base;
    logic [35:0] vtag;
    logic [CTX_W-1:0] ctx;
  } page2m_entry_t;

  // Bank and set hash
  function automatic logic [BANK_W-1:0] hash_bank(input logic [CTX_W-1:0] ctx, input logic [VA_W-1:21] va);
    logic [BANK_W-1:0] bank;
    for (int i = 0; i < BANK_W; i++) begin
      bank[i] = va[21 + i] ^ va[24 + i] ^ va[27 + i] ^ ctx[i];
    end
    return bank;
  endfunction

  function automatic logic [SET2M_W-1:0] hash_set2m(input logic [CTX_W-1:0] ctx, input logic [VA_W-1:21] va);
    logic [SET2M_W-1:0] set;
    for (int j = 0; j < SET2M_W; j++) begin
      set[j] = va[30 + j] ^ va[36 + j] ^ va[42 + j] ^ ctx[3 + j];
    end
    return set;
  endfunction

  function automatic logic [SET64_W-1:0] hash_set64(input logic [CTX_W-1:0] ctx, input logic [VA_W-1:20] va);
    return {va[20], va[29] ^ ctx[9], hash_set2m(ctx, va[VA_W-1:21])};
  endfunction

endpackage
