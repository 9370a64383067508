// Miss port, in two register stages. The first picks one of the 64 slots that
// wait with a miss, round robin over the ports and then over the port's slots,
// and queues its number in a two-entry queue. The second reads the slot's
// address by the queued number into the output register. A picked slot stays
// held until the agent has taken the address, and is freed one cycle later.
module atc_miss_arb
  import atc_pkg::*;
#(
  parameter int SLOTS = NUM_PORTS * SLOTS_PER_PORT
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [SLOTS-1:0]        request,
  input  logic [CTX_W+VA_W-17:0]  address [SLOTS],
  input  logic                    miss_ready,
  output logic                    miss_valid,
  output logic [CTX_W-1:0]        miss_ctx,
  output logic [VA_W-1:16]        miss_va,
  output logic [SLOTS-1:0]        pick,
  output logic [SLOTS-1:0]        take
);

  localparam int INDEX_W = $clog2(SLOTS);
  localparam int QUEUE_DEPTH = 2;

  logic [NUM_PORTS-1:0]      port_request;
  logic [NUM_PORTS-1:0]      port_grant;
  logic [SLOTS_PER_PORT-1:0] slot_grant [NUM_PORTS];
  logic [SLOT_W-1:0]         slot_index [NUM_PORTS];
  logic                      picking;
  logic [INDEX_W-1:0]        pick_index;
  logic [QUEUE_DEPTH-1:0]    queued_valid;
  logic [INDEX_W-1:0]        head_index;
  logic [INDEX_W-1:0]        next_index;
  logic [QUEUE_DEPTH-1:0]    queue_write;
  logic [QUEUE_DEPTH-1:0]    queue_clk;
  logic                      queue_shift;
  logic                      load;
  logic                      taken;
  logic                      out_clk;
  logic [INDEX_W-1:0]        held_index;
  logic                      sent_valid;
  logic [INDEX_W-1:0]        sent_index;

  // Pick, only while the queue has room whatever the miss port does
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_request[p] = request[p*SLOTS_PER_PORT +: SLOTS_PER_PORT] != '0;
    end
  end

  assign picking = !queued_valid[QUEUE_DEPTH-1] && port_request != '0;

  atc_rr_arbiter #(
    .WIDTH(NUM_PORTS)
  ) u_port_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(port_request),
    .advance(picking),
    .grant(port_grant)
  );

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    atc_rr_arbiter #(
      .WIDTH(SLOTS_PER_PORT)
    ) u_slot_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(request[p*SLOTS_PER_PORT +: SLOTS_PER_PORT]),
      .advance(picking && port_grant[p]),
      .grant(slot_grant[p])
    );

    assign pick[p*SLOTS_PER_PORT +: SLOTS_PER_PORT] = (picking && port_grant[p]) ? slot_grant[p] : '0;
  end

  // Number of the picked slot, from the two grants without waiting for the pick
  always_comb begin
    pick_index = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      slot_index[p] = '0;
      for (int s = 0; s < SLOTS_PER_PORT; s++) begin
        if (slot_grant[p][s]) begin
          slot_index[p] = slot_index[p] | SLOT_W'(s);
        end
      end
      if (port_grant[p]) begin
        pick_index = pick_index | {PORT_W'(p), slot_index[p]};
      end
    end
  end

  // Queue of picked slots
  assign taken = miss_valid && miss_ready;
  assign load = queued_valid[0] && (!miss_valid || miss_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_valid <= '0;
    end else if (load) begin
      queued_valid[0] <= queued_valid[1] || picking;
      queued_valid[1] <= queued_valid[1] && picking;
    end else if (picking) begin
      queued_valid[0] <= 1'b1;
      queued_valid[1] <= queued_valid[0];
    end
  end

  // A pick goes to the head when the head is free or leaves, else behind it
  assign queue_shift = load && queued_valid[1];
  assign queue_write[0] = queue_shift || (picking && (!queued_valid[0] || load));
  assign queue_write[1] = picking && queued_valid[0] && !load;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    atc_clock_gate u_gate (
      .clk(clk),
      .en(queue_write[i]),
      .test_en(scan_en),
      .gclk(queue_clk[i])
    );
  end

  always_ff @(posedge queue_clk[0]) begin
    head_index <= queue_shift ? next_index : pick_index;
  end

  always_ff @(posedge queue_clk[1]) begin
    next_index <= pick_index;
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
    end else if (load) begin
      miss_valid <= 1'b1;
    end else if (taken) begin
      miss_valid <= 1'b0;
    end
  end

  atc_clock_gate u_out_gate (
    .clk(clk),
    .en(load || !rst_n),
    .test_en(scan_en),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      held_index <= '0;
      miss_ctx <= '0;
      miss_va <= '0;
    end else begin
      held_index <= head_index;
      {miss_ctx, miss_va} <= address[head_index];
    end
  end

  // Release of the sent slot, a cycle after the agent took it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= taken;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      sent_index <= held_index;
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      take[s] = sent_valid && sent_index == INDEX_W'(s);
    end
  end

endmodule
