// Shift test of every scan chain of a netlist against the chain table traced from it.
`timescale 1ns/1ps
module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 80;
`elsif SCAN_MAP
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 16;
`endif
  localparam int MARGIN = 64;       // cycles shifted beyond the longest chain

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int                length [CHAINS];
  bit                inverted [CHAINS];
  logic [CHAINS-1:0] applied [];
  logic [CHAINS-1:0] observed [];
  int                longest = 0;
  int                failures = 0;

  // Shift clock of 10 ns, on every clock port
  always #5.0 clk = ~clk;

  // DUT
  // Functional inputs and resets are held low, since every flop takes SI in shift.
`ifdef SCAN_TOP
  siit dut (
    .core_clk (clk), .core_rst_n (1'b0), .apb_pclk (clk), .apb_presetn (1'b0),
    .apb_psel (1'b0), .apb_penable (1'b0), .apb_pwrite (1'b0), .apb_paddr ('0), .apb_pwdata ('0),
    .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out),
    .in0_tdata ('0), .in0_tkeep ('0), .in0_tlast (1'b0), .in0_tvalid (1'b0),
    .in1_tdata ('0), .in1_tkeep ('0), .in1_tlast (1'b0), .in1_tvalid (1'b0),
    .in2_tdata ('0), .in2_tkeep ('0), .in2_tlast (1'b0), .in2_tvalid (1'b0),
    .in3_tdata ('0), .in3_tkeep ('0), .in3_tlast (1'b0), .in3_tvalid (1'b0),
    .out0_tready (1'b0), .out1_tready (1'b0), .out2_tready (1'b0), .out3_tready (1'b0)
  );
`elsif SCAN_MAP
  siit_map dut (
    .core_clk (clk), .rst_n (1'b0),
    .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out),
    .lkq0_valid (1'b0), .lkq0_key ('0), .lkq0_tag ('0),
    .lkq1_valid (1'b0), .lkq1_key ('0), .lkq1_tag ('0),
    .lkq2_valid (1'b0), .lkq2_key ('0), .lkq2_tag ('0),
    .lkq3_valid (1'b0), .lkq3_key ('0), .lkq3_tag ('0),
    .hst_req (1'b0), .hst_write (1'b0), .hst_row ('0), .hst_key ('0), .hst_addr ('0),
    .hst_mtu ('0), .hst_valid (1'b0)
  );
`else
  siit_lane dut (
    .core_clk (clk), .rst_n (1'b0),
    .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out),
    .in_tdata ('0), .in_tkeep ('0), .in_tlast (1'b0), .in_tvalid (1'b0), .out_tready (1'b0),
    .lkq_credit (1'b0), .lkr_valid ('0), .lkr_lane ('0), .lkr_tag ('0), .lkr_hit ('0),
    .lkr_addr ('0), .lkr_mtu ('0), .lkr_inval (1'b0),
    .cfg_lane ('0), .cfg_enable (1'b0), .cfg_prefix ('0), .cfg_mtu ('0)
  );
`endif

  // CHAIN TABLE
  // One line a chain: index, length in flops, and 1 where the chain inverts.
  task automatic read_table();
    string path;
    int    file;
    int    count;
    int    chain;
    int    chain_length;
    int    chain_inverted;
    int    lines = 0;
    bit    seen [CHAINS];
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no chain table given (+chains=FILE)");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "chain table %s cannot be opened", path);
    forever begin
      count = $fscanf(file, "%d %d %d", chain, chain_length, chain_inverted);
      if (count == -1)
        break;
      if (count != 3 || chain < 0 || chain >= CHAINS || chain_length < 1 || chain_inverted > 1
          || chain_inverted < 0 || seen[chain])
        $fatal(1, "chain table %s: line %0d is not a new chain, its length and 0 or 1", path, lines + 1);
      lines++;
      seen[chain] = 1'b1;
      length[chain] = chain_length;
      inverted[chain] = chain_inverted;
      if (chain_length > longest)
        longest = chain_length;
    end
    $fclose(file);
    foreach (seen[chain])
      if (!seen[chain])
        $fatal(1, "chain table %s has no line for chain %0d", path, chain);
  endtask

  // Delay and polarity under which the chain's output follows its input, or -1
  function automatic int measured_delay(int chain, output bit polarity);
    for (int delay = 1; delay + 16 <= applied.size(); delay++)
      for (int flip = 0; flip < 2; flip++) begin
        bit match = 1'b1;
        for (int t = delay - 1; t < observed.size() && match; t++)
          match = (observed[t][chain] === (applied[t - delay + 1][chain] ^ flip[0]));
        if (match) begin
          polarity = flip[0];
          return delay;
        end
      end
    return -1;
  endfunction

  // Every bit must leave the chain exactly length edges after it went in.
  function automatic void check_chain(int chain);
    int wrong = 0;
    int unknown = 0;
    int bits = observed.size() - length[chain] + 1;
    for (int t = length[chain] - 1; t < observed.size(); t++) begin
      logic expected = applied[t - length[chain] + 1][chain] ^ inverted[chain];
      if ($isunknown(observed[t][chain]))
        unknown++;
      else if (observed[t][chain] !== expected)
        wrong++;
    end
    if (wrong == 0 && unknown == 0) begin
      $display("chain %2d: %4d flops, %s, %0d bits out as shifted in", chain, length[chain],
               inverted[chain] ? "inverting" : "not inverting", bits);
    end else begin
      bit polarity;
      int delay = measured_delay(chain, polarity);
      failures++;
      $error("chain %0d fails: %0d wrong and %0d unknown of %0d bits for %0d flops; the output follows the input %s",
             chain, wrong, unknown, bits, length[chain],
             delay < 0 ? "under no delay" : $sformatf("after %0d edges, %s", delay,
                                                     polarity ? "inverted" : "not inverted"));
    end
  endfunction

  // SHIFT
  // Bit k goes in before rising edge k; a chain of length L shows it at scan_out after edge k+L-1.
  initial begin
    int cycles;
    read_table();
    cycles = longest + MARGIN;
    applied = new[cycles];
    observed = new[cycles];
    foreach (applied[k])
      for (int chain = 0; chain < CHAINS; chain++)
        applied[k][chain] = $urandom_range(1);

    for (int k = 0; k < cycles; k++) begin
      scan_in = applied[k];
      @(posedge clk);
      @(negedge clk);
      observed[k] = scan_out;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      check_chain(chain);

    if (failures == 0)
      $display("SCAN SHIFT PASS: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
