`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS        = 8;
  localparam int  EXTRA_BITS    = 200;      // shifted beyond the longest chain
  localparam int  MIN_COMPARED  = 32;       // fewest bits behind a measured length
  localparam real HALF_NS       = 25.0;     // 20 MHz shift
  localparam real RING_PHASE_NS = 11.3;

  // DUT
  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic              pp_ready;
  logic              lvl_valid;
  logic [31:0]       lvl_data;
  logic              lvl_dct_type;
  logic              lvl_mb_first;
  logic [4:0]        lvl_qscale;
  logic              lvl_slice_first;
  logic              lvl_pic_first;
  logic              ring_out_valid;
  logic [31:0]       ring_out_data;
  logic              bist_done;
  logic              bist_fail;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  mauke_dct dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .pp_valid(1'b0),
    .pp_ready(pp_ready),
    .pp_data(32'd0),
    .pp_qscale(5'd0),
    .pp_mb_first(1'b0),
    .pp_slice_first(1'b0),
    .pp_pic_first(1'b0),
    .pp_pic_last(1'b0),
    .lvl_valid(lvl_valid),
    .lvl_ready(1'b1),
    .lvl_data(lvl_data),
    .lvl_dct_type(lvl_dct_type),
    .lvl_mb_first(lvl_mb_first),
    .lvl_qscale(lvl_qscale),
    .lvl_slice_first(lvl_slice_first),
    .lvl_pic_first(lvl_pic_first),
    .ring_in_valid(1'b0),
    .ring_in_data(32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  always #(HALF_NS) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(HALF_NS) ring_clk = ~ring_clk;
  end

  // CHAIN SETTINGS
  int  chain_count;
  int  length [CHAINS];
  bit  inverted [CHAINS];
  bit  on_ring [CHAINS];
  int  bits;
  bit  pattern [CHAINS][$];
  logic seen [CHAINS][$];
  int  failures = 0;

  initial begin
    int value;
    if (!$value$plusargs("chains=%d", chain_count) || chain_count < 1 || chain_count > CHAINS) begin
      $error("no chain count from the trace (+chains=N)");
      $finish;
    end
    bits = 0;
    for (int chain = 0; chain < chain_count; chain++) begin
      string key;
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, length[chain]) || length[chain] < 1) begin
        $error("no length for chain %0d", chain);
        $finish;
      end
      key = $sformatf("invert%0d=%%d", chain);
      inverted[chain] = $value$plusargs(key, value) && value != 0;
      key = $sformatf("ring%0d=%%d", chain);
      on_ring[chain] = $value$plusargs(key, value) && value != 0;
      if (length[chain] + EXTRA_BITS > bits) bits = length[chain] + EXTRA_BITS;
    end
    for (int chain = 0; chain < chain_count; chain++) begin
      for (int k = 0; k < bits; k++) pattern[chain].push_back(1'($urandom));
    end
  end

  // SHIFT
  // Each chain takes its next bit at the falling edge of its clock and is sampled there, half a
  // period after the rising edge that moved it. Bit k enters at rising edge k + 1, so a chain of
  // length L shows it at the falling edge L + k.
  task automatic shift(input int chain);
    scan_in[chain] = pattern[chain][0];
    for (int k = 1; k <= bits; k++) begin
      if (on_ring[chain]) @(negedge ring_clk);
      else @(negedge clk);
      seen[chain].push_back(scan_out[chain]);
      if (k < bits) scan_in[chain] = pattern[chain][k];
    end
  endtask

  function automatic bit delayed_by(input int chain, input int delay);
    for (int k = delay; k <= bits; k++) begin
      if (seen[chain][k - 1] !== (pattern[chain][k - delay] ^ inverted[chain])) return 1'b0;
    end
    return 1'b1;
  endfunction

  // CHECK
  task automatic check(input int chain);
    int unknown = 0;
    int wrong = 0;
    int first_wrong = -1;
    int measured = -1;
    for (int k = length[chain]; k <= bits; k++) begin
      logic expected;
      expected = pattern[chain][k - length[chain]] ^ inverted[chain];
      if ($isunknown(seen[chain][k - 1])) unknown++;
      else if (seen[chain][k - 1] !== expected) begin
        wrong++;
        if (first_wrong < 0) first_wrong = k;
      end
    end
    for (int delay = 1; delay <= bits - MIN_COMPARED && measured < 0; delay++) begin
      if (delayed_by(chain, delay)) measured = delay;
    end

    if (unknown == 0 && wrong == 0 && measured == length[chain]) begin
      $display("chain %0d: %0d flops on %s, %0d bits compared, pass", chain, length[chain],
               on_ring[chain] ? "ring_clk" : "clk", bits - length[chain] + 1);
    end else begin
      failures++;
      $error("chain %0d: traced %0d flops, measured %s, %0d unknown and %0d wrong bits of %0d (first at shift %0d)",
             chain, length[chain], measured < 0 ? "no length" : $sformatf("%0d", measured), unknown, wrong,
             bits - length[chain] + 1, first_wrong);
    end
  endtask

  initial begin
    #1;
    for (int chain = 0; chain < chain_count; chain++) begin
      automatic int index = chain;
      fork
        shift(index);
      join_none
    end
    wait fork;

    for (int chain = 0; chain < chain_count; chain++) check(chain);
    if (failures == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, chain_count);
    $finish;
  end

endmodule
