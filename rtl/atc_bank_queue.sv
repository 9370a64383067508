// First-in first-out queue whose entries are written from the partition pins.
// Each entry has its own clock gate, so the write is the pin register and no
// entry needs a hold multiplexer. The sender holds credits and never pushes
// into a full queue.
module atc_bank_queue #(
  parameter int WIDTH = 75,
  parameter int DEPTH = atc_pkg::BANK_QUEUE_DEPTH
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [POINTER_W-1:0] LAST = POINTER_W'(DEPTH - 1);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;
  logic [COUNT_W-1:0]   next_count;
  logic [WIDTH-1:0]     entries [DEPTH];

  // Entry registers
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    atc_clock_gate u_gate (
      .clk(clk),
      .en(push && write_pointer == POINTER_W'(i)),
      .test_en(test_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entries[i] = data;
  end

  // Pointers and count, with the empty test registered for the arbiter
  assign next_count = count + COUNT_W'(push) - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      count <= next_count;
      head_valid <= next_count != '0;
    end
  end

  assign head_data = entries[read_pointer];

endmodule
