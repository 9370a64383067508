// Board regulator of VDD_SW with a slow, random response
module atc_regulator (
  input  logic pwr_off_req,
  input  logic loss,
  input  int   min_delay_ns,
  input  int   max_delay_ns,
  output logic pwr_good,
  output logic rail_ok
);

  timeunit 1ns;
  timeprecision 1ps;

  // The rail leaves tolerance this long after pwr_good falls, above the 20 ns notice
  localparam real NOTICE_NS = 22.0;

  int unsigned state = 32'h2545_f491;
  int seed = 0;
  int delay_ps = 0;

  function automatic int unsigned next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit wants_off();
    return pwr_off_req === 1'b1 && pwr_good === 1'b1;
  endfunction

  function automatic bit wants_on();
    return pwr_off_req === 1'b0 && pwr_good === 1'b0 && loss !== 1'b1;
  endfunction

  initial begin
    pwr_good = 1'b1;
    rail_ok = 1'b1;
    if ($value$plusargs("seed=%d", seed)) begin
      state = state ^ (32'(seed) * 32'h9e37_79b9);
    end
    forever begin
      wait (loss === 1'b1 || wants_off() || wants_on());

      // loss of the rail, with notice
      if (loss === 1'b1) begin
        pwr_good = 1'b0;
        #(NOTICE_NS);
        rail_ok = 1'b0;
        wait (loss !== 1'b1);
        continue;
      end

      // switch after a random delay, if the request still stands
      delay_ps = 1000 * min_delay_ns + int'(next_random() % (32'(1000 * (max_delay_ns - min_delay_ns)) + 1));
      #(delay_ps * 1.0e-3);
      if (loss === 1'b1) begin
        continue;
      end
      if (wants_off()) begin
        pwr_good = 1'b0;
        #(NOTICE_NS);
        rail_ok = 1'b0;
      end else if (wants_on()) begin
        rail_ok = 1'b1;
        #5;
        pwr_good = 1'b1;
      end
    end
  end

endmodule
