`timescale 1ns / 1ps

module capture_tb;

  localparam int  CHAINS     = 8;
  localparam int  MAX_LENGTH = 4096;
  localparam int  WORD       = 64;        // unload bits a word of the response file
  localparam real SHIFT_NS   = 50.0;      // 20 MHz shift
  localparam real CORE_NS    = 7.042;     // launch to capture
  localparam real INPUT_NS   = 10.0;      // inputs change this long after a shift edge
  localparam real SAMPLE_NS  = 40.0;      // scan_out sampled this long after a shift edge
  localparam real QUIET_NS   = 8 * CORE_NS;
  localparam real EPSILON_NS = 0.001;

  // DUT
  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic              pp_valid = 1'b0;
  logic [31:0]       pp_data = '0;
  logic [4:0]        pp_qscale = '0;
  logic              pp_mb_first = 1'b0;
  logic              pp_slice_first = 1'b0;
  logic              pp_pic_first = 1'b0;
  logic              pp_pic_last = 1'b0;
  logic              lvl_ready = 1'b0;
  logic              ring_in_valid = 1'b0;
  logic [31:0]       ring_in_data = '0;
  logic [CHAINS-1:0] scan_in = '0;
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
  logic [CHAINS-1:0] scan_out;

  // Both resets are held off at their ports. With test_mode high the reset muxes take the ports, so
  // no synchronizer flop of a chain can reset the block.
  mauke_dct dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .pp_valid(pp_valid),
    .pp_ready(pp_ready),
    .pp_data(pp_data),
    .pp_qscale(pp_qscale),
    .pp_mb_first(pp_mb_first),
    .pp_slice_first(pp_slice_first),
    .pp_pic_first(pp_pic_first),
    .pp_pic_last(pp_pic_last),
    .lvl_valid(lvl_valid),
    .lvl_ready(lvl_ready),
    .lvl_data(lvl_data),
    .lvl_dct_type(lvl_dct_type),
    .lvl_mb_first(lvl_mb_first),
    .lvl_qscale(lvl_qscale),
    .lvl_slice_first(lvl_slice_first),
    .lvl_pic_first(lvl_pic_first),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // FAULT
  bit stuck_value;

  `include "capture_faults.svh"

  // SETTINGS
  int    chain_count;
  int    length [CHAINS];
  int    longest = 0;
  int    patterns;
  int    seed;
  int    fault_gate = 0;
  bit    late_input;
  bit    early_compare;
  bit    ring_pulse;
  string response_path;
  int    response_file;

  initial begin
    int value;
    if (!$value$plusargs("chains=%d", chain_count) || chain_count < 1 || chain_count > CHAINS)
      $fatal(1, "no chain count from the trace (+chains=N)");
    for (int chain = 0; chain < chain_count; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1
          || length[chain] > MAX_LENGTH)
        $fatal(1, "no usable length for chain %0d", chain);
      if (length[chain] > longest) longest = length[chain];
    end
    if (!$value$plusargs("patterns=%d", patterns) || patterns < 1) $fatal(1, "no pattern count (+patterns=N)");
    if (!$value$plusargs("seed=%d", seed)) $fatal(1, "no seed (+seed=N)");
    if (!$value$plusargs("responses=%s", response_path)) $fatal(1, "no response file (+responses=FILE)");
    void'($value$plusargs("fault=%d", fault_gate));
    if ($value$plusargs("stuck=%d", value)) stuck_value = value != 0;
    late_input = $test$plusargs("late_input");
    early_compare = $test$plusargs("early_compare");
    ring_pulse = $test$plusargs("ring_pulse");
  end

  // CAPTURE WINDOW
  // The capture mode's timing exceptions hold only if no input but the clocks moves from 8 core periods
  // before the launch pulse to the end of the capture pulse, and if outputs are read in shift alone,
  // 8 core periods or more after the capture pulse.
  realtime last_input_change = 0.0;
  realtime launch_time = -1.0;
  realtime capture_time = -1.0;
  int      window_errors = 0;

  always @(scan_en, test_mode, pp_valid, pp_data, pp_qscale, pp_mb_first, pp_slice_first, pp_pic_first,
           pp_pic_last, lvl_ready, ring_in_valid, ring_in_data, scan_in)
    last_input_change = $realtime;

  // ring_clk stays low through a capture of clk, since the ring's registers feed enables of the core
  // through its synchronizer and held registers with no phase relation to clk.
  always @(posedge ring_clk)
    assert (scan_en === 1'b1)
    else begin
      window_errors++;
      $error("capture window: ring_clk rose at %0.3f ns with scan_en low", $realtime);
    end

  task automatic check_quiet(input string edge_name);
    assert (last_input_change + QUIET_NS <= launch_time + EPSILON_NS)
    else begin
      window_errors++;
      $error("capture window: an input changed at %0.3f ns, less than %0.3f ns before the launch pulse at %0.3f ns (%s)",
             last_input_change, QUIET_NS, launch_time, edge_name);
    end
  endtask

  task automatic check_sample();
    assert (scan_en === 1'b1 && (capture_time < 0.0 || $realtime >= capture_time + QUIET_NS - EPSILON_NS))
    else begin
      window_errors++;
      $error("capture window: scan_out read at %0.3f ns with scan_en %b, %0.3f ns after the capture pulse",
             $realtime, scan_en, $realtime - capture_time);
    end
  endtask

  // SHIFT
  task automatic shift_pulse();
    clk = 1'b1;
    ring_clk = 1'b1;
    #(SHIFT_NS / 2);
    clk = 1'b0;
    ring_clk = 1'b0;
  endtask

  // Most enables are an OR of many valid and busy flags, so two patterns in three are drawn with ones
  // scarce (1/8 and 1/32 of the bits), or those gates would hardly ever be seen closed.
  int ones_in_32;

  function automatic logic draw();
    return ($urandom % 32) < ones_in_32;
  endfunction

  function automatic logic [31:0] draw_word();
    for (int k = 0; k < 32; k++) draw_word[k] = draw();
  endfunction

  task automatic random_inputs();
    pp_valid = draw();
    pp_data = draw_word();
    pp_qscale = 5'(draw_word());
    pp_mb_first = draw();
    pp_slice_first = draw();
    pp_pic_first = draw();
    pp_pic_last = draw();
    lvl_ready = draw();
    ring_in_valid = draw();
    ring_in_data = draw_word();
  endtask

  // Enters INPUT_NS after a shift edge, or where one would have been, and returns at the same point of
  // the last shift cycle. Bit k of the unload is read before shift edge k + 1 and shows the flop k places
  // from the chain's end.
  task automatic shift(input int pattern, input bit load, input bit unload);
    logic [MAX_LENGTH-1:0] seen [CHAINS];
    for (int k = 0; k < longest; k++) begin
      if (load) begin
        if (k == 0) ones_in_32 = pattern % 3 == 0 ? 16 : pattern % 3 == 1 ? 4 : 1;
        for (int chain = 0; chain < chain_count; chain++) scan_in[chain] = draw();
        if (k == 0) random_inputs();
      end
      #(SAMPLE_NS - INPUT_NS);
      if (unload) begin
        check_sample();
        for (int chain = 0; chain < chain_count; chain++) seen[chain][k] = scan_out[chain];
      end
      #(SHIFT_NS - SAMPLE_NS);
      fork
        shift_pulse();
      join_none
      #(INPUT_NS);
    end
    if (unload) begin
      for (int chain = 0; chain < chain_count; chain++) begin
        $fwrite(response_file, "%0d %0d", pattern - 1, chain);
        for (int word = 0; word * WORD < length[chain]; word++) $fwrite(response_file, " %b", seen[chain][word * WORD +: WORD]);
        $fwrite(response_file, "\n");
      end
    end
  endtask

  // CAPTURE
  // Entered INPUT_NS after the last shift edge. scan_en falls there, so the quiet time before the launch
  // pulse is LAUNCH_NS less INPUT_NS.
  localparam real LAUNCH_NS = 2 * SHIFT_NS;

  task automatic capture(input int pattern);
    logic [GATES-1:0] launch_enables;
    scan_en = 1'b0;
    #(LAUNCH_NS - INPUT_NS);
    launch_time = $realtime;
    check_quiet("launch");
    launch_enables = gate_enables();
    clk = 1'b1;
    if (ring_pulse) ring_clk = 1'b1;
    #(CORE_NS / 2);
    clk = 1'b0;
    ring_clk = 1'b0;
    if (late_input) pp_data[0] = ~pp_data[0];
    #(CORE_NS / 2);
    capture_time = $realtime;
    $fwrite(response_file, "enables %0d %b %b\n", pattern, launch_enables, gate_enables());
    clk = 1'b1;
    #(CORE_NS / 2);
    clk = 1'b0;
    check_quiet("capture");
    #(INPUT_NS - CORE_NS / 2);
    scan_en = 1'b1;
    if (!early_compare) #(SHIFT_NS);
  endtask

  // SEQUENCE
  initial begin
    #1;
    process::self().srandom(seed);
    response_file = $fopen(response_path, "w");
    if (response_file == 0) $fatal(1, "cannot write %s", response_path);
    if (fault_gate > 0) plant_fault(fault_gate);
    $display("capture: %0d chains, %0d shift cycles a pattern, %0d patterns, seed %0d, fault %0d stuck at %0d",
             chain_count, longest, patterns, seed, fault_gate, stuck_value);
    #(INPUT_NS);

    for (int pattern = 0; pattern <= patterns; pattern++) begin
      shift(pattern, pattern < patterns, pattern > 0);
      if (pattern < patterns) capture(pattern);
    end
    $fclose(response_file);

    if (window_errors == 0) $display("CAPTURE RUN DONE");
    else $display("CAPTURE RUN FAIL: %0d capture window errors", window_errors);
    $finish;
  end

endmodule
