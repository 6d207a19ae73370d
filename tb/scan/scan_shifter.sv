`timescale 1ns/1ps

// Random pattern through every chain, checked at the scan outputs
module scan_shifter #(
  parameter int CHAINS = 2
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output int                errors
);

  localparam int ERROR_LIMIT = 20;

  int   length  [CHAINS];
  logic invert  [CHAINS];
  bit   pattern [CHAINS][$];
  int   compared[CHAINS];

  function automatic void fail(input string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("SCAN SHIFT FAIL: stopped after %0d errors", errors);
      $fatal(1, "scan shift failed");
    end
  endfunction

  initial begin
    string       path;
    int          margin;
    int          cycles;
    logic [31:0] table_words [2*CHAINS];
    logic        expected;

    // unknown until the pattern starts, so that an edge before it loads no known bit
    done    = 1'b0;
    errors  = 0;
    scan_in = 'x;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no chain table given (+chains=FILE)");
    if (!$value$plusargs("margin=%d", margin)) margin = 64;
    for (int word = 0; word < 2 * CHAINS; word++) table_words[word] = 'x;
    $readmemh(path, table_words);

    // chain table, two words a chain: length in flops, 1 where it inverts
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_words[2*chain]) || $isunknown(table_words[2*chain+1]) ||
          table_words[2*chain] == 0) begin
        $fatal(1, "chain table %s has no entry for chain %0d", path, chain);
      end
      length[chain]   = table_words[2*chain];
      invert[chain]   = table_words[2*chain+1][0];
      compared[chain] = 0;
      if (length[chain] + margin > cycles) cycles = length[chain] + margin;
    end
    $display("shifting %0d cycles through %0d chains", cycles, CHAINS);

    // A bit driven before edge n appears at the output after edge n + length - 1.
    // An output that is known before then belongs to a shorter chain, which only
    // a start from unknown flops can show.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain]) begin
          if (!$isunknown(scan_out[chain])) begin
            fail($sformatf("scan_out[%0d] known at cycle %0d, before the chain's %0d flops are filled",
                           chain, cycle, length[chain]));
          end
        end
        else begin
          expected = pattern[chain][cycle - length[chain]] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            fail($sformatf("scan_out[%0d] is %b at cycle %0d, expected %b, the bit shifted in at cycle %0d",
                           chain, scan_out[chain], cycle, expected, cycle - length[chain]));
          end
        end
        pattern[chain].push_back(1'($urandom_range(1)));
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0sinverting, %0d bits compared", chain, length[chain],
               invert[chain] ? "" : "not ", compared[chain]);
    end
    done = 1'b1;
  end

endmodule
