`timescale 1ns / 1ps

module scan_shift_tb;
  import scan_chains::*;

  localparam int MARGIN = 64;
  localparam realtime PERIOD = 10.0ns;

  logic clock = 1'b0;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [OUTPUTS-1:0] scan_out;

  scan_harness harness (
    .clock    (clock),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD / 2) clock = ~clock;

  int longest;
  bit pattern [CHAINS][$];
  logic [31:0] state [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int failed;

  // xorshift, one stream a chain
  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
      state[chain] = 32'h2545_f491 + 32'(chain) * 32'h9e37_79b9;
      checked[chain] = 0;
      errors[chain] = 0;
    end

    // functional inputs stay unknown, so a flop that takes D in shift turns the chain to X
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain].push_back(next_bit(chain));
      scan_in[chain] = pattern[chain][0];
    end

    // bit k leaves a chain of n flops n clocks after it entered, read at the falling edge
    for (int shifted = 1; shifted <= longest + MARGIN; shifted++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shifted >= LENGTH[chain]) begin
          logic expected;
          expected = pattern[chain][shifted - LENGTH[chain]] ^ INVERTED[chain];
          checked[chain]++;
          if (scan_out[OUTPUT[chain]] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 4) begin
              $display("scan_shift: chain %0d bit %0d expected %b, scan_out[%0d] is %b", chain,
                       shifted - LENGTH[chain], expected, OUTPUT[chain], scan_out[OUTPUT[chain]]);
            end
          end
        end
        pattern[chain].push_back(next_bit(chain));
        scan_in[chain] = pattern[chain][shifted];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d length %0d checked %0d errors %0d", chain, LENGTH[chain], checked[chain],
               errors[chain]);
      if (errors[chain] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan_shift: %0d of %0d chains failed", failed, CHAINS);
    end
    $finish;
  end

endmodule
