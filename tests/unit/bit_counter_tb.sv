// Unit testbench of the bit counter against the code-length rules.
module bit_counter_tb;
  import mauke_pkg::*;
  import mauke_vlc_pkg::*;

  localparam int LATENCY = 34;
  localparam int ZIGZAG [64] = '{
    0, 1, 8, 16, 9, 2, 3, 10, 17, 24, 32, 25, 18, 11, 4, 5,
    12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13, 6, 7, 14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63
  };
  localparam int ALTERNATE [64] = '{
    0, 8, 16, 24, 1, 9, 2, 10, 17, 25, 32, 40, 48, 56, 57, 49,
    41, 33, 26, 18, 3, 11, 4, 12, 19, 27, 34, 42, 50, 58, 35, 43,
    51, 59, 20, 28, 5, 13, 6, 14, 21, 29, 36, 44, 52, 60, 37, 45,
    53, 61, 22, 30, 7, 15, 23, 31, 38, 46, 54, 62, 39, 47, 55, 63
  };

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST
  pic_set_t           bank [2];
  logic               lvl_valid = 1'b0;
  logic               lvl_first = 1'b0;
  mb_ctx_t            lvl_ctx = '0;
  logic signed [11:0] lvl_data = '0;
  logic               cost_valid;
  mb_cost_t           cost;
  mb_ctx_t            cost_ctx;

  bit_counter u_bit_counter (
    .clk        (clk),
    .rst_n      (rst_n),
    .bank0      (bank[0]),
    .bank1      (bank[1]),
    .lvl_valid  (lvl_valid),
    .lvl_first  (lvl_first),
    .lvl_ctx    (lvl_ctx),
    .lvl_data   (lvl_data),
    .cost_valid (cost_valid),
    .cost       (cost),
    .cost_ctx   (cost_ctx)
  );

  // REFERENCE
  function automatic int size_of(int difference);
    int magnitude;
    int size;
    magnitude = (difference < 0) ? -difference : difference;
    size = 0;
    while (magnitude > 0) begin
      size++;
      magnitude = magnitude >> 1;
    end
    return size;
  endfunction

  function automatic int dc_cost(bit chroma, int difference);
    return int'(dc_bits(chroma, 4'(size_of(difference))));
  endfunction

  // AC and end-of-block bits of one block under one scan
  function automatic int block_bits(int levels [64], bit alternate, bit b15);
    int run;
    int total;
    int magnitude;
    int position;
    run = 0;
    total = 0;
    for (int step = 1; step < 64; step++) begin
      position = alternate ? ALTERNATE[step] : ZIGZAG[step];
      magnitude = (levels[position] < 0) ? -levels[position] : levels[position];
      if (magnitude == 0) begin
        run++;
      end else begin
        if (magnitude > 41) begin
          magnitude = 41;
        end
        if (run >= 32) begin
          total += 24;
        end else if (b15) begin
          total += int'(ac_bits_b15(5'(run), 6'(magnitude)));
        end else begin
          total += int'(ac_bits_b14(5'(run), 6'(magnitude)));
        end
        run = 0;
      end
    end
    return total + (b15 ? 4 : 2);
  endfunction

  typedef struct {
    mb_cost_t cost;
    mb_ctx_t  ctx;
    longint   last_cycle;
  } expected_t;

  expected_t expected [$];

  function automatic mb_cost_t reference_cost(int levels [8][64], bit b15);
    mb_cost_t result;
    int zigzag_total;
    int alternate_total;
    int dc_total;
    zigzag_total = 0;
    alternate_total = 0;
    for (int block = 0; block < 8; block++) begin
      zigzag_total += block_bits(levels[block], 1'b0, b15);
      alternate_total += block_bits(levels[block], 1'b1, b15);
    end
    dc_total = dc_cost(1'b0, levels[1][0] - levels[0][0]);
    dc_total += dc_cost(1'b0, levels[2][0] - levels[1][0]);
    dc_total += dc_cost(1'b0, levels[3][0] - levels[2][0]);
    dc_total += dc_cost(1'b1, levels[6][0] - levels[4][0]);
    dc_total += dc_cost(1'b1, levels[7][0] - levels[5][0]);
    result.cost_zigzag = 16'(zigzag_total + dc_total);
    result.cost_alternate = 16'(alternate_total + dc_total);
    result.dc_first_y = 11'(levels[0][0]);
    result.dc_first_cb = 11'(levels[4][0]);
    result.dc_first_cr = 11'(levels[5][0]);
    result.dc_last_y = 11'(levels[3][0]);
    result.dc_last_cb = 11'(levels[6][0]);
    result.dc_last_cr = 11'(levels[7][0]);
    return result;
  endfunction

  // STIMULUS
  int macroblocks_sent = 0;
  int previous_set = -1;
  int highest_cost = 0;

  function automatic int draw_magnitude(int kind);
    case (kind)
      0: return $urandom_range(1, 3);
      1: return $urandom_range(1, 45);
      2: return $urandom_range(30, 50);
      default: return $urandom_range(1, 2048);
    endcase
  endfunction

  // Levels of one block, by pattern: random density, all zero, all at the
  // limits, or a single level placed to give a run of 30, 31, 32 or 62.
  task automatic draw_block(int pattern, output int levels [64]);
    int density;
    int kind;
    int magnitude;
    int step;
    density = $urandom_range(0, 4);
    kind = $urandom_range(0, 3);
    for (int position = 1; position < 64; position++) begin
      levels[position] = 0;
    end
    case (pattern)
      0: begin
        for (int position = 1; position < 64; position++) begin
          if ($urandom_range(0, 99) < 4 + 24 * density) begin
            magnitude = draw_magnitude(kind);
            levels[position] = ($urandom_range(0, 1) == 1) ? -magnitude : magnitude;
            if (levels[position] == 2048) begin
              levels[position] = 2047;
            end
          end
        end
      end
      1: begin
      end
      2: begin
        for (int position = 1; position < 64; position++) begin
          levels[position] = ($urandom_range(0, 1) == 1) ? -2048 : 2047;
        end
      end
      default: begin
        step = ($urandom_range(0, 3) == 0) ? 63 : $urandom_range(31, 33);
        magnitude = ($urandom_range(0, 1) == 1) ? 1 : $urandom_range(1, 41);
        if ($urandom_range(0, 1) == 1) begin
          levels[ZIGZAG[step]] = magnitude;
        end else begin
          levels[ALTERNATE[step]] = -magnitude;
        end
      end
    endcase
    case ($urandom_range(0, 5))
      0: levels[0] = 0;
      1: levels[0] = 2047;
      2: levels[0] = $urandom_range(0, 255);
      default: levels[0] = $urandom_range(0, 2047);
    endcase
  endtask

  task automatic send_macroblock(int gap_cycles, int pattern_mode);
    mb_ctx_t ctx;
    int set_index;
    int levels [8][64];
    int pattern;
    expected_t item;
    repeat (gap_cycles) begin
      @(negedge clk);
      lvl_valid = 1'b0;
      lvl_first = 1'b0;
      lvl_data = 12'($urandom);
      lvl_ctx = mb_ctx_t'($urandom);
    end
    ctx = mb_ctx_t'($urandom);
    set_index = int'(ctx.set_index);
    for (int block = 0; block < 8; block++) begin
      pattern = (pattern_mode >= 0) ? pattern_mode : (($urandom_range(0, 3) == 0) ? $urandom_range(1, 3) : 0);
      draw_block(pattern, levels[block]);
    end
    for (int element = 0; element < 512; element++) begin
      @(negedge clk);
      if (element == 0 && set_index != previous_set) begin
        bank[set_index] = pic_set_t'($urandom);
      end
      lvl_valid = 1'b1;
      lvl_first = (element == 0);
      lvl_ctx = (element == 0) ? ctx : mb_ctx_t'($urandom);
      lvl_data = 12'(levels[element / 64][8 * (element % 8) + (element % 64) / 8]);
    end
    item.cost = reference_cost(levels, bank[set_index].intra_vlc_format);
    item.ctx = ctx;
    item.last_cycle = cycle;
    expected.push_back(item);
    if (int'(item.cost.cost_zigzag) > highest_cost) begin
      highest_cost = int'(item.cost.cost_zigzag);
    end
    if (int'(item.cost.cost_alternate) > highest_cost) begin
      highest_cost = int'(item.cost.cost_alternate);
    end
    previous_set = set_index;
    macroblocks_sent++;
  endtask

  task automatic drain;
    @(negedge clk);
    lvl_valid = 1'b0;
    lvl_first = 1'b0;
    repeat (LATENCY + 70) @(negedge clk);
  endtask

  // CHECKER
  int macroblocks_checked = 0;
  int errors = 0;

  always @(posedge clk) begin
    expected_t item;
    if (rst_n && cost_valid) begin
      if (expected.size() == 0) begin
        $error("cost_valid with no macroblock sent, cycle %0d", cycle);
        errors++;
      end else begin
        item = expected.pop_front();
        if (cost != item.cost) begin
          $error("macroblock %0d: cost zigzag %0d alternate %0d dc %0d %0d %0d %0d %0d %0d, expected %0d %0d dc %0d %0d %0d %0d %0d %0d",
                 macroblocks_checked, cost.cost_zigzag, cost.cost_alternate,
                 cost.dc_first_y, cost.dc_first_cb, cost.dc_first_cr, cost.dc_last_y, cost.dc_last_cb, cost.dc_last_cr,
                 item.cost.cost_zigzag, item.cost.cost_alternate,
                 item.cost.dc_first_y, item.cost.dc_first_cb, item.cost.dc_first_cr,
                 item.cost.dc_last_y, item.cost.dc_last_cb, item.cost.dc_last_cr);
          errors++;
        end
        if (cost_ctx != item.ctx) begin
          $error("macroblock %0d: context %h, expected %h", macroblocks_checked, cost_ctx, item.ctx);
          errors++;
        end
        if (cycle - item.last_cycle != longint'(LATENCY)) begin
          $error("macroblock %0d: latency %0d cycles, expected %0d", macroblocks_checked, cycle - item.last_cycle,
                 LATENCY);
          errors++;
        end
        macroblocks_checked++;
      end
    end
  end

  // TEST SEQUENCE
  initial begin
    bank[0] = '0;
    bank[1] = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Random blocks, back to back and with gaps
    for (int index = 0; index < 40; index++) begin
      send_macroblock(0, -1);
    end
    for (int index = 0; index < 40; index++) begin
      send_macroblock(($urandom_range(0, 3) == 0) ? $urandom_range(40, 120) : $urandom_range(1, 8), -1);
    end
    drain();

    // All zero, all at the limits, and long runs
    for (int pattern = 1; pattern < 4; pattern++) begin
      for (int index = 0; index < 6; index++) begin
        send_macroblock(($urandom_range(0, 1) == 1) ? 0 : $urandom_range(1, 70), pattern);
      end
    end
    drain();

    if (expected.size() != 0) begin
      $error("%0d macroblocks gave no cost", expected.size());
      errors++;
    end
    if (errors == 0) begin
      $display("PASS bit_counter_tb: %0d of %0d macroblocks, latency %0d cycles, highest cost %0d bits",
               macroblocks_checked, macroblocks_sent, LATENCY, highest_cost);
    end else begin
      $display("FAIL bit_counter_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
