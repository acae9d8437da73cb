// Smoke test of the whole block with a ring host and two macroblocks.
`timescale 1ps / 1ps

module top_smoke_tb;

  localparam int CLK_PS = 7042;
  localparam int RING_PS = 50000;
  localparam int MB_COUNT = 2;
  localparam int BEATS_IN = 128;
  localparam int BEATS_OUT = 256;

  // REGISTER ADDRESSES
  localparam logic [8:0] ADDR_ID = 9'h000;
  localparam logic [8:0] ADDR_CONTROL = 9'h001;
  localparam logic [8:0] ADDR_STATUS = 9'h002;
  localparam logic [8:0] ADDR_NEXT_SETTINGS = 9'h003;
  localparam logic [8:0] ADDR_TOTAL_MBS = 9'h00C;
  localparam logic [8:0] ADDR_MATRIX = 9'h100;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        pp_valid = 1'b0;
  logic        pp_ready;
  logic [31:0] pp_data = '0;
  logic [4:0]  pp_qscale = '0;
  logic        pp_mb_first = 1'b0;
  logic        pp_slice_first = 1'b0;
  logic        pp_pic_first = 1'b0;
  logic        pp_pic_last = 1'b0;
  logic        lvl_valid;
  logic        lvl_ready = 1'b1;
  logic [31:0] lvl_data;
  logic        lvl_dct_type;
  logic        lvl_mb_first;
  logic [4:0]  lvl_qscale;
  logic        lvl_slice_first;
  logic        lvl_pic_first;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        bist_done;
  logic        bist_fail;
  logic [7:0]  scan_out;

  always #(CLK_PS / 2) clk = ~clk;
  always #(RING_PS / 2) ring_clk = ~ring_clk;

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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  int errors = 0;

  // Inputs are driven and outputs sampled at the falling edges, so the bench
  // does not race the block's registers in either simulator.

  // RING HOST
  // One node, so every request goes out with hop 0 and is repeated until the
  // response comes back without retry.
  task automatic ring_access(input logic write, input logic [8:0] address, input logic [15:0] data,
                             output logic [15:0] result);
    logic done;
    int   tries;
    done = 1'b0;
    tries = 0;
    while (!done) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = {1'b0, 1'b0, 4'd0, write, address, data};
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      while (!(ring_out_valid && ring_out_data[31])) begin
        @(negedge ring_clk);
      end
      if (!ring_out_data[30]) begin
        done = 1'b1;
        result = ring_out_data[15:0];
      end
      tries++;
      if (tries > 200) begin
        $error("ring access to 0x%03h never completed", address);
        errors++;
        done = 1'b1;
        result = '0;
      end
    end
  endtask

  task automatic ring_write(input logic [8:0] address, input logic [15:0] data);
    logic [15:0] unused_result;
    ring_access(1'b1, address, data, unused_result);
  endtask

  task automatic ring_read(input logic [8:0] address, output logic [15:0] data);
    ring_access(1'b0, address, 16'd0, data);
  endtask

  // PREPROCESSOR SOURCE
  // Every line of a component is flat. Macroblock 0 alternates between its
  // two values line by line, so its fields are flat and field DCT must win.
  // Macroblock 1 changes value half way down, so its frame blocks are flat.
  function automatic logic [7:0] line_value(input int index, input int component, input int line);
    logic [7:0] values [2][3][2];
    values = '{'{'{8'd200, 8'd50}, '{8'd70, 8'd170}, '{8'd30, 8'd220}},
               '{'{8'd60, 8'd180}, '{8'd90, 8'd150}, '{8'd110, 8'd40}}};
    if (index == 0) begin
      return values[0][component][line % 2];
    end
    return values[1][component][line / 8];
  endfunction

  task automatic send_macroblock(input int index, input logic slice_first, input logic pic_first,
                                 input logic pic_last, input logic [4:0] qscale);
    int component;
    int line;
    for (int beat = 0; beat < BEATS_IN; beat++) begin
      component = (beat < 64) ? 0 : ((beat < 96) ? 1 : 2);
      line = (beat < 64) ? (beat / 4) : (((beat - 64) % 32) / 2);
      @(negedge clk);
      pp_valid = 1'b1;
      pp_data = {4{line_value(index, component, line)}};
      pp_mb_first = (beat == 0);
      pp_qscale = (beat == 0) ? qscale : 5'd0;
      pp_slice_first = (beat == 0) & slice_first;
      pp_pic_first = (beat == 0) & pic_first;
      pp_pic_last = (beat == 0) & pic_last;
      while (!pp_ready) begin
        @(negedge clk);
      end
    end
    @(negedge clk);
    pp_valid = 1'b0;
    pp_mb_first = 1'b0;
  endtask

  // EXPECTED LEVELS
  // A flat block has only a DC level, from the two rounded DCT passes and the
  // DC quantizer at intra_dc_precision 0.
  function automatic logic [15:0] flat_dc(input logic [7:0] sample);
    longint row_sum;
    longint column_sum;
    row_sum = (longint'(23168) * sample + (longint'(1) << (12 - mauke_pkg::ROW_FRAC))) >>> (13 - mauke_pkg::ROW_FRAC);
    column_sum = (longint'(23168) * row_sum + (longint'(1) << (12 + mauke_pkg::ROW_FRAC))) >>> (13 + mauke_pkg::ROW_FRAC);
    return 16'((column_sum + 4) >>> 3);
  endfunction

  // Blocks in coded order Y0 Y1 Y2 Y3 Cb0 Cr0 Cb1 Cr1; the first of each pair
  // of lines in the chosen line order gives the sample.
  function automatic logic [15:0] expected_dc(input int index, input int block);
    int component;
    int line;
    component = (block < 4) ? 0 : ((block % 2 == 0) ? 1 : 2);
    if (index == 0) begin
      line = (block < 4) ? (block / 2) : (block / 6);
    end else begin
      line = (block < 4) ? ((block / 2) * 8) : ((block / 6) * 8);
    end
    return flat_dc(line_value(index, component, line));
  endfunction

  // PACKER SINK
  task automatic check_beat(input int index, input int beat);
    logic [31:0] expected;
    expected = '0;
    if (beat % 32 == 0) begin
      expected[15:0] = expected_dc(index, beat / 32);
    end
    if ((index < MB_COUNT) && (lvl_data != expected)) begin
      $error("macroblock %0d beat %0d: data 0x%08h, expected 0x%08h", index, beat, lvl_data, expected);
      errors++;
    end
    if ((index < MB_COUNT) && (lvl_dct_type != (index == 0))) begin
      $error("macroblock %0d beat %0d: dct_type %0b", index, beat, lvl_dct_type);
      errors++;
    end
  endtask

  int          beats_seen = 0;
  int          beats_in_mb = 0;
  int          mbs_seen = 0;
  logic [4:0]  qscale_seen [MB_COUNT];
  logic        pic_first_seen [MB_COUNT];
  int          beats_since_stop = 0;
  logic        ready_low = 1'b0;

  always @(negedge clk) begin
    if (rst_n && lvl_valid) begin
      beats_seen++;
      if ((mbs_seen > 0) || lvl_mb_first) begin
        check_beat(lvl_mb_first ? mbs_seen : mbs_seen - 1, lvl_mb_first ? 0 : beats_in_mb);
      end
      if (lvl_mb_first) begin
        if ((mbs_seen > 0) && (beats_in_mb != BEATS_OUT)) begin
          $error("macroblock %0d had %0d beats", mbs_seen - 1, beats_in_mb);
          errors++;
        end
        if (mbs_seen < MB_COUNT) begin
          qscale_seen[mbs_seen] = lvl_qscale;
          pic_first_seen[mbs_seen] = lvl_pic_first;
        end
        mbs_seen++;
        beats_in_mb = 1;
      end else begin
        beats_in_mb++;
      end
    end
  end

  // PACKER BACK-PRESSURE
  // lvl_ready is driven at the falling edge, so the value set here is the one
  // the block samples at the end of this cycle. Random back-pressure comes on
  // the second macroblock only, so the first keeps the no-bubble timing.
  always @(negedge clk) begin
    lvl_ready = (mbs_seen >= 2) ? ($urandom_range(0, 3) != 0) : 1'b1;
    if (!lvl_ready) begin
      beats_since_stop = (ready_low ? beats_since_stop : 0) + (lvl_valid ? 1 : 0);
      if (beats_since_stop > 4) begin
        $error("%0d beats after lvl_ready fell", beats_since_stop);
        errors++;
      end
    end
    ready_low = ~lvl_ready;
  end

  // LATENCY PROBES
  longint cycle = 0;
  longint start_cycle [$];
  longint first_write_cycle = -1;
  longint cost_cycle = -1;
  longint decision_cycle = -1;

  always @(negedge clk) begin
    cycle = cycle + 1;
    if (dut.u_ctrl.start) begin
      start_cycle.push_back(cycle);
    end
    if ((first_write_cycle < 0) && (dut.u_frame.lv_men != 2'b00)) begin
      first_write_cycle = cycle;
    end
    if ((cost_cycle < 0) && dut.frame_cost_valid) begin
      cost_cycle = cycle;
    end
    if ((decision_cycle < 0) && dut.dec_valid) begin
      decision_cycle = cycle;
    end
  end

  // MEMORY ACCESSES
  // Reciprocal reads and level writes of each path at the wrappers' ports. An
  // access belongs to the macroblock of the element one cycle before it. The
  // count starts after the matrix load.
  logic counting = 1'b0;
  int   rc_reads [2][MB_COUNT];
  int   lv_writes [2][MB_COUNT];
  int   coef_mb [2] = '{-1, -1};
  int   lvl_mb [2] = '{-1, -1};

  function automatic void count_accesses(input int path, input logic rc_read, input logic lv_write,
                                         input logic coef_start, input logic lvl_start);
    if (rc_read) begin
      if (coef_mb[path] < 0 || coef_mb[path] >= MB_COUNT) begin
        $error("path %0d: reciprocal read outside a macroblock", path);
        errors++;
      end else begin
        rc_reads[path][coef_mb[path]]++;
      end
    end
    if (lv_write) begin
      if (lvl_mb[path] < 0 || lvl_mb[path] >= MB_COUNT) begin
        $error("path %0d: level write outside a macroblock", path);
        errors++;
      end else begin
        lv_writes[path][lvl_mb[path]]++;
      end
    end
    coef_mb[path] += coef_start;
    lvl_mb[path] += lvl_start;
  endfunction

  always @(negedge clk) begin
    if (counting) begin
      count_accesses(0, dut.u_frame.u_rc.a_men & dut.u_frame.u_rc.a_ren,
                     (dut.u_frame.u_lv0.a_men & dut.u_frame.u_lv0.a_wen) | (dut.u_frame.u_lv1.a_men & dut.u_frame.u_lv1.a_wen),
                     dut.u_frame.coef_valid & dut.u_frame.coef_first, dut.u_frame.lvl_valid & dut.u_frame.lvl_first);
      count_accesses(1, dut.u_field.u_rc.a_men & dut.u_field.u_rc.a_ren,
                     (dut.u_field.u_lv0.a_men & dut.u_field.u_lv0.a_wen) | (dut.u_field.u_lv1.a_men & dut.u_field.u_lv1.a_wen),
                     dut.u_field.coef_valid & dut.u_field.coef_first, dut.u_field.lvl_valid & dut.u_field.lvl_first);
    end
  end

  // The reciprocal memories see REN and WEN only with MEN
  always @(negedge clk) begin
    if (rst_n && ((!dut.u_frame.u_rc.a_men && (dut.u_frame.u_rc.a_ren || dut.u_frame.u_rc.a_wen))
                  || (!dut.u_field.u_rc.a_men && (dut.u_field.u_rc.a_ren || dut.u_field.u_rc.a_wen)))) begin
      $error("reciprocal memory REN or WEN high with MEN low at cycle %0d", cycle);
      errors++;
    end
  end

  // The level buffers see port A WEN only with MEN
  always @(negedge clk) begin
    if (rst_n && ((!dut.u_frame.u_lv0.a_men && dut.u_frame.u_lv0.a_wen) || (!dut.u_frame.u_lv1.a_men && dut.u_frame.u_lv1.a_wen)
                  || (!dut.u_field.u_lv0.a_men && dut.u_field.u_lv0.a_wen) || (!dut.u_field.u_lv1.a_men && dut.u_field.u_lv1.a_wen))) begin
      $error("level buffer WEN high with MEN low at cycle %0d", cycle);
      errors++;
    end
  end

  // SEQUENCE
  logic [15:0] value;
  int          wait_count;

  initial begin
    #(300 * 1000);
    @(negedge clk);
    if (pp_ready !== 1'b0) begin
      $error("pp_ready not low in reset");
      errors++;
    end
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    if ($isunknown({pp_ready, lvl_valid, lvl_dct_type, lvl_mb_first, lvl_qscale, lvl_slice_first, lvl_pic_first,
                    ring_out_valid, bist_done, bist_fail, scan_out}))
    begin
      $error("control output unknown after reset");
      errors++;
    end

    ring_read(ADDR_ID, value);
    if (value != 16'h4D44) begin
      $error("ID read 0x%04h", value);
      errors++;
    end

    ring_read(ADDR_STATUS, value);
    if (value[2:0] != 3'b001) begin
      $error("STATUS after reset 0x%04h, expected drained only", value);
      errors++;
    end

    // Flat matrix, weight 16 everywhere.
    for (int i = 0; i < 128; i++) begin
      ring_write(ADDR_MATRIX + 9'(i), 16'd4096);
    end
    ring_read(ADDR_MATRIX + 9'd65, value);
    if (value != 16'd4096) begin
      $error("MATRIX read back 0x%04h", value);
      errors++;
    end

    counting = 1'b1;
    ring_write(ADDR_NEXT_SETTINGS, 16'h0000);
    ring_write(ADDR_CONTROL, 16'h0008);
    ring_write(ADDR_CONTROL, 16'h0002);
    ring_read(ADDR_STATUS, value);
    if (value[2:0] != 3'b100) begin
      $error("STATUS after release 0x%04h", value);
      errors++;
    end

    send_macroblock(0, 1'b1, 1'b1, 1'b0, 5'd5);
    send_macroblock(1, 1'b0, 1'b0, 1'b1, 5'd7);

    wait_count = 0;
    while ((beats_seen < MB_COUNT * BEATS_OUT) && (wait_count < 20000)) begin
      @(negedge clk);
      wait_count++;
    end

    ring_write(ADDR_CONTROL, 16'h0001);
    value = '0;
    wait_count = 0;
    while (!value[0] && (wait_count < 50)) begin
      ring_read(ADDR_STATUS, value);
      wait_count++;
    end
    if (!value[0]) begin
      $error("no drained state after STOP, STATUS 0x%04h", value);
      errors++;
    end
    if (value[8:6] != 3'b000) begin
      $error("error bits set, STATUS 0x%04h", value);
      errors++;
    end
    ring_read(ADDR_TOTAL_MBS, value);
    if (value != 16'(MB_COUNT)) begin
      $error("TOTAL_MBS %0d", value);
      errors++;
    end

    // CHECKS
    if (beats_seen != MB_COUNT * BEATS_OUT) begin
      $error("%0d level beats, expected %0d", beats_seen, MB_COUNT * BEATS_OUT);
      errors++;
    end
    if (mbs_seen != MB_COUNT) begin
      $error("%0d macroblocks out, expected %0d", mbs_seen, MB_COUNT);
      errors++;
    end else begin
      if ((qscale_seen[0] != 5'd5) || (qscale_seen[1] != 5'd7)) begin
        $error("qscale codes %0d and %0d", qscale_seen[0], qscale_seen[1]);
        errors++;
      end
      if (!pic_first_seen[0] || pic_first_seen[1]) begin
        $error("picture-start flags %0b %0b", pic_first_seen[0], pic_first_seen[1]);
        errors++;
      end
    end
    if (beats_in_mb != BEATS_OUT) begin
      $error("last macroblock had %0d beats", beats_in_mb);
      errors++;
    end
    if (start_cycle.size() == MB_COUNT) begin
      $display("admission spacing %0d cycles", start_cycle[1] - start_cycle[0]);
      if (start_cycle[1] - start_cycle[0] != 512) begin
        $error("second admission not 512 cycles after the first");
        errors++;
      end
    end else begin
      $error("%0d admissions", start_cycle.size());
      errors++;
    end
    for (int path = 0; path < 2; path++) begin
      for (int index = 0; index < MB_COUNT; index++) begin
        $display("path %0d macroblock %0d: %0d reciprocal reads, %0d level writes", path, index,
                 rc_reads[path][index], lv_writes[path][index]);
        if (rc_reads[path][index] != 128 || lv_writes[path][index] != 256) begin
          $error("path %0d macroblock %0d: expected 128 reciprocal reads and 256 level writes", path, index);
          errors++;
        end
      end
    end
    $display("admission to first level write %0d cycles", first_write_cycle - start_cycle[0]);
    $display("admission to cost %0d cycles", cost_cycle - start_cycle[0]);
    $display("cost to decision %0d cycles", decision_cycle - cost_cycle);

    if (errors == 0) begin
      $display("top smoke test: 1 passed, 0 failed");
    end else begin
      $display("top smoke test: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
