// Shifts a random pattern into every scan chain and checks that each chain returns it after exactly its length.
`timescale 1ns/1ps

module scan_shift_driver #(
  parameter int CHAINS = 8,
  parameter int MARGIN = 64         // shifts beyond the longest chain
) (
  output logic              scan_clock,
  output logic [CHAINS-1:0] scan_in,
  input  wire  [CHAINS-1:0] scan_out
);

  localparam realtime PERIOD = 10ns;

  int   length [CHAINS];
  bit   inverted [CHAINS];
  bit   listed [CHAINS];
  bit   pattern [CHAINS][$];
  logic seen [CHAINS][$];

  // CHAIN LIST
  // One line a chain: scan bit, length in flops, and 1 where scan_out shows
  // the complement of what entered.
  task automatic read_chains(output int longest);
    string path;
    int file;
    int chain;
    int flops;
    int flip;
    longest = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan: no chain list given (+chains=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot read %s", path);
    end
    while ($fscanf(file, "%d %d %d\n", chain, flops, flip) == 3) begin
      if (chain < 0 || chain >= CHAINS || listed[chain] || flops < 1) begin
        $fatal(1, "scan: bad chain line %0d %0d %0d in %s", chain, flops, flip, path);
      end
      listed[chain] = 1;
      length[chain] = flops;
      inverted[chain] = flip[0];
      if (flops > longest) begin
        longest = flops;
      end
    end
    $fclose(file);
  endtask

  // SHIFT
  // Each bit is driven while the clock is low, and scan_out is sampled at
  // the falling edge after each rising edge.
  task automatic shift(input int cycles);
    bit value;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        value = 1'($urandom());
        pattern[chain].push_back(value);
        scan_in[chain] = value;
      end
      #(PERIOD / 2) scan_clock = 1'b1;
      #(PERIOD / 2) scan_clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
      end
    end
  endtask

  // JUDGEMENT
  // The flops start unknown, so scan_out must stay unknown for exactly
  // length - 1 shifts and then return the pattern.
  function automatic bit judge(input int chain);
    int first_known = -1;
    int wrong = 0;
    int flipped = 0;
    int compared = 0;
    logic expected;
    for (int sample = 0; sample < seen[chain].size(); sample++) begin
      if (!$isunknown(seen[chain][sample])) begin
        first_known = sample + 1;
        break;
      end
    end
    for (int sample = length[chain] - 1; sample < seen[chain].size(); sample++) begin
      expected = pattern[chain][sample + 1 - length[chain]] ^ inverted[chain];
      compared++;
      if (seen[chain][sample] !== expected) begin
        wrong++;
      end
      if (seen[chain][sample] !== ~expected) begin
        flipped++;
      end
    end
    $display("scan: chain %0d, %0d flops listed, first known output after %0d shifts, %0d of %0d bits wrong%s",
             chain, length[chain], first_known, wrong, compared,
             (wrong == compared && flipped == 0) ? ", every bit of the wrong polarity" : "");
    return first_known == length[chain] && wrong == 0;
  endfunction

  initial begin
    int longest;
    int failed;
    int unlisted;
    failed = 0;
    unlisted = 0;
    scan_clock = 1'b0;
    scan_in = '0;
    read_chains(longest);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) begin
        $error("scan: chain %0d is not in the chain list", chain);
        unlisted++;
      end
    end
    #(PERIOD);
    shift(longest + MARGIN);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (listed[chain] && !judge(chain)) begin
        $error("scan: chain %0d does not shift as listed", chain);
        failed++;
      end
    end
    if (failed > 0 || unlisted > 0) begin
      $display("scan: FAIL, %0d of %0d chains", failed + unlisted, CHAINS);
    end else begin
      $display("scan: PASS, %0d chains, %0d shifts", CHAINS, longest + MARGIN);
    end
    $finish;
  end

endmodule
