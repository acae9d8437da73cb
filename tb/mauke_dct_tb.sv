`timescale 1ns / 1ps

module mauke_dct_tb;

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
  localparam logic [8:0] REG_UNLISTED        = 9'h005;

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
  localparam logic [15:0] ST_ERR_BIST       = 16'h0080;
  localparam logic [15:0] ST_ERR_ALIGN      = 16'h0100;
  localparam logic [15:0] ST_PARKED         = 16'h0200;
  localparam logic [15:0] ST_TOTALS_STABLE  = 16'h0400;
  localparam logic [15:0] ST_ERRORS         = 16'h01C0;
  localparam logic [15:0] ST_AFTER_RESET    = 16'h0201;

  localparam logic [15:0] ID_VALUE = 16'h4D44;

  // LIMITS
  localparam int  MAX_BEATS    = 16384;
  localparam int  MAX_OUT      = 32768;
  localparam int  MAX_PICTURES = 16;
  localparam int  MAX_MATRIX   = 1024;
  localparam int  MAX_EXTRA    = 2048;
  localparam int  MAX_QUEUE    = 1024;      // macroblocks expected in one run
  localparam int  RING_TRIES   = 64;        // requests for one access
  localparam int  RING_WAIT    = 8;         // ring cycles to wait for a response
  localparam real RESET_NS     = 200.0;     // minimum reset length of both domains
  localparam real RING_HALF_NS = 25.0;
  localparam real RING_PHASE_NS = 11.3;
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
  real clk_period_ns = 7.042;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 7.042;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // ERRORS AND SUMMARY
  int  errors = 0;
  real watchdog_ns = 0.0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR %t: %s", $realtime, message);
    else if (errors == 41) $display("ERROR further errors are not shown");
  endfunction

  function automatic void step_end(input int errors_before, input string what);
    if (errors == errors_before) $display("CHECK %s: ok", what);
    else $display("CHECK %s: FAILED", what);
  endfunction

  // RANDOM NUMBERS
  // Own generator, so that one seed gives the same run in every simulator.
  int unsigned drive_state = 32'h2545_F491;
  int unsigned ready_state = 32'h9E37_79B9;
  int unsigned ring_state = 32'h6A09_E667;
  int unsigned test_state = 32'hBB67_AE85;

  function automatic int unsigned draw(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int draw_range(inout int unsigned state, input int low, input int high);
    int unsigned value;
    value = draw(state);
    return low + int'(value % unsigned'(high - low + 1));
  endfunction

  // CASE DATA
  logic [43:0] stim_mem [MAX_BEATS];
  logic [43:0] out_mem [MAX_OUT];
  logic [95:0] picture_mem [MAX_PICTURES];
  logic [15:0] matrix_mem [MAX_MATRIX];
  logic [31:0] count_mem [8];
  int          stim_beats = 0;
  int          out_beats = 0;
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

  task automatic load_case(input string name);
    string folder;
    int    mark;
    int    pictures_seen;
    mark = errors;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "case.hex"}, count_mem);
    stim_beats = int'(count_mem[0]);
    out_beats = int'(count_mem[1]);
    picture_count = int'(count_mem[2]);
    set_count = int'(count_mem[3]);
    if (stim_beats <= 0 || stim_beats >= MAX_BEATS || stim_beats % 128 != 0 || out_beats != 2 * stim_beats
        || picture_count <= 0 || picture_count >= MAX_PICTURES || set_count <= 0 || 128 * set_count >= MAX_MATRIX) begin
      fail($sformatf("case %s: counts %0d %0d %0d %0d out of range", name, stim_beats, out_beats, picture_count,
                     set_count));
      return;
    end
    $readmemh({folder, "stim.hex"}, stim_mem);
    $readmemh({folder, "expect.hex"}, out_mem);
    $readmemh({folder, "pictures.hex"}, picture_mem);
    $readmemh({folder, "matrix.hex"}, matrix_mem);
    if (stim_mem[stim_beats] !== END_MARK || out_mem[out_beats] !== END_MARK || picture_mem[picture_count] !== '1)
      fail($sformatf("case %s: end marks not where the counts put them", name));

    // pictures from the first-beat flags
    pictures_seen = 0;
    for (int beat = 0; beat < stim_beats; beat += 128) begin
      if (stim_mem[beat][37] !== 1'b1 || out_mem[2 * beat][38] !== 1'b1)
        fail($sformatf("case %s: macroblock %0d does not start with a first beat", name, beat / 128));
      if (stim_mem[beat][39] === 1'b1 && pictures_seen < MAX_PICTURES - 1) begin
        picture_first_mb[pictures_seen] = beat / 128;
        picture_mbs[pictures_seen] = 0;
        pictures_seen++;
      end
      if (pictures_seen > 0) picture_mbs[pictures_seen - 1]++;
    end
    if (pictures_seen != picture_count) fail($sformatf("case %s: %0d picture starts, %0d pictures listed", name,
                                                       pictures_seen, picture_count));
    for (int picture = 0; picture < pictures_seen; picture++) begin
      if (picture_mem[picture][79:64] != 16'(picture_mbs[picture]))
        fail($sformatf("case %s: picture %0d has %0d macroblocks, listed %0d", name, picture, picture_mbs[picture],
                       picture_mem[picture][79:64]));
      if (picture_set(picture) >= set_count) fail($sformatf("case %s: picture %0d names set %0d", name, picture,
                                                            picture_set(picture)));
    end
    $display("NOTE case %s: %0d macroblocks, %0d pictures, %0d reciprocal sets", name, stim_beats / 128,
             picture_count, set_count);
    step_end(mark, $sformatf("case %s read", name));
  endtask

  // PREPROCESSOR DRIVER
  // The queue holds stim lines, or -1 - n for extra beat n. A beat once offered is held until taken.
  int          drive_queue [$];
  logic [43:0] extra_beat [MAX_EXTRA];
  int          extra_count = 0;
  bit          drive_holding = 0;
  int          drive_taken = 0;
  bit          stall_random = 0;
  int          stall_mode = 0;
  int          stall_mode_left = 0;
  int          stall_left = 0;
  int          burst_left = 0;

  function automatic logic [43:0] beat_of(input int tag);
    if (tag >= 0) return stim_mem[tag];
    return extra_beat[-1 - tag];
  endfunction

  always @(posedge clk) begin
    logic [43:0] beat;
    int unsigned junk;
    bit          idle_cycle;
    if (pp_valid === 1'b1 && pp_ready === 1'b1) begin
      drive_taken++;
      drive_holding = 1'b0;
    end
    if (stall_random) begin
      if (stall_mode_left == 0) begin
        stall_mode = draw_range(drive_state, 0, 3);
        stall_mode_left = draw_range(drive_state, 200, 2000);
      end
      stall_mode_left--;
    end
    if (!drive_holding && drive_queue.size() > 0) begin
      idle_cycle = 1'b0;
      if (stall_left == 0 && stall_random) begin
        case (stall_mode)
          1: if (draw(drive_state) % 4 == 0) stall_left = draw_range(drive_state, 1, 3);
          2: begin
            if (burst_left > 0) begin
              burst_left--;
            end else begin
              burst_left = draw_range(drive_state, 1, 200);
              stall_left = draw_range(drive_state, 1, 100);
            end
          end
          3: if (draw(drive_state) % 32 == 0) stall_left = draw_range(drive_state, 20, 200);
          default: ;
        endcase
      end
      if (stall_left > 0) begin
        stall_left--;
        idle_cycle = 1'b1;
      end
      if (!idle_cycle) begin
        beat = beat_of(drive_queue.pop_front());
        drive_holding = 1'b1;
        pp_data <= beat[31:0];
        pp_qscale <= beat[36:32];
        pp_mb_first <= beat[37];
        pp_slice_first <= beat[38];
        pp_pic_first <= beat[39];
        pp_pic_last <= beat[40];
      end
    end

    // idle inputs carry junk, which the block must ignore
    if (!drive_holding) begin
      junk = draw(drive_state);
      pp_data <= draw(drive_state);
      pp_qscale <= junk[4:0];
      pp_mb_first <= junk[5];
      pp_slice_first <= junk[6];
      pp_pic_first <= junk[7];
      pp_pic_last <= junk[8];
    end
    pp_valid <= drive_holding;
  end

  // PACKER READY
  bit ready_random = 0;
  bit ready_level = 1'b1;
  int ready_mode = 0;
  int ready_mode_left = 0;
  int ready_run_left = 0;
  bit ready_run_level = 0;

  always @(posedge clk) begin
    bit next;
    next = ready_level;
    if (ready_random) begin
      if (ready_mode_left == 0) begin
        ready_mode = draw_range(ready_state, 0, 5);
        ready_mode_left = draw_range(ready_state, 300, 3000);
      end
      ready_mode_left--;
      case (ready_mode)
        1: next = draw(ready_state) % 10 != 0;
        2: next = draw(ready_state) % 2 != 0;
        3: next = draw(ready_state) % 10 == 0;
        4: begin
          if (ready_run_left == 0) begin
            ready_run_level = !ready_run_level;
            ready_run_left = ready_run_level ? draw_range(ready_state, 10, 300) : draw_range(ready_state, 50, 600);
          end
          ready_run_left--;
          next = ready_run_level;
        end
        5: next = !lvl_ready;
        default: next = 1'b1;
      endcase
    end
    lvl_ready <= next;
  end

  // PACKER MONITOR
  // expect_queue lists the expected macroblocks in output order; monitor_pos counts those finished.
  longint cycle = 0;
  int     expect_queue [$];
  int     monitor_pos = 0;
  int     monitor_beat = 0;
  bit     monitor_on = 0;
  longint first_beat_cycle [MAX_QUEUE];
  realtime first_beat_ns [MAX_QUEUE];
  int     beats_checked = 0;
  int     ready_high_cycles = 0;             // cycles since lvl_ready was last low

  // Fields in order: data, dct_type, first, qscale, slice start, picture start.
  function automatic void compare_beat(input int mb, input int beat, input logic [43:0] want);
    bit bad;
    bad = lvl_data !== want[31:0] || lvl_dct_type !== want[32] || lvl_mb_first !== want[38];
    if (want[38] === 1'b1)
      bad = bad || lvl_qscale !== want[37:33] || lvl_slice_first !== want[39] || lvl_pic_first !== want[40];
    if (bad)
      fail($sformatf("macroblock %0d beat %0d: expected %h %b %b %0d %b %b, seen %h %b %b %0d %b %b", mb, beat,
                     want[31:0], want[32], want[38], want[37:33], want[39], want[40], lvl_data, lvl_dct_type,
                     lvl_mb_first, lvl_qscale, lvl_slice_first, lvl_pic_first));
  endfunction

  always @(posedge clk) begin
    int mb;
    cycle++;
    if (monitor_on && rst_n === 1'b1) begin
      if (lvl_valid !== 1'b0 && lvl_valid !== 1'b1) begin
        fail("lvl_valid is unknown");
      end else if (lvl_valid) begin
        if (monitor_pos >= expect_queue.size()) begin
          fail($sformatf("beat presented with no macroblock expected (data %h, first %b)", lvl_data, lvl_mb_first));
        end else begin
          mb = expect_queue[monitor_pos];
          compare_beat(mb, monitor_beat, out_mem[256 * mb + monitor_beat]);
          if (monitor_beat == 0) begin
            first_beat_cycle[monitor_pos] = cycle;
            first_beat_ns[monitor_pos] = $realtime;
          end
          beats_checked++;
          monitor_beat++;
          if (monitor_beat == 256) begin
            monitor_beat = 0;
            monitor_pos++;
          end
        end
      end else if (monitor_beat > 0 && ready_high_cycles > 8) begin
        fail($sformatf("gap after beat %0d of a macroblock with lvl_ready high", monitor_beat));
      end
    end
    ready_high_cycles = lvl_ready === 1'b1 ? ready_high_cycles + 1 : 0;
  end

  // PORT RULES
  bit ports_checked = 0;
  bit core_reset_ended = 0;
  int first_cycle_checks = 0;
  int immediate_drops = 0;
  int ready_falls = 0;
  int beats_after_fall = 0;
  int most_beats_after_fall = 0;
  bit ready_before = 1'b1;

  always @(posedge rst_n) core_reset_ended = 1'b1;

  // The first edges after time zero are not judged: a flop that starts with its reset input
  // already low sees no reset edge in simulation and clears only at its first clock edge.
  always @(posedge clk) begin
    if (rst_n === 1'b0 && cycle > 2) begin
      if (pp_ready !== 1'b0) fail("pp_ready is not low during a core reset");
      if (lvl_valid !== 1'b0) fail("lvl_valid is not low during a core reset");
    end else if (core_reset_ended) begin
      core_reset_ended = 1'b0;
      if (pp_valid === 1'b1) begin
        first_cycle_checks++;
        if (pp_ready !== 1'b0) fail("a beat was taken in the first cycle after a core reset");
      end
    end
    if (ports_checked) begin
      if (rst_n === 1'b1 && pp_ready !== 1'b0 && pp_ready !== 1'b1) fail("pp_ready is unknown");
      if (scan_out !== 8'h00) fail($sformatf("scan_out is %h with test_mode low", scan_out));
      if (lvl_ready === 1'b0) begin
        if (ready_before) begin
          beats_after_fall = 0;
          ready_falls++;
        end
        if (lvl_valid === 1'b1) beats_after_fall++;
        if (beats_after_fall > most_beats_after_fall) most_beats_after_fall = beats_after_fall;
        assert (beats_after_fall <= 4)
        else fail($sformatf("%0d beats presented since lvl_ready fell", beats_after_fall));
      end
      ready_before = lvl_ready !== 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0 && ring_cycle > 2) begin
      if (ring_out_valid !== 1'b0) fail("ring_out_valid is not low during a ring reset");
      if (bist_done !== 1'b0 || bist_fail !== 1'b0) fail("BIST pins are not low during a ring reset");
    end else if (ports_checked) begin
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) fail("ring_out_valid is unknown");
      if (bist_done !== 1'b0 && bist_done !== 1'b1) fail("bist_done is unknown");
    end
  end

  // REGISTER RING HOST
  int     ring_resets = 0;
  event   ring_request_sampled;
  bit     ring_busy = 0;
  longint access_cycles = 0;             // last access, clk cycles from its first request to its answer
  realtime access_start_ns = 0.0;        // last access, half a ring cycle after its first request was sampled
  int     access_ring_cycles = 0;
  int     late_answers = 0;
  int     frames_out = 0;                // frames seen on ring_out since the first reset
  int     frames_taken = 0;              // of those, frames that the host read as answers

  int     ring_cycle = 0;

  always @(negedge ring_rst_n) ring_resets++;

  always @(posedge ring_clk) ring_cycle++;

  // optional frame trace, at mid-cycle
  bit ring_trace = 0;

  always @(negedge ring_clk) begin
    if (ports_checked && ring_out_valid === 1'b1) frames_out++;
    if (ring_trace && ring_in_valid === 1'b1) $display("RING %t in  %h", $realtime, ring_in_data);
    if (ring_trace && ring_out_valid !== 1'b0) $display("RING %t out %h", $realtime, ring_out_data);
  end

  // The host drives and reads the ring at the falling edge of ring_clk, half a cycle away from
  // the block's own edge, so that no read depends on the order of processes at an edge. It runs
  // as a process of its own and serves one request at a time; the tasks below only hand it over.
  int          host_requests = 0;
  int          host_served = 0;
  bit          host_raw = 0;             // one frame out, first frame back
  bit          host_write = 0;
  logic [8:0]  host_address = '0;
  logic [15:0] host_data = '0;
  logic [31:0] host_frame = '0;
  bit          host_lost_allowed = 0;
  bit          host_immediate = 0;
  logic [15:0] host_read_data = '0;
  logic [31:0] host_answer = '0;
  bit          host_done = 0;

  task automatic ring_send(input logic [31:0] frame, input bit immediate);
    if (!immediate) @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = frame;
    @(posedge ring_clk);
    ->ring_request_sampled;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = draw(ring_state);
  endtask

  initial begin
    logic [31:0] frame;
    logic [31:0] answer;
    int          resets_at_start;
    bit          answered;
    longint      start_cycle;
    int          start_ring_cycle;
    forever begin
      wait (host_requests != host_served);
      if (host_raw) begin
        ring_send(host_frame, 1'b0);
        host_done = 1'b0;
        host_answer = 'x;
        for (int waited = 0; waited < RING_WAIT && !host_done; waited++) begin
          if (waited > 0) @(negedge ring_clk);
          if (ring_out_valid === 1'b1) begin
            host_done = 1'b1;
            host_answer = ring_out_data;
            frames_taken++;
          end
        end
      end else begin
        frame = {1'b0, 1'b0, 4'd0, host_write, host_address, host_data};
        host_done = 1'b0;
        host_read_data = 'x;
        resets_at_start = ring_resets;
        start_cycle = cycle;
        start_ring_cycle = ring_cycle;
        for (int tries = 0; tries < RING_TRIES; tries++) begin
          if (ring_resets != resets_at_start && host_lost_allowed) break;
          ring_send(frame, host_immediate && tries == 0);
          if (tries == 0) begin
            start_cycle = cycle;
            start_ring_cycle = ring_cycle;
            access_start_ns = $realtime;
          end

          // the answer is due in the cycle after the request
          answered = 1'b0;
          for (int waited = 0; waited < RING_WAIT && !answered; waited++) begin
            if (waited > 0) @(negedge ring_clk);
            if (host_lost_allowed && ring_resets != resets_at_start) break;
            if (ring_out_valid === 1'b1 && ring_out_data[31] === 1'b1) begin
              answered = 1'b1;
              answer = ring_out_data;
              frames_taken++;
              if (waited != 0) late_answers++;
              if (answer[29:26] !== 4'd0 || answer[25] !== host_write || answer[24:16] !== host_address)
                fail($sformatf("answer %h to request %h", answer, frame));
              else if (answer[30] === 1'b0) begin
                if (tries == 0) fail($sformatf("first request %h answered without retry", frame));
                host_done = 1'b1;
                host_read_data = answer[15:0];
              end else if (answer[30] !== 1'b1) begin
                fail($sformatf("answer %h to request %h has an unknown retry bit", answer, frame));
              end
            end
          end
          if (host_done) break;
          // The node leaves reset two ring cycles after ring_rst_n rises, so a frame sent in the first
          // cycle after a ring reset is dropped; the host sends it again, as the interface note says.
          if (!answered && host_immediate && tries == 0) begin
            immediate_drops++;
            continue;
          end
          if (!answered) begin
            if (!(host_lost_allowed && ring_resets != resets_at_start))
              fail($sformatf("no answer to request %h", frame));
            break;
          end
          if (tries == RING_TRIES - 1) fail($sformatf("request %h still answered with retry after %0d tries", frame,
                                                      RING_TRIES));
        end
        access_cycles = cycle - start_cycle;
        access_ring_cycles = ring_cycle - start_ring_cycle;
      end
      host_served++;
    end
  end

  // One access: repeat the request until an answer without retry. With lost_allowed, a ring reset
  // during the access ends it with done low and no error. With immediate, the first request is
  // driven at once, so that the next ring_clk edge samples it.
  task automatic ring_access(input bit write, input logic [8:0] address, input logic [15:0] data,
                             output logic [15:0] read_data, output bit done,
                             input bit lost_allowed = 1'b0, input bit immediate = 1'b0);
    if (ring_busy) fail("ring host entered twice");
    ring_busy = 1'b1;
    host_raw = 1'b0;
    host_write = write;
    host_address = address;
    host_data = data;
    host_lost_allowed = lost_allowed;
    host_immediate = immediate;
    host_requests++;
    wait (host_served == host_requests);
    read_data = host_read_data;
    done = host_done;
    ring_busy = 1'b0;
  endtask

  // One frame out, and the first frame that comes back within RING_WAIT cycles.
  task automatic ring_exchange(input logic [31:0] frame, output logic [31:0] answer, output bit answered);
    if (ring_busy) fail("ring host entered twice");
    ring_busy = 1'b1;
    host_raw = 1'b1;
    host_frame = frame;
    host_requests++;
    wait (host_served == host_requests);
    answer = host_answer;
    answered = host_done;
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

  task automatic do_expect(input logic [8:0] address, input logic [15:0] want, input logic [15:0] mask,
                           input string what);
    logic [15:0] data;
    reg_read(address, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, want, mask));
  endtask

  task automatic control(input logic [15:0] command);
    reg_write(REG_CONTROL, command);
  endtask

  task automatic do_wait_status(input logic [15:0] mask, input logic [15:0] want, input longint limit,
                                input string what);
    logic [15:0] status;
    longint      start;
    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if ((status & mask) === (want & mask)) break;
      if (cycle - start > limit) begin
        fail($sformatf("%s: STATUS still %h after %0d cycles", what, status, cycle - start));
        break;
      end
    end
  endtask

  // HOST ROUTINES
  int loaded_set = -1;
  bit matrices_valid = 0;

  task automatic do_load_matrix(input int set, input bit read_all);
    for (int word = 0; word < 128; word++) reg_write(9'(REG_MATRIX + word), matrix_mem[128 * set + word]);
    for (int word = 0; word < 128; word++)
      if (read_all || word == 0 || word == 63 || word == 64 || word == 127)
        do_expect(9'(REG_MATRIX + word), matrix_mem[128 * set + word], 16'hFFFF, "reciprocal read-back");
    loaded_set = set;
    matrices_valid = 1'b0;
  endtask

  task automatic do_configure(input int picture);
    reg_write(REG_NEXT_SETTINGS, picture_settings(picture));
    if (loaded_set != picture_set(picture)) do_load_matrix(picture_set(picture), 1'b0);
    if (!matrices_valid) begin
      control(CMD_MATRIX_VALID);
      matrices_valid = 1'b1;
    end
  endtask

  // The totals of a finished picture, and ACTIVE_SETTINGS of the last picture admitted, which is
  // the next one when pictures follow without a stop.
  task automatic check_totals(input int picture, input int active_picture = -1);
    logic [15:0] zigzag_lo;
    logic [15:0] zigzag_hi;
    logic [15:0] alt_lo;
    logic [15:0] alt_hi;
    logic [15:0] mbs;
    logic [15:0] active;
    int          mark;
    mark = errors;
    reg_read(REG_TOTAL_ZIGZAG_LO, zigzag_lo);
    reg_read(REG_TOTAL_ZIGZAG_HI, zigzag_hi);
    reg_read(REG_TOTAL_ALT_LO, alt_lo);
    reg_read(REG_TOTAL_ALT_HI, alt_hi);
    reg_read(REG_TOTAL_MBS, mbs);
    reg_read(REG_ACTIVE_SETTINGS, active);
    if ({zigzag_hi, zigzag_lo} !== picture_mem[picture][31:0] || {alt_hi, alt_lo} !== picture_mem[picture][63:32]
        || mbs !== picture_mem[picture][79:64])
      fail($sformatf("picture %0d totals: zigzag %0d alternate %0d macroblocks %0d, expected %0d %0d %0d", picture,
                     {zigzag_hi, zigzag_lo}, {alt_hi, alt_lo}, mbs, picture_mem[picture][31:0],
                     picture_mem[picture][63:32], picture_mem[picture][79:64]));
    if (active_picture < 0) active_picture = picture;
    if (active !== picture_settings(active_picture))
      fail($sformatf("picture %0d: ACTIVE_SETTINGS %h, expected %h", picture, active, picture_settings(active_picture)));
    step_end(mark, $sformatf("picture %0d totals (zigzag %0d, alternate %0d, %0d macroblocks) and settings %h",
                             picture, picture_mem[picture][31:0], picture_mem[picture][63:32],
                             picture_mem[picture][79:64], picture_settings(active_picture)));
  endtask

  // TOTALS READ
  // The host's read of one picture's totals: TOTALS_ARM, the five TOTAL_* words in address order,
  // then STATUS, each access starting after the answer to the one before. Access 0 is the write, 1 to
  // 5 the words and 6 the STATUS read.
  localparam int         TOTALS_ACCESSES = 7;
  localparam logic [8:0] TOTAL_REGISTER [5] = '{REG_TOTAL_ZIGZAG_LO, REG_TOTAL_ZIGZAG_HI, REG_TOTAL_ALT_LO,
                                               REG_TOTAL_ALT_HI, REG_TOTAL_MBS};

  logic [15:0] totals_word [5];
  logic [15:0] totals_status = '0;
  realtime     totals_access_ns [TOTALS_ACCESSES];

  function automatic logic [15:0] picture_word(input int picture, input int index);
    return picture_mem[picture][16 * index +: 16];
  endfunction

  task automatic totals_access(input int index, input bit immediate = 1'b0);
    logic [15:0] value;
    bit          done;
    if (index == 0) begin
      ring_access(1'b1, REG_CONTROL, CMD_TOTALS_ARM, value, done, 1'b0, immediate);
      if (done && value !== CMD_TOTALS_ARM) fail($sformatf("TOTALS_ARM answered with %h", value));
    end else begin
      ring_access(1'b0, index == TOTALS_ACCESSES - 1 ? REG_STATUS : TOTAL_REGISTER[index - 1], 16'h0000, value, done,
                  1'b0, immediate);
      if (index == TOTALS_ACCESSES - 1) totals_status = value;
      else totals_word[index - 1] = value;
    end
    totals_access_ns[index] = access_start_ns;
  endtask

  task automatic totals_pass(input bit immediate = 1'b0);
    for (int index = 0; index < TOTALS_ACCESSES; index++) totals_access(index, immediate && index == 0);
  endtask

  // A pass with no picture closed since the last core reset: accepted, with TOTAL_MBS 0 among the zeros.
  task automatic totals_read_zeros(input string what);
    totals_pass();
    for (int index = 0; index < 5; index++)
      if (totals_word[index] !== 16'h0000)
        fail($sformatf("%s: register %h reads %h with no picture closed", what, TOTAL_REGISTER[index],
                       totals_word[index]));
    if (totals_status[10] !== 1'b1) fail($sformatf("%s: STATUS %h after TOTALS_ARM", what, totals_status));
  endtask

  // In the drained state no picture is closed, so the first pass is accepted and gives the finished
  // picture's totals.
  task automatic totals_read_drained(input int picture);
    int mark;
    mark = errors;
    totals_pass();
    for (int index = 0; index < 5; index++)
      if (totals_word[index] !== picture_word(picture, index))
        fail($sformatf("drained: register %h reads %h, picture %0d has %h", TOTAL_REGISTER[index], totals_word[index],
                       picture, picture_word(picture, index)));
    if (totals_status[10] !== 1'b1) fail($sformatf("drained: STATUS %h after TOTALS_ARM", totals_status));
    step_end(mark, $sformatf("one read pass in the drained state gives picture %0d's totals with TOTALS_STABLE 1",
                             picture));
  endtask

  // SCHEDULE
  // One entry per picture sent: where its beats start in the driver's count and where its
  // macroblocks start in expect_queue. An entry without expected output has no macroblocks.
  int sched_picture [$];
  int sched_mb_start [$];
  int sched_mbs [$];
  int sched_beat_start [$];
  int pushed_beats = 0;
  int next_entry = 0;

  task automatic add_entry(input int picture, input bit expected = 1'b1);
    if (expected && expect_queue.size() + picture_mbs[picture] > MAX_QUEUE) begin
      fail("more macroblocks expected than the monitor keeps");
      return;
    end
    sched_picture.push_back(picture);
    sched_mb_start.push_back(expect_queue.size());
    sched_beat_start.push_back(pushed_beats);
    sched_mbs.push_back(expected ? picture_mbs[picture] : 0);
    if (expected)
      for (int mb = 0; mb < picture_mbs[picture]; mb++) expect_queue.push_back(picture_first_mb[picture] + mb);
  endtask

  task automatic push_beats(input int first, input int count);
    for (int beat = first; beat < first + count; beat++) drive_queue.push_back(beat);
    pushed_beats += count;
  endtask

  task automatic push_extra(input logic [43:0] beat);
    extra_beat[extra_count] = beat;
    drive_queue.push_back(-1 - extra_count);
    extra_count++;
    pushed_beats++;
  endtask

  task automatic push_picture(input int picture, input int held_mbs = 0, input bit expected = 1'b1);
    add_entry(picture, expected);
    push_beats(128 * picture_first_mb[picture], 128 * (picture_mbs[picture] - held_mbs));
  endtask

  function automatic bit driver_idle();
    return drive_queue.size() == 0 && !drive_holding;
  endfunction

  function automatic bit entry_output_started(input int entry, input int mb = 0);
    return monitor_pos > sched_mb_start[entry] + mb || (monitor_pos == sched_mb_start[entry] + mb && monitor_beat > 0);
  endfunction

  task automatic wait_output_started(input int entry, input int mb = 0);
    longint start;
    start = cycle;
    while (!entry_output_started(entry, mb) && cycle - start < 20000) @(negedge clk);
    if (!entry_output_started(entry, mb)) fail($sformatf("no output of macroblock %0d of picture %0d", mb,
                                                         sched_picture[entry]));
  endtask

  task automatic wait_output_done();
    longint start;
    start = cycle;
    while ((monitor_pos < expect_queue.size() || monitor_beat != 0) && cycle - start < 20000) @(negedge clk);
    if (monitor_pos < expect_queue.size()) fail($sformatf("%0d of %0d macroblocks came out", monitor_pos,
                                                          expect_queue.size()));
  endtask

  // Stop once the given beat of the picture is in, so that the stop lands inside it.
  task automatic do_stop(input int entry, input int beat);
    longint start;
    start = cycle;
    while (drive_taken < sched_beat_start[entry] + beat && !driver_idle() && cycle - start < 100000) @(negedge clk);
    control(CMD_STOP);
    do_expect(REG_STATUS, ST_STOP_PENDING, ST_STOP_PENDING | ST_DRAINED, "stop pending inside a picture");
  endtask

  // Wait for the drained state, then find the picture whose output ended there and check its totals.
  task automatic do_finish(output int entry);
    longint limit;
    limit = 700 * (longint'(expect_queue.size()) - longint'(monitor_pos)) + 20000;
    do_wait_status(ST_DRAINED, ST_DRAINED, limit, "drain");
    entry = -1;
    for (int index = 0; index < sched_picture.size(); index++)
      if (sched_mbs[index] > 0 && sched_mb_start[index] + sched_mbs[index] == monitor_pos) entry = index;
    if (entry < 0 || monitor_beat != 0) begin
      fail($sformatf("drained with %0d macroblocks and %0d beats out, not at the end of a picture", monitor_pos,
                     monitor_beat));
      entry = -1;
      return;
    end
    check_totals(sched_picture[entry]);
  endtask

  task automatic do_schedule(input int from, input int stop_beat);
    int entry;
    int finished;
    entry = from;
    while (entry < sched_picture.size()) begin
      do_configure(sched_picture[entry]);
      control(CMD_RELEASE);
      do_stop(entry, stop_beat);
      do_finish(finished);
      if (finished < entry) break;
      entry = finished + 1;
    end
  endtask

  function automatic void expect_entry(input int finished, input int entry);
    if (finished != entry)
      fail($sformatf("the stop ended schedule entry %0d, expected %0d", finished, entry));
  endfunction

  task automatic check_all_done();
    int mark;
    mark = errors;
    if (monitor_pos != expect_queue.size() || monitor_beat != 0)
      fail($sformatf("%0d of %0d macroblocks came out", monitor_pos, expect_queue.size()));
    if (!driver_idle()) fail($sformatf("%0d beats were never taken", drive_queue.size() + int'(drive_holding)));
    step_end(mark, $sformatf("output complete (%0d beats compared)", beats_checked));
  endtask

  // HOST ROUTINE PROCESS
  // The longer host sequences run in a process of their own, so that their code exists once and
  // every call from a test is a short hand-over.
  localparam int DO_EXPECT      = 0;
  localparam int DO_WAIT_STATUS = 1;
  localparam int DO_LOAD_MATRIX = 2;
  localparam int DO_CONFIGURE   = 3;
  localparam int DO_STOP        = 4;
  localparam int DO_FINISH      = 5;
  localparam int DO_SCHEDULE    = 6;

  int          routine_requests = 0;
  int          routine_served = 0;
  int          routine_op = 0;
  int          routine_first = 0;
  int          routine_second = 0;
  longint      routine_limit = 0;
  logic [8:0]  routine_address = '0;
  logic [15:0] routine_want = '0;
  logic [15:0] routine_mask = '0;
  string       routine_what;
  int          routine_result = 0;

  initial begin
    forever begin
      wait (routine_requests != routine_served);
      case (routine_op)
        DO_EXPECT: do_expect(routine_address, routine_want, routine_mask, routine_what);
        DO_WAIT_STATUS: do_wait_status(routine_mask, routine_want, routine_limit, routine_what);
        DO_LOAD_MATRIX: do_load_matrix(routine_first, routine_second != 0);
        DO_CONFIGURE: do_configure(routine_first);
        DO_STOP: do_stop(routine_first, routine_second);
        DO_FINISH: do_finish(routine_result);
        DO_SCHEDULE: do_schedule(routine_first, routine_second);
        default: fail("unknown routine");
      endcase
      routine_served++;
    end
  end

  task automatic routine(input int op, input int first, input int second, output int result);
    routine_op = op;
    routine_first = first;
    routine_second = second;
    routine_requests++;
    wait (routine_served == routine_requests);
    result = routine_result;
  endtask

  task automatic reg_expect(input logic [8:0] address, input logic [15:0] want, input logic [15:0] mask,
                            input string what);
    int unused;
    routine_address = address;
    routine_want = want;
    routine_mask = mask;
    routine_what = what;
    routine(DO_EXPECT, 0, 0, unused);
  endtask

  task automatic wait_status(input logic [15:0] mask, input logic [15:0] want, input longint limit,
                             input string what);
    int unused;
    routine_mask = mask;
    routine_want = want;
    routine_limit = limit;
    routine_what = what;
    routine(DO_WAIT_STATUS, 0, 0, unused);
  endtask

  task automatic load_matrix(input int set, input bit read_all = 1'b0);
    int unused;
    routine(DO_LOAD_MATRIX, set, int'(read_all), unused);
  endtask

  task automatic configure(input int picture);
    int unused;
    routine(DO_CONFIGURE, picture, 0, unused);
  endtask

  task automatic stop_picture(input int entry, input int beat = 8);
    int unused;
    routine(DO_STOP, entry, beat, unused);
  endtask

  task automatic finish_picture(output int entry);
    routine(DO_FINISH, 0, 0, entry);
  endtask

  task automatic run_schedule(input int from, input int stop_beat = 8);
    int unused;
    routine(DO_SCHEDULE, from, stop_beat, unused);
  endtask

  // RESETS
  // A core reset loses every picture that the input has started, so the expected output resumes
  // with the first picture whose first beat has not been taken.
  task automatic core_reset_begin();
    rst_n = 1'b0;
    next_entry = sched_picture.size();
    for (int index = sched_picture.size() - 1; index >= 0; index--)
      if (sched_beat_start[index] >= drive_taken) next_entry = index;
    monitor_pos = next_entry < sched_picture.size() ? sched_mb_start[next_entry] : expect_queue.size();
    monitor_beat = 0;
    matrices_valid = 1'b0;
  endtask

  task automatic core_reset();
    core_reset_begin();
    #(RESET_NS);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset();
    ring_rst_n = 1'b0;
    #(RESET_NS);
    ring_rst_n = 1'b1;
  endtask

  task automatic power_on();
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS + 50.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ports_checked = 1'b1;
    monitor_on = 1'b1;
    repeat (2) @(posedge ring_clk);
  endtask

  // Ring reset at a given ring cycle of an access, then an access in the first ring cycle after it.
  task automatic ring_reset_during(input bit write, input logic [8:0] address, input logic [15:0] data,
                                   input int offset, input real phase_ns, input logic [8:0] after_address,
                                   output bit done, output logic [15:0] after_value);
    logic [15:0] echo;
    bit          after_done;
    fork
      ring_access(write, address, data, echo, done, 1'b1);
      begin
        @(ring_request_sampled);
        repeat (offset) @(posedge ring_clk);
        #(phase_ns);
        ring_reset();
        ring_access(1'b0, after_address, 16'h0000, after_value, after_done, 1'b1, 1'b1);
        if (!after_done) begin
          fail("access in the first ring cycle after a ring reset not completed");
          ring_access(1'b0, after_address, 16'h0000, after_value, after_done);
        end
      end
    join
    if (done && write && echo !== data) fail($sformatf("write of %h answered with %h", data, echo));
  endtask

  // MACROBLOCK SPACING
  // With neither the input nor the packer stalling, the plan admits the macroblocks of a picture
  // without a bubble, so their first beats leave exactly 512 cycles apart.
  task automatic first_beat_spacing(input int first, input int last, output longint shortest, output longint longest);
    shortest = first_beat_cycle[first + 1] - first_beat_cycle[first];
    longest = shortest;
    for (int mb = first + 2; mb <= last; mb++) begin
      if (first_beat_cycle[mb] - first_beat_cycle[mb - 1] < shortest)
        shortest = first_beat_cycle[mb] - first_beat_cycle[mb - 1];
      if (first_beat_cycle[mb] - first_beat_cycle[mb - 1] > longest)
        longest = first_beat_cycle[mb] - first_beat_cycle[mb - 1];
    end
  endtask

  task automatic check_spacing(input int first, input int last, input string what);
    longint shortest;
    longint longest;
    int     mark;
    mark = errors;
    first_beat_spacing(first, last, shortest, longest);
    if (shortest != 512 || longest != 512)
      fail($sformatf("%s: macroblocks %0d to %0d cycles apart, expected 512", what, shortest, longest));
    step_end(mark, $sformatf("%s: back-to-back macroblocks admitted every 512 cycles", what));
  endtask

  // TESTS
  task automatic test_workload();
    int     mbs;
    real    figure;
    longint shortest;
    longint longest;
    load_case("workload");
    power_on();
    for (int picture = 0; picture < picture_count; picture++) push_picture(picture);

    // stop two macroblocks before the end, so that the stop cannot touch the measurement
    run_schedule(0, 128 * (picture_mbs[0] - 2));
    check_all_done();
    mbs = sched_mbs[0];
    if (mbs < 4) begin
      fail("workload picture too short for the figure");
    end else begin
      figure = real'(first_beat_cycle[mbs - 1] - first_beat_cycle[2]) / real'(mbs - 3);
      first_beat_spacing(2, mbs - 1, shortest, longest);
      $display("NOTE macroblock spacing from %0d to %0d cycles over macroblocks 2 to %0d", shortest, longest, mbs - 1);
      $display("FIGURE cycles_per_mb %0.2f", figure);
      check_spacing(2, mbs - 1, "workload");
    end
  endtask

  task automatic test_backpressure();
    int mark;
    load_case("pictures");
    power_on();
    stall_random = 1'b1;
    ready_random = 1'b1;
    for (int picture = 0; picture < picture_count; picture++) push_picture(picture);
    run_schedule(0);
    check_all_done();
    check_ready_falls();
  endtask

  // The read-out stop assertion judges every fall of lvl_ready. A run that drives lvl_ready at
  // random must also have seen enough falls.
  task automatic check_ready_falls();
    int mark;
    mark = errors;
    if (ready_falls < 50) fail($sformatf("lvl_ready fell only %0d times", ready_falls));
    if (most_beats_after_fall > 4) fail($sformatf("%0d beats after a fall of lvl_ready", most_beats_after_fall));
    step_end(mark, $sformatf("read-out stop rule (lvl_ready fell %0d times, at most %0d beats after a fall)",
                             ready_falls, most_beats_after_fall));
  endtask

  task automatic ring_basics();
    logic [31:0] answer;
    logic [31:0] frame;
    bit          answered;
    int          mark;
    mark = errors;
    reg_expect(REG_ID, ID_VALUE, 16'hFFFF, "ID");
    reg_expect(REG_UNLISTED, 16'h0000, 16'hFFFF, "unlisted address");
    reg_write(REG_UNLISTED, 16'h1234);
    reg_expect(REG_UNLISTED, 16'h0000, 16'hFFFF, "unlisted address after a write");
    reg_expect(9'h0FF, 16'h0000, 16'hFFFF, "unlisted address");
    reg_expect(REG_CONTROL, 16'h0000, 16'hFFFF, "CONTROL read");
    step_end(mark, "ID, CONTROL and unlisted addresses");

    // requests for other nodes and responses pass on
    mark = errors;
    frame = {1'b0, 1'b0, 4'd2, 1'b1, REG_NEXT_SETTINGS, 16'h001F};
    ring_exchange(frame, answer, answered);
    if (!answered || answer !== {1'b0, 1'b0, 4'd1, 1'b1, REG_NEXT_SETTINGS, 16'h001F})
      fail($sformatf("request %h with hop 2 came out as %h", frame, answer));
    frame = {1'b1, 1'b1, 4'd5, 1'b0, 9'h0AB, 16'hC3A5};
    ring_exchange(frame, answer, answered);
    if (!answered || answer !== frame) fail($sformatf("response %h came out as %h", frame, answer));
    reg_expect(REG_NEXT_SETTINGS, 16'h0000, 16'hFFFF, "NEXT_SETTINGS after a request for another node");
    step_end(mark, "frames for other nodes passed on with hop - 1, responses unchanged");
  endtask

  // A different request during an access is answered with retry and waits for it.
  task automatic ring_interleave();
    logic [31:0] answer;
    logic [15:0] data;
    bit          answered;
    bit          done;
    int          mark;
    mark = errors;
    ring_exchange({1'b0, 1'b0, 4'd0, 1'b1, REG_NEXT_SETTINGS, 16'h000A}, answer, answered);
    if (!answered || answer[31:30] !== 2'b11) fail($sformatf("first request of a write answered with %h", answer));
    ring_access(1'b0, REG_NEXT_SETTINGS, 16'h0000, data, done);
    if (!done || data !== 16'h000A) fail($sformatf("read after an interrupted write returned %h, expected 000a", data));
    reg_write(REG_NEXT_SETTINGS, 16'h0000);
    step_end(mark, "a different request waits for the access in progress");
  endtask

  // Settings for the next picture written while the one before it is coded: NEXT_SETTINGS reads
  // the new value at once, ACTIVE_SETTINGS keeps the picture in progress until the next picture
  // start, and the finished picture's totals are read while the next one runs.
  task automatic settings_in_mid_picture(input int entry);
    int mark;
    int picture;
    int next;
    mark = errors;
    picture = sched_picture[entry];
    next = sched_picture[entry + 1];
    wait_output_started(entry, 1);
    reg_write(REG_NEXT_SETTINGS, picture_settings(next));
    reg_expect(REG_NEXT_SETTINGS, picture_settings(next), 16'hFFFF, "NEXT_SETTINGS written in mid-picture");
    reg_expect(REG_ACTIVE_SETTINGS, picture_settings(picture), 16'hFFFF, "ACTIVE_SETTINGS after a write in mid-picture");
    step_end(mark, $sformatf("settings %h written during picture %0d, which keeps %h", picture_settings(next), picture,
                             picture_settings(picture)));
    wait_output_started(entry + 1);
    check_totals(picture, next);
  endtask

  // A picture whose first macroblock completes at a chosen clk edge after a ring edge, while
  // NEXT_SETTINGS is written from that ring edge on. The picture must take either the value
  // before the write or the written one, NEXT_SETTINGS must read the written one, and a picture
  // after one that kept the old value must take the written one.
  task automatic settings_race(input int picture, input int offset, input logic [15:0] old_value,
                               input logic [15:0] new_value, output bit took_new);
    int          entry;
    int          first;
    logic [15:0] echo;
    logic [15:0] active;
    bit          done;
    longint      start;
    wait_output_done();
    add_entry(picture);
    entry = sched_picture.size() - 1;
    first = 128 * picture_first_mb[picture];
    push_beats(first, 127);
    start = cycle;
    while (!driver_idle() && cycle - start < 2000) @(negedge clk);
    if (!driver_idle()) fail("first beats of a picture not taken");
    @(posedge ring_clk);
    fork
      ring_access(1'b1, REG_NEXT_SETTINGS, new_value, echo, done);
      begin
        repeat (offset) @(posedge clk);
        @(negedge clk);
        push_beats(first + 127, 128 * picture_mbs[picture] - 127);
      end
    join
    if (!done || echo !== new_value) fail($sformatf("settings write of %h answered with %h", new_value, echo));
    wait_output_started(entry);
    reg_read(REG_ACTIVE_SETTINGS, active);
    reg_expect(REG_NEXT_SETTINGS, new_value, 16'hFFFF, "NEXT_SETTINGS after a write racing a picture start");
    took_new = active === new_value;
    if (active !== old_value && active !== new_value)
      fail($sformatf("offset %0d: ACTIVE_SETTINGS %h, expected %h or %h", offset, active, old_value, new_value));

    // a write that missed the picture start applies from the next one
    if (!took_new) begin
      wait_output_done();
      add_entry(picture);
      entry = sched_picture.size() - 1;
      push_beats(first, 128 * picture_mbs[picture]);
      wait_output_started(entry);
      reg_expect(REG_ACTIVE_SETTINGS, new_value, 16'hFFFF, $sformatf("offset %0d: ACTIVE_SETTINGS one picture later",
                                                                    offset));
    end
  endtask

  // Sweep the picture start across the settings write one clk cycle at a time, from well before
  // the write completes until the picture has taken the new value three times running. With
  // one-cycle steps, one of them lands in the cycle in which the write completes, and that write
  // must apply from the picture after.
  task automatic settings_race_sweep(input int picture);
    int          mark;
    int          took_old;
    int          took_new;
    int          last_old;
    bit          took;
    logic [15:0] value;
    mark = errors;
    took_old = 0;
    took_new = 0;
    last_old = -1;
    value = picture_settings(picture);
    for (int offset = 0; offset < 48 && !(took_new >= 3 && offset > last_old + 3); offset++) begin
      settings_race(picture, offset, value, value ^ 16'h0020, took);
      value ^= 16'h0020;
      if (took) begin
        took_new++;
      end else begin
        took_old++;
        last_old = offset;
      end
    end
    if (took_old == 0 || took_new == 0)
      fail($sformatf("the sweep never crossed the write (%0d old, %0d new)", took_old, took_new));
    $display("NOTE settings race: the picture start took the old value up to offset %0d", last_old);
    step_end(mark, $sformatf("NEXT_SETTINGS write racing a picture start: %0d pictures took the old value, %0d the new",
                             took_old, took_new));
  endtask

  // Reserved bits of NEXT_SETTINGS read 0, and writes to read-only registers are dropped. Run in
  // the drained state after a picture, so that ACTIVE_SETTINGS and the totals are not zero, and
  // before the next picture's settings are written.
  task automatic register_write_rules();
    logic [15:0] active;
    logic [15:0] total;
    int          mark;
    mark = errors;
    reg_write(REG_NEXT_SETTINGS, 16'hFFFF);
    reg_expect(REG_NEXT_SETTINGS, 16'h003F, 16'hFFFF, "NEXT_SETTINGS after a write of ffff");
    reg_read(REG_ACTIVE_SETTINGS, active);
    reg_read(REG_TOTAL_ZIGZAG_LO, total);
    reg_write(REG_ACTIVE_SETTINGS, ~active);
    reg_write(REG_TOTAL_ZIGZAG_LO, ~total);
    reg_expect(REG_ACTIVE_SETTINGS, active, 16'hFFFF, "ACTIVE_SETTINGS after a write to it");
    reg_expect(REG_TOTAL_ZIGZAG_LO, total, 16'hFFFF, "TOTAL_ZIGZAG_LO after a write to it");
    reg_expect(REG_NEXT_SETTINGS, 16'h003F, 16'hFFFF, "NEXT_SETTINGS after writes to read-only registers");
    step_end(mark, $sformatf("ffff written to NEXT_SETTINGS reads 003f, writes to ACTIVE_SETTINGS (%h) and %0s",
                             active, $sformatf("TOTAL_ZIGZAG_LO (%h) dropped", total)));
  endtask

  // TOTALS READ SWEEP
  // Pictures 4 and 5, one macroblock each, alternate at full rate, and the host runs one read pass
  // against each picture end. A picture lasts 512 cycles, 72.11 ring cycles, so with the pass held
  // to ring edges each pass can start 5.5 ns earlier against the end that it straddles than the
  // pass before. The end therefore walks through the pass less than one clk cycle a step: before
  // the arm, in its cycle, between each pair of accesses, in the STATUS read's cycle and after it.
  //
  // The offset of a pass is the start of its arm, taken as access_start_ns, less the first beat
  // out of the picture whose end it straddles. The ends of both pictures carry one macroblock, so
  // the HI words (0) and TOTAL_MBS (1) are the same in both, and a pass is told by its low words:
  //   before   TOTALS_STABLE 1, both low words from the new picture
  //   armed    TOTALS_STABLE 0, both low words new (end from the arm's cycle to the first read)
  //   split    TOTALS_STABLE 0, TOTAL_ZIGZAG_LO old and TOTAL_ALT_LO new
  //   late     TOTALS_STABLE 0, both low words old (end from the third read to the STATUS read)
  //   after    TOTALS_STABLE 1, both low words old
  // and the passes must run through these in this order.
  localparam int      SWEEP_PASSES   = 420;
  localparam int      SWEEP_AHEAD    = 3;       // pictures queued beyond the one swept
  localparam int      SWEEP_TAIL     = 6;       // passes of class after that end the sweep
  localparam realtime SWEEP_FIRST_NS = 160.0;
  localparam int      PASS_BEFORE    = 0;
  localparam int      PASS_ARMED     = 1;
  localparam int      PASS_SPLIT     = 2;
  localparam int      PASS_LATE      = 3;
  localparam int      PASS_AFTER     = 4;
  localparam string   PASS_NAME [5] = '{"before", "armed", "split", "late", "after"};

  // The class of the pass just run against the end of the given schedule entry's picture, or -1.
  function automatic int pass_class(input int entry);
    int   old_picture;
    int   new_picture;
    bit   seen_new;
    int   olds;
    int   news;
    logic [15:0] word;
    old_picture = sched_picture[entry - 1];
    new_picture = sched_picture[entry];
    seen_new = 1'b0;
    olds = 0;
    news = 0;
    if ((totals_status & ~ST_TOTALS_STABLE) !== ST_MATRICES_VALID) begin
      fail($sformatf("STATUS %h while pictures run", totals_status));
      return -1;
    end
    for (int index = 0; index < 5; index++) begin
      word = totals_word[index];
      if (word !== picture_word(old_picture, index) && word !== picture_word(new_picture, index)) begin
        fail($sformatf("register %h reads %h, which is neither picture %0d's %h nor picture %0d's %h",
                       TOTAL_REGISTER[index], word, old_picture, picture_word(old_picture, index), new_picture,
                       picture_word(new_picture, index)));
        return -1;
      end
      if (word === picture_word(old_picture, index) && word !== picture_word(new_picture, index)) begin
        olds++;
        if (seen_new) begin
          fail($sformatf("register %h reads picture %0d's word after a read of picture %0d's", TOTAL_REGISTER[index],
                         old_picture, new_picture));
          return -1;
        end
      end
      if (word === picture_word(new_picture, index) && word !== picture_word(old_picture, index)) begin
        news++;
        seen_new = 1'b1;
      end
    end
    if (totals_status[10] === 1'b1) begin
      if (olds > 0 && news > 0) begin
        fail($sformatf("a set that mixes pictures %0d and %0d reads TOTALS_STABLE 1", old_picture, new_picture));
        return -1;
      end
      return olds == 0 ? PASS_BEFORE : PASS_AFTER;
    end
    if (totals_status[10] !== 1'b0) begin
      fail($sformatf("STATUS %h has an unknown TOTALS_STABLE", totals_status));
      return -1;
    end
    return olds == 0 ? PASS_ARMED : news == 0 ? PASS_LATE : PASS_SPLIT;
  endfunction

  // A class spans the passes whose end lies between two accesses. Its length must match the time
  // between their first requests, within one clk cycle at each end.
  task automatic check_class_span(input int count, input int from, input int to, input realtime step_ns);
    realtime span_ns;
    real     expected;
    real     slack;
    span_ns = totals_access_ns[to] - totals_access_ns[from];
    expected = span_ns / step_ns;
    slack = clk_period_ns / step_ns + 1.0;
    if (real'(count) < expected - slack || real'(count) > expected + slack)
      fail($sformatf("%0d passes of one class between accesses %0d and %0d, %0.0f ns apart, expected about %0.1f",
                     count, from, to, span_ns, expected));
  endtask

  task automatic totals_sweep();
    int      mark;
    int      first;
    int      entry;
    int      passes;
    int      tail;
    int      edges;
    int      kind;
    int      last_kind;
    int      count [5];
    realtime spacing;
    realtime predicted;
    realtime edge_ns;
    realtime offset;
    realtime previous;
    realtime first_offset;
    realtime step;
    realtime widest;
    realtime gaps [TOTALS_ACCESSES];
    mark = errors;
    configure(4);
    first = sched_picture.size();
    for (int index = 0; index < 2 + SWEEP_AHEAD; index++) push_picture(4 + index % 2);
    control(CMD_RELEASE);
    foreach (count[index]) count[index] = 0;
    offset = SWEEP_FIRST_NS;
    previous = SWEEP_FIRST_NS + 50.0;
    widest = 0.0;
    last_kind = PASS_BEFORE;
    passes = 0;
    tail = 0;
    while (passes < SWEEP_PASSES && tail < SWEEP_TAIL) begin
      entry = first + 2 + passes;
      push_picture(4 + (entry + SWEEP_AHEAD - first) % 2);

      // the latest ring edge whose pass starts at least 1 ns earlier than the pass before
      wait_output_started(entry - 1);
      spacing = first_beat_ns[sched_mb_start[entry - 1]] - first_beat_ns[sched_mb_start[entry - 2]];
      predicted = first_beat_ns[sched_mb_start[entry - 1]] + spacing;
      @(negedge ring_clk);
      edge_ns = $realtime + RING_HALF_NS * 2.0 - predicted;
      edges = int'($floor((offset - 1.0 - edge_ns) / (RING_HALF_NS * 2.0)));
      if (edges < 0) begin
        fail($sformatf("pass %0d: no ring edge left for an offset below %0.1f ns", passes, offset));
        break;
      end
      repeat (edges) @(negedge ring_clk);
      totals_pass(1'b1);
      wait_output_started(entry);
      offset = totals_access_ns[0] - first_beat_ns[sched_mb_start[entry]];

      // the walk: every step shorter than a clk cycle, and the accesses evenly spaced in every pass
      if (passes > 0 && (offset >= previous || previous - offset >= clk_period_ns))
        fail($sformatf("pass %0d at offset %0.2f ns after one at %0.2f ns", passes, offset, previous));
      if (passes > 0 && previous - offset > widest) widest = previous - offset;
      for (int index = 1; index < TOTALS_ACCESSES; index++) begin
        if (passes == 0) gaps[index] = totals_access_ns[index] - totals_access_ns[index - 1];
        else if (totals_access_ns[index] - totals_access_ns[index - 1] > gaps[index] + 1.0
                 || totals_access_ns[index] - totals_access_ns[index - 1] < gaps[index] - 1.0)
          fail($sformatf("pass %0d: access %0d started %0.1f ns after the one before, in the first pass %0.1f ns",
                         passes, index, totals_access_ns[index] - totals_access_ns[index - 1], gaps[index]));
      end
      if (passes == 0) first_offset = offset;
      previous = offset;

      kind = pass_class(entry);
      if (kind >= 0) begin
        if (kind < last_kind)
          fail($sformatf("pass %0d at offset %0.2f ns is %s after a pass that was %s", passes, offset, PASS_NAME[kind],
                         PASS_NAME[last_kind]));
        count[kind]++;
        last_kind = kind;
      end
      tail = kind == PASS_AFTER ? tail + 1 : 0;
      passes++;
    end
    if (tail < SWEEP_TAIL)
      fail($sformatf("the sweep ended after %0d passes without reaching past the STATUS read", passes));
    foreach (count[index])
      if (count[index] == 0) fail($sformatf("no pass of class %s", PASS_NAME[index]));
    if (passes > 1) begin
      step = (first_offset - offset) / real'(passes - 1);
      check_class_span(count[PASS_ARMED], 0, 1, step);
      check_class_span(count[PASS_SPLIT], 1, 3, step);
      check_class_span(count[PASS_LATE], 3, TOTALS_ACCESSES - 1, step);
    end
    $display("NOTE totals sweep: %0d passes from offset %0.1f to %0.1f ns, widest step %0.2f ns", passes, first_offset,
             offset, widest);
    $display("NOTE totals sweep: %0d before, %0d armed, %0d split, %0d late, %0d after", count[PASS_BEFORE],
             count[PASS_ARMED], count[PASS_SPLIT], count[PASS_LATE], count[PASS_AFTER]);
    step_end(mark, {$sformatf("totals read against %0d picture ends at full rate: ", passes),
                    "every mixed set rejected, every accepted set one picture's"});

    stop_picture(sched_picture.size() - 1);
    finish_picture(entry);
    expect_entry(entry, sched_picture.size() - 1);
    totals_read_drained(sched_picture[entry]);
  endtask

  // TOTALS READ LOOP
  // Pictures 2, 3 and 2 at full rate while the host reads the totals without a pause, repeating
  // every pass that reads TOTALS_STABLE 0. Their loads come 12 macroblocks apart, far longer than two
  // passes, so the pass after a rejected one must be accepted. An accepted set must be the totals of
  // the last picture closed before its TOTALS_ARM. A picture is closed within a few cycles of the
  // first beat out of its last macroblock, so either picture is allowed within LOAD_NEAR_NS of it.
  localparam realtime LOAD_NEAR_NS = 100.0;

  function automatic bit closed_before(input int entry, input realtime time_ns);
    int last;
    last = sched_mb_start[entry] + sched_mbs[entry] - 1;
    return entry_output_started(entry, sched_mbs[entry] - 1) && first_beat_ns[last] < time_ns;
  endfunction

  function automatic bit words_of(input int picture);
    for (int index = 0; index < 5; index++)
      if (totals_word[index] !== picture_word(picture, index)) return 1'b0;
    return 1'b1;
  endfunction

  task automatic totals_loop();
    int      mark;
    int      first;
    int      written;
    int      closed;
    int      passes;
    int      rejected;
    bit      last_rejected;
    bit      done;
    longint  start;
    mark = errors;
    first = sched_picture.size();
    configure(2);
    push_picture(2);
    push_picture(3);
    push_picture(2);
    control(CMD_RELEASE);
    written = 1;
    passes = 0;
    rejected = 0;
    last_rejected = 1'b0;
    done = 1'b0;
    start = cycle;
    while (!done && cycle - start < 40000) begin
      // the next picture's settings, once the picture before it has started
      if (written < 3 && entry_output_started(first + written - 1)) begin
        reg_write(REG_NEXT_SETTINGS, picture_settings(sched_picture[first + written]));
        written++;
      end

      totals_pass();
      passes++;
      if (totals_status[10] === 1'b1) begin
        closed = first - 1;
        while (closed < first + 2 && closed_before(closed + 1, totals_access_ns[0] - LOAD_NEAR_NS)) closed++;
        if (words_of(sched_picture[closed])) begin
          done = closed == first + 2;
        end else if (!(closed < first + 2 && closed_before(closed + 1, totals_access_ns[0] + LOAD_NEAR_NS)
                       && words_of(sched_picture[closed + 1]))) begin
          fail($sformatf("pass %0d accepted %h %h %h %h %h, not the totals of picture %0d", passes, totals_word[0],
                         totals_word[1], totals_word[2], totals_word[3], totals_word[4], sched_picture[closed]));
        end
        last_rejected = 1'b0;
      end else begin
        if (last_rejected) fail($sformatf("pass %0d is the second in a row with TOTALS_STABLE 0", passes));
        last_rejected = 1'b1;
        rejected++;
      end
    end
    if (!done) fail("the totals of the last picture were never accepted");
    if (rejected == 0) fail("no pass met a load of the totals");
    step_end(mark, {$sformatf("%0d passes back to back over pictures 2, 3 and 2 at full rate, %0d rejected: ",
                              passes, rejected),
                    "each repeated once, every accepted set the last picture closed before its arm"});
    control(CMD_STOP);
    finish_picture(closed);
    expect_entry(closed, first + 2);
  endtask

  task automatic test_pictures();
    int          finished;
    int          mark;
    int          entry;
    load_case("pictures");
    power_on();
    ring_basics();
    ring_interleave();

    // pictures 1, 0 and 1 back to back with lvl_ready high, each one's settings written during the
    // picture before it
    entry = sched_picture.size();
    push_picture(1);
    push_picture(0);
    push_picture(1);
    configure(1);
    control(CMD_RELEASE);
    settings_in_mid_picture(entry);
    settings_in_mid_picture(entry + 1);
    stop_picture(entry + 2);
    finish_picture(finished);
    expect_entry(finished, entry + 2);
    for (int index = entry; index < entry + 3; index++)
      check_spacing(sched_mb_start[index], sched_mb_start[index] + sched_mbs[index] - 1,
                    $sformatf("picture %0d", sched_picture[index]));
    register_write_rules();

    // STOP and RELEASE in one write from the drained state release the core. Picture 0 has no
    // picture-end flag, so the stop waits for the first beat of picture 2.
    mark = errors;
    entry = sched_picture.size();
    push_picture(0);
    push_picture(2);
    push_picture(3, 1);
    configure(0);
    control(CMD_STOP | CMD_RELEASE);
    reg_expect(REG_STATUS, 16'h0000, ST_DRAINED | ST_STOP_PENDING, "STOP with RELEASE");
    step_end(mark, "STOP with RELEASE from the drained state releases");
    stop_picture(entry);

    // Picture 0 has no picture-end flag, so no load of the totals comes between this arm and the
    // drain, which closes the picture.
    wait_output_started(entry);
    control(CMD_TOTALS_ARM);
    reg_expect(REG_STATUS, ST_STOP_PENDING | ST_TOTALS_STABLE, ST_STOP_PENDING | ST_DRAINED | ST_TOTALS_STABLE,
               "TOTALS_ARM in picture 0");
    finish_picture(finished);
    expect_entry(finished, entry);
    mark = errors;
    reg_expect(REG_STATUS, ST_DRAINED, ST_DRAINED | ST_TOTALS_STABLE, "drained in picture 0");
    step_end(mark, "a stop that completes with picture 0 open closes it and clears TOTALS_STABLE");
    totals_read_drained(sched_picture[entry]);

    // pictures 2 and 3 back to back with random lvl_ready, the last macroblock held back
    entry++;
    ready_random = 1'b1;
    configure(2);
    control(CMD_RELEASE);

    // a stop cancelled by RELEASE
    mark = errors;
    wait_output_started(entry);
    control(CMD_STOP);
    reg_expect(REG_STATUS, ST_STOP_PENDING, ST_STOP_PENDING | ST_DRAINED, "stop pending");
    control(CMD_RELEASE);
    reg_expect(REG_STATUS, 16'h0000, ST_STOP_PENDING | ST_DRAINED, "stop cancelled");
    step_end(mark, "RELEASE cancels a pending stop");
    settings_in_mid_picture(entry);

    // requests outside the drained state, while the last macroblock is held back, so that no picture
    // ends until the TOTALS_STABLE check below
    control(CMD_TOTALS_ARM | CMD_CLEAR_ERRORS);
    mark = errors;
    reg_write(9'(REG_MATRIX + 5), 16'h1234);
    reg_expect(REG_STATUS, ST_ERR_MATRIX, ST_ERRORS | ST_DRAINED | ST_BIST_RUNNING, "matrix write while running");
    control(CMD_CLEAR_ERRORS);
    reg_expect(REG_STATUS, 16'h0000, ST_ERRORS, "CLEAR_ERRORS");
    step_end(mark, "matrix write while running dropped with ERR_MATRIX, cleared by CLEAR_ERRORS");
    mark = errors;
    control(CMD_BIST_START);
    reg_expect(REG_STATUS, ST_ERR_BIST, ST_ERRORS | ST_BIST_RUNNING | ST_BIST_DONE | ST_DRAINED,
               "BIST start while running");
    control(CMD_MATRIX_VALID | CMD_CLEAR_ERRORS);
    reg_expect(REG_STATUS, ST_ERR_MATRIX | ST_MATRICES_VALID, ST_ERRORS | ST_MATRICES_VALID,
               "MATRIX_VALID with CLEAR_ERRORS");
    control(CMD_CLEAR_ERRORS);
    reg_expect(9'(REG_MATRIX + 5), 16'h0000, 16'hFFFF, "matrix read while running");
    reg_expect(REG_STATUS, ST_ERR_MATRIX, ST_ERRORS, "matrix read while running");
    control(CMD_CLEAR_ERRORS);
    control(CMD_STOP | CMD_RELEASE);
    reg_expect(REG_STATUS, ST_MATRICES_VALID, ST_ERRORS | ST_STOP_PENDING | ST_DRAINED | ST_MATRICES_VALID,
               "STOP with RELEASE while running");
    step_end(mark, "BIST start while running sets ERR_BIST, the error wins over CLEAR_ERRORS, STOP with RELEASE");
    mark = errors;
    reg_expect(REG_STATUS, ST_TOTALS_STABLE, ST_TOTALS_STABLE, "TOTALS_STABLE after other CONTROL bits");
    step_end(mark, {"TOTALS_ARM with CLEAR_ERRORS sets TOTALS_STABLE, and STOP, RELEASE, BIST_START, MATRIX_VALID ",
                    "and CLEAR_ERRORS leave it at 1"});
    push_beats(128 * (picture_first_mb[3] + picture_mbs[3] - 1), 128);
    stop_picture(entry + 1);
    finish_picture(finished);
    expect_entry(finished, entry + 1);
    ready_random = 1'b0;
    check_ready_falls();

    mark = errors;
    reg_expect(9'(REG_MATRIX + 5), matrix_mem[128 * loaded_set + 5], 16'hFFFF, "matrix word after a dropped write");
    reg_expect(REG_STATUS, ST_DRAINED | ST_MATRICES_VALID, ST_ERRORS | ST_DRAINED | ST_MATRICES_VALID,
               "status at the end");
    step_end(mark, "dropped writes left the reciprocals unchanged");

    // a settings write racing a picture start, then the picture once more with its own settings
    configure(4);
    control(CMD_RELEASE);
    settings_race_sweep(4);
    wait_output_done();
    reg_write(REG_NEXT_SETTINGS, picture_settings(4));
    entry = sched_picture.size();
    push_picture(4);
    stop_picture(entry);
    finish_picture(finished);
    expect_entry(finished, entry);
    totals_sweep();
    totals_loop();
    check_all_done();
  endtask

  task automatic test_extremes();
    load_case("extremes");
    power_on();
    for (int picture = 0; picture < picture_count; picture++) push_picture(picture);
    run_schedule(0);
    check_all_done();
  endtask

  task automatic test_stop_last();
    int          finished;
    int          mark;
    longint      start;
    load_case("stop_last");
    power_on();

    // stop during the first picture; the preprocessor then has nothing more
    push_picture(0);
    configure(0);
    control(CMD_RELEASE);
    stop_picture(0);
    finish_picture(finished);
    mark = errors;
    expect_entry(finished, 0);
    reg_expect(REG_STATUS, ST_DRAINED | ST_PARKED, ST_DRAINED | ST_PARKED, "parked after pic_last");
    start = cycle;
    while (cycle - start < 2000) @(posedge clk);
    if (!driver_idle()) fail("preprocessor not idle");
    step_end(mark, "stop completes after the picture-end macroblock with the preprocessor idle");

    // stop requested after the last macroblock was taken, while it is still coded
    push_picture(1);
    configure(1);
    control(CMD_RELEASE);
    start = cycle;
    while (!driver_idle() && cycle - start < 20000) @(negedge clk);
    mark = errors;
    control(CMD_STOP);
    finish_picture(finished);
    expect_entry(finished, 1);
    reg_expect(REG_STATUS, ST_DRAINED | ST_PARKED, ST_DRAINED | ST_PARKED, "parked after pic_last");
    step_end(mark, "stop requested after the last macroblock was taken");

    mark = errors;
    start = cycle;
    while (cycle - start < 3000) @(posedge clk);
    reg_expect(REG_STATUS, ST_DRAINED, ST_DRAINED, "still drained");
    step_end(mark, "no further output after the stop");
    check_all_done();
  endtask

  // Framing errors between and inside macroblocks of the first picture. Extra beats and abandoned
  // macroblocks produce no output, so the expected output is the picture itself.
  task automatic test_align();
    int          picture;
    int          first;
    int          finished;
    int          mark;
    longint      start;
    logic [43:0] beat;
    load_case("pictures");
    power_on();
    picture = 0;
    first = picture_first_mb[picture];
    add_entry(picture);

    // beats without pp_mb_first where beat 0 is due
    push_beats(128 * first, 256);
    for (int index = 0; index < 3; index++) push_extra(stim_mem[128 * (first + 5) + 1 + index]);
    configure(picture);
    control(CMD_RELEASE);
    stop_picture(0);
    mark = errors;
    start = cycle;
    while (!driver_idle() && cycle - start < 10000) @(negedge clk);
    reg_expect(REG_STATUS, ST_ERR_ALIGN, ST_ERRORS | ST_DRAINED, "beats without first flag");
    control(CMD_CLEAR_ERRORS);
    reg_expect(REG_STATUS, 16'h0000, ST_ERRORS, "CLEAR_ERRORS");
    step_end(mark, "beats without pp_mb_first at beat 0 set ERR_ALIGN");

    // a first beat 50 beats into a macroblock, after a partial one with other flags
    push_beats(128 * (first + 2), 128);
    beat = stim_mem[128 * (first + 7)];
    beat[38] = 1'b1;
    beat[36:32] = 5'd5;
    push_extra(beat);
    push_beats(128 * (first + 7) + 1, 49);
    push_beats(128 * (first + 3), 128);
    mark = errors;
    start = cycle;
    while (!driver_idle() && cycle - start < 10000) @(negedge clk);
    reg_expect(REG_STATUS, ST_ERR_ALIGN, ST_ERRORS | ST_DRAINED, "first beat inside a macroblock");
    control(CMD_CLEAR_ERRORS);
    step_end(mark, "pp_mb_first 50 beats into a macroblock sets ERR_ALIGN");

    // a first beat at the last beat position, and one right after a first beat
    push_beats(128 * (first + 4), 127);
    push_beats(128 * (first + 4), 128);
    push_beats(128 * (first + 5), 1);
    push_beats(128 * (first + 5), 128);
    mark = errors;
    start = cycle;
    while (!driver_idle() && cycle - start < 10000) @(negedge clk);
    reg_expect(REG_STATUS, ST_ERR_ALIGN, ST_ERRORS | ST_DRAINED, "first beats at beat 127 and beat 1");
    control(CMD_CLEAR_ERRORS);
    step_end(mark, "pp_mb_first at beat 127 and at beat 1 sets ERR_ALIGN");

    // picture 0 has no picture-end flag, so it ends at the first beat of picture 1
    mark = errors;
    push_beats(128 * (first + 6), 128 * (picture_mbs[picture] - 6));
    push_picture(1);
    finish_picture(finished);
    expect_entry(finished, 0);
    reg_expect(REG_STATUS, 16'h0000, ST_ERRORS, "no framing error in clean macroblocks");
    step_end(mark, "macroblocks after framing errors coded as the model");
    run_schedule(1);
    check_all_done();
  endtask

  task automatic bist_run(output longint run_cycles);
    longint start;
    int     mark;
    mark = errors;
    control(CMD_BIST_START);
    start = cycle;
    wait_status(ST_BIST_DONE, ST_BIST_DONE, 20000, "BIST");
    run_cycles = cycle - start;
    reg_expect(REG_STATUS, ST_BIST_DONE | ST_BIST_PASS | ST_DRAINED | ST_TOTALS_STABLE,
               ST_BIST_DONE | ST_BIST_PASS | ST_BIST_RUNNING | ST_MATRICES_VALID | ST_DRAINED | ST_TOTALS_STABLE,
               "BIST result");
    reg_expect(REG_BIST_FAIL, 16'h0000, 16'h0FFF, "BIST_FAIL");
    repeat (5) @(posedge ring_clk);
    if (bist_done !== 1'b1 || bist_fail !== 1'b0) fail($sformatf("BIST pins done %b fail %b after a passing run",
                                                                 bist_done, bist_fail));
    loaded_set = -1;
    matrices_valid = 1'b0;
    step_end(mark, {$sformatf("BIST on the drained block passes (seen done after %0d cycles), ", run_cycles),
                    "pins done 1 fail 0, TOTALS_STABLE still 1"});
  endtask

  // MEMORY FAULTS
  // The SRAM models take a fault from the package sram_fault_pkg and find their macro by its
  // instance path. Macros are listed in the order of the BIST_FAIL bits, with the words and data
  // bits that the BIST compares (the low 32 bits of the first 64 words of a reciprocal memory).
  localparam string MACRO_NAME [12] = '{
    "u_frame.u_mb0.u_macro", "u_frame.u_mb1.u_macro", "u_frame.u_tr.u_macro", "u_frame.u_rc.u_macro",
    "u_frame.u_lv0.u_macro", "u_frame.u_lv1.u_macro",
    "u_field.u_mb0.u_macro", "u_field.u_mb1.u_macro", "u_field.u_tr.u_macro", "u_field.u_rc.u_macro",
    "u_field.u_lv0.u_macro", "u_field.u_lv1.u_macro"};
  localparam int MACRO_WORDS [6] = '{256, 256, 256, 64, 256, 256};
  localparam int MACRO_BITS [6] = '{32, 32, 16, 32, 32, 32};

  task automatic bist_fault_run(input int macro, input sram_fault_pkg::fault_kind_t kind, input int address,
                                input int bit_index, input bit value, input int other = 0);
    int     mark;
    longint start;
    string  what;
    mark = errors;
    what = kind == sram_fault_pkg::FAULT_STUCK ? $sformatf("bit %0d of word %0d stuck at %0d", bit_index, address, value)
         : kind == sram_fault_pkg::FAULT_DECODER ? $sformatf("word %0d decoded as word %0d", address, other)
         : $sformatf("bit %0d of word %0d sets bit %0d of word %0d to %0d", bit_index, address, bit_index, other, value);
    sram_fault_pkg::plant(MACRO_NAME[macro], kind, address, bit_index, value, other);
    control(CMD_BIST_START);
    start = cycle;
    wait_status(ST_BIST_DONE, ST_BIST_DONE, 20000, "BIST with a fault");
    reg_expect(REG_STATUS, ST_DRAINED | ST_BIST_DONE,
               ST_DRAINED | ST_BIST_RUNNING | ST_BIST_DONE | ST_BIST_PASS | ST_ERR_BIST | ST_MATRICES_VALID,
               "BIST result with a fault");
    reg_expect(REG_BIST_FAIL, 16'(1 << macro), 16'hFFFF, "BIST_FAIL with a fault");
    repeat (5) @(posedge ring_clk);
    if (bist_done !== 1'b1 || bist_fail !== 1'b1) fail($sformatf("BIST pins done %b fail %b after a failing run",
                                                                 bist_done, bist_fail));
    sram_fault_pkg::clear();
    step_end(mark, $sformatf("%s, %s: BIST fails after %0d cycles with BIST_FAIL bit %0d alone, pins done 1 fail 1",
                             MACRO_NAME[macro], what, cycle - start, macro));
  endtask

  task automatic test_bist();
    int          mark;
    int          finished;
    int          entry;
    longint      start;
    longint      run_cycles;
    load_case("pictures");
    power_on();

    mark = errors;
    reg_expect(REG_STATUS, ST_AFTER_RESET, 16'hFFFF, "status after reset");
    reg_expect(REG_ID, ID_VALUE, 16'hFFFF, "ID");
    reg_expect(REG_NEXT_SETTINGS, 16'h0000, 16'hFFFF, "NEXT_SETTINGS after reset");
    reg_expect(REG_TOTAL_MBS, 16'h0000, 16'hFFFF, "TOTAL_MBS after reset");
    reg_expect(REG_BIST_FAIL, 16'h0000, 16'hFFFF, "BIST_FAIL after reset");
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) fail("BIST pins not low after reset");
    step_end(mark, "register values after reset");

    // matrix load and BIST on an idle block
    mark = errors;
    load_matrix(picture_set(1), 1'b1);
    control(CMD_MATRIX_VALID);
    matrices_valid = 1'b1;
    reg_expect(REG_STATUS, ST_DRAINED | ST_MATRICES_VALID, ~ST_PARKED, "after MATRIX_VALID");
    step_end(mark, "reciprocal load on an idle block reads back");

    mark = errors;
    control(CMD_BIST_START);
    start = cycle;
    reg_expect(REG_STATUS, ST_BIST_RUNNING, ST_BIST_RUNNING | ST_BIST_DONE | ST_MATRICES_VALID | ST_TOTALS_STABLE,
               "BIST running");
    reg_write(REG_MATRIX, 16'h5555);
    control(CMD_BIST_START);
    control(CMD_MATRIX_VALID);
    wait_status(ST_BIST_DONE, ST_BIST_DONE, 20000, "BIST");
    run_cycles = cycle - start;
    reg_expect(REG_STATUS, ST_DRAINED | ST_BIST_DONE | ST_BIST_PASS | ST_ERR_MATRIX | ST_ERR_BIST,
               ST_DRAINED | ST_BIST_RUNNING | ST_BIST_DONE | ST_BIST_PASS | ST_ERRORS | ST_MATRICES_VALID
               | ST_TOTALS_STABLE, "after BIST");
    reg_expect(REG_BIST_FAIL, 16'h0000, 16'h0FFF, "BIST_FAIL");
    repeat (5) @(posedge ring_clk);
    if (bist_done !== 1'b1 || bist_fail !== 1'b0) fail($sformatf("BIST pins done %b fail %b", bist_done, bist_fail));
    control(CMD_CLEAR_ERRORS);
    reg_expect(REG_STATUS, 16'h0000, ST_ERRORS | ST_TOTALS_STABLE, "CLEAR_ERRORS");
    for (int word = 0; word < 128; word += 63)
      reg_expect(9'(REG_MATRIX + word), 16'h0000, 16'hFFFF, "reciprocal after BIST");
    reg_expect(9'(REG_MATRIX + 127), 16'h0000, 16'hFFFF, "reciprocal after BIST");
    loaded_set = -1;
    matrices_valid = 1'b0;
    step_end(mark, {$sformatf("BIST on an idle block passes (done seen after %0d cycles), ", run_cycles),
                    "requests during it dropped, TOTALS_STABLE kept at 0 from the reset"});

    // the BIST pins follow a ring reset
    mark = errors;
    ring_reset();
    repeat (6) @(posedge ring_clk);
    if (bist_done !== 1'b1 || bist_fail !== 1'b0) fail("BIST pins not restored after a ring reset");
    step_end(mark, "BIST pins low during a ring reset and restored after it");

    // a picture after BIST without a reload is not admitted, since the release is refused
    mark = errors;
    push_picture(1);
    entry = sched_picture.size() - 1;
    reg_write(REG_NEXT_SETTINGS, picture_settings(1));
    control(CMD_RELEASE);
    start = cycle;
    while (cycle - start < 6000) @(posedge clk);
    reg_expect(REG_STATUS, ST_DRAINED | ST_ERR_MATRIX, ST_MATRICES_VALID | ST_DRAINED | ST_ERR_MATRIX | ST_TOTALS_STABLE,
               "release without reciprocals");
    if (monitor_pos != 0 || monitor_beat != 0) fail("output without valid reciprocals");
    control(CMD_CLEAR_ERRORS);
    step_end(mark, "release after BIST without a reload refused with ERR_MATRIX, nothing admitted");

    // after a reload the waiting picture codes as the model
    mark = errors;
    run_schedule(entry);
    step_end(mark, "after a reload the picture codes as the model");
    totals_read_drained(sched_picture[entry]);

    // stop while the next picture's first macroblock is offered, BIST, reload, next picture
    push_picture(2);
    push_picture(3);
    push_picture(1);
    entry = sched_picture.size() - 3;
    configure(2);
    control(CMD_RELEASE);
    wait_output_started(entry);
    reg_write(REG_NEXT_SETTINGS, picture_settings(3));
    start = cycle;
    while (!(drive_holding && drive_taken == sched_beat_start[entry + 1]) && cycle - start < 20000) @(negedge clk);
    control(CMD_STOP);
    finish_picture(finished);
    $display("NOTE the stop took effect after picture %0d", finished >= 0 ? sched_picture[finished] : -1);
    if (finished >= 0) totals_read_drained(sched_picture[finished]);
    bist_run(run_cycles);
    if (finished >= 0) run_schedule(finished + 1);
    check_all_done();

    // a stuck cell, then a decoder fault, in each macro in turn, with TOTALS_STABLE set for the last
    // run's check
    control(CMD_TOTALS_ARM);
    for (int macro = 0; macro < 12; macro++)
      bist_fault_run(macro, sram_fault_pkg::FAULT_STUCK, (37 * macro + 11) % MACRO_WORDS[macro % 6],
                     (7 * macro + 3) % MACRO_BITS[macro % 6], macro % 2 == 0);
    for (int macro = 0; macro < 12; macro++)
      bist_fault_run(macro, sram_fault_pkg::FAULT_DECODER, (53 * macro + 5) % MACRO_WORDS[macro % 6], 0, 1'b0,
                     (53 * macro + 14 + macro) % MACRO_WORDS[macro % 6]);

    // a coupling fault in one macro of each type, upward and downward
    bist_fault_run(0, sram_fault_pkg::FAULT_COUPLING, 20, 9, 1'b1, 130);
    bist_fault_run(8, sram_fault_pkg::FAULT_COUPLING, 201, 15, 1'b0, 3);
    bist_fault_run(9, sram_fault_pkg::FAULT_COUPLING, 12, 31, 1'b1, 40);
    bist_fault_run(5, sram_fault_pkg::FAULT_COUPLING, 250, 0, 1'b0, 77);

    // with the fault cleared the next run passes
    bist_run(run_cycles);
  endtask

  task automatic test_reset_core();
    int          finished;
    int          mark;
    longint      start;
    logic [15:0] value;
    bit          done;
    load_case("pictures");
    power_on();

    // Picture 3 goes first, so that the settings in use at the reset are not zero. Picture 2 follows
    // with other settings from the same reciprocal set.
    push_picture(3);
    push_picture(2);
    push_picture(0);
    push_picture(1);
    push_picture(4);

    // reset 50 beats into a macroblock of the first picture, with its output running and
    // NEXT_SETTINGS holding every bit
    configure(sched_picture[0]);
    control(CMD_RELEASE);
    stop_picture(0);
    wait_output_started(0);
    reg_write(REG_NEXT_SETTINGS, 16'h003F);
    reg_expect(REG_NEXT_SETTINGS, 16'h003F, 16'hFFFF, "NEXT_SETTINGS before a core reset");
    reg_expect(REG_ACTIVE_SETTINGS, picture_settings(sched_picture[0]), 16'hFFFF,
               "ACTIVE_SETTINGS before a core reset");

    // A totals read while the first picture runs, which no picture end can reach, is accepted with
    // zeros. The next read is cut by the reset after its second word.
    mark = errors;
    totals_read_zeros("before the first picture end");
    step_end(mark, "totals read before the first picture end: zeros, TOTALS_STABLE 1");
    for (int index = 0; index < 3; index++) totals_access(index);

    start = cycle;
    while ((drive_taken - sched_beat_start[0]) % 128 != 50 && cycle - start < 20000) @(negedge clk);
    mark = errors;
    $display("NOTE core reset 50 beats into macroblock %0d, %0d macroblocks out", (drive_taken - sched_beat_start[0]) / 128,
             monitor_pos);
    core_reset_begin();
    #(RESET_NS);
    rst_n = 1'b1;
    ring_access(1'b0, REG_NEXT_SETTINGS, 16'h0000, value, done, 1'b0, 1'b1);
    if (!done) fail("access in the first ring cycle after a core reset not completed");
    else if (value !== 16'h0000) fail($sformatf("NEXT_SETTINGS reads %h after a core reset, expected 0", value));
    for (int index = 3; index < TOTALS_ACCESSES; index++) totals_access(index);
    if (totals_status !== ST_AFTER_RESET)
      fail($sformatf("STATUS %h after a core reset between the reads of the totals, expected %h", totals_status,
                     ST_AFTER_RESET));
    reg_write(REG_NEXT_SETTINGS, picture_settings(sched_picture[next_entry]));
    reg_expect(REG_NEXT_SETTINGS, picture_settings(sched_picture[next_entry]), 16'hFFFF, "settings written after reset");
    start = cycle;
    while (!(drive_holding && drive_taken == sched_beat_start[next_entry]) && cycle - start < 20000) @(negedge clk);
    repeat (20) @(posedge clk);
    reg_expect(REG_STATUS, ST_AFTER_RESET, 16'hFFFF, "status after a core reset");
    reg_expect(REG_ACTIVE_SETTINGS, 16'h0000, 16'hFFFF, "ACTIVE_SETTINGS after a core reset");
    reg_expect(REG_TOTAL_MBS, 16'h0000, 16'hFFFF, "TOTAL_MBS after a core reset");
    reg_expect(REG_TOTAL_ZIGZAG_LO, 16'h0000, 16'hFFFF, "TOTAL_ZIGZAG_LO after a core reset");
    totals_read_zeros("after a core reset");
    if (first_cycle_checks < 1) fail("no beat offered in the first cycle after the reset");
    step_end(mark, {"core reset: discard up to the next picture, registers and settings cleared, no ALIGN error, ",
                    "ring access at once, STATUS 0201, a totals read cut by the reset rejected, the next one zeros"});

    // reciprocals kept: MATRIX_VALID alone for the next picture
    mark = errors;
    configure(sched_picture[next_entry]);
    control(CMD_RELEASE);
    stop_picture(next_entry);
    finish_picture(finished);
    expect_entry(finished, next_entry);
    step_end(mark, $sformatf("picture after a core reset codes as the model with the settings written after it (%h)",
                             picture_settings(sched_picture[next_entry])));

    // reset in the middle of a macroblock's read-out
    mark = errors;
    configure(sched_picture[finished + 1]);
    control(CMD_RELEASE);
    stop_picture(finished + 1);
    wait_output_started(finished + 1);
    start = cycle;
    while (monitor_beat != 100 && cycle - start < 20000) @(negedge clk);
    $display("NOTE core reset 100 beats into the read-out of macroblock %0d", monitor_pos);
    core_reset();
    loaded_set = -1;
    run_schedule(next_entry);
    step_end(mark, "core reset during a read-out, reload, next picture codes as the model");
    check_all_done();
  endtask

  task automatic test_reset_ring();
    int          finished;
    int          mark;
    logic [15:0] value;
    logic [15:0] status;
    bit          done;
    load_case("pictures");
    power_on();
    for (int picture = 0; picture < picture_count; picture++) push_picture(picture);
    run_schedule_one(0, finished);
    expect_entry(finished, 0);

    // ring reset one cycle into a settings write, with picture 1 running
    mark = errors;
    configure(sched_picture[1]);
    control(CMD_RELEASE);
    stop_picture(1);
    wait_output_started(1);
    ring_reset_during(1'b1, REG_NEXT_SETTINGS, picture_settings(sched_picture[1]) ^ 16'h0035, 1, 7.0, REG_NEXT_SETTINGS,
                      done, value);
    if (value !== picture_settings(sched_picture[1]) && value !== (picture_settings(sched_picture[1]) ^ 16'h0035))
      fail($sformatf("NEXT_SETTINGS %h after a ring reset during its write", value));
    if (done && value !== (picture_settings(sched_picture[1]) ^ 16'h0035))
      fail("write completed before the ring reset but not performed");
    if (value === picture_settings(sched_picture[1])) $display("NOTE settings write during a ring reset not performed");
    else $display("NOTE settings write during a ring reset performed");
    reg_expect(REG_STATUS, ST_STOP_PENDING, ST_STOP_PENDING | ST_DRAINED, "core state after a ring reset");
    finish_picture(finished);
    expect_entry(finished, 1);
    step_end(mark, "ring reset during a write: performed at most once, core keeps coding and its stop");

    // ring reset during the STOP itself
    mark = errors;
    configure(sched_picture[2]);
    control(CMD_RELEASE);
    wait_output_started(2);
    ring_reset_during(1'b1, REG_CONTROL, CMD_STOP, 2, 7.0, REG_STATUS, done, status);
    if (status[1] === 1'b1) $display("NOTE STOP during a ring reset performed");
    else $display("NOTE STOP during a ring reset not performed");
    if (status[1] !== 1'b1) begin
      if (done) fail("STOP completed before the ring reset but not performed");
      control(CMD_STOP);
    end
    finish_picture(finished);
    expect_entry(finished, 2);
    step_end(mark, "ring reset during STOP, the stop performed once or repeated");

    // ring reset during a read
    mark = errors;
    configure(sched_picture[3]);
    control(CMD_RELEASE);
    stop_picture(3);
    ring_reset_during(1'b0, REG_STATUS, 16'h0000, 0, 32.0, REG_ID, done, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %h in the first ring cycle after a reset", value));
    finish_picture(finished);
    expect_entry(finished, 3);
    step_end(mark, "ring reset during a read, ID read in the first ring cycle after it");
    run_schedule(finished + 1);
    check_all_done();
  endtask

  task automatic run_schedule_one(input int entry, output int finished);
    configure(sched_picture[entry]);
    control(CMD_RELEASE);
    stop_picture(entry);
    finish_picture(finished);
  endtask

  bit background_on = 0;
  bit background_busy = 0;

  task automatic ring_background();
    logic [8:0]  address;
    logic [15:0] value;
    bit          done;
    int          resets;
    background_busy = 1'b1;
    while (background_on) begin
      case (draw_range(ring_state, 0, 5))
        0: address = REG_ID;
        1: address = REG_STATUS;
        2: address = REG_NEXT_SETTINGS;
        3: address = REG_TOTAL_ZIGZAG_LO;
        4: address = REG_ACTIVE_SETTINGS;
        default: address = REG_UNLISTED;
      endcase
      resets = ring_resets;
      ring_access(1'b0, address, 16'h0000, value, done, 1'b1);
      if (done && ring_resets == resets) begin
        if (address == REG_ID && value !== ID_VALUE) fail($sformatf("ID reads %h", value));
        if (address == REG_UNLISTED && value !== 16'h0000) fail($sformatf("unlisted address reads %h", value));
      end
      if (background_on) repeat (draw_range(ring_state, 0, 6)) @(posedge ring_clk);
    end
    background_busy = 1'b0;
  endtask

  task automatic test_reset_both();
    int          mark;
    int          finished;
    int          delay;
    logic [43:0] beat;
    logic [15:0] echo;
    bit          done;
    load_case("pictures");

    // start from the power-up state without a reset, with junk on both inputs
    stall_random = 1'b1;
    ready_random = 1'b1;
    for (int index = 0; index < 300; index++) begin
      beat = 44'({draw(test_state), draw(test_state)});
      beat[43:39] = 5'd0;
      beat[37] = index % 37 == 0;
      push_extra(beat);
    end
    delay = draw_range(test_state, 50, 400);
    for (int index = 0; index < delay; index++) begin
      @(posedge clk);
      if (index % 7 == 0) begin
        ring_in_valid <= draw(test_state) % 2 == 0;
        ring_in_data <= draw(test_state);
      end
    end
    ring_in_valid <= 1'b0;
    #0.7;
    mark = errors;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ports_checked = 1'b1;
    monitor_on = 1'b1;
    ring_access(1'b0, REG_ID, 16'h0000, echo, done, 1'b1, 1'b1);
    if (!done || echo !== ID_VALUE) fail("ID not read in the first ring cycle after both resets");
    step_end(mark, $sformatf("both resets after %0d cycles without reset", delay));

    for (int picture = 0; picture < picture_count; picture++) push_picture(picture);
    run_schedule_one(0, finished);
    expect_entry(finished, 0);
    reg_expect(REG_STATUS, 16'h0000, ST_ERRORS, "no error from the discard after reset");

    // both resets at a random cycle of a picture, with ring reads running
    mark = errors;
    configure(sched_picture[1]);
    control(CMD_RELEASE);
    background_on = 1'b1;
    fork
      ring_background();
    join_none
    delay = draw_range(test_state, 10, 6000);
    repeat (delay) @(posedge clk);
    #(real'(draw_range(test_state, 1, 69)) / 10.0);
    background_on = 1'b0;
    core_reset_begin();
    ring_rst_n = 1'b0;
    $display("NOTE both resets %0d cycles after release; next picture %0d", delay,
             next_entry < sched_picture.size() ? sched_picture[next_entry] : -1);
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    if (ring_busy) fail("ring host still busy when the resets end");
    ring_access(1'b1, REG_NEXT_SETTINGS, 16'h0000, echo, done, 1'b1, 1'b1);
    if (!done) fail("access in the first ring cycle after both resets not completed");
    wait (!background_busy);
    run_schedule(next_entry);
    step_end(mark, "both resets in mid-traffic, the pictures after them code as the model");
    check_all_done();
  endtask

  task automatic test_reset_cdc();
    int          mark;
    int          span;
    int          performed;
    int          cleared;
    int          bist_runs;
    int          offset;
    logic [8:0]  address;
    logic [15:0] value;
    logic [15:0] echo;
    logic [15:0] old_value;
    logic [15:0] status;
    bit          done;
    longint      start;
    power_on();
    ring_basics();
    ring_interleave();

    // length of a write
    reg_write(REG_NEXT_SETTINGS, 16'h0001);
    span = int'(access_cycles) + 30;
    if (span > 120) span = 120;
    $display("NOTE a write takes %0d clk cycles, %0d ring cycles; core reset swept over %0d clk cycles",
             access_cycles, access_ring_cycles, span);

    // core reset at each clk cycle of a reciprocal write, which the reset does not clear
    mark = errors;
    for (offset = 0; offset < span; offset++) begin
      address = 9'(REG_MATRIX + offset % 128);
      value = 16'h8000 | 16'(offset * 37);
      fork
        ring_access(1'b1, address, value, echo, done);
        begin
          @(ring_request_sampled);
          repeat (offset) @(posedge clk);
          #1.3;
          core_reset();
        end
      join
      if (!done || echo !== value) fail($sformatf("offset %0d: reciprocal write done %b echo %h", offset, done, echo));
      reg_expect(address, value, 16'hFFFF, $sformatf("offset %0d: reciprocal after a core reset", offset));
      reg_write(address, ~value);
      reg_expect(address, ~value, 16'hFFFF, $sformatf("offset %0d: next reciprocal write", offset));
    end
    step_end(mark, $sformatf("core reset over %0d cycles of a reciprocal write: performed once, right data", span));

    // core reset at each clk cycle of a settings write, which the reset clears
    mark = errors;
    performed = 0;
    cleared = 0;
    for (offset = 0; offset < span; offset++) begin
      value = 16'(offset % 63 + 1);
      fork
        ring_access(1'b1, REG_NEXT_SETTINGS, value, echo, done);
        begin
          @(ring_request_sampled);
          repeat (offset) @(posedge clk);
          #2.9;
          core_reset();
        end
      join
      if (!done || echo !== value) fail($sformatf("offset %0d: settings write done %b echo %h", offset, done, echo));
      reg_read(REG_NEXT_SETTINGS, old_value);
      if (old_value === value) performed++;
      else if (old_value === 16'h0000) cleared++;
      else fail($sformatf("offset %0d: NEXT_SETTINGS %h after writing %h", offset, old_value, value));
      reg_write(REG_NEXT_SETTINGS, ~value & 16'h003F);
      reg_expect(REG_NEXT_SETTINGS, ~value & 16'h003F, 16'hFFFF, $sformatf("offset %0d: next settings write", offset));
    end
    step_end(mark, $sformatf("core reset over a settings write: %0d kept, %0d cleared by the reset", performed,
                             cleared));

    // ring reset in each half of each ring cycle of a settings write
    span = access_ring_cycles + 3;
    mark = errors;
    performed = 0;
    for (int step = 0; step < 2 * span; step++) begin
      offset = step / 2;
      old_value = 16'(step % 15 + 1);
      value = old_value ^ 16'h0030;
      reg_write(REG_NEXT_SETTINGS, old_value);
      ring_reset_during(1'b1, REG_NEXT_SETTINGS, value, offset, step % 2 != 0 ? 32.0 : 7.0, REG_NEXT_SETTINGS, done,
                        echo);
      if (echo !== old_value && echo !== value) fail($sformatf("offset %0d: NEXT_SETTINGS %h, wrote %h over %h", offset,
                                                           echo, value, old_value));
      if (done && echo !== value) fail($sformatf("offset %0d: completed write not performed", offset));
      if (echo === value) performed++;
      reg_write(REG_NEXT_SETTINGS, 16'h003F);
      reg_expect(REG_NEXT_SETTINGS, 16'h003F, 16'hFFFF, $sformatf("offset %0d: settings write after it", offset));
    end
    step_end(mark, $sformatf("ring reset at %0d points of a settings write: %0d performed, the rest not at all",
                             2 * span, performed));

    // ring reset at each ring cycle of a BIST start: the run happens once or not at all
    mark = errors;
    bist_runs = 0;
    for (int step = 0; step < 2 * span; step++) begin
      offset = step / 2;
      core_reset();
      repeat (3) @(posedge ring_clk);
      ring_reset_during(1'b1, REG_CONTROL, CMD_BIST_START, offset, step % 2 != 0 ? 32.0 : 7.0, REG_STATUS, done,
                        status);
      start = cycle;
      forever begin
        reg_read(REG_STATUS, status);
        if (status[4] === 1'b1) break;
        if (status[3] !== 1'b1 && cycle - start > 1000) break;
        if (cycle - start > 20000) begin
          fail($sformatf("offset %0d: BIST not finished", offset));
          break;
        end
      end
      if (status[4] === 1'b1) begin
        bist_runs++;
        start = cycle;
        while (cycle - start < 600) begin
          reg_read(REG_STATUS, status);
          if ((status & (ST_BIST_RUNNING | ST_BIST_DONE | ST_BIST_PASS | ST_ERR_BIST)) !== (ST_BIST_DONE | ST_BIST_PASS))
            fail($sformatf("offset %0d: STATUS %h after a BIST run", offset, status));
        end
        repeat (5) @(posedge ring_clk);
        if (bist_done !== 1'b1) fail($sformatf("offset %0d: bist_done low after a run", offset));
      end else if (done) begin
        fail($sformatf("offset %0d: BIST start completed but no run", offset));
      end
    end
    step_end(mark, $sformatf("ring reset at %0d points of a BIST start: %0d started one run, none started two",
                             2 * span, bist_runs));
  endtask

  // RUN
  initial begin
    string test;
    int    seed;
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    drive_state ^= 32'(seed) * 32'h9E37_79B9;
    ready_state ^= 32'(seed) * 32'h85EB_CA6B;
    ring_state ^= 32'(seed) * 32'hC2B2_AE35;
    test_state ^= 32'(seed) * 32'h27D4_EB2F;
    watchdog_ns = 3.0e6;
    ring_trace = $test$plusargs("ring_trace");
    $display("NOTE test %s, seed %0d", test, seed);
    case (test)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "pictures": test_pictures();
      "bist": test_bist();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "reset_cdc": test_reset_cdc();
      "extremes": test_extremes();
      "stop_last": test_stop_last();
      "align": test_align();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  task automatic finish_run();
    @(posedge ring_clk);
    if (late_answers > 0) fail($sformatf("%0d ring answers came later than one cycle after the request", late_answers));
    if (frames_out != frames_taken) fail($sformatf("%0d frames on ring_out, %0d of them answers to the host", frames_out,
                                                   frames_taken));
    $display("NOTE %0d beats compared, %0d ring frames, %0d first-cycle checks after a core reset, %0d cycles",
             beats_checked, frames_out, first_cycle_checks, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("NOTE %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
    finish_run();
  end

endmodule
