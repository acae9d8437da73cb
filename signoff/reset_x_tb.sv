`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_HALF_NS   = 3.521;    // 142 MHz
  localparam real RING_HALF_NS  = 25.0;     // 20 MHz
  localparam real RING_PHASE_NS = 11.3;
  localparam real RESET_NS      = 200.0;    // minimum reset length of both domains
  localparam real CORE_RELEASE_NS = RESET_NS + 3.0;   // clear of the clock edges
  localparam real RING_RELEASE_NS = RESET_NS + 53.0;
  localparam int  SYNC_CYCLES   = 2;
  localparam int  CORE_CYCLES   = 600;      // checked after the core reset
  localparam int  RING_CYCLES   = 100;      // checked after the ring reset
  localparam int  OUTPUTS       = 13;

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        pp_ready;
  logic        lvl_valid;
  logic [31:0] lvl_data;
  logic        lvl_dct_type;
  logic        lvl_mb_first;
  logic [4:0]  lvl_qscale;
  logic        lvl_slice_first;
  logic        lvl_pic_first;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        bist_done;
  logic        bist_fail;
  logic [7:0]  scan_out;

  mauke_dct dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // CLOCKS AND RESETS
  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  initial #(CORE_RELEASE_NS) rst_n = 1'b1;
  initial #(RING_RELEASE_NS) ring_rst_n = 1'b1;

  // SAMPLES
  int        samples [string];
  int        unknown [string];
  realtime   first_unknown [string];
  bit [31:0] unknown_bits [string];
  bit        control [string];

  function automatic void note(input string name, input logic [31:0] value, input bit is_control);
    if (!samples.exists(name)) begin
      samples[name] = 0;
      unknown[name] = 0;
      unknown_bits[name] = '0;
      control[name] = is_control;
    end
    samples[name]++;
    if ($isunknown(value)) begin
      if (unknown[name] == 0) first_unknown[name] = $realtime;
      unknown[name]++;
      for (int i = 0; i < 32; i++) begin
        if ($isunknown(value[i])) unknown_bits[name][i] = 1'b1;
      end
    end
  endfunction

  // Outputs are sampled at the falling edge of their clock, from the edge at which the
  // synchronized reset has been released.
  int core_cycles = 0;
  int ring_cycles = 0;

  initial begin
    @(posedge rst_n);
    repeat (SYNC_CYCLES) @(posedge clk);
    forever begin
      @(negedge clk);
      note("pp_ready", pp_ready, 1'b1);
      note("lvl_valid", lvl_valid, 1'b1);
      note("lvl_mb_first", lvl_mb_first, 1'b1);
      note("scan_out", scan_out, 1'b1);
      note("lvl_data", lvl_data, 1'b0);
      note("lvl_dct_type", lvl_dct_type, 1'b0);
      note("lvl_qscale", lvl_qscale, 1'b0);
      note("lvl_slice_first", lvl_slice_first, 1'b0);
      note("lvl_pic_first", lvl_pic_first, 1'b0);
      core_cycles++;
    end
  end

  initial begin
    @(posedge ring_rst_n);
    repeat (SYNC_CYCLES) @(posedge ring_clk);
    forever begin
      @(negedge ring_clk);
      note("ring_out_valid", ring_out_valid, 1'b1);
      note("bist_done", bist_done, 1'b1);
      note("bist_fail", bist_fail, 1'b1);
      note("ring_out_data", ring_out_data, 1'b0);
      ring_cycles++;
    end
  end

  // REPORT
  initial begin
    int failures;
    failures = 0;
    wait (core_cycles >= CORE_CYCLES && ring_cycles >= RING_CYCLES);

    foreach (samples[name]) begin
      string line;
      line = $sformatf("%s (%s), %0d cycles", name, control[name] ? "control" : "data", samples[name]);
      if (unknown[name] == 0) begin
        $display("%s, never unknown", line);
      end else if (control[name]) begin
        failures++;
        $error("%s, unknown in %0d from %0.1f ns (bits %h)", line, unknown[name], first_unknown[name],
               unknown_bits[name]);
      end else begin
        $display("%s, unknown in %0d from %0.1f ns (bits %h), reported only", line, unknown[name],
                 first_unknown[name], unknown_bits[name]);
      end
    end
    if (samples.num() != OUTPUTS) begin
      failures++;
      $error("%0d outputs sampled, expected %0d", samples.num(), OUTPUTS);
    end

    if (failures == 0) $display("RESET X PASS");
    else $display("RESET X FAIL: %0d errors", failures);
    $finish;
  end

endmodule
