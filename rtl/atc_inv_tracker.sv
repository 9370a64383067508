// Invalidations that have not pulsed inv_done, in acceptance order, each with
// the banks that still have to finish it. Once the oldest has no bank left,
// a snapshot of the slots that wait for a response is taken, and inv_done
// pulses when all of them have answered.
module atc_inv_tracker
  import atc_pkg::*;
#(
  parameter int SLOTS = NUM_PORTS * SLOTS_PER_PORT
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 push,
  input  logic [NUM_BANKS-1:0] push_mask,
  input  logic [NUM_BANKS-1:0] bank_fin,
  input  logic                 drop_banks,
  input  logic                 clear_pending,
  input  logic [SLOTS-1:0]     wait_next,
  output logic [2:0]           count,
  output logic                 masks_empty,
  output logic                 inv_done
);

  localparam int PTR_W = $clog2(INV_TRACK_DEPTH);

  logic [NUM_BANKS-1:0] mask [INV_TRACK_DEPTH];
  logic [NUM_BANKS-1:0] mask_next [INV_TRACK_DEPTH];
  logic [PTR_W-1:0]     head;
  logic [PTR_W-1:0]     tail;
  logic [PTR_W-1:0]     age_entry;
  logic [NUM_BANKS-1:0] found;
  logic [NUM_BANKS-1:0] all_masks;
  logic [SLOTS-1:0]     snapshot;
  logic                 snapshot_taken;
  logic                 take_snapshot;
  logic                 done;

  assign tail = head + PTR_W'(count);

  // A finished bank clears its bit in the oldest entry that holds it
  always_comb begin
    for (int e = 0; e < INV_TRACK_DEPTH; e++) begin
      mask_next[e] = mask[e];
    end
    found = '0;
    for (int age = 0; age < INV_TRACK_DEPTH; age++) begin
      age_entry = head + PTR_W'(age);
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (bank_fin[b] && !found[b] && mask[age_entry][b]) begin
          mask_next[age_entry][b] = 1'b0;
          found[b] = 1'b1;
        end
      end
    end
    if (drop_banks) begin
      for (int e = 0; e < INV_TRACK_DEPTH; e++) begin
        mask_next[e] = '0;
      end
    end
    if (push) begin
      mask_next[tail] = drop_banks ? '0 : push_mask;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < INV_TRACK_DEPTH; e++) begin
      if (!rst_n) begin
        mask[e] <= '0;
      end else begin
        mask[e] <= mask_next[e];
      end
    end
  end

  always_comb begin
    all_masks = '0;
    for (int e = 0; e < INV_TRACK_DEPTH; e++) begin
      all_masks = all_masks | mask[e];
    end
  end

  assign masks_empty = all_masks == '0;

  // Snapshot of the slots that still owe a response, taken when no bank is
  // left and one cycle after the 1 GB clear has ended. It then holds every
  // lookup that may have read an entry before the invalidation removed it.
  assign take_snapshot = count != '0 && !snapshot_taken && mask[head] == '0 && !clear_pending;
  assign done = snapshot_taken && snapshot == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_taken <= 1'b0;
      snapshot <= '0;
    end else if (take_snapshot) begin
      snapshot_taken <= 1'b1;
      snapshot <= wait_next;
    end else if (done) begin
      snapshot_taken <= 1'b0;
    end else begin
      snapshot <= snapshot & wait_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
      inv_done <= 1'b0;
    end else begin
      inv_done <= done;
      if (done) begin
        head <= head + PTR_W'(1);
      end
      count <= count + 3'(push) - 3'(done);
    end
  end

endmodule
