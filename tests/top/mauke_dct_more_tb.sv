`timescale 1ns / 1ps

// CLOCK GATE WATCH
// The watch is bound into the kit's gate cell rather than reached by a path through the block,
// because the mutant check builds a flattened copy in which each cell keeps its instance path as
// one escaped name. The name is rebuilt from %m in either form.
package gate_watch_pkg;

  bit     counting = 1'b0;
  longint edges [string];                // GCLK rising edges of each gate while counting

endpackage

module gate_watch (
  input logic GCLK
);

  string name;

  function automatic string gate_name(input string path);
    string plain;
    string tail;
    int    start;
    plain = "";
    tail = ".u_cell.u_watch";
    for (int index = 0; index < path.len(); index++)
      if (path[index] != "\\" && path[index] != " ") plain = {plain, path.substr(index, index)};
    start = 0;
    for (int index = 0; index + 4 <= plain.len(); index++)
      if (plain.substr(index, index + 3) == "dut.") begin
        start = index + 4;
        break;
      end
    return plain.substr(start, plain.len() - 1 - tail.len());
  endfunction

  initial begin
    name = gate_name($sformatf("%m"));
    gate_watch_pkg::edges[name] = 0;
  end

  always @(posedge GCLK) if (gate_watch_pkg::counting) gate_watch_pkg::edges[name]++;

endmodule

bind sg13g2_slgcp_1 gate_watch u_watch (.GCLK(GCLK));

module mauke_dct_more_tb;

  // REGISTER MAP
  localparam logic [8:0] REG_ID              = 9'h000;
  localparam logic [8:0] REG_CONTROL         = 9'h001;
  localparam logic [8:0] REG_STATUS          = 9'h002;
  localparam logic [8:0] REG_NEXT_SETTINGS   = 9'h003;
  localparam logic [8:0] REG_ACTIVE_SETTINGS = 9'h004;
  localparam logic [8:0] REG_TOTAL_ZIGZAG_LO = 9'h008;
  localparam logic [8:0] REG_TOTAL_ZIGZAG_HI = 9'h009;
  localparam logic [8:0] REG_TOTAL_ALT_LO    = 9'h00A;
  localparam logic [8:0] REG_TOTAL_ALT_HI    = 9'h00B;
  localparam logic [8:0] REG_TOTAL_MBS       = 9'h00C;
  localparam logic [8:0] REG_BIST_FAIL       = 9'h010;
  localparam logic [8:0] REG_MATRIX          = 9'h100;
  localparam logic [8:0] TOTAL_REGISTER [5]  = '{REG_TOTAL_ZIGZAG_LO, REG_TOTAL_ZIGZAG_HI, REG_TOTAL_ALT_LO,
                                                 REG_TOTAL_ALT_HI, REG_TOTAL_MBS};

  localparam logic [15:0] CMD_STOP         = 16'h0001;
  localparam logic [15:0] CMD_RELEASE      = 16'h0002;
  localparam logic [15:0] CMD_BIST_START   = 16'h0004;
  localparam logic [15:0] CMD_MATRIX_VALID = 16'h0008;
  localparam logic [15:0] CMD_CLEAR_ERRORS = 16'h0010;
  localparam logic [15:0] CMD_TOTALS_ARM   = 16'h0020;

  localparam logic [15:0] ST_DRAINED        = 16'h0001;
  localparam logic [15:0] ST_STOP_PENDING   = 16'h0002;
  localparam logic [15:0] ST_MATRICES_VALID = 16'h0004;
  localparam logic [15:0] ST_BIST_RUNNING   = 16'h0008;
  localparam logic [15:0] ST_BIST_DONE      = 16'h0010;
  localparam logic [15:0] ST_BIST_PASS      = 16'h0020;
  localparam logic [15:0] ST_ERR_MATRIX     = 16'h0040;
  localparam logic [15:0] ST_ERRORS         = 16'h01C0;
  localparam logic [15:0] ST_PARKED         = 16'h0200;
  localparam logic [15:0] ST_TOTALS_STABLE  = 16'h0400;
  localparam logic [15:0] ST_AFTER_RESET    = 16'h0201;

  localparam logic [15:0] ID_VALUE = 16'h4D44;

  // LIMITS AND TIMES
  localparam int      MAX_BEATS      = 16384;
  localparam int      MAX_OUT        = 32768;
  localparam int      MAX_PICTURES   = 16;
  localparam int      MAX_MATRIX     = 1024;
  localparam int      RING_TRIES     = 64;       // requests for one access
  localparam realtime RESET_NS       = 200.0;    // minimum reset length of both domains
  localparam realtime RING_HALF_NS   = 25.0;
  localparam realtime RING_PERIOD_NS = 50.0;
  localparam realtime RING_PHASE_NS  = 11.3;
  localparam realtime WATCHDOG_NS    = 3.0e6;
  localparam longint  WAIT_CYCLES    = 60000;    // limit of every wait on the block
  localparam realtime LOAD_NEAR_NS   = 100.0;    // a load follows the first beat of its macroblock within this
  localparam logic [43:0] END_MARK = 44'hfff_ffff_ffff;

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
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
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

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

  // CLOCKS
  // The half period is rounded to the simulator's precision once, so that future clk edges can be
  // computed exactly from the last one.
  real     clk_period_ns = 7.042;
  realtime clk_step_ns = 7.042;
  longint  cycle = 0;                    // clk rising edges so far
  realtime clk_edge_ns = 0.0;            // time of the last one
  int      ring_cycle = 0;
  realtime ring_edge_ns = 0.0;

  initial begin
    realtime half;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 7.042;
    half = real'($rtoi(clk_period_ns * 500.0 + 0.5)) / 1000.0;
    clk_step_ns = 2.0 * half;
    forever #(half) clk = ~clk;
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // ERRORS
  int    errors = 0;
  string plant = "";

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) $display("ERROR %t: %s", $realtime, message);
    else if (errors == 31) $display("ERROR further errors are not shown");
  endfunction

  function automatic void step_end(input int mark, input string what);
    string verdict;
    verdict = errors == mark ? "ok" : "FAILED";
    $display("CHECK %s: %s", what, verdict);
  endfunction

  // Junk on idle inputs, from a generator of our own so that every simulator sees the same values.
  int unsigned junk_state = 32'h2545_F491;

  function automatic int unsigned draw();
    junk_state = junk_state ^ (junk_state << 13);
    junk_state = junk_state ^ (junk_state >> 17);
    junk_state = junk_state ^ (junk_state << 5);
    return junk_state;
  endfunction

  // CASE DATA
  logic [43:0] stim_mem [MAX_BEATS];
  logic [43:0] out_mem [MAX_OUT];
  logic [95:0] picture_mem [MAX_PICTURES];
  logic [15:0] matrix_mem [MAX_MATRIX];
  logic [31:0] count_mem [8];
  int          picture_count = 0;
  int          set_count = 0;
  int          picture_first_mb [MAX_PICTURES];
  int          picture_mbs [MAX_PICTURES];

  function automatic logic [15:0] picture_settings(input int picture);
    return {10'd0, picture_mem[picture][93:88]};
  endfunction

  function automatic int picture_set(input int picture);
    return int'(picture_mem[picture][87:80]);
  endfunction

  function automatic logic [15:0] picture_word(input int picture, input int index);
    return picture_mem[picture][16 * index +: 16];
  endfunction

  task automatic load_case(input string name);
    string folder;
    int    beats;
    int    pictures_seen;
    int    mark;
    mark = errors;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "case.hex"}, count_mem);
    beats = int'(count_mem[0]);
    picture_count = int'(count_mem[2]);
    set_count = int'(count_mem[3]);
    if (beats <= 0 || beats >= MAX_BEATS || beats % 128 != 0 || int'(count_mem[1]) != 2 * beats
        || picture_count <= 0 || picture_count >= MAX_PICTURES || set_count <= 0 || 128 * set_count >= MAX_MATRIX) begin
      fail($sformatf("case %s: counts %0d %0d %0d %0d out of range", name, beats, count_mem[1], picture_count,
                     set_count));
      return;
    end
    $readmemh({folder, "stim.hex"}, stim_mem);
    $readmemh({folder, "expect.hex"}, out_mem);
    $readmemh({folder, "pictures.hex"}, picture_mem);
    $readmemh({folder, "matrix.hex"}, matrix_mem);
    if (stim_mem[beats] !== END_MARK || out_mem[2 * beats] !== END_MARK || picture_mem[picture_count] !== '1)
      fail($sformatf("case %s: end marks not where the counts put them", name));

    pictures_seen = 0;
    for (int beat = 0; beat < beats; beat += 128) begin
      if (stim_mem[beat][37] !== 1'b1) fail($sformatf("case %s: macroblock %0d has no first beat", name, beat / 128));
      if (stim_mem[beat][39] === 1'b1 && pictures_seen < MAX_PICTURES) begin
        picture_first_mb[pictures_seen] = beat / 128;
        picture_mbs[pictures_seen] = 0;
        pictures_seen++;
      end
      if (pictures_seen > 0) picture_mbs[pictures_seen - 1]++;
    end
    if (pictures_seen != picture_count)
      fail($sformatf("case %s: %0d picture starts, %0d pictures listed", name, pictures_seen, picture_count));
    for (int picture = 0; picture < pictures_seen; picture++)
      if (picture_mem[picture][79:64] != 16'(picture_mbs[picture]))
        fail($sformatf("case %s: picture %0d has %0d macroblocks, listed %0d", name, picture, picture_mbs[picture],
                       picture_mem[picture][79:64]));
    step_end(mark, $sformatf("case %s read (%0d macroblocks, %0d pictures)", name, beats / 128, picture_count));
  endtask

  // PREPROCESSOR
  // input_queue holds stim lines. A beat once offered is held until it is taken. present_at keeps a
  // beat back until the clk edge of that number is the first that can take it.
  int     input_queue [$];
  bit     holding = 0;
  bit     drop_held = 0;
  bit     idle_firsts = 0;     // with no beat offered, pp_mb_first and pp_pic_first high
  longint present_at = 0;
  longint last_taken_at = 0;
  longint beats_taken = 0;

  task automatic drive_input();
    logic [43:0] beat;
    int unsigned junk;
    if (pp_valid === 1'b1 && pp_ready === 1'b1) begin
      beats_taken++;
      last_taken_at = cycle;
      holding = 1'b0;
    end
    if (drop_held) begin
      holding = 1'b0;
      drop_held = 1'b0;
    end
    if (!holding && input_queue.size() > 0 && cycle + 1 >= present_at) begin
      beat = stim_mem[input_queue.pop_front()];
      holding = 1'b1;
      pp_data <= beat[31:0];
      pp_qscale <= beat[36:32];
      pp_mb_first <= beat[37];
      pp_slice_first <= beat[38];
      pp_pic_first <= beat[39];
      pp_pic_last <= beat[40];
    end
    if (!holding) begin
      junk = draw();
      pp_data <= draw();
      pp_qscale <= junk[4:0];
      pp_mb_first <= junk[5];
      pp_slice_first <= junk[6];
      pp_pic_first <= junk[7];
      pp_pic_last <= junk[8];
      if (idle_firsts) begin
        pp_mb_first <= 1'b1;
        pp_pic_first <= 1'b1;
      end
    end
    pp_valid <= holding;
  endtask

  function automatic bit input_idle();
    return input_queue.size() == 0 && !holding;
  endfunction

  // PACKER
  // expect_queue lists the expected macroblocks (case numbering) in output order, and out_position
  // counts those finished. A ready point holds lvl_ready to a pattern once a given beat of a given
  // position has been presented: pattern_low cycles low, then pattern_high high, for pattern_left
  // cycles in all.
  int      expect_queue [$];
  int      out_position = 0;
  int      out_beat = 0;
  longint  first_beat_at [$];
  int      beats_checked = 0;
  int      plant_beat = 3000;
  bit      monitor_on = 0;
  int      ready_high_run = 0;

  int      point_position [$];
  int      point_beat [$];
  int      point_length [$];
  int      point_low [$];
  int      point_high [$];
  int      pattern_left = 0;
  int      pattern_low = 0;
  int      pattern_high = 0;
  int      pattern_count = 0;

  task automatic watch_output();
    logic [43:0] want;
    bit          bad;
    int          mb;
    if (!monitor_on || rst_n !== 1'b1) return;
    if (lvl_valid !== 1'b0 && lvl_valid !== 1'b1) begin
      fail("lvl_valid is unknown");
    end else if (lvl_valid) begin
      if (out_position >= expect_queue.size()) begin
        fail($sformatf("beat presented with no macroblock expected (data %h, first %b)", lvl_data, lvl_mb_first));
      end else begin
        mb = expect_queue[out_position];
        want = out_mem[256 * mb + out_beat];
        if (plant == "beat" && beats_checked == plant_beat) want[0] = ~want[0];
        bad = lvl_data !== want[31:0] || lvl_dct_type !== want[32] || lvl_mb_first !== want[38];
        if (want[38] === 1'b1)
          bad = bad || lvl_qscale !== want[37:33] || lvl_slice_first !== want[39] || lvl_pic_first !== want[40];
        if (bad)
          fail($sformatf("macroblock %0d beat %0d: expected %h %b %b %0d %b %b, seen %h %b %b %0d %b %b", mb, out_beat,
                         want[31:0], want[32], want[38], want[37:33], want[39], want[40], lvl_data, lvl_dct_type,
                         lvl_mb_first, lvl_qscale, lvl_slice_first, lvl_pic_first));
        if (out_beat == 0) begin
          first_beat_at.push_back(cycle);
        end
        if (point_position.size() > 0 && point_position[0] == out_position && point_beat[0] == out_beat) begin
          pattern_left = point_length.pop_front();
          pattern_low = point_low.pop_front();
          pattern_high = point_high.pop_front();
          pattern_count = 0;
          void'(point_position.pop_front());
          void'(point_beat.pop_front());
        end
        beats_checked++;
        out_beat++;
        if (out_beat == 256) begin
          out_beat = 0;
          out_position++;
        end
      end
    end else if (out_beat > 0 && ready_high_run > 8) begin
      fail($sformatf("gap after beat %0d of a macroblock with lvl_ready high", out_beat));
    end
    ready_high_run = lvl_ready === 1'b1 ? ready_high_run + 1 : 0;
  endtask

  task automatic drive_ready();
    bit next;
    next = 1'b1;
    if (pattern_left > 0) begin
      next = pattern_count % (pattern_low + pattern_high) >= pattern_low;
      pattern_count++;
      pattern_left--;
    end
    lvl_ready <= next;
  endtask

  task automatic add_point(input int position, input int beat, input int length, input int low = 0,
                           input int high = 0);
    point_position.push_back(position);
    point_beat.push_back(beat);
    point_length.push_back(length);
    point_low.push_back(low == 0 ? length : low);
    point_high.push_back(high);
  endtask

  // PORT RULES
  bit ports_on = 0;
  bit reset_ended = 0;
  int first_cycle_checks = 0;
  int ready_falls = 0;
  int beats_since_fall = 0;
  int most_beats_after_fall = 0;
  int skid_limit = 4;
  bit ready_was_high = 1'b1;

  always @(posedge rst_n) reset_ended = 1'b1;

  // The first edges after time zero are not judged: a flop whose reset input starts low sees no
  // reset edge in simulation and clears only at its first clock edge.
  task automatic watch_ports();
    if (rst_n === 1'b0 && cycle > 2) begin
      if (pp_ready !== 1'b0) fail("pp_ready is not low during a core reset");
      if (lvl_valid !== 1'b0) fail("lvl_valid is not low during a core reset");
    end else if (reset_ended) begin
      reset_ended = 1'b0;
      if (pp_valid === 1'b1) begin
        first_cycle_checks++;
        if (pp_ready !== 1'b0) fail("a beat was taken in the first cycle after a core reset");
      end
    end
    if (!ports_on) return;
    if (rst_n === 1'b1 && pp_ready !== 1'b0 && pp_ready !== 1'b1) fail("pp_ready is unknown");
    if (scan_out !== 8'h00) fail($sformatf("scan_out is %h with test_mode low", scan_out));
    if (lvl_ready === 1'b0) begin
      if (ready_was_high) begin
        beats_since_fall = 0;
        ready_falls++;
      end
      if (lvl_valid === 1'b1) beats_since_fall++;
      if (beats_since_fall > most_beats_after_fall) most_beats_after_fall = beats_since_fall;
      if (beats_since_fall > skid_limit && lvl_valid === 1'b1)
        fail($sformatf("%0d beats presented since lvl_ready fell, at most %0d allowed", beats_since_fall, skid_limit));
    end
    ready_was_high = lvl_ready !== 1'b0;
  endtask

  // Ports are read before the bench drives its own inputs at the same edge.
  always @(posedge clk) begin
    cycle++;
    clk_edge_ns = $realtime;
    watch_ports();
    watch_output();
    watch_hold();
    drive_input();
    drive_ready();
  end

  // REGISTER RING HOST
  // Requests are driven and answers read at the falling edge of ring_clk, half a cycle from the
  // block's own edge.
  int      ring_resets = 0;
  int      edges_since_ring_reset = 1000;
  bit      ring_busy = 0;
  realtime request_ns = 0.0;             // rising edge that sampled the first request of the last access
  int      access_ring_cycles = 0;       // ring cycles of the last access, first request to answer
  int      frames_out = 0;
  int      answers_taken = 0;
  event    request_driven;

  always @(negedge ring_rst_n) ring_resets++;

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_edge_ns = $realtime;
    edges_since_ring_reset = ring_rst_n === 1'b1 ? edges_since_ring_reset + 1 : 0;
    if (ring_rst_n === 1'b0 && ring_cycle > 2) begin
      if (ring_out_valid !== 1'b0) fail("ring_out_valid is not low during a ring reset");
      if (bist_done !== 1'b0 || bist_fail !== 1'b0) fail("BIST pins are not low during a ring reset");
    end else if (ports_on) begin
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) fail("ring_out_valid is unknown");
      if (bist_done !== 1'b0 && bist_done !== 1'b1) fail("bist_done is unknown");
    end
  end

  always @(negedge ring_clk) if (ports_on && ring_out_valid === 1'b1) frames_out++;

  // One access: the request is repeated after every answer with retry until an answer without it.
  // Frames sampled in the first two ring cycles after a ring reset are dropped, so a request then
  // goes unanswered and is sent again. With lost_allowed, a ring reset ends the access with done low.
  // With at_falling_edge, the caller stands at a falling edge and the first request is driven at once.
  task automatic serve_access(input bit write, input logic [8:0] address, input logic [15:0] data,
                              output logic [15:0] read_data, output bit done, input bit lost_allowed,
                              input bit at_falling_edge);
    logic [31:0] request;
    logic [31:0] answer;
    int          resets;
    int          tries;
    int          answers;
    int          first_cycle;
    bit          drive_now;
    request = {1'b0, 1'b0, 4'd0, write, address, data};
    resets = ring_resets;
    done = 1'b0;
    read_data = 'x;
    tries = 0;
    answers = 0;
    first_cycle = ring_cycle;
    drive_now = at_falling_edge;
    while (tries < RING_TRIES) begin
      if (!drive_now) @(negedge ring_clk);
      if (lost_allowed && ring_resets != resets) break;
      ring_in_valid = 1'b1;
      ring_in_data = request;
      if (tries == 0) ->request_driven;
      @(posedge ring_clk);
      if (tries == 0) begin
        request_ns = $realtime;
        first_cycle = ring_cycle;
      end
      tries++;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = draw();
      drive_now = 1'b1;
      if (lost_allowed && ring_resets != resets) break;
      if (ring_out_valid === 1'b1) begin
        answer = ring_out_data;
        answers_taken++;
        answers++;
        if (answer[31] !== 1'b1 || answer[29:26] !== 4'd0 || answer[25] !== write || answer[24:16] !== address) begin
          fail($sformatf("answer %h to request %h", answer, request));
          break;
        end
        if (answer[30] === 1'b0) begin
          if (answers == 1) fail($sformatf("first answer to request %h came without retry", request));
          done = 1'b1;
          read_data = answer[15:0];
          break;
        end
        if (answer[30] !== 1'b1) fail($sformatf("answer %h has an unknown retry bit", answer));
      end else if (edges_since_ring_reset > 3) begin
        fail($sformatf("no answer to request %h", request));
        break;
      end
    end
    if (tries >= RING_TRIES && !done) fail($sformatf("request %h still unanswered after %0d tries", request, tries));
    access_ring_cycles = ring_cycle - first_cycle;
  endtask

  // The access code runs in a process of its own and exists once; every call is a short hand-over.
  int          host_requests = 0;
  int          host_served = 0;
  bit          host_write = 1'b0;
  logic [8:0]  host_address = '0;
  logic [15:0] host_data = '0;
  bit          host_lost_allowed = 1'b0;
  bit          host_at_edge = 1'b0;
  logic [15:0] host_read_data = '0;
  bit          host_done = 1'b0;

  initial begin
    forever begin
      wait (host_requests != host_served);
      serve_access(host_write, host_address, host_data, host_read_data, host_done, host_lost_allowed, host_at_edge);
      host_served++;
    end
  end

  task automatic ring_access(input bit write, input logic [8:0] address, input logic [15:0] data,
                             output logic [15:0] read_data, output bit done, input bit lost_allowed = 1'b0,
                             input bit at_falling_edge = 1'b0);
    if (ring_busy) fail("two ring accesses at once");
    ring_busy = 1'b1;
    host_write = write;
    host_address = address;
    host_data = data;
    host_lost_allowed = lost_allowed;
    host_at_edge = at_falling_edge;
    host_requests++;
    wait (host_served == host_requests);
    read_data = host_read_data;
    done = host_done;
    ring_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [8:0] address, input logic [15:0] data);
    logic [15:0] echo;
    bit          done;
    ring_access(1'b1, address, data, echo, done);
    if (done && echo !== data) fail($sformatf("write of %h to %h answered with %h", data, address, echo));
  endtask

  task automatic reg_read(input logic [8:0] address, output logic [15:0] data);
    bit done;
    ring_access(1'b0, address, 16'h0000, data, done);
  endtask

  task automatic reg_expect(input logic [8:0] address, input logic [15:0] want, input logic [15:0] mask,
                            input string what);
    logic [15:0] data;
    reg_read(address, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, want, mask));
  endtask

  task automatic control(input logic [15:0] command);
    reg_write(REG_CONTROL, command);
  endtask

  task automatic do_wait_status(input logic [15:0] mask, input logic [15:0] want, input string what);
    logic [15:0] status;
    longint      start;
    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if ((status & mask) === (want & mask)) break;
      if (cycle - start > WAIT_CYCLES) begin
        fail($sformatf("%s: STATUS still %h after %0d cycles", what, status, cycle - start));
        break;
      end
    end
  endtask

  // SCHEDULE
  // One entry per picture sent: its first position in expect_queue and the beats queued before it.
  int     sched_picture [$];
  int     sched_position [$];
  longint sched_beat [$];
  longint beats_pushed = 0;

  task automatic push_lines(input int first, input int count);
    for (int line = first; line < first + count; line++) input_queue.push_back(line);
    beats_pushed += count;
  endtask

  task automatic expect_picture(input int picture);
    sched_picture.push_back(picture);
    sched_position.push_back(expect_queue.size());
    sched_beat.push_back(beats_pushed);
    for (int mb = 0; mb < picture_mbs[picture]; mb++) expect_queue.push_back(picture_first_mb[picture] + mb);
  endtask

  task automatic push_picture(input int picture);
    expect_picture(picture);
    push_lines(128 * picture_first_mb[picture], 128 * picture_mbs[picture]);
  endtask

  // The entry's output once more, after a core reset dropped it while its beats were still queued.
  task automatic expect_again(input int entry);
    sched_position[entry] = expect_queue.size();
    for (int mb = 0; mb < picture_mbs[sched_picture[entry]]; mb++)
      expect_queue.push_back(picture_first_mb[sched_picture[entry]] + mb);
  endtask

  // HOST STATE
  int          loaded_set = -1;
  bit          matrices_valid = 0;
  logic [15:0] next_value = '0;          // last value written to NEXT_SETTINGS

  // RESETS
  task automatic power_on();
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS + 50.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ports_on = 1'b1;
    monitor_on = 1'b1;
    repeat (3) @(posedge ring_clk);
  endtask

  task automatic ring_reset();
    ring_rst_n = 1'b0;
    #(RESET_NS);
    ring_rst_n = 1'b1;
  endtask

  // A core reset loses every macroblock in flight. Its expected output is dropped, and with
  // keep_input low the beats not yet taken are dropped from the preprocessor too. A picture given as
  // next is queued during the reset, so that its first beat is offered from the first cycle after it.
  task automatic core_reset(input bit keep_input, input int next = -1);
    rst_n = 1'b0;
    while (expect_queue.size() > out_position) void'(expect_queue.pop_back());
    while (first_beat_at.size() > out_position) void'(first_beat_at.pop_back());
    out_beat = 0;
    pattern_left = 0;
    point_position.delete();
    point_beat.delete();
    point_length.delete();
    point_low.delete();
    point_high.delete();
    if (!keep_input) begin
      input_queue.delete();
      drop_held = 1'b1;
    end
    matrices_valid = 1'b0;
    if (next >= 0) push_picture(next);
    #(RESET_NS);
    rst_n = 1'b1;
  endtask

  // HOST ROUTINES
  task automatic load_matrix(input int set);
    for (int word = 0; word < 128; word++) reg_write(9'(REG_MATRIX + word), matrix_mem[128 * set + word]);
    for (int word = 0; word < 128; word += 63)
      reg_expect(9'(REG_MATRIX + word), matrix_mem[128 * set + word], 16'hFFFF, "reciprocal read-back");
    loaded_set = set;
    matrices_valid = 1'b0;
  endtask

  task automatic write_settings(input logic [15:0] value);
    reg_write(REG_NEXT_SETTINGS, value);
    next_value = value;
  endtask

  // In the drained state: the picture's settings, its reciprocal set if another one is loaded, and
  // MATRIX_VALID if the matrices are not valid.
  task automatic do_configure(input int picture);
    write_settings(picture_settings(picture));
    if (loaded_set != picture_set(picture)) load_matrix(picture_set(picture));
    if (!matrices_valid) begin
      control(CMD_MATRIX_VALID);
      matrices_valid = 1'b1;
    end
  endtask

  function automatic bit position_started(input int position);
    return out_position > position || (out_position == position && out_beat > 0);
  endfunction

  task automatic wait_position_started(input int position);
    longint start;
    start = cycle;
    while (!position_started(position) && cycle - start < WAIT_CYCLES) @(negedge clk);
    if (!position_started(position)) fail($sformatf("no output of expected position %0d", position));
  endtask

  task automatic wait_output_done();
    longint start;
    start = cycle;
    while ((out_position < expect_queue.size() || out_beat != 0) && cycle - start < WAIT_CYCLES) @(negedge clk);
    if (out_position < expect_queue.size())
      fail($sformatf("%0d of %0d macroblocks came out", out_position, expect_queue.size()));
  endtask

  task automatic wait_input_idle();
    longint start;
    start = cycle;
    while (!input_idle() && cycle - start < WAIT_CYCLES) @(negedge clk);
    if (!input_idle()) fail($sformatf("%0d beats not taken", input_queue.size() + int'(holding)));
  endtask

  // The next picture's settings are written once the picture before it has begun to come out, and
  // its beats are queued only after the write, so that the write falls in the window that the
  // interface note gives for it.
  task automatic do_follow_with(input int picture);
    if (picture_set(picture) != loaded_set) fail($sformatf("picture %0d needs another reciprocal set", picture));
    wait_position_started(sched_position[sched_position.size() - 1]);
    write_settings(picture_settings(picture));
    push_picture(picture);
  endtask

  // Stop once the given beat of the entry's picture is in, so that the stop lands inside it.
  task automatic do_stop_in(input int entry, input int beat = 8);
    longint start;
    start = cycle;
    while (beats_taken < sched_beat[entry] + beat && cycle - start < WAIT_CYCLES) @(negedge clk);
    control(CMD_STOP);
    reg_expect(REG_STATUS, ST_STOP_PENDING, ST_STOP_PENDING | ST_DRAINED, "stop pending inside a picture");
  endtask

  // TOTALS
  // One pass of the host's read: TOTALS_ARM, the five TOTAL_* words, then STATUS.
  logic [15:0] pass_word [5];
  logic [15:0] pass_status = '0;

  task automatic do_totals_pass();
    control(CMD_TOTALS_ARM);
    for (int index = 0; index < 5; index++) reg_read(TOTAL_REGISTER[index], pass_word[index]);
    reg_read(REG_STATUS, pass_status);
  endtask

  function automatic bit pass_is(input int picture);
    for (int index = 0; index < 5; index++)
      if (pass_word[index] !== picture_word(picture, index)) return 1'b0;
    return 1'b1;
  endfunction

  // The totals of the last picture closed, read as host software does: passes until TOTALS_STABLE
  // reads 1. A drained block, or one whose next load is far off, accepts the first pass.
  task automatic do_check_totals(input int picture, input int active_picture, input string when);
    int          passes;
    int          mark;
    logic [15:0] want;
    logic [15:0] active;
    mark = errors;
    passes = 0;
    do begin
      do_totals_pass();
      passes++;
    end while (pass_status[10] !== 1'b1 && passes < 3);
    if (pass_status[10] !== 1'b1) fail($sformatf("%s: TOTALS_STABLE still 0 after %0d passes", when, passes));
    if (passes > 1) fail($sformatf("%s: %0d passes where no load could interrupt the first", when, passes));
    for (int index = 0; index < 5; index++) begin
      want = picture_word(picture, index);
      if (plant == "total" && index == 0) want = want + 16'd1;
      if (pass_word[index] !== want)
        fail($sformatf("%s: register %h reads %h, picture %0d has %h", when, TOTAL_REGISTER[index], pass_word[index],
                       picture, want));
    end
    reg_read(REG_ACTIVE_SETTINGS, active);
    if (active !== picture_settings(active_picture))
      fail($sformatf("%s: ACTIVE_SETTINGS %h, expected %h", when, active, picture_settings(active_picture)));
    step_end(mark, $sformatf("%s: picture %0d totals (zigzag %0d, alternate %0d, %0d macroblocks)", when, picture,
                             picture_mem[picture][31:0], picture_mem[picture][63:32], picture_mem[picture][79:64]));
  endtask

  // Totals of the entry's picture once the next entry's picture has begun to come out. A picture is
  // closed at the latest two cycles after the decision of the next picture-start macroblock, which is
  // ahead of that macroblock's first beat.
  task automatic do_check_totals_running(input int entry);
    wait_position_started(sched_position[entry + 1]);
    #(LOAD_NEAR_NS);
    do_check_totals(sched_picture[entry], sched_picture[entry + 1], "read while the next picture runs");
  endtask

  // Wait for the drained state after a stop in the entry's picture. Output must end exactly with
  // that picture.
  task automatic do_finish_entry(input int entry);
    int mark;
    mark = errors;
    do_wait_status(ST_DRAINED, ST_DRAINED, "drain");
    wait_output_done();
    if (out_position != sched_position[entry] + picture_mbs[sched_picture[entry]] || out_beat != 0
        || out_position != expect_queue.size())
      fail($sformatf("drained after %0d macroblocks and %0d beats, picture %0d ends at %0d", out_position, out_beat,
                     sched_picture[entry], sched_position[entry] + picture_mbs[sched_picture[entry]]));
    if (!input_idle()) fail("drained with beats not taken");
    step_end(mark, $sformatf("drained after picture %0d", sched_picture[entry]));
    do_check_totals(sched_picture[entry], sched_picture[entry], "drained");
  endtask

  task automatic check_all_done();
    int mark;
    mark = errors;
    if (out_position != expect_queue.size() || out_beat != 0)
      fail($sformatf("%0d of %0d macroblocks came out", out_position, expect_queue.size()));
    if (!input_idle()) fail($sformatf("%0d beats were never taken", input_queue.size() + int'(holding)));
    step_end(mark, $sformatf("output complete (%0d beats compared)", beats_checked));
  endtask

  task automatic check_ready_falls(input int least);
    int mark;
    mark = errors;
    if (ready_falls < least) fail($sformatf("lvl_ready fell only %0d times", ready_falls));
    step_end(mark, $sformatf("read-out stop rule (lvl_ready fell %0d times, at most %0d beats after a fall)",
                             ready_falls, most_beats_after_fall));
  endtask

  // RUN: TOTALS_ARM AND A LOAD IN ONE CYCLE
  // Each trial sends one macroblock to the idle core and takes its last beat at a chosen offset from
  // the ring edge that samples one access. The offset at which the outcome flips is found for a read
  // and a write against a picture start, and for a read and TOTALS_ARM against a load. The first pair
  // gives how many cycles after a read a write is performed, and the second then tells whether the
  // arm or the load won in their common cycle.
  localparam int      RACE_ACTIVE_READ = 0;
  localparam int      RACE_SETTINGS_WRITE = 1;
  localparam int      RACE_TOTAL_READ = 2;
  localparam int      RACE_ARM = 3;
  localparam string   RACE_NAME [4] = '{"ACTIVE_SETTINGS read at a picture start",
                                         "NEXT_SETTINGS write at a picture start",
                                         "TOTAL_ZIGZAG_LO read at a load", "TOTALS_ARM at a load"};
  localparam realtime PHASE_LOW_NS = 0.3;
  localparam realtime PHASE_HIGH_NS = 0.6;
  localparam int      QUIET_CYCLES = 40;

  int          closed_picture = -1;      // picture of the last load
  logic [15:0] bank_value = '0;          // settings of the last picture admitted
  longint      beat_to_output = 0;       // cycles from the last beat in to the first beat out
  int          trials = 0;

  // The first ring rising edge at least lead_ns ahead that lies PHASE_LOW_NS to PHASE_HIGH_NS after a
  // clk rising edge, and the number of the first clk edge after it. The window is narrow and close to
  // the clk edge, so that the later ring edges of an access, 50 ns apart, fall into the same clk
  // cycles in every trial and the access is performed a fixed number of cycles after that edge.
  task automatic pick_ring_edge(input realtime lead_ns, output realtime edge_ns, output longint reference);
    realtime phase;
    longint  edges;
    edge_ns = ring_edge_ns + RING_PERIOD_NS;
    while (edge_ns < $realtime + lead_ns) edge_ns += RING_PERIOD_NS;
    forever begin
      edges = longint'($rtoi((edge_ns - clk_edge_ns) / clk_step_ns));
      phase = edge_ns - clk_edge_ns - real'(edges) * clk_step_ns;
      if (phase >= PHASE_LOW_NS && phase <= PHASE_HIGH_NS) break;
      edge_ns += RING_PERIOD_NS;
    end
    reference = cycle + edges + 1;
  endtask

  task automatic do_race_trial(input int kind, input int offset, output bit before_event);
    int          picture;
    int          first;
    int          position;
    realtime     edge_ns;
    realtime     lead_ns;
    longint      reference;
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] value;
    logic [15:0] active;
    bit          done;
    wait_output_done();
    repeat (QUIET_CYCLES) @(posedge clk);
    trials++;
    picture = kind <= RACE_SETTINGS_WRITE ? 4 : closed_picture == 4 ? 5 : 4;
    case (kind)
      RACE_ACTIVE_READ: begin
        old_value = bank_value;
        new_value = bank_value ^ 16'h0020;
        write_settings(new_value);
      end
      RACE_SETTINGS_WRITE: begin
        old_value = next_value;
        new_value = next_value ^ 16'h0020;
      end
      default: begin
        old_value = picture_word(closed_picture, 0);
        new_value = picture_word(picture, 0);
      end
    endcase

    // all beats but the last
    first = 128 * picture_first_mb[picture];
    expect_picture(picture);
    position = sched_position[sched_position.size() - 1];
    push_lines(first, 127);
    wait_input_idle();
    repeat (2) @(posedge clk);

    // the last beat at the chosen offset from the ring edge
    lead_ns = 150.0 + real'(offset < 0 ? -offset : 0) * clk_step_ns;
    pick_ring_edge(lead_ns, edge_ns, reference);
    present_at = reference + offset;
    push_lines(first + 127, 1);
    forever begin
      @(negedge ring_clk);
      if ($realtime > edge_ns - RING_HALF_NS - 1.0) break;
    end
    case (kind)
      RACE_ACTIVE_READ: ring_access(1'b0, REG_ACTIVE_SETTINGS, 16'h0000, value, done, 1'b0, 1'b1);
      RACE_SETTINGS_WRITE: ring_access(1'b1, REG_NEXT_SETTINGS, new_value, value, done, 1'b0, 1'b1);
      RACE_TOTAL_READ: ring_access(1'b0, REG_TOTAL_ZIGZAG_LO, 16'h0000, value, done, 1'b0, 1'b1);
      default: ring_access(1'b1, REG_CONTROL, CMD_TOTALS_ARM, value, done, 1'b0, 1'b1);
    endcase
    if (request_ns < edge_ns - 0.01 || request_ns > edge_ns + 0.01)
      fail($sformatf("trial %0d: first request sampled at %t, planned at %t", trials, request_ns, edge_ns));
    if (kind == RACE_SETTINGS_WRITE) next_value = new_value;
    if (kind == RACE_ARM) begin
      for (int index = 0; index < 5; index++) reg_read(TOTAL_REGISTER[index], pass_word[index]);
      reg_read(REG_STATUS, pass_status);
    end

    // outcome, once the macroblock is out
    wait_position_started(position);
    if (last_taken_at != present_at)
      fail($sformatf("trial %0d: last beat taken at edge %0d, planned for %0d", trials, last_taken_at, present_at));
    if (kind <= RACE_SETTINGS_WRITE) beat_to_output = first_beat_at[position] - last_taken_at;
    case (kind)
      RACE_ACTIVE_READ: begin
        before_event = value === old_value;
        if (value !== old_value && value !== new_value)
          fail($sformatf("trial %0d: ACTIVE_SETTINGS %h, expected %h or %h", trials, value, old_value, new_value));
        bank_value = new_value;
      end
      RACE_SETTINGS_WRITE: begin
        reg_read(REG_ACTIVE_SETTINGS, active);
        before_event = active === new_value;
        if (active !== old_value && active !== new_value)
          fail($sformatf("trial %0d: ACTIVE_SETTINGS %h, expected %h or %h", trials, active, old_value, new_value));
        bank_value = active;
      end
      RACE_TOTAL_READ: begin
        before_event = value === old_value;
        if (value !== old_value && value !== new_value)
          fail($sformatf("trial %0d: TOTAL_ZIGZAG_LO %h, expected %h or %h", trials, value, old_value, new_value));
      end
      default: begin
        before_event = pass_status[10] === 1'b0;
        if (pass_status[10] !== 1'b0 && pass_status[10] !== 1'b1)
          fail($sformatf("trial %0d: STATUS %h", trials, pass_status));
        if (pass_status[10] === 1'b1 && !pass_is(picture))
          fail($sformatf("trial %0d: accepted set %h %h %h %h %h is not picture %0d's", trials, pass_word[0],
                         pass_word[1], pass_word[2], pass_word[3], pass_word[4], picture));
      end
    endcase
    wait_output_done();
    closed_picture = picture;
  endtask

  // The smallest offset in (low, high] from which the outcome holds, by bisection. The outcome must
  // be absent at low and present at high.
  task automatic race_threshold(input int kind, input int low, input int high, output int threshold);
    bit outcome;
    int middle;
    race_trial(kind, low, outcome);
    if (outcome) fail($sformatf("%s: outcome already at offset %0d", RACE_NAME[kind], low));
    race_trial(kind, high, outcome);
    if (!outcome) fail($sformatf("%s: no outcome yet at offset %0d", RACE_NAME[kind], high));
    while (high - low > 1) begin
      middle = (low + high) / 2;
      race_trial(kind, middle, outcome);
      if (outcome) high = middle;
      else low = middle;
    end
    threshold = high;
    $display("NOTE %s: from offset %0d on", RACE_NAME[kind], threshold);
  endtask

  // Both sides of a threshold once more, to show that the trials repeat.
  task automatic race_repeat(input int kind, input int threshold);
    bit outcome;
    race_trial(kind, threshold - 1, outcome);
    if (outcome) fail($sformatf("%s: outcome at offset %0d on a second trial", RACE_NAME[kind], threshold - 1));
    race_trial(kind, threshold, outcome);
    if (!outcome) fail($sformatf("%s: no outcome at offset %0d on a second trial", RACE_NAME[kind], threshold));
  endtask

  task automatic test_arm_load();
    int mark;
    int active_read;
    int settings_write;
    int total_read;
    int arm;
    int write_lag;
    int same_cycle;
    int picture;
    bit outcome;
    string winner;
    load_case("pictures");
    power_on();
    configure(4);
    bank_value = next_value;
    control(CMD_RELEASE);
    push_picture(5);
    wait_output_done();
    closed_picture = 5;
    bank_value = next_value;

    // where a read and a write land against a picture start
    mark = errors;
    race_threshold(RACE_ACTIVE_READ, -48, 80, active_read);
    race_threshold(RACE_SETTINGS_WRITE, -48, 80, settings_write);
    race_repeat(RACE_ACTIVE_READ, active_read);
    race_repeat(RACE_SETTINGS_WRITE, settings_write);
    write_lag = settings_write - 1 - active_read;
    $display("NOTE a write is performed %0d cycles after a read started at the same ring edge", write_lag);
    step_end(mark, $sformatf("%0d trials at a picture start: a read and a write at one ring edge are %0d cycles apart",
                             trials, write_lag));

    // the same two kinds of access against a load of the totals
    mark = errors;
    write_settings(picture_settings(4));
    race_threshold(RACE_TOTAL_READ, -int'(beat_to_output) - 48, -int'(beat_to_output) + 80, total_read);
    race_threshold(RACE_ARM, -int'(beat_to_output) - 48, -int'(beat_to_output) + 80, arm);
    race_repeat(RACE_TOTAL_READ, total_read);
    same_cycle = total_read + write_lag;
    $display("NOTE TOTALS_ARM lands in the load's cycle at offset %0d; TOTALS_STABLE reads 0 from offset %0d on",
             same_cycle, arm);
    winner = arm == same_cycle ? "load" : arm == same_cycle + 1 ? "arm" : "neither";
    if (winner != (plant == "winner" ? "arm" : "load"))
      fail($sformatf("TOTALS_ARM and a load in one cycle: the %s won (thresholds %0d and %0d)", winner, arm,
                     same_cycle));
    step_end(mark, "TOTALS_ARM and a load in one cycle: the load wins");

    // the arm one cycle after the load, then in its cycle: every word read after it is the new
    // picture's, accepted in the first case and rejected in the second
    mark = errors;
    race_trial(RACE_ARM, same_cycle - 1, outcome);
    picture = closed_picture;
    if (outcome || !pass_is(picture))
      fail($sformatf("arm a cycle after the load: STATUS %h, words %h %h %h %h %h, picture %0d", pass_status,
                     pass_word[0], pass_word[1], pass_word[2], pass_word[3], pass_word[4], picture));
    race_trial(RACE_ARM, same_cycle, outcome);
    picture = plant == "set" ? 9 - closed_picture : closed_picture;
    if (!outcome || !pass_is(picture))
      fail($sformatf("arm in the load's cycle: STATUS %h, words %h %h %h %h %h, picture %0d", pass_status,
                     pass_word[0], pass_word[1], pass_word[2], pass_word[3], pass_word[4], picture));
    step_end(mark, {"arm in the load's cycle: TOTALS_STABLE 0 and the five words one picture's set; ",
                    "a cycle later: TOTALS_STABLE 1, same set"});
    $display("NOTE %0d trials, each one macroblock", trials);

    control(CMD_STOP);
    wait_status(ST_DRAINED, ST_DRAINED, "drain");
    check_all_done();
  endtask

  // RUN: TOTALS_STABLE AROUND A RING RESET
  // Ring reset alone with the core running. A ring reset changes neither TOTALS_STABLE nor the
  // totals, and an access that it cuts is performed once or not at all.
  task automatic ring_reset_during(input bit write, input logic [8:0] address, input logic [15:0] data,
                                   input realtime delay_ns, output bit done);
    logic [15:0] echo;
    fork
      ring_access(write, address, data, echo, done, 1'b1);
      begin
        @(request_driven);
        #(delay_ns);
        ring_reset();
      end
    join
    if (done && write && echo !== data) fail($sformatf("write of %h answered with %h", data, echo));
  endtask

  // An access driven for the first ring edge after the reset ends: the node drops it and it is sent again.
  task automatic read_after_ring_reset(input logic [8:0] address, output logic [15:0] value);
    bit done;
    ring_access(1'b0, address, 16'h0000, value, done, 1'b0, 1'b1);
    if (!done) fail("access after a ring reset not completed");
  endtask

  task automatic read_words(output logic [15:0] words [5]);
    for (int index = 0; index < 5; index++) reg_read(TOTAL_REGISTER[index], words[index]);
  endtask

  function automatic bit words_are(input logic [15:0] words [5], input int picture);
    for (int index = 0; index < 5; index++)
      if (words[index] !== picture_word(picture, index)) return 1'b0;
    return 1'b1;
  endfunction

  task automatic test_ring_reset();
    int          mark;
    int          performed;
    int          steps;
    int          picture;
    bit          done;
    bit          want;
    logic [15:0] status;
    logic [15:0] value;
    logic [15:0] words [5];
    load_case("pictures");
    power_on();

    // pictures 2, 3 and 2 back to back
    configure(2);
    control(CMD_RELEASE);
    push_picture(2);
    follow_with(3);

    // TOTALS_ARM and two words, a ring reset, then the words and STATUS, well inside picture 3
    mark = errors;
    wait_position_started(sched_position[1] + 1);
    control(CMD_TOTALS_ARM);
    reg_read(REG_TOTAL_ZIGZAG_LO, words[0]);
    reg_read(REG_TOTAL_ZIGZAG_HI, words[1]);
    if (words[0] !== picture_word(2, 0) || words[1] !== picture_word(2, 1)) fail("totals not picture 2's");
    @(negedge ring_clk);
    #7.0;
    ring_reset();
    read_after_ring_reset(REG_STATUS, status);
    read_words(words);
    reg_read(REG_STATUS, value);
    want = plant == "stable" ? 1'b0 : 1'b1;
    if (status[10] !== want || value[10] !== want)
      fail($sformatf("STATUS %h after a ring reset that followed TOTALS_ARM", status));
    if (!words_are(words, 2)) fail("totals changed by a ring reset");
    if (position_started(sched_position[1] + picture_mbs[3] - 1)) fail("picture 3 ended during the check");
    step_end(mark, "armed, ring reset alone mid-picture: TOTALS_STABLE still 1, totals still picture 2's");

    // cleared by the next load, and still clear after a ring reset
    follow_with(2);
    mark = errors;
    wait_position_started(sched_position[2] + 1);
    reg_expect(REG_STATUS, 16'h0000, ST_TOTALS_STABLE, "after the load of picture 3");
    @(negedge ring_clk);
    #32.0;
    ring_reset();
    read_after_ring_reset(REG_STATUS, status);
    want = plant == "stable" ? 1'b1 : 1'b0;
    if (status[10] !== want) fail($sformatf("STATUS %h after a ring reset with TOTALS_STABLE clear", status));
    totals_pass();
    if (pass_status[10] !== 1'b1 || !pass_is(3)) fail($sformatf("pass after the ring reset: STATUS %h", pass_status));
    step_end(mark, "cleared by a load, ring reset alone: TOTALS_STABLE still 0, the next pass accepted");

    // a settings write cut by a ring reset, sent again if it was lost
    mark = errors;
    wait_position_started(sched_position[2]);
    ring_reset_during(1'b1, REG_NEXT_SETTINGS, picture_settings(3), 82.0, done);
    read_after_ring_reset(REG_NEXT_SETTINGS, value);
    if (done && value !== picture_settings(3)) fail("settings write answered before a ring reset but not performed");
    if (value !== picture_settings(3) && value !== picture_settings(2))
      fail($sformatf("NEXT_SETTINGS %h after a ring reset during its write", value));
    $display("NOTE settings write cut by a ring reset: %s", value === picture_settings(3) ? "performed" : "lost");
    if (value !== picture_settings(3)) write_settings(picture_settings(3));
    next_value = picture_settings(3);
    push_picture(3);
    stop_in(3);
    check_totals_running(2);
    finish_entry(3);
    step_end(mark, "ring reset inside a settings write mid-picture: the pictures before and after it as the model");

    // TOTALS_ARM cut by a ring reset in each half of each ring cycle of the access, from the drive of
    // its first request on, with the core running and idle between one-macroblock pictures
    configure(4);
    control(CMD_RELEASE);
    mark = errors;
    performed = 0;
    steps = 2 * (access_ring_cycles + 2);
    for (int step = 0; step < steps; step++) begin
      picture = 4 + step % 2;
      push_picture(picture);
      wait_output_done();
      #(LOAD_NEAR_NS);
      reg_expect(REG_STATUS, 16'h0000, ST_TOTALS_STABLE, "after a load");
      ring_reset_during(1'b1, REG_CONTROL, CMD_TOTALS_ARM, 7.0 + RING_HALF_NS * real'(step), done);
      read_after_ring_reset(REG_STATUS, status);
      if (done && status[10] !== 1'b1) fail($sformatf("step %0d: TOTALS_ARM answered, then STATUS %h", step, status));
      if (status[10] === 1'b1) performed++;
      read_words(words);
      if (!words_are(words, picture)) fail($sformatf("step %0d: totals not picture %0d's", step, picture));
    end
    if (performed == 0 || performed == steps)
      fail($sformatf("the sweep never crossed the arm (%0d of %0d performed)", performed, steps));
    step_end(mark, $sformatf("ring reset at %0d points of a TOTALS_ARM write: %0d performed, the rest not at all",
                             steps, performed));
    control(CMD_STOP);
    wait_status(ST_DRAINED, ST_DRAINED, "drain");
    check_all_done();
  endtask

  // RUN: BACK-PRESSURE AT MANY POINTS
  // Pictures 2, 3 and 2 at full rate. After a chosen beat of each macroblock lvl_ready is held low,
  // mostly for 1 to 12 cycles. Some stalls last thousands of cycles, so that the paths finish the
  // macroblocks they hold and stand idle with both level buffers full, and two stretches toggle
  // lvl_ready over the read-out of several macroblocks.
  localparam int POINT_BEATS [18] = '{0, 1, 2, 3, 4, 5, 31, 32, 63, 64, 127, 128, 200, 251, 252, 253, 254, 255};
  localparam int STALL_CYCLES [7] = '{1, 2, 3, 4, 5, 7, 12};

  task automatic test_ready_points();
    int mark;
    load_case("pictures");
    power_on();
    for (int position = 0; position < 36; position++) begin
      case (position)
        5: add_point(position, 128, 3000);
        11: add_point(position, 255, 2500);
        16: add_point(position, 10, 600, 1, 1);
        20: add_point(position, 3, 2000, 5, 3);
        24: add_point(position, 0, 3000);
        27: add_point(position, 254, 700, 2, 5);
        30: add_point(position, 255, 1200);
        default: add_point(position, POINT_BEATS[position % 18], STALL_CYCLES[position % 7]);
      endcase
    end
    configure(2);
    control(CMD_RELEASE);
    push_picture(2);
    follow_with(3);
    check_totals_running(0);
    follow_with(2);
    check_totals_running(1);
    stop_in(2);
    finish_entry(2);
    mark = errors;
    if (point_position.size() != 0) fail($sformatf("%0d ready points never reached", point_position.size()));
    step_end(mark, "every ready point reached");
    check_ready_falls(36);
    check_all_done();
  endtask

  // RUN: SETTINGS AND MATRICES BETWEEN PICTURES
  // Every picture of the case in turn, with its reciprocal set loaded in the drained state where it
  // changes and the settings of a following picture written while the one before runs. Before the
  // second group the input stays idle for a while with the core released.
  task automatic test_settings_change();
    load_case("pictures");
    power_on();
    configure(1);
    control(CMD_RELEASE);
    push_picture(1);
    stop_in(0);
    finish_entry(0);

    configure(2);
    control(CMD_RELEASE);
    repeat (3000) @(posedge clk);
    push_picture(2);
    follow_with(3);
    check_totals_running(1);
    stop_in(2);
    finish_entry(2);

    configure(0);
    control(CMD_RELEASE);
    push_picture(0);
    follow_with(1);
    check_totals_running(3);
    stop_in(4);
    finish_entry(4);

    configure(3);
    control(CMD_RELEASE);
    push_picture(3);
    follow_with(2);
    check_totals_running(5);
    stop_in(6);
    finish_entry(6);
    check_all_done();
  endtask

  // RUN: BIST BETWEEN PICTURES
  task automatic do_bist_run(input string when);
    int     mark;
    longint start;
    mark = errors;
    if (plant == "bist") sram_fault_pkg::plant("u_field.u_rc.u_macro", sram_fault_pkg::FAULT_STUCK, 21, 6, 1'b1, 0);
    control(CMD_BIST_START);
    start = cycle;
    do_wait_status(ST_BIST_DONE, ST_BIST_DONE, "BIST");
    reg_expect(REG_STATUS, ST_DRAINED | ST_BIST_DONE | ST_BIST_PASS,
               ST_DRAINED | ST_BIST_RUNNING | ST_BIST_DONE | ST_BIST_PASS | ST_ERRORS | ST_MATRICES_VALID, "BIST result");
    reg_expect(REG_BIST_FAIL, 16'h0000, 16'hFFFF, "BIST_FAIL");
    reg_expect(REG_MATRIX, 16'h0000, 16'hFFFF, "reciprocal after BIST");
    repeat (5) @(posedge ring_clk);
    if (bist_done !== 1'b1 || bist_fail !== 1'b0) fail($sformatf("BIST pins done %b fail %b", bist_done, bist_fail));
    sram_fault_pkg::clear();
    loaded_set = -1;
    matrices_valid = 1'b0;
    step_end(mark, $sformatf("BIST %s passes (done seen after %0d cycles)", when, cycle - start));
  endtask

  task automatic test_bist_between();
    int mark;
    load_case("pictures");
    power_on();
    configure(2);
    control(CMD_RELEASE);
    push_picture(2);
    follow_with(3);
    check_totals_running(0);
    stop_in(1);
    finish_entry(1);
    bist_run("after pictures 2 and 3");

    // the next picture waits at the input while RELEASE is refused without matrices
    mark = errors;
    write_settings(picture_settings(0));
    push_picture(0);
    control(CMD_RELEASE);
    repeat (3000) @(posedge clk);
    reg_expect(REG_STATUS, ST_DRAINED | ST_ERR_MATRIX, ST_DRAINED | ST_ERRORS | ST_MATRICES_VALID,
               "RELEASE after BIST without a reload");
    if (position_started(sched_position[2])) fail("output without valid matrices");
    control(CMD_CLEAR_ERRORS);
    step_end(mark, "RELEASE after BIST without a reload refused, nothing admitted");

    configure(0);
    control(CMD_RELEASE);
    follow_with(1);
    check_totals_running(2);
    stop_in(3);
    finish_entry(3);
    bist_run("after pictures 1 and 0");

    configure(3);
    control(CMD_RELEASE);
    push_picture(3);
    stop_in(4);
    finish_entry(4);
    check_all_done();
  endtask

  // RUN: CORE RESET IN MID-MACROBLOCK
  // Each reset is followed at once by the next picture. Its first beat is offered from the first
  // cycle after the reset, and the host writes the settings, MATRIX_VALID and RELEASE from the first
  // ring cycle after it, so that the macroblock is taken and admitted as early as the block allows.
  // After one reset the rest of the cut picture is offered first, which must be discarded, and the
  // host reads the registers before it releases the core.
  task automatic do_after_core_reset(input int picture, input bit at_once, input string what);
    int          mark;
    longint      released;
    logic [15:0] status;
    logic [15:0] echo;
    bit          done;
    mark = errors;
    released = cycle;
    if (!at_once) begin
      reg_read(REG_STATUS, status);
      if ((status & ~ST_PARKED) !== (ST_AFTER_RESET & ~ST_PARKED))
        fail($sformatf("%s: STATUS %h after a core reset", what, status));
      reg_expect(REG_NEXT_SETTINGS, 16'h0000, 16'hFFFF, $sformatf("%s: NEXT_SETTINGS after a core reset", what));
    end
    ring_access(1'b1, REG_NEXT_SETTINGS, picture_settings(picture), echo, done, 1'b0, 1'b1);
    next_value = picture_settings(picture);
    control(CMD_MATRIX_VALID);
    matrices_valid = 1'b1;
    control(CMD_RELEASE);
    reg_expect(REG_TOTAL_MBS, 16'h0000, 16'hFFFF, $sformatf("%s: TOTAL_MBS after a core reset", what));
    while (beats_taken == 0 || last_taken_at <= released) @(negedge clk);
    if (at_once) $display("NOTE %s: first beat taken %0d cycles after the reset", what, last_taken_at - released);
    wait_output_done();
    #(LOAD_NEAR_NS);
    step_end(mark, $sformatf("%s: picture %0d after the reset codes as the model", what, picture));
    do_check_totals(picture, picture, what);
  endtask

  task automatic test_reset_mid_mb();
    int     entry;
    longint start;
    load_case("pictures");
    power_on();
    configure(2);
    control(CMD_RELEASE);

    // input 50 beats into macroblock 6, paths and read-out busy; the rest of picture 2 is discarded
    push_picture(2);
    push_picture(3);
    start = cycle;
    while (beats_taken < sched_beat[0] + 128 * 6 + 50 && cycle - start < WAIT_CYCLES) @(negedge clk);
    #1.3;
    core_reset(1'b1);
    expect_again(1);
    after_core_reset(3, 1'b0, "input mid-macroblock");

    // 100 beats into a read-out
    entry = sched_picture.size();
    write_settings(picture_settings(2));
    push_picture(2);
    wait_position_started(sched_position[entry] + 3);
    while (out_beat < 100) @(negedge clk);
    #2.1;
    core_reset(1'b0, 3);
    after_core_reset(3, 1'b1, "mid read-out");

    // paths idle behind a long stall of the read-out, both level buffers full
    entry = sched_picture.size();
    add_point(expect_queue.size() + 2, 10, 6000);
    write_settings(picture_settings(2));
    push_picture(2);
    wait_position_started(sched_position[entry] + 2);
    repeat (3000) @(posedge clk);
    #0.9;
    core_reset(1'b0, 3);
    after_core_reset(3, 1'b1, "read-out stalled, paths idle");

    // near the decision of a macroblock: from 506 to 516 cycles after the first beat of the one before
    for (int delay = 506; delay <= 516; delay += 5) begin
      entry = sched_picture.size();
      write_settings(picture_settings(2));
      push_picture(2);
      wait_position_started(sched_position[entry] + 4);
      start = first_beat_at[sched_position[entry] + 4];
      while (cycle < start + delay) @(posedge clk);
      #1.7;
      core_reset(1'b0, 3);
      after_core_reset(3, 1'b1, $sformatf("%0d cycles after a first beat out", delay));
    end

    // just after a macroblock is complete on an idle core, while it is admitted
    for (int delay = 1; delay <= 9; delay += 4) begin
      write_settings(picture_settings(4));
      expect_picture(4);
      push_lines(128 * picture_first_mb[4], 127);
      wait_input_idle();
      present_at = cycle + 4;
      push_lines(128 * picture_first_mb[4] + 127, 1);
      while (last_taken_at < present_at) @(posedge clk);
      repeat (delay) @(posedge clk);
      #3.3;
      core_reset(1'b0, 5);
      after_core_reset(5, 1'b1, $sformatf("%0d cycles after the last beat in", delay));
    end
    check_all_done();
  endtask

  // RUN: CLOCK GATES
  // Pictures 2 and 3 at full rate, with each gate's GCLK edges counted against clk over the read-out
  // of macroblocks 3 to 10 of picture 2 and no ring access, then test_mode high, scan_en high and
  // both low on the drained block. The bounds are the shares of the clock gate unit bench plus 15
  // points, and 5% for gates that stay closed at full rate.
  localparam int    PATH_GATES = 21;
  localparam string PATH_GATE [PATH_GATES] = '{"u_cg", "u_cg_port", "u_cg_din", "u_cg_mx", "u_store.u_cg_held",
                                               "u_mb0.u_cg", "u_mb1.u_cg", "u_tr.u_cg", "u_rc.u_cg", "u_lv0.u_cg",
                                               "u_lv1.u_cg", "u_row.u_cg_buffer", "u_row.u_cg_pair",
                                               "u_row.u_cg_operand", "u_row.u_cg_sum", "u_row.u_cg_hold",
                                               "u_col.u_cg_buffer", "u_col.u_cg_pair", "u_col.u_cg_operand",
                                               "u_col.u_cg_sum", "u_col.u_cg_hold"};
  localparam real   PATH_BOUND [PATH_GATES] = '{100.0, 77.7, 40.0, 5.0, 65.0, 27.5, 27.5, 5.0, 40.0, 27.5, 27.5,
                                               65.0, 65.0, 65.0, 65.0, 27.5, 65.0, 65.0, 65.0, 65.0, 27.5};
  localparam int    SHARED_GATES = 6;
  localparam string SHARED_GATE [SHARED_GATES] = '{"u_input.u_cg_write", "u_decision.u_cg", "u_readout.u_cg_queue",
                                                   "u_readout.u_cg", "u_ctrl.u_cg", "u_cg_mbist"};
  localparam real   SHARED_BOUND [SHARED_GATES] = '{40.0, 17.5, 15.2, 66.2, 15.4, 5.0};
  localparam real   CLOSED_BOUND = 5.0;
  localparam int    GATE_COUNT = 2 * PATH_GATES + SHARED_GATES;
  localparam int    WINDOW_FIRST = 3;    // output positions that open and close the workload window
  localparam int    WINDOW_LAST = 11;
  localparam int    PHASE_EDGES = 64;

  real    gate_bound [string];
  longint window_edges = 0;

  always @(posedge clk) if (gate_watch_pkg::counting) window_edges++;

  task automatic start_count();
    @(negedge clk);
    foreach (gate_watch_pkg::edges[name]) gate_watch_pkg::edges[name] = 0;
    window_edges = 0;
    gate_watch_pkg::counting = 1'b1;
  endtask

  task automatic stop_count();
    @(negedge clk);
    gate_watch_pkg::counting = 1'b0;
  endtask

  // The listed gates must be exactly those that the watch found.
  task automatic list_gates();
    int mark;
    mark = errors;
    for (int index = 0; index < PATH_GATES; index++) begin
      gate_bound[{"u_frame.", PATH_GATE[index]}] = PATH_BOUND[index];
      gate_bound[{"u_field.", PATH_GATE[index]}] = PATH_BOUND[index];
    end
    for (int index = 0; index < SHARED_GATES; index++) gate_bound[SHARED_GATE[index]] = SHARED_BOUND[index];
    if (plant == "list") begin
      gate_bound.delete("u_cg_mbist");
      gate_bound["u_cg_bist"] = CLOSED_BOUND;
    end
    if (plant == "bound") gate_bound["u_readout.u_cg"] = CLOSED_BOUND;
    if (plant == "opens") gate_bound["u_cg_mbist"] = 15.0;
    foreach (gate_bound[name])
      if (!gate_watch_pkg::edges.exists(name)) fail($sformatf("gate %s not found in the block", name));
    foreach (gate_watch_pkg::edges[name])
      if (!gate_bound.exists(name)) fail($sformatf("gate %s is not in the bench's list", name));
    if (gate_watch_pkg::edges.num() != GATE_COUNT)
      fail($sformatf("%0d gates found, %0d expected", gate_watch_pkg::edges.num(), GATE_COUNT));
    step_end(mark, $sformatf("%0d clock gates found, each listed with its bound", gate_watch_pkg::edges.num()));
  endtask

  // Read-outs in the window from the level buffer of one path. Buffers are filled in turn from the
  // first admission after reset, and lvl_dct_type names the path read.
  function automatic int level_reads(input bit field, input int buffer);
    int reads;
    reads = 0;
    for (int position = WINDOW_FIRST; position < WINDOW_LAST; position++)
      if (position % 2 == buffer && out_mem[256 * expect_queue[position]][32] == field) reads++;
    return reads;
  endfunction

  task automatic judge_workload();
    int  mark;
    real share;
    bit  must_open;
    mark = errors;
    if (window_edges < 512 * (WINDOW_LAST - WINDOW_FIRST))
      fail($sformatf("workload window of %0d cycles", window_edges));
    foreach (gate_watch_pkg::edges[name]) begin
      share = 100.0 * real'(gate_watch_pkg::edges[name]) / real'(window_edges);
      $display("NOTE gate %s open %0.1f%% of %0d cycles", name, share, window_edges);
      if (!gate_bound.exists(name)) continue;
      if (share > gate_bound[name])
        fail($sformatf("workload: gate %s open %0.1f%% of %0d cycles, bound %0.1f%%", name, share, window_edges,
                       gate_bound[name]));
      case (name)
        "u_frame.u_lv0.u_cg": must_open = level_reads(1'b0, 0) > 0;
        "u_frame.u_lv1.u_cg": must_open = level_reads(1'b0, 1) > 0;
        "u_field.u_lv0.u_cg": must_open = level_reads(1'b1, 0) > 0;
        "u_field.u_lv1.u_cg": must_open = level_reads(1'b1, 1) > 0;
        default: must_open = gate_bound[name] > CLOSED_BOUND;
      endcase
      if (must_open && gate_watch_pkg::edges[name] == 0) fail($sformatf("workload: gate %s never opened", name));
    end
    for (int buffer = 0; buffer < 2; buffer++)
      if (level_reads(1'b0, buffer) == 0 || level_reads(1'b1, buffer) == 0)
        fail($sformatf("workload: level buffer %0d of a path is never read", buffer));
    step_end(mark, $sformatf("full rate: every gate within its bound over %0d cycles", window_edges));
  endtask

  // With open set every gate passes every edge, and with it clear none does.
  task automatic gate_phase(input bit test, input bit scan, input bit open, input string what);
    int     mark;
    longint want;
    mark = errors;
    @(negedge clk);
    test_mode = test;
    scan_en = scan;
    repeat (4) @(posedge clk);
    start_count();
    repeat (PHASE_EDGES) @(posedge clk);
    stop_count();
    if (window_edges != PHASE_EDGES) fail($sformatf("%s: %0d clk edges counted", what, window_edges));
    foreach (gate_watch_pkg::edges[name]) begin
      want = open ? window_edges : 0;
      if (gate_watch_pkg::edges[name] != want)
        fail($sformatf("%s: gate %s passed %0d of %0d clk edges", what, name, gate_watch_pkg::edges[name],
                       window_edges));
    end
    if (open) step_end(mark, $sformatf("%s: every gate passes every clk edge", what));
    else step_end(mark, $sformatf("%s: every gate closed", what));
  endtask

  task automatic test_gates();
    load_case("pictures");
    power_on();
    list_gates();

    // full rate
    configure(2);
    control(CMD_RELEASE);
    push_picture(2);
    follow_with(3);
    wait_position_started(WINDOW_FIRST);
    start_count();
    wait_position_started(WINDOW_LAST);
    stop_count();
    judge_workload();
    stop_in(1);
    finish_entry(1);

    // test enables on the drained block
    // Only scan_en opens the gates, so with test_mode high they still follow their own enables.
    gate_phase(1'b1, plant == "test_mode", 1'b0, "test_mode high, scan_en low");
    gate_phase(1'b0, plant != "scan_en", 1'b1, "scan_en high");
    gate_phase(1'b0, plant == "idle", 1'b0, "test_mode and scan_en low");
    reg_expect(REG_STATUS, ST_DRAINED, ST_DRAINED | ST_ERRORS, "after the test enables");
    check_all_done();
  endtask

  // RUN: INPUT HOLDS
  // Short pictures are the first macroblocks of a case picture, sent with that picture's settings, so
  // the model's levels hold for them. Their lines are copied to the spare end of stim_mem with the
  // picture-end flag set on the last macroblock's first beat.
  localparam int SPARE_FIRST = 8192;
  localparam int HOLD_CYCLES = 1500;     // a waiting beat is held at least this long before RELEASE

  // From its admission a macroblock buffer is read one word every four cycles, so it is released no
  // sooner than 508 cycles after its last beat moved, and the next one's no sooner than 512 cycles
  // later. The windows close a little before that.
  localparam int FIRST_RELEASE = 500;
  localparam int SECOND_RELEASE = 1012;

  int spare_next = SPARE_FIRST;

  function automatic int push_short_picture(input int picture, input int count);
    int first;
    int entry;
    if (spare_next + 128 * count >= MAX_BEATS) begin
      fail("spare lines of stim_mem used up");
      return 0;
    end
    first = 128 * picture_first_mb[picture];
    entry = sched_picture.size();
    sched_picture.push_back(picture);
    sched_position.push_back(expect_queue.size());
    sched_beat.push_back(beats_pushed);
    for (int mb = 0; mb < count; mb++) expect_queue.push_back(picture_first_mb[picture] + mb);
    for (int line = 0; line < 128 * count; line++) begin
      stim_mem[spare_next + line] = stim_mem[first + line];
      input_queue.push_back(spare_next + line);
    end
    stim_mem[spare_next + 128 * (count - 1)][40] = 1'b1;
    spare_next += 128 * count;
    beats_pushed += 128 * count;
    return entry;
  endfunction

  // BEAT HOLDS
  // While a hold is on, every cycle with a beat offered is judged, and pp_ready must be low in it.
  // The edge at which beat mark_beat moves is kept as well.
  bit     hold_on = 1'b0;
  string  hold_what = "";
  longint hold_base = 0;
  longint hold_offered = 0;
  int     hold_moves = 0;
  longint mark_beat = -1;
  longint mark_moved_at = -1;

  task automatic watch_hold();
    if (pp_valid === 1'b1 && pp_ready === 1'b1 && beats_taken == mark_beat) mark_moved_at = cycle;
    if (!hold_on || pp_valid !== 1'b1) return;
    hold_offered++;
    if (pp_ready !== 1'b0) begin
      hold_moves++;
      if (hold_moves <= 3)
        fail($sformatf("%s: beat %0d of the picture moved at edge %0d (pp_ready %b)", hold_what,
                       beats_taken - hold_base, cycle, pp_ready));
    end
  endtask

  task automatic hold_start(input string what, input longint base);
    hold_what = what;
    hold_base = base;
    hold_offered = 0;
    hold_moves = 0;
    hold_on = 1'b1;
  endtask

  task automatic hold_end(input longint least);
    hold_on = 1'b0;
    if (hold_moves > 0) fail($sformatf("%s: %0d beats moved in the hold", hold_what, hold_moves));
    if (hold_offered < least)
      fail($sformatf("%s: a beat was offered in %0d cycles of the hold, at least %0d planned", hold_what,
                     hold_offered, least));
  endtask

  task automatic wait_beats_taken(input longint count, input string what);
    longint start;
    start = cycle;
    while (beats_taken < count && cycle - start < WAIT_CYCLES) @(negedge clk);
    if (beats_taken < count) fail($sformatf("%s: %0d beats taken, %0d expected", what, beats_taken, count));
  endtask

  // The entry's macroblocks and those queued after it must all come out. Expectations never met are
  // dropped, so that the cases after a failure are judged on their own.
  task automatic wait_entry_output(input int entry, input string what);
    longint start;
    start = cycle;
    while ((out_position < expect_queue.size() || out_beat != 0) && cycle - start < WAIT_CYCLES) @(negedge clk);
    if (out_position < expect_queue.size() || out_beat != 0) begin
      fail($sformatf("%s: %0d of %0d macroblocks out", what, out_position - sched_position[entry],
                     expect_queue.size() - sched_position[entry]));
      while (expect_queue.size() > out_position) void'(expect_queue.pop_back());
      out_beat = 0;
    end
  endtask

  // The waiting picture's output once more, after a core reset dropped it with its first beat held.
  task automatic expect_short_again(input int entry, input int count);
    sched_position[entry] = expect_queue.size();
    for (int mb = 0; mb < count; mb++) expect_queue.push_back(picture_first_mb[sched_picture[entry]] + mb);
  endtask

  // Case a: four macroblocks at full rate to the idle running core. Macroblocks 2 and 3 each find
  // both buffers occupied once the one before has moved in.
  task automatic case_buffers_full();
    int     mark;
    int     entry;
    longint base;
    longint first_done;
    longint second_done;
    longint third_done;
    longint waited;
    mark = errors;
    write_settings(picture_settings(2));
    entry = push_short_picture(2, 4);
    base = sched_beat[entry];
    wait_beats_taken(base + 128, "case a");
    first_done = last_taken_at;
    if (plant == "window") hold_start("case a, macroblock 2 behind two full buffers", base);
    wait_beats_taken(base + 256, "case a");
    second_done = last_taken_at;
    if (second_done - first_done != 128)
      fail($sformatf("case a: macroblock 1 moved in over %0d cycles, 128 at full rate", second_done - first_done));
    if (plant != "window") hold_start("case a, macroblock 2 behind two full buffers", base);
    mark_beat = base + 256;
    mark_moved_at = -1;
    while (cycle < first_done + FIRST_RELEASE) @(negedge clk);
    hold_end(FIRST_RELEASE - 128 - 8);
    waited = hold_offered;

    wait_beats_taken(base + 384, "case a");
    third_done = last_taken_at;
    $display("NOTE case a: macroblock 2's first beat moved %0d cycles after macroblock 0's last",
             mark_moved_at - first_done);
    mark_beat = -1;
    hold_start("case a, macroblock 3 behind two full buffers", base);
    while (cycle < first_done + SECOND_RELEASE) @(negedge clk);
    hold_end(200);
    wait_entry_output(entry, "case a");
    step_end(mark, $sformatf("case a: macroblocks 2 and 3 held behind two full buffers (%0d and %0d cycles), 4 out",
                             waited, hold_offered));
  endtask

  // A short picture taken whole, then STOP and the drain.
  task automatic stopped_picture(input int count, input string what);
    int entry;
    write_settings(picture_settings(3));
    entry = push_short_picture(3, count);
    wait_input_idle();
    control(CMD_STOP);
    wait_status(ST_DRAINED, ST_DRAINED, {what, ": drain"});
    wait_entry_output(entry, what);
    reg_expect(REG_STATUS, ST_DRAINED | ST_MATRICES_VALID | ST_PARKED, 16'h07FF, {what, ": drained"});
  endtask

  // Case b: the next picture's first beat offered to the drained block waits for RELEASE. Case d:
  // the same, with a core reset while it waits and the matrices reloaded after it.
  task automatic case_stop_boundary(input bit reset_in_wait);
    int    mark;
    int    entry;
    string what;
    mark = errors;
    what = reset_in_wait ? "case d" : "case b";
    stopped_picture(3, what);
    write_settings(picture_settings(2));
    entry = push_short_picture(2, 2);
    hold_start({what, ", the next picture's first beat at the stop"}, sched_beat[entry]);
    repeat (HOLD_CYCLES) @(posedge clk);
    reg_expect(REG_STATUS, ST_DRAINED | ST_MATRICES_VALID | ST_PARKED, 16'h07FF, {what, ": a first beat waiting"});
    if (reset_in_wait) begin
      #1.3;
      core_reset(1'b1);
      expect_short_again(entry, 2);
      reg_expect(REG_STATUS, ST_AFTER_RESET, 16'h07FF, {what, ": after the core reset"});
      load_matrix(picture_set(2));
      write_settings(picture_settings(2));
      control(CMD_MATRIX_VALID);
      matrices_valid = 1'b1;
      reg_expect(REG_STATUS, ST_DRAINED | ST_MATRICES_VALID | ST_PARKED, 16'h07FF, {what, ": matrices reloaded"});
    end
    hold_end(HOLD_CYCLES);
    control(CMD_RELEASE);
    wait_entry_output(entry - 1, what);
    if (reset_in_wait)
      step_end(mark, "case d: first beat held through a core reset in the drained state, 5 macroblocks out");
    else step_end(mark, $sformatf("case b: first beat held %0d cycles at the stop, coded after RELEASE", hold_offered));
  endtask

  // Case c: a picture start offered during a core reset and from the first cycle after it waits for
  // RELEASE. The discard plant clears its picture-start flag, so that it is taken and discarded.
  task automatic case_after_reset();
    int mark;
    int entry;
    mark = errors;
    wait_output_done();
    entry = sched_picture.size();
    hold_start("case c, a picture start after a core reset", beats_pushed);
    #1.7;
    fork
      core_reset(1'b0);
      begin
        #10.0;
        void'(push_short_picture(4, 1));
        if (plant == "discard") stim_mem[spare_next - 128][39] = 1'b0;
      end
    join
    reg_expect(REG_STATUS, ST_AFTER_RESET, 16'h07FF, "case c: after the core reset");
    write_settings(picture_settings(4));
    control(CMD_MATRIX_VALID);
    matrices_valid = 1'b1;
    repeat (HOLD_CYCLES) @(posedge clk);
    reg_expect(REG_STATUS, ST_DRAINED | ST_MATRICES_VALID | ST_PARKED, 16'h07FF, "case c: MATRIX_VALID written");
    hold_end(HOLD_CYCLES);
    control(CMD_RELEASE);
    wait_entry_output(entry, "case c");
    step_end(mark, $sformatf("case c: picture start held %0d cycles after a core reset, coded after RELEASE",
                             hold_offered));
  endtask

  // Case e: two macroblocks, then at once a picture of three, with STOP written while the second
  // picture's first beat finds both buffers occupied. A picture whose first beat moved before the
  // stop was answered is coded to its end before DRAINED; otherwise the first picture alone is, and
  // no beat of the second moves until RELEASE.
  task automatic case_stop_behind_buffers();
    int     mark;
    int     first;
    int     second;
    int     out;
    longint base;
    longint answered;
    bit     started;
    mark = errors;
    write_settings(picture_settings(3));
    first = push_short_picture(3, 2);
    second = push_short_picture(3, 3);
    base = sched_beat[second];
    mark_beat = base;
    mark_moved_at = -1;
    wait_beats_taken(base, "case e");
    repeat (4) @(posedge clk);
    control(CMD_STOP);
    answered = cycle;
    started = mark_moved_at >= 0;
    if (!started) hold_start("case e, the second picture's first beat behind the stop", base);
    wait_status(ST_DRAINED, ST_DRAINED, "case e: drain");
    out = out_position - sched_position[first];
    if (started && out != 5)
      fail($sformatf({"case e: the second picture's first beat moved at edge %0d, before the stop was answered at ",
                      "%0d, but DRAINED came with %0d of 5 macroblocks out"}, mark_moved_at, answered, out));
    if (!started && out != 2)
      fail($sformatf({"case e: the second picture's first beat had not moved when the stop was answered at edge ",
                      "%0d, but DRAINED came with %0d macroblocks out, 2 expected"}, answered, out));
    if (out_position < expect_queue.size()) begin
      repeat (HOLD_CYCLES) @(posedge clk);
      reg_expect(REG_STATUS, ST_DRAINED | ST_MATRICES_VALID | ST_PARKED, 16'h07FF,
                 "case e: drained, a first beat waiting");
      if (!started) hold_end(HOLD_CYCLES);
      control(CMD_RELEASE);
      wait_entry_output(first, "case e");
      control(CMD_STOP);
      wait_status(ST_DRAINED, ST_DRAINED, "case e: drain after RELEASE");
    end
    mark_beat = -1;
    step_end(mark, started ? $sformatf("case e: second picture started at edge %0d, before the stop, 5 out at DRAINED",
                                       mark_moved_at)
                           : $sformatf("case e: second picture held at the stop, 2 out at DRAINED, 5 after RELEASE"));
  endtask

  // RUN: STOP IN A PICTURE'S GAP
  // A picture's first two macroblocks, then a gap with no beat offered, in which STOP is written.
  // The picture stays open, so the stop waits however long the input idles, and pp_mb_first and
  // pp_pic_first are held high in the gap, since they mean nothing without pp_valid. The third
  // macroblock then ends the picture and the block drains with all three out. The closed plant
  // ends the picture before the gap, so that the input parks at once.
  task automatic push_continuation(input int picture, input int mb);
    int first;
    first = 128 * (picture_first_mb[picture] + mb);
    expect_queue.push_back(picture_first_mb[picture] + mb);
    for (int line = 0; line < 128; line++) begin
      stim_mem[spare_next + line] = stim_mem[first + line];
      input_queue.push_back(spare_next + line);
    end
    stim_mem[spare_next][40] = 1'b1;
    spare_next += 128;
    beats_pushed += 128;
  endtask

  task automatic test_stop_gap();
    int mark;
    int entry;
    load_case("pictures");
    power_on();
    configure(2);
    control(CMD_RELEASE);
    mark = errors;
    entry = push_short_picture(2, 2);
    if (plant != "closed") stim_mem[spare_next - 128][40] = 1'b0;
    wait_input_idle();
    idle_firsts = 1'b1;
    control(CMD_STOP);
    repeat (3 * HOLD_CYCLES) @(posedge clk);
    reg_expect(REG_STATUS, ST_STOP_PENDING | ST_MATRICES_VALID, 16'h07FF, "stop gap: picture open, input idle");
    if (out_position - sched_position[entry] != 2)
      fail($sformatf("stop gap: %0d of 2 macroblocks out in the gap", out_position - sched_position[entry]));
    idle_firsts = 1'b0;
    push_continuation(2, 2);
    wait_status(ST_DRAINED, ST_DRAINED, "stop gap: drain");
    wait_entry_output(entry, "stop gap");
    reg_expect(REG_STATUS, ST_DRAINED | ST_MATRICES_VALID | ST_PARKED, 16'h07FF, "stop gap: drained");
    step_end(mark, "stop gap: stop waited through the gap, drained after the picture's last macroblock, 3 out");
    check_all_done();
  endtask

  task automatic test_input_hold();
    load_case("pictures");
    power_on();
    configure(2);
    control(CMD_RELEASE);
    case_buffers_full();
    case_stop_boundary(1'b0);
    case_after_reset();
    case_stop_boundary(1'b1);
    case_stop_behind_buffers();
    check_all_done();
  endtask

  // RUN: RELEASE WITH BIST_START
  // The bits of one write are judged against the state before it: on the drained block BIST_START
  // wins, and RELEASE is dropped with ERR_MATRIX. The block must stay drained through the run and
  // code the next picture after the usual reload.
  task automatic test_combined_write();
    int mark;
    load_case("pictures");
    power_on();
    configure(4);
    mark = errors;
    reg_expect(REG_STATUS, ST_DRAINED | ST_MATRICES_VALID | ST_PARKED, 16'h07FF, "case f: before the write");
    control(CMD_RELEASE | CMD_BIST_START);
    loaded_set = -1;
    matrices_valid = 1'b0;
    reg_expect(REG_STATUS, ST_DRAINED | ST_BIST_RUNNING | ST_ERR_MATRIX,
               ST_DRAINED | ST_STOP_PENDING | ST_MATRICES_VALID | ST_BIST_RUNNING | ST_BIST_DONE | ST_ERR_MATRIX,
               "case f: BIST running after RELEASE with BIST_START");
    wait_status(ST_BIST_DONE, ST_BIST_DONE, "case f: BIST");
    reg_expect(REG_STATUS, ST_DRAINED | ST_BIST_DONE | ST_BIST_PASS | ST_ERR_MATRIX | ST_PARKED, 16'h07FF,
               "case f: after the BIST run");
    reg_expect(REG_BIST_FAIL, 16'h0000, 16'hFFFF, "case f: BIST_FAIL");
    repeat (5) @(posedge ring_clk);
    if (bist_done !== 1'b1 || bist_fail !== 1'b0)
      fail($sformatf("case f: BIST pins done %b fail %b after a passing run", bist_done, bist_fail));
    step_end(mark, "case f: RELEASE with BIST_START on the drained block: BIST runs, RELEASE dropped, STATUS 0271");

    mark = errors;
    configure(4);
    control(CMD_CLEAR_ERRORS);
    reg_expect(REG_STATUS, ST_DRAINED | ST_MATRICES_VALID, ST_DRAINED | ST_MATRICES_VALID | ST_ERRORS,
               "case f: reloaded");
    control(CMD_RELEASE);
    push_picture(4);
    wait_entry_output(0, "case f");
    control(CMD_STOP);
    wait_status(ST_DRAINED, ST_DRAINED, "case f: drain");
    step_end(mark, "case f: reload, MATRIX_VALID and RELEASE after the run: picture 4 codes as the model");
    check_all_done();
  endtask

  // RUN: BIST PINS AT A CORE RESET
  // After a failing run the pins read done 1 and fail 1. A core reset alone clears the core's
  // results, and the pins, read after every ring_clk edge, must read 0,0 or 1,1 and never a pass:
  // they rise together at most once and, once fallen, stay low until the next run. The sweep pulses
  // the core reset at moments that step across the results' crossing to ring_clk, from before the
  // core raises its flags until after the pins have risen.
  localparam realtime SWEEP_STEP_NS = 3.3;     // shorter than a ring_clk period, in step with neither clock
  localparam realtime SWEEP_LEAD_NS = 250.0;   // first reset this long before the pins would rise
  localparam realtime SWEEP_LAG_NS  = 60.0;    // last reset this long after
  bit pins_on = 1'b0;
  int pins_cycles = 0;
  int pins_rose_at = -1;
  int pins_fell_at = -1;
  int pins_bad = 0;

  always @(negedge ring_clk) if (pins_on) watch_pins();

  task automatic pins_start(input bit high);
    pins_cycles = 0;
    pins_rose_at = high ? 0 : -1;
    pins_fell_at = -1;
    pins_on = 1'b1;
  endtask

  task automatic watch_pins();
    bit high;
    bit low;
    pins_cycles++;
    high = bist_done === 1'b1 && bist_fail === 1'b1;
    low = bist_done === 1'b0 && bist_fail === 1'b0;
    if (high && pins_rose_at < 0) pins_rose_at = pins_cycles;
    if (low && pins_rose_at >= 0 && pins_fell_at < 0) pins_fell_at = pins_cycles;
    if (low || (high && pins_fell_at < 0)) return;
    pins_bad++;
    if (pins_bad <= 3)
      fail($sformatf("case g: core reset after a failing BIST: pins read done %b, fail %b at ring cycle %0d", bist_done,
                     bist_fail, pins_cycles));
  endtask

  task automatic test_bist_pins();
    int mark;
    realtime start;
    realtime rise_ns;
    int trials;
    int rose_before;
    int never_rose;
    int read_pass;
    int bad_before;
    load_case("pictures");
    power_on();
    mark = errors;
    if (plant != "fault_free")
      sram_fault_pkg::plant("u_field.u_rc.u_macro", sram_fault_pkg::FAULT_STUCK, 21, 6, 1'b1, 0);
    control(CMD_BIST_START);
    wait_status(ST_BIST_DONE, ST_BIST_DONE, "case g: BIST");
    reg_expect(REG_STATUS, ST_DRAINED | ST_BIST_DONE, ST_DRAINED | ST_BIST_RUNNING | ST_BIST_DONE | ST_BIST_PASS,
               "case g: BIST with a planted fault");
    reg_expect(REG_BIST_FAIL, 16'h0200, 16'hFFFF, "case g: BIST_FAIL");
    repeat (5) @(posedge ring_clk);
    if (bist_done !== 1'b1 || bist_fail !== 1'b1)
      fail($sformatf("case g: pins done %b fail %b after a failing run", bist_done, bist_fail));
    step_end(mark, "case g: BIST with a fault in the field path's reciprocal memory fails, pins done 1 fail 1");

    mark = errors;
    @(negedge ring_clk);
    pins_start(1'b1);
    #17.9;
    core_reset(1'b1);
    repeat (12) @(negedge ring_clk);
    pins_on = 1'b0;
    if (pins_fell_at < 0) fail("case g: pins still done 1 fail 1 after a core reset");
    reg_expect(REG_STATUS, ST_AFTER_RESET, 16'h07FF, "case g: after the core reset");
    step_end(mark, $sformatf("case g: core reset alone: pins left done 1 fail 1 at ring cycle %0d of %0d, together",
                             pins_fell_at, pins_cycles));

    // The time from the end of the BIST_START write to the pins' rise, on a run without a reset.
    mark = errors;
    control(CMD_BIST_START);
    start = $realtime;
    pins_start(1'b0);
    while (pins_rose_at < 0 && $realtime - start < 1.0e5) @(negedge ring_clk);
    rise_ns = $realtime - start;
    pins_on = 1'b0;
    if (pins_rose_at < 0) fail("case g: the pins did not rise after a failing run");
    core_reset(1'b1);
    repeat (6) @(negedge ring_clk);
    step_end(mark, $sformatf("case g: pins rise %0.1f ns after the BIST_START write", rise_ns));

    // The sweep: one failing run a trial, and a core reset of the minimum length at its offset.
    mark = errors;
    trials = 0;
    rose_before = 0;
    never_rose = 0;
    read_pass = 0;
    for (realtime offset = rise_ns - SWEEP_LEAD_NS; offset <= rise_ns + SWEEP_LAG_NS; offset += SWEEP_STEP_NS) begin
      control(CMD_BIST_START);
      start = $realtime;
      pins_start(1'b0);
      bad_before = pins_bad;
      #(offset);
      if (pins_rose_at >= 0) rose_before++;
      else never_rose++;
      core_reset(1'b1);
      repeat (6) @(negedge ring_clk);
      pins_on = 1'b0;
      if (bist_done !== 1'b0 || bist_fail !== 1'b0)
        fail($sformatf("case g: pins done %b fail %b six ring cycles after a core reset %0.1f ns after the write",
                       bist_done, bist_fail, offset));
      if (pins_bad != bad_before) read_pass++;
      trials++;
    end
    if (read_pass != 0) fail($sformatf("case g: %0d of %0d core resets left the pins reading a pass", read_pass, trials));
    if (rose_before == 0 || never_rose == 0)
      fail($sformatf("case g: sweep of %0d resets: %0d after the pins rose, %0d before", trials, rose_before,
                     never_rose));
    reg_expect(REG_STATUS, ST_AFTER_RESET, 16'h07FF, "case g: after the sweep");
    step_end(mark, $sformatf({"case g: %0d core resets %0.1f ns apart across the crossing (%0d before the pins ",
                              "rose, %0d after): pins 0,0 or 1,1 at every ring cycle"}, trials, SWEEP_STEP_NS,
                             never_rose, rose_before));
    sram_fault_pkg::clear();

    // the pins still show a pass after the next run
    mark = errors;
    control(CMD_BIST_START);
    wait_status(ST_BIST_DONE, ST_BIST_DONE, "case g: BIST after the resets");
    repeat (5) @(posedge ring_clk);
    if (bist_done !== 1'b1 || bist_fail !== 1'b0)
      fail($sformatf("case g: pins done %b fail %b after a passing run", bist_done, bist_fail));
    step_end(mark, "case g: the next run passes, pins done 1 fail 0");
    check_all_done();
  endtask

  // ROUTINE PROCESS
  // The longer host sequences also run in a process of their own, for the same reason.
  localparam int DO_CONFIGURE = 0;
  localparam int DO_WAIT_STATUS = 1;
  localparam int DO_TOTALS_PASS = 2;
  localparam int DO_CHECK_TOTALS = 3;
  localparam int DO_CHECK_TOTALS_RUNNING = 4;
  localparam int DO_FINISH_ENTRY = 5;
  localparam int DO_FOLLOW_WITH = 6;
  localparam int DO_STOP_IN = 7;
  localparam int DO_RACE_TRIAL = 8;
  localparam int DO_AFTER_CORE_RESET = 9;
  localparam int DO_BIST_RUN = 10;

  int          routine_requests = 0;
  int          routine_served = 0;
  int          routine_op = 0;
  int          routine_first = 0;
  int          routine_second = 0;
  bit          routine_flag = 1'b0;
  logic [15:0] routine_mask = '0;
  logic [15:0] routine_want = '0;
  string       routine_text = "";

  initial begin
    forever begin
      wait (routine_requests != routine_served);
      case (routine_op)
        DO_CONFIGURE: do_configure(routine_first);
        DO_WAIT_STATUS: do_wait_status(routine_mask, routine_want, routine_text);
        DO_TOTALS_PASS: do_totals_pass();
        DO_CHECK_TOTALS: do_check_totals(routine_first, routine_second, routine_text);
        DO_CHECK_TOTALS_RUNNING: do_check_totals_running(routine_first);
        DO_FINISH_ENTRY: do_finish_entry(routine_first);
        DO_FOLLOW_WITH: do_follow_with(routine_first);
        DO_STOP_IN: do_stop_in(routine_first, routine_second);
        DO_RACE_TRIAL: do_race_trial(routine_first, routine_second, routine_flag);
        DO_AFTER_CORE_RESET: do_after_core_reset(routine_first, routine_flag, routine_text);
        DO_BIST_RUN: do_bist_run(routine_text);
        default: fail("unknown routine");
      endcase
      routine_served++;
    end
  end

  task automatic call_routine(input int op);
    routine_op = op;
    routine_requests++;
    wait (routine_served == routine_requests);
  endtask

  task automatic configure(input int picture);
    routine_first = picture;
    call_routine(DO_CONFIGURE);
  endtask

  task automatic wait_status(input logic [15:0] mask, input logic [15:0] want, input string what);
    routine_mask = mask;
    routine_want = want;
    routine_text = what;
    call_routine(DO_WAIT_STATUS);
  endtask

  task automatic totals_pass();
    call_routine(DO_TOTALS_PASS);
  endtask

  task automatic check_totals(input int picture, input int active_picture, input string when);
    routine_first = picture;
    routine_second = active_picture;
    routine_text = when;
    call_routine(DO_CHECK_TOTALS);
  endtask

  task automatic check_totals_running(input int entry);
    routine_first = entry;
    call_routine(DO_CHECK_TOTALS_RUNNING);
  endtask

  task automatic finish_entry(input int entry);
    routine_first = entry;
    call_routine(DO_FINISH_ENTRY);
  endtask

  task automatic follow_with(input int picture);
    routine_first = picture;
    call_routine(DO_FOLLOW_WITH);
  endtask

  task automatic stop_in(input int entry, input int beat = 8);
    routine_first = entry;
    routine_second = beat;
    call_routine(DO_STOP_IN);
  endtask

  task automatic race_trial(input int kind, input int offset, output bit before_event);
    routine_first = kind;
    routine_second = offset;
    call_routine(DO_RACE_TRIAL);
    before_event = routine_flag;
  endtask

  task automatic after_core_reset(input int picture, input bit at_once, input string what);
    routine_first = picture;
    routine_flag = at_once;
    routine_text = what;
    call_routine(DO_AFTER_CORE_RESET);
  endtask

  task automatic bist_run(input string when);
    routine_text = when;
    call_routine(DO_BIST_RUN);
  endtask

  // RUN SELECTION
  initial begin
    string test;
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("test=%s", test)) test = "arm_load";
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    if (!$value$plusargs("plant_beat=%d", plant_beat)) plant_beat = 3000;
    if (plant == "skid") skid_limit = 3;
    $display("NOTE test %s%s", test, plant == "" ? "" : {", planted ", plant});
    case (test)
      "arm_load": test_arm_load();
      "ring_reset": test_ring_reset();
      "ready_points": test_ready_points();
      "settings_change": test_settings_change();
      "bist_between": test_bist_between();
      "reset_mid_mb": test_reset_mid_mb();
      "gates": test_gates();
      "input_hold": test_input_hold();
      "combined_write": test_combined_write();
      "bist_pins": test_bist_pins();
      "stop_gap": test_stop_gap();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  task automatic finish_run();
    @(posedge ring_clk);
    if (frames_out != answers_taken)
      fail($sformatf("%0d frames on ring_out, %0d of them answers to the host", frames_out, answers_taken));
    $display("NOTE %0d beats compared, %0d ring frames, %0d first-cycle checks after a core reset, %0d cycles",
             beats_checked, frames_out, first_cycle_checks, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("NOTE %0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1, "bench failed");
    end
  endtask

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog after %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

endmodule
