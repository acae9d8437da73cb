// Unit testbench of the quantizer and level store against the quantization formulas.
module quantizer_tb;
  import mauke_pkg::*;

  localparam int LATENCY = 6;
  localparam int NONLINEAR_SCALE [32] = '{
    1, 1, 2, 3, 4, 5, 6, 7, 8, 10, 12, 14, 16, 18, 20, 22,
    24, 28, 32, 36, 40, 44, 48, 52, 56, 64, 72, 80, 88, 96, 104, 112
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
  logic               coef_valid = 1'b0;
  logic               coef_first = 1'b0;
  mb_ctx_t            coef_ctx = '0;
  logic signed [11:0] coef_data = '0;
  logic               rc_ren;
  logic [5:0]         rc_addr;
  logic [63:0]        rc_q;
  logic               lvl_valid;
  logic               lvl_first;
  mb_ctx_t            lvl_ctx;
  logic signed [11:0] lvl_data;

  quantizer u_quantizer (
    .clk        (clk),
    .rst_n      (rst_n),
    .bank0      (bank[0]),
    .bank1      (bank[1]),
    .coef_valid (coef_valid),
    .coef_first (coef_first),
    .coef_ctx   (coef_ctx),
    .coef_data  (coef_data),
    .rc_ren     (rc_ren),
    .rc_addr    (rc_addr),
    .rc_q       (rc_q),
    .lvl_valid  (lvl_valid),
    .lvl_first  (lvl_first),
    .lvl_ctx    (lvl_ctx),
    .lvl_data   (lvl_data)
  );

  logic [1:0]         lv_men;
  logic [7:0]         lv_addr;
  logic [31:0]        lv_din;
  logic [31:0]        lv_bm;

  level_store u_level_store (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (1'b0),
    .lvl_valid (lvl_valid),
    .lvl_first (lvl_first),
    .lvl_ctx   (lvl_ctx),
    .lvl_data  (lvl_data),
    .lv_men    (lv_men),
    .lv_addr   (lv_addr),
    .lv_din    (lv_din),
    .lv_bm     (lv_bm)
  );

  // RECIPROCAL MEMORY
  // A read with rc_ren high in cycle t is captured at the end of cycle t + 1,
  // as the memory wrapper does. Position p of component c is lane p[4:3] of
  // word {c, p[5], p[2:0]}, and words 32 to 63 hold a pattern that no read
  // may return.
  logic [31:0] reciprocal [64];
  logic [63:0] memory [64];
  logic        read_pending = 1'b0;
  logic [5:0]  read_address;

  int reads = 0;

  always @(posedge clk) begin
    if (rc_ren) begin
      reads++;
    end
    read_pending <= rc_ren;
    read_address <= rc_addr;
    if (read_pending) begin
      rc_q <= memory[read_address];
    end
  end

  task automatic fill_memory();
    logic [5:0] word;
    for (int address = 32; address < 64; address++) begin
      memory[address] = {4{16'hDEAD}};
    end
    for (int position = 0; position < 64; position++) begin
      for (int component = 0; component < 2; component++) begin
        word = {1'b0, 1'(component), 1'(position >> 5), 3'(position)};
        memory[word][16 * ((position >> 3) % 4) +: 16] = reciprocal[position][16 * component +: 16];
      end
    end
  endtask

  // ACCESSES PER MACROBLOCK
  // A read or write belongs to the macroblock of the element one cycle before it.
  int reads_in [int];
  int writes_in [int];
  int coef_macroblock = -1;
  int lvl_macroblock = -1;

  always @(posedge clk) begin
    if (rst_n && rc_ren) begin
      reads_in[coef_macroblock] = reads_in.exists(coef_macroblock) ? reads_in[coef_macroblock] + 1 : 1;
    end
    if (rst_n && (lv_men != 2'b00)) begin
      writes_in[lvl_macroblock] = writes_in.exists(lvl_macroblock) ? writes_in[lvl_macroblock] + 1 : 1;
    end
    if (coef_valid && coef_first) begin
      coef_macroblock++;
    end
    if (lvl_valid && lvl_first) begin
      lvl_macroblock++;
    end
  end

  // REFERENCE
  function automatic int reference_level(int coefficient, int position, bit chroma, pic_set_t settings,
                                         int code, logic [31:0] word);
    int shift;
    int value;
    int limit;
    int scale;
    longint scale_reciprocal;
    longint magnitude;
    longint weight_reciprocal;
    longint product;
    longint level;
    if (position == 0) begin
      shift = 3 - int'(settings.intra_dc_precision);
      value = (shift == 0) ? coefficient : ((coefficient + (1 << (shift - 1))) >>> shift);
      limit = (1 << (8 + int'(settings.intra_dc_precision))) - 1;
      if (value < 0) begin
        value = 0;
      end
      if (value > limit) begin
        value = limit;
      end
      return value;
    end
    if (code == 0) begin
      code = 1;
    end
    scale = settings.q_scale_type ? NONLINEAR_SCALE[code] : 2 * code;
    scale_reciprocal = (longint'(131072) + longint'(scale)) / (longint'(2) * longint'(scale));
    magnitude = (coefficient < 0) ? -longint'(coefficient) : longint'(coefficient);
    weight_reciprocal = chroma ? longint'(word[31:16]) : longint'(word[15:0]);
    product = (magnitude * weight_reciprocal) >> 6;
    level = (product * scale_reciprocal + (longint'(1) << 21)) >> 22;
    if (level > 2047) begin
      level = 2047;
    end
    return (coefficient < 0) ? -int'(level) : int'(level);
  endfunction

  typedef struct {
    int      level;
    bit      first;
    mb_ctx_t ctx;
    longint  cycle;
  } expected_t;

  expected_t expected [$];

  typedef struct {
    logic [1:0]  men;
    logic [7:0]  addr;
    logic [31:0] din;
    logic [31:0] bm;
    longint      cycle;
  } write_t;

  write_t expected_writes [$];

  // STIMULUS
  int coefficient_mode;
  int macroblocks_sent = 0;
  int previous_set = -1;

  function automatic int draw_coefficient(int position);
    int pick;
    pick = $urandom_range(0, 99);
    if (coefficient_mode == 1 || pick < 10) begin
      case ($urandom_range(0, 9))
        0: return -2048;
        1: return -2047;
        2: return 2047;
        3: return 2046;
        4: return -1;
        5: return 1;
        6: return 0;
        7: return -4;
        8: return 4;
        default: return -2;
      endcase
    end
    if (pick < 40) begin
      return $urandom_range(0, 40) - 20;
    end
    if (pick < 60 && position == 0) begin
      return $urandom_range(0, 2047);
    end
    return $urandom_range(0, 4095) - 2048;
  endfunction

  task automatic load_reciprocals(int kind);
    int weight;
    logic [15:0] value [2];
    for (int position = 0; position < 64; position++) begin
      for (int component = 0; component < 2; component++) begin
        case (kind)
          0: begin
            weight = $urandom_range(1, 255);
            value[component] = 16'((65536 * 2 + weight) / (2 * weight) > 65535 ? 65535 : (65536 * 2 + weight) / (2 * weight));
          end
          1: begin
            value[component] = 16'($urandom);
          end
          2: begin
            value[component] = 16'hFFFF;
          end
          default: begin
            value[component] = ($urandom_range(0, 1) == 1) ? 16'h0001 : 16'h0000;
          end
        endcase
      end
      reciprocal[position] = {value[1], value[0]};
    end
    fill_memory();
  endtask

  // One macroblock, with a new settings bank when the bank index changes.
  // A given scale type switches to the other bank so that it can be set.
  task automatic send_macroblock(int gap_cycles, int code = -1, int nonlinear = -1);
    mb_ctx_t ctx;
    int set_index;
    int coefficient;
    int position;
    int level;
    int block_level [64];
    repeat (gap_cycles) begin
      @(negedge clk);
      coef_valid = 1'b0;
      coef_first = 1'b0;
      coef_data = 12'($urandom);
      coef_ctx = mb_ctx_t'($urandom);
    end
    ctx = mb_ctx_t'($urandom);
    case ($urandom_range(0, 9))
      0: ctx.qscale_code = 5'd0;
      1: ctx.qscale_code = 5'd1;
      2: ctx.qscale_code = 5'd31;
      default: ctx.qscale_code = 5'($urandom);
    endcase
    if (code >= 0) begin
      ctx.qscale_code = 5'(code);
    end
    if (nonlinear >= 0) begin
      ctx.set_index = (previous_set == 0);
    end
    set_index = int'(ctx.set_index);
    for (int element = 0; element < 512; element++) begin
      @(negedge clk);
      if (element == 0 && set_index != previous_set) begin
        bank[set_index] = pic_set_t'($urandom);
        if (nonlinear >= 0) begin
          bank[set_index].q_scale_type = 1'(nonlinear);
        end
      end
      position = 8 * (element % 8) + (element % 64) / 8;
      coefficient = draw_coefficient(position);
      coef_valid = 1'b1;
      coef_first = (element == 0);
      coef_ctx = (element == 0) ? ctx : mb_ctx_t'($urandom);
      coef_data = 12'(coefficient);
      level = reference_level(coefficient, position, element >= 256, bank[set_index], int'(ctx.qscale_code),
                              reciprocal[position]);
      expected.push_back('{level: level, first: (element == 0), ctx: ctx, cycle: cycle});
      block_level[position] = level;
      if (position % 2 == 1) begin
        expected_writes.push_back('{
          men: ctx.lv_index ? 2'b10 : 2'b01,
          addr: 8'(32 * (element / 64) + position / 2),
          din: {16'(level), 16'(block_level[position - 1])},
          bm: 32'hFFFF_FFFF,
          cycle: cycle
        });
      end
    end
    previous_set = set_index;
    macroblocks_sent++;
  endtask

  task automatic drain;
    @(negedge clk);
    coef_valid = 1'b0;
    coef_first = 1'b0;
    repeat (LATENCY + 4) @(negedge clk);
  endtask

  // CHECKER
  int levels_checked = 0;
  int macroblocks_checked = 0;
  int errors = 0;

  always @(posedge clk) begin
    expected_t item;
    if (rst_n && lvl_valid) begin
      if (expected.size() == 0) begin
        $error("level out with none expected at cycle %0d", cycle);
        errors++;
      end else begin
        item = expected.pop_front();
        if (int'(lvl_data) != item.level) begin
          $error("level %0d, expected %0d, element %0d", lvl_data, item.level, levels_checked % 512);
          errors++;
        end
        if (lvl_first != item.first) begin
          $error("lvl_first %0b at element %0d", lvl_first, levels_checked % 512);
          errors++;
        end
        if (item.first && lvl_ctx != item.ctx) begin
          $error("context %h, expected %h", lvl_ctx, item.ctx);
          errors++;
        end
        if (cycle - item.cycle != longint'(LATENCY)) begin
          $error("latency %0d cycles, expected %0d", cycle - item.cycle, LATENCY);
          errors++;
        end
        levels_checked++;
        if (item.first) begin
          macroblocks_checked++;
        end
      end
    end
  end

  int writes_checked = 0;

  always @(posedge clk) begin
    write_t write;
    if (rst_n && (lv_men != 2'b00)) begin
      if (expected_writes.size() == 0) begin
        $error("level write with none expected at cycle %0d", cycle);
        errors++;
      end else begin
        write = expected_writes.pop_front();
        if (lv_men != write.men || lv_addr != write.addr || lv_din != write.din || lv_bm != write.bm) begin
          $error("level write %b %h %h %h, expected %b %h %h %h", lv_men, lv_addr, lv_din, lv_bm,
                 write.men, write.addr, write.din, write.bm);
          errors++;
        end
        // A word is written in the cycle after its second level, as each half was before
        if (cycle - write.cycle != longint'(LATENCY + 1)) begin
          $error("level write %0d cycles after its element went in, expected %0d", cycle - write.cycle, LATENCY + 1);
          errors++;
        end
        writes_checked++;
      end
    end
  end

  // TEST SEQUENCE
  initial begin
    bank[0] = '0;
    bank[1] = '0;
    load_reciprocals(0);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Matrix weights, back to back and with gaps
    coefficient_mode = 0;
    for (int index = 0; index < 12; index++) begin
      send_macroblock(0);
    end
    for (int index = 0; index < 12; index++) begin
      send_macroblock($urandom_range(1, 40));
    end
    drain();

    // Extreme coefficients against every kind of reciprocal
    for (int kind = 0; kind < 4; kind++) begin
      load_reciprocals(kind);
      coefficient_mode = 1;
      for (int index = 0; index < 4; index++) begin
        send_macroblock(($urandom_range(0, 1) == 1) ? 0 : $urandom_range(1, 5));
      end
      coefficient_mode = 0;
      for (int index = 0; index < 4; index++) begin
        send_macroblock(0);
      end
      drain();
    end

    // Every scale code of both scale types
    load_reciprocals(1);
    for (int nonlinear = 0; nonlinear < 2; nonlinear++) begin
      for (int code = 0; code < 32; code++) begin
        send_macroblock(($urandom_range(0, 1) == 1) ? 0 : $urandom_range(1, 3), code, nonlinear);
      end
    end
    drain();

    if (reads != 128 * macroblocks_sent) begin
      $error("%0d reciprocal reads for %0d macroblocks", reads, macroblocks_sent);
      errors++;
    end
    for (int index = 0; index < macroblocks_sent; index++) begin
      if (!reads_in.exists(index) || reads_in[index] != 128 || !writes_in.exists(index) || writes_in[index] != 256) begin
        $error("macroblock %0d: %0d reciprocal reads and %0d level writes, expected 128 and 256", index,
               reads_in.exists(index) ? reads_in[index] : 0, writes_in.exists(index) ? writes_in[index] : 0);
        errors++;
      end
    end
    if (reads_in.num() != macroblocks_sent || writes_in.num() != macroblocks_sent) begin
      $error("reads in %0d and writes in %0d macroblocks, expected %0d", reads_in.num(), writes_in.num(),
             macroblocks_sent);
      errors++;
    end
    if (expected.size() != 0 || expected_writes.size() != 0) begin
      $error("%0d levels and %0d writes never came out", expected.size(), expected_writes.size());
      errors++;
    end
    if (errors == 0) begin
      $display("PASS quantizer_tb: %0d levels, %0d reciprocal reads and %0d level writes in %0d of %0d macroblocks,",
               levels_checked, reads, writes_checked, macroblocks_checked, macroblocks_sent);
      $display("latency %0d cycles", LATENCY);
    end else begin
      $display("FAIL quantizer_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
