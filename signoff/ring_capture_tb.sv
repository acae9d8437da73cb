`timescale 1ns / 1ps

module ring_capture_tb;

  localparam int  CHAINS     = 8;
  localparam int  RING_CHAIN = 7;
  localparam int  MAX_LENGTH = 4096;
  localparam int  WORD       = 64;        // unload bits a word of the response file
  localparam int  CORE_EVERY = 4;         // patterns that one load of the core chains serves
  localparam real CYCLE_NS   = 50.0;      // tester cycle, 20 MHz
  localparam real INPUT_NS   = 10.0;      // inputs change this long after a rising clock edge
  localparam real WINDOW_NS  = 20.0;      // latest input change after a rising clock edge
  localparam real SAMPLE_NS  = 40.0;      // scan_out sampled this long after a rising clock edge
  localparam real LATE_NS    = 25.0;      // planted late input, after the last shift edge
  localparam real EPSILON_NS = 0.001;

  // DUT
  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              ring_clk = 1'b0;
  logic              ring_rst_n = 1'b1;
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

  mauke_dct dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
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

  `include "ring_faults.svh"

  // SETTINGS
  int    chain_count;
  int    length [CHAINS];
  int    core_longest = 0;
  int    patterns;
  int    seed;
  int    fault_number = 0;
  bit    clk_pulse;
  bit    scan_en_high;
  bit    reset_pulse;
  bit    late_input;
  string response_path;
  int    response_file;

  initial begin
    int value;
    if (!$value$plusargs("chains=%d", chain_count) || chain_count != CHAINS)
      $fatal(1, "the trace must give %0d chains (+chains=N)", CHAINS);
    for (int chain = 0; chain < chain_count; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1
          || length[chain] > MAX_LENGTH)
        $fatal(1, "no usable length for chain %0d", chain);
      if (chain != RING_CHAIN && length[chain] > core_longest) core_longest = length[chain];
    end
    if (length[RING_CHAIN] != RING_LENGTH)
      $fatal(1, "chain %0d has %0d flops, the fault file %0d", RING_CHAIN, length[RING_CHAIN], RING_LENGTH);
    if (!$value$plusargs("patterns=%d", patterns) || patterns < 1) $fatal(1, "no pattern count (+patterns=N)");
    if (!$value$plusargs("seed=%d", seed)) $fatal(1, "no seed (+seed=N)");
    if (!$value$plusargs("responses=%s", response_path)) $fatal(1, "no response file (+responses=FILE)");
    void'($value$plusargs("fault=%d", fault_number));
    if ($value$plusargs("stuck=%d", value)) stuck_value = value != 0;
    clk_pulse = $test$plusargs("clk_pulse");
    scan_en_high = $test$plusargs("scan_en_high");
    reset_pulse = $test$plusargs("reset_pulse");
    late_input = $test$plusargs("late_input");
  end

  // RING PROCEDURE CHECKS
  // From the first shift edge of a chain 7 load to its capture pulse clk stays still, both resets stay
  // high throughout, and ring_clk rises with scan_en low at the capture pulse alone. Every input settles
  // within 20 ns of a rising edge of either clock, the budget of scan_en and the ring ports.
  bit      ring_phase = 1'b0;
  bit      capturing = 1'b0;
  realtime last_edge = 0.0;
  int      procedure_errors = 0;

  always @(posedge clk, posedge ring_clk)
    last_edge = $realtime;

  always @(scan_en, test_mode, pp_valid, pp_data, pp_qscale, pp_mb_first, pp_slice_first, pp_pic_first,
           pp_pic_last, lvl_ready, ring_in_valid, ring_in_data, scan_in)
    assert ($realtime <= last_edge + WINDOW_NS + EPSILON_NS)
    else begin
      procedure_errors++;
      $error("ring procedure: an input changed at %0.3f ns, %0.3f ns after the last rising clock edge",
             $realtime, $realtime - last_edge);
    end

  always @(clk)
    assert (!ring_phase)
    else begin
      procedure_errors++;
      $error("ring procedure: clk changed to %b at %0.3f ns", clk, $realtime);
    end

  always @(rst_n, ring_rst_n, posedge clk, posedge ring_clk)
    assert (rst_n === 1'b1 && ring_rst_n === 1'b1)
    else begin
      procedure_errors++;
      $error("ring procedure: rst_n %b, ring_rst_n %b at %0.3f ns", rst_n, ring_rst_n, $realtime);
    end

  always @(posedge ring_clk)
    assert (scan_en === !capturing)
    else begin
      procedure_errors++;
      $error("ring procedure: ring_clk rose at %0.3f ns with scan_en %b in %s", $realtime, scan_en,
             capturing ? "capture" : "shift");
    end

  // STIMULUS
  // Uniform frames almost never address this node or match its held request, so the patterns run in
  // groups of eight:
  //   0        a request that matches the loaded hs_write, hs_addr and hs_wdata, with result_valid loaded
  //            1; a write in even groups and a read with random data in odd ones, and result_abort
  //            loaded 1 in every fourth group. The answers of the reads without abort are loaded random
  //            and then inverted, so that every bit of the answer goes out as 0 and as 1.
  //   odd      a request that differs from the loaded one in one bit (bits 0 to 25 in turn), with
  //            result_valid 1, result_abort 0 and, for a data bit or the write bit, hs_write 1 loaded
  //   2        the loaded request sent on to a later node (hop 1 to 15 in turn, counted with 6), with
  //            result_valid loaded 1 and result_abort 0
  //   6        a request for a later node
  //   4        in turn by group: a request that differs from the loaded one in every bit, with hs_req
  //            and the acknowledge synchronizer loaded 0; the loaded request as a response frame with
  //            hop 0; the same request as the first with ring_in_valid low; the loaded request as a
  //            response frame with a random hop. Both response frames load result_valid 1 and
  //            result_abort 0.
  // A frame for another node must leave a waiting answer alone even where its other fields match the
  // held request, so 2 and the response frames carry the loaded request.
  int mismatches = 0;
  int passes = 0;
  int answers = 0;
  logic [15:0] answer = '0;

  // The loaded request as the frame's fields with an answer waiting, a read with random data
  task automatic waiting_request(inout logic [MAX_LENGTH-1:0] load);
    logic [25:0] held;
    load = with_state(load, "result_valid", 1'b1);
    load = with_state(load, "result_abort", 1'b0);
    held = held_request(load);
    ring_in_data[25:0] = held;
    if (!held[25]) ring_in_data[15:0] = 16'($urandom);
  endtask

  task automatic ring_inputs(input int pattern, inout logic [MAX_LENGTH-1:0] load);
    logic [25:0] held;
    int          group;
    int          kind;
    int          flip;
    group = pattern / 8;
    kind = pattern % 8;
    ring_in_valid = 1'($urandom);
    ring_in_data = $urandom;
    ring_in_data[31] = 1'b0;
    ring_in_data[29:26] = 4'd0;

    if (kind == 2 || kind == 6) begin
      ring_in_data[29:26] = 4'(passes % 15 + 1);
      passes++;
      if (kind == 2) begin
        ring_in_valid = 1'b1;
        waiting_request(load);
      end
    end else if (kind == 4) begin
      ring_in_valid = group % 4 != 2;
      ring_in_data[31] = group % 2;
      if (group % 4 == 3) ring_in_data[29:26] = 4'($urandom);
      if (group % 2 == 0) begin
        load = with_state(load, "hs_req", 1'b0);
        load = with_state(load, "ack_sync", 1'b0);
        ring_in_data[25:0] = ~held_request(load);
      end else begin
        waiting_request(load);
      end
    end else begin
      ring_in_valid = 1'b1;
      load = with_state(load, "result_valid", 1'b1);
      if (kind == 0) begin
        load = with_state(load, "hs_write", group % 2 == 0);
        load = with_state(load, "result_abort", group % 4 == 3);
        if (group % 4 == 1) begin
          answer = answers % 2 == 0 ? 16'($urandom) : ~answer;
          answers++;
          for (int bit_index = 0; bit_index < 16; bit_index++)
            load = with_state(load, $sformatf("result_data[%0d]", bit_index), answer[bit_index]);
        end
      end else begin
        flip = mismatches % 26;
        mismatches++;
        load = with_state(load, "result_abort", 1'b0);
        if (flip < 16 || flip == 25) load = with_state(load, "hs_write", 1'b1);
      end
      held = held_request(load);
      ring_in_data[25:0] = held;
      if (kind == 0 && !held[25]) ring_in_data[15:0] = 16'($urandom);
      if (kind != 0) ring_in_data[flip] ^= 1'b1;
    end
  endtask

  // SHIFT
  // Each task enters INPUT_NS after a rising clock edge, or where one would have been, and returns at the
  // same point of its last cycle. The core chains shift on clk with ring_clk stopped, chain 7 on ring_clk
  // with clk stopped.
  task automatic pulse_clk();
    clk = 1'b1;
    #(CYCLE_NS / 2);
    clk = 1'b0;
  endtask

  task automatic pulse_ring_clk();
    ring_clk = 1'b1;
    #(CYCLE_NS / 2);
    ring_clk = 1'b0;
  endtask

  task automatic core_load();
    for (int k = 0; k < core_longest; k++) begin
      for (int chain = 0; chain < CHAINS; chain++) if (chain != RING_CHAIN) scan_in[chain] = 1'($urandom);
      #(CYCLE_NS - INPUT_NS);
      fork
        pulse_clk();
      join_none
      #(INPUT_NS);
    end
  endtask

  // Bit k of the load is shifted in at edge k + 1. Bit k of the unload is read before that edge and shows
  // the flop k places from the chain's end.
  task automatic ring_shift(input int pattern, input bit load, input bit unload);
    logic [MAX_LENGTH-1:0] bits;
    logic [MAX_LENGTH-1:0] seen;
    bits = '0;
    if (load) begin
      for (int k = 0; k < RING_LENGTH; k++) bits[k] = 1'($urandom);
      ring_inputs(pattern, bits);
    end
    for (int k = 0; k < RING_LENGTH; k++) begin
      scan_in[RING_CHAIN] = bits[k];
      #(SAMPLE_NS - INPUT_NS);
      if (unload) begin
        assert (scan_en === 1'b1)
        else begin
          procedure_errors++;
          $error("ring procedure: scan_out read at %0.3f ns with scan_en %b", $realtime, scan_en);
        end
        seen[k] = scan_out[RING_CHAIN];
      end
      #(CYCLE_NS - SAMPLE_NS);
      ring_phase = 1'b1;
      fork
        pulse_ring_clk();
      join_none
      #(INPUT_NS);
    end
    if (unload) begin
      $fwrite(response_file, "%0d %0d", pattern - 1, RING_CHAIN);
      for (int word = 0; word * WORD < RING_LENGTH; word++) $fwrite(response_file, " %b", seen[word * WORD +: WORD]);
      $fwrite(response_file, "\n");
    end
  endtask

  // CAPTURE
  // One tester cycle with scan_en low: scan_en falls INPUT_NS after the last shift edge of chain 7, the
  // capture pulse of ring_clk comes one cycle after that edge, and scan_en rises INPUT_NS after the pulse.
  task automatic capture();
    scan_en = scan_en_high;
    #(LATE_NS - INPUT_NS);
    if (late_input) ring_in_data[0] = ~ring_in_data[0];
    if (reset_pulse) ring_rst_n = 1'b0;
    #(CYCLE_NS - LATE_NS);
    capturing = 1'b1;
    fork
      pulse_ring_clk();
      if (clk_pulse) pulse_clk();
    join_none
    #(INPUT_NS);
    scan_en = 1'b1;
    capturing = 1'b0;
    ring_rst_n = 1'b1;
    ring_phase = 1'b0;
  endtask

  // SEQUENCE
  // clk runs in the core loads alone, so the core registers that feed the ring's logic (hs_ack, hs_abort,
  // hs_rdata and the BIST flags) hold their loaded values through CORE_EVERY patterns.
  initial begin
    #1;
    process::self().srandom(seed);
    response_file = $fopen(response_path, "w");
    if (response_file == 0) $fatal(1, "cannot write %s", response_path);
    if (fault_number > 0) plant_fault(fault_number);
    $display("ring capture: chain %0d of %0d flops, %0d core shift cycles every %0d patterns, %0d patterns, seed %0d, fault %0d stuck at %0d",
             RING_CHAIN, RING_LENGTH, core_longest, CORE_EVERY, patterns, seed, fault_number, stuck_value);
    #(INPUT_NS);

    for (int pattern = 0; pattern <= patterns; pattern++) begin
      if (pattern < patterns && pattern % CORE_EVERY == 0) core_load();
      ring_shift(pattern, pattern < patterns, pattern > 0);
      if (pattern < patterns) capture();
    end
    $fclose(response_file);

    if (procedure_errors == 0) $display("RING CAPTURE RUN DONE");
    else $display("RING CAPTURE RUN FAIL: %0d ring procedure errors", procedure_errors);
    $finish;
  end

endmodule
