// Shift a random pattern into every scan input and compare every scan output

function automatic int longest_chain();
  int longest = 0;
  for (int chain = 0; chain < CHAINS; chain++) begin
    longest = CHAIN_FLOPS[chain] > longest ? CHAIN_FLOPS[chain] : longest;
  end
  return longest;
endfunction

// Bit t of scan input k, from a hash of both
function automatic logic pattern_bit(int input_index, int t);
  int unsigned state = (32'(input_index + 1) * 32'h9e37_79b9) ^ (32'(t + 1) * 32'h85eb_ca6b);
  state ^= state >> 16;
  state *= 32'h7feb_352d;
  state ^= state >> 15;
  return state[0];
endfunction

task automatic shift_and_compare();
  int cycles = longest_chain() + PATTERN_BITS;
  int wrong [CHAINS];
  int failed = 0;
  logic expected;

  for (int chain = 0; chain < CHAINS; chain++) begin
    wrong[chain] = 0;
  end

  // Bit p enters at edge p + 1, and leaves a chain of L flops at edge p + L
  @(negedge clk);
  for (int input_index = 0; input_index < CHAINS; input_index++) begin
    scan_in[input_index] = pattern_bit(input_index, 0);
  end
  for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int bit_index = edge_count - CHAIN_FLOPS[chain];
      if (bit_index < 0 || bit_index >= PATTERN_BITS) begin
        continue;
      end
      expected = pattern_bit(CHAIN_SOURCE[chain], bit_index) ^ CHAIN_INVERTS[chain];
      if (scan_out[chain] !== expected) begin
        if (wrong[chain] == 0) begin
          $display("chain %0d: bit %0d reads %b, expected %b", chain, bit_index, scan_out[chain], expected);
        end
        wrong[chain]++;
      end
    end
    for (int input_index = 0; input_index < CHAINS; input_index++) begin
      scan_in[input_index] = pattern_bit(input_index, edge_count);
    end
  end

  for (int chain = 0; chain < CHAINS; chain++) begin
    $display("chain %0d: %0d flops from scan_in[%0d], %0d of %0d bits wrong", chain, CHAIN_FLOPS[chain],
             CHAIN_SOURCE[chain], wrong[chain], PATTERN_BITS);
    failed += wrong[chain] != 0;
  end
  if (failed != 0) begin
    $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
  end else begin
    $display("SCAN PASS: %0d chains", CHAINS);
  end
endtask
