`timescale 1ns/1ps

module scan_checker #(
  parameter int CHAINS = 2,
  parameter int PATTERN = 64
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  int invert [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  logic [15:0] state [CHAINS];
  logic [CHAINS-1:0] applied [];
  logic [CHAINS-1:0] sent;
  logic [CHAINS-1:0] next;
  logic expected;
  int given_length;
  int given_invert;
  int longest = 0;
  int total_errors = 0;

  initial begin
    scan_in = '0;

    // chain lengths and inversions from the netlist
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given_length)
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), given_invert)) begin
        $display("SCAN FAIL no length or inversion given for chain %0d", chain);
        $finish;
      end
      length[chain] = given_length;
      invert[chain] = given_invert;
      longest = length[chain] > longest ? length[chain] : longest;
      state[chain] = 16'(chain * 40503 + 1);
      checked[chain] = 0;
      errors[chain] = 0;
    end
    applied = new[longest + PATTERN + 1];

    // shift: the bit driven before edge n leaves a chain of length L before edge n + L
    for (int cycle = 1; cycle <= longest + PATTERN; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;

        source = cycle - length[chain];
        if (source >= 1) begin
          sent = applied[source];
          expected = sent[chain] ^ 1'(invert[chain]);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 4) begin
              $display("SCAN chain %0d: scan_out=%b in shift cycle %0d, expected %b", chain, scan_out[chain], cycle,
                       expected);
            end
          end
        end
        state[chain] = {state[chain][14:0], state[chain][15] ^ state[chain][13] ^ state[chain][12] ^ state[chain][10]};
        next[chain] = state[chain][0];
      end
      applied[cycle] = next;
      scan_in = next;
    end

    // verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d: %0d bits checked, %0d wrong", chain, length[chain], checked[chain],
               errors[chain]);
      total_errors += errors[chain];
    end
    if (total_errors == 0) begin
      $display("SCAN PASS %0d chains, %0d bits each", CHAINS, PATTERN);
    end else begin
      $display("SCAN FAIL %0d wrong bits", total_errors);
    end
    $finish;
  end

endmodule
