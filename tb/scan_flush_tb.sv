module scan_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import scan_flush_chains_pkg::*;

  localparam realtime PERIOD = 10ns;
  localparam int MARGIN = 16;
  localparam int RANDOM_BITS = 512;

  function automatic int longest_chain();
    int longest;
    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  // zeros, a single one, zeros, random bits, then zeros until the last bit is out
  localparam int LONGEST = longest_chain();
  localparam int ONE_CYCLE = LONGEST + MARGIN;
  localparam int RANDOM_START = ONE_CYCLE + 1 + LONGEST + MARGIN;
  localparam int RANDOM_END = RANDOM_START + RANDOM_BITS;
  localparam int CYCLES = RANDOM_END + LONGEST + MARGIN;

  logic clk;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  naics u_naics (
    .clk(clk),
    .rst_n(1'b1),
    .re_tdata('0),
    .re_tuser('0),
    .re_tlast(1'b0),
    .re_tvalid(1'b0),
    .re_tready(),
    .srv_clk(1'b0),
    .srv_rst_n(1'b1),
    .srv_tdata('0),
    .srv_tlast(1'b0),
    .srv_tvalid(1'b0),
    .srv_tready(),
    .dec_tdata(),
    .dec_tlast(),
    .dec_tvalid(),
    .dec_tready(1'b0),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // one 32-bit LFSR a chain, with its own seed, so that no two chains carry the same bits
  logic [31:0] random_state [CHAINS];

  function automatic logic next_random(int chain);
    logic feedback;
    feedback = random_state[chain][31] ^ random_state[chain][21] ^ random_state[chain][1] ^ random_state[chain][0];
    random_state[chain] = {random_state[chain][30:0], feedback};
    return feedback;
  endfunction

  function automatic logic stimulus(int chain, int cycle);
    if (cycle == ONE_CYCLE) begin
      return 1'b1;
    end
    if (cycle >= RANDOM_START && cycle < RANDOM_END) begin
      return next_random(chain);
    end
    return 1'b0;
  endfunction

  logic sent [CHAINS][CYCLES];
  int compared [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int first_wrong [CHAINS];
  logic first_seen [CHAINS];
  logic first_expected [CHAINS];
  logic baseline [CHAINS];
  int one_delay [CHAINS];
  logic one_value [CHAINS];

  // output of a chain against its input one chain length earlier
  task automatic check(int chain, int cycle);
    logic seen;
    logic expected;
    seen = scan_out[chain];
    if (cycle >= CHAIN_LENGTH[chain]) begin
      expected = sent[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain];
      compared[chain]++;
      if (seen !== expected) begin
        if (wrong[chain] == 0) begin
          first_wrong[chain] = cycle;
          first_seen[chain] = seen;
          first_expected[chain] = expected;
        end
        wrong[chain]++;
        if ($isunknown(seen)) begin
          unknown[chain]++;
        end
      end
    end

    // the single one, measured on its own as the first change after the zeros
    if (cycle == ONE_CYCLE) begin
      baseline[chain] = seen;
    end else if (cycle > ONE_CYCLE && cycle < RANDOM_START && one_delay[chain] < 0) begin
      if (!$isunknown(seen) && !$isunknown(baseline[chain]) && seen !== baseline[chain]) begin
        one_delay[chain] = cycle - ONE_CYCLE;
        one_value[chain] = seen;
      end
    end
  endtask

  function automatic string sense(logic inverted);
    return inverted ? "inverted" : "true";
  endfunction

  initial begin
    int passed;
    int failed;
    int total;

    foreach (random_state[chain]) begin
      random_state[chain] = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0101_0101);
      one_delay[chain] = -1;
      compared[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
    end

    total = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      total += CHAIN_LENGTH[chain];
    end
    if (total != SCAN_FLOPS) begin
      $error("the chains hold %0d scan flip-flops, the netlist %0d", total, SCAN_FLOPS);
    end
    $display("scan flush: %0d chains, longest %0d, %0d shift cycles", CHAINS, LONGEST, CYCLES);

    // shift: inputs change while clk is low, outputs are sampled just before the rising edge
    // The cells run without delays. A flop clocked through more buffers than the
    // flop before it could take that flop's new value in the same edge, which
    // would show as a chain shorter than traced and never as a pass.
    clk = 1'b0;
    scan_in = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = stimulus(chain, cycle);
        scan_in[chain] = sent[chain][cycle];
      end
      #(PERIOD / 2 - 1ns);
      for (int chain = 0; chain < CHAINS; chain++) begin
        check(chain, cycle);
      end
      #1ns clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end

    // results
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string measured;
      if (one_delay[chain] < 0) begin
        measured = "the single one never came out";
      end else begin
        measured = $sformatf("the single one came out after %0d cycles, %s", one_delay[chain], sense(!one_value[chain]));
      end
      if (wrong[chain] == 0 && compared[chain] > 0 && one_delay[chain] == CHAIN_LENGTH[chain]
          && one_value[chain] === !CHAIN_INVERTED[chain]) begin
        passed++;
        $display("PASS chain %0d: %0d flip-flops, %s, %0d cycles compared", chain, CHAIN_LENGTH[chain],
                 sense(CHAIN_INVERTED[chain]), compared[chain]);
      end else begin
        failed++;
        if (wrong[chain] > 0) begin
          measured = $sformatf("%s; %0d of %0d cycles wrong (%0d unknown), first at cycle %0d (%b, not %b)", measured,
                               wrong[chain], compared[chain], unknown[chain], first_wrong[chain], first_seen[chain],
                               first_expected[chain]);
        end
        $display("FAIL chain %0d: traced %0d flip-flops, %s; %s", chain, CHAIN_LENGTH[chain],
                 sense(CHAIN_INVERTED[chain]), measured);
      end
    end
    $display("scan flush: %0d scan flip-flops in %0d chains", total, CHAINS);
    $display("chains: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("%0d of %0d chains failed the flush", failed, CHAINS);
    end
    $finish;
  end

endmodule
