// Unit testbench of the forward DCT chain dct_row, transpose and dct_col.
module dct_tb;
  import mauke_pkg::*;

  localparam int ROW_LATENCY = 11;
  localparam int TRANSPOSE_LATENCY = 53;
  localparam int COL_LATENCY = 11;
  localparam int G_MAX = (1 << (ROW_BITS - 1)) - 1;
  localparam int G_MIN = -(1 << (ROW_BITS - 1));

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // STREAMS
  logic                       smp_valid = 1'b0;
  logic                       smp_first = 1'b0;
  mb_ctx_t                    smp_ctx = '0;
  logic [7:0]                 smp_data = '0;

  logic                       rowc_valid;
  logic                       rowc_first;
  mb_ctx_t                    rowc_ctx;
  logic signed [ROW_BITS-1:0] rowc_data;

  logic                       colin_valid;
  logic                       colin_first;
  mb_ctx_t                    colin_ctx;
  logic signed [ROW_BITS-1:0] colin_data;

  logic                       coef_valid;
  logic                       coef_first;
  mb_ctx_t                    coef_ctx;
  logic signed [11:0]         coef_data;

  // Column stream driven directly, to reach the clip and the full sum range
  logic                       direct_valid = 1'b0;
  logic                       direct_first = 1'b0;
  mb_ctx_t                    direct_ctx = '0;
  logic signed [ROW_BITS-1:0] direct_data = '0;

  logic                       direct_coef_valid;
  logic                       direct_coef_first;
  mb_ctx_t                    direct_coef_ctx;
  logic signed [11:0]         direct_coef_data;

  logic                       tr_a_men;
  logic                       tr_a_wen;
  logic [7:0]                 tr_a_addr;
  logic [15:0]                tr_a_din;
  logic                       tr_b_men;
  logic                       tr_b_ren;
  logic [7:0]                 tr_b_addr;
  logic [15:0]                tr_b_q;

  // DEVICES UNDER TEST
  dct_row u_row (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (1'b0),
    .smp_valid  (smp_valid),
    .smp_first  (smp_first),
    .smp_ctx    (smp_ctx),
    .smp_data   (smp_data),
    .rowc_valid (rowc_valid),
    .rowc_first (rowc_first),
    .rowc_ctx   (rowc_ctx),
    .rowc_data  (rowc_data)
  );

  transpose u_transpose (
    .clk         (clk),
    .rst_n       (rst_n),
    .rowc_valid  (rowc_valid),
    .rowc_first  (rowc_first),
    .rowc_ctx    (rowc_ctx),
    .rowc_data   (rowc_data),
    .colin_valid (colin_valid),
    .colin_first (colin_first),
    .colin_ctx   (colin_ctx),
    .colin_data  (colin_data),
    .tr_a_men    (tr_a_men),
    .tr_a_wen    (tr_a_wen),
    .tr_a_addr   (tr_a_addr),
    .tr_a_din    (tr_a_din),
    .tr_b_men    (tr_b_men),
    .tr_b_ren    (tr_b_ren),
    .tr_b_addr   (tr_b_addr),
    .tr_b_q      (tr_b_q)
  );

  dct_col u_col (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .colin_valid (colin_valid),
    .colin_first (colin_first),
    .colin_ctx   (colin_ctx),
    .colin_data  (colin_data),
    .coef_valid  (coef_valid),
    .coef_first  (coef_first),
    .coef_ctx    (coef_ctx),
    .coef_data   (coef_data)
  );

  dct_col u_col_direct (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .colin_valid (direct_valid),
    .colin_first (direct_first),
    .colin_ctx   (direct_ctx),
    .colin_data  (direct_data),
    .coef_valid  (direct_coef_valid),
    .coef_first  (direct_coef_first),
    .coef_ctx    (direct_coef_ctx),
    .coef_data   (direct_coef_data)
  );

  // TRANSPOSE MEMORY
  // Two-port 256x16 with the wrapper's capture register behind port B, so a
  // read issued in cycle t is in tr_b_q in cycle t + 2. Reads of words never
  // written return the random start contents and fail the data checks.
  logic [15:0] tr_mem [256];
  logic [15:0] tr_dout;
  logic        tr_read_done = 1'b0;

  initial begin
    for (int address = 0; address < 256; address++) begin
      tr_mem[address] = 16'($urandom);
    end
    tr_dout = 16'($urandom);
    tr_b_q = 16'($urandom);
  end

  always @(posedge clk) begin
    if (tr_a_men & tr_a_wen) begin
      tr_mem[tr_a_addr] <= tr_a_din;
    end
    if (tr_b_men & tr_b_ren) begin
      tr_dout <= tr_mem[tr_b_addr];
    end
    tr_read_done <= tr_b_men & tr_b_ren;
    if (tr_read_done) begin
      tr_b_q <= tr_dout;
    end
  end

  // ERROR COUNT
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    if (tr_a_men & (tr_a_addr[7] | !tr_a_wen)) begin
      fail($sformatf("port A access at %0d with wen %0b", tr_a_addr, tr_a_wen));
    end
    if (tr_b_men & (tr_b_addr[7] | !tr_b_ren)) begin
      fail($sformatf("port B access at %0d with ren %0b", tr_b_addr, tr_b_ren));
    end
    if (tr_a_men & (tr_a_din[15:ROW_BITS-1] != {(17 - ROW_BITS){tr_a_din[15]}})) begin
      fail($sformatf("port A data %h is not sign-extended", tr_a_din));
    end
    if (tr_a_men & tr_b_men & (tr_a_addr == tr_b_addr)) begin
      fail($sformatf("read and write of word %0d in one cycle", tr_a_addr));
    end
    if (!rst_n & (rowc_valid | colin_valid | coef_valid | direct_coef_valid | tr_a_men | tr_b_men)) begin
      fail("valid or memory enable during reset");
    end
  end

  // REFERENCE ARITHMETIC
  int coef_table [8][8];

  function automatic int round_real(real value);
    if (value >= 0.0) begin
      return $rtoi(value + 0.5);
    end
    return -$rtoi(0.5 - value);
  endfunction

  function automatic longint rnd(longint value, int shift);
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  initial begin
    real pi;
    real scale;
    pi = 4.0 * $atan(1.0);
    for (int u = 0; u < 8; u++) begin
      scale = (u == 0) ? 1.0 / $sqrt(2.0) : 1.0;
      for (int x = 0; x < 8; x++) begin
        coef_table[u][x] = round_real(8192.0 * scale / 2.0 * $cos(real'((2 * x + 1) * u) * pi / 16.0));
        if (coef_table[u][x] != int'(DCT_COEF[u][x])) begin
          fail($sformatf("DCT_COEF[%0d][%0d] is %0d, formula gives %0d", u, x, DCT_COEF[u][x], coef_table[u][x]));
        end
      end
    end
  end

  // One block of samples s[y][x] and its row and column results
  int samples [8][8];
  int row_result [8][8];                               // G[y][u]
  int col_result [8][8];                               // F[v][u]

  task automatic transform_block();
    longint sum;
    for (int y = 0; y < 8; y++) begin
      for (int u = 0; u < 8; u++) begin
        sum = 0;
        for (int x = 0; x < 8; x++) begin
          sum += longint'(coef_table[u][x]) * samples[y][x];
        end
        row_result[y][u] = int'(rnd(sum, COEF_FRAC - ROW_FRAC));
      end
    end
  endtask

  task automatic transform_columns();
    longint sum;
    for (int u = 0; u < 8; u++) begin
      for (int v = 0; v < 8; v++) begin
        sum = 0;
        for (int y = 0; y < 8; y++) begin
          sum += longint'(coef_table[v][y]) * row_result[y][u];
        end
        sum = rnd(sum, COEF_FRAC + ROW_FRAC);
        col_result[v][u] = (sum > 2047) ? 2047 : (sum < -2048) ? -2048 : int'(sum);
      end
    end
  endtask

  // EXPECTED STREAMS
  int      rowc_expect [$];
  int      colin_expect [$];
  int      coef_expect [$];
  int      direct_expect [$];
  mb_ctx_t rowc_ctx_expect [$];
  mb_ctx_t colin_ctx_expect [$];
  mb_ctx_t coef_ctx_expect [$];
  mb_ctx_t direct_ctx_expect [$];
  longint  smp_first_cycle [$];
  longint  rowc_first_cycle [$];
  longint  colin_first_cycle [$];
  longint  direct_first_cycle [$];

  int clipped = 0;
  int rowc_checked = 0;
  int colin_checked = 0;
  int coef_checked = 0;
  int direct_checked = 0;

  function automatic mb_ctx_t random_ctx();
    return mb_ctx_t'($bits(mb_ctx_t)'($urandom));
  endfunction

  task automatic expect_chain_block();
    transform_block();
    transform_columns();
    for (int y = 0; y < 8; y++) begin
      for (int u = 0; u < 8; u++) begin
        rowc_expect.push_back(row_result[y][u]);
      end
    end
    for (int u = 0; u < 8; u++) begin
      for (int y = 0; y < 8; y++) begin
        colin_expect.push_back(row_result[y][u]);
      end
    end
    for (int u = 0; u < 8; u++) begin
      for (int v = 0; v < 8; v++) begin
        coef_expect.push_back(col_result[v][u]);
      end
    end
  endtask

  task automatic expect_direct_block();
    transform_columns();
    for (int u = 0; u < 8; u++) begin
      for (int v = 0; v < 8; v++) begin
        direct_expect.push_back(col_result[v][u]);
        if (col_result[v][u] == 2047 || col_result[v][u] == -2048) begin
          clipped++;
        end
      end
    end
  endtask

  // STREAM MONITORS
  // Every stream must carry 512 elements in consecutive cycles per macroblock,
  // with first and the context on the first element only.
  int rowc_position = 0;
  int colin_position = 0;
  int coef_position = 0;
  int direct_position = 0;

  task automatic check_framing(input string name, input logic valid, input logic first,
                               ref int position);
    if (valid) begin
      if (first != (position == 0)) begin
        fail($sformatf("%s first is %0b at element %0d", name, first, position));
      end
      position = (position + 1) % 512;
    end else if (position != 0) begin
      fail($sformatf("%s gap at element %0d", name, position));
      position = 0;
    end
  endtask

  task automatic check_context(input string name, input mb_ctx_t actual, ref mb_ctx_t expected [$]);
    if (expected.size() == 0) begin
      fail($sformatf("%s macroblock not expected", name));
    end else begin
      if (actual != expected[0]) begin
        fail($sformatf("%s ctx %h, expected %h", name, actual, expected[0]));
      end
      void'(expected.pop_front());
    end
  endtask

  task automatic check_data(input string name, input int actual, ref int expected [$], ref int checked);
    if (expected.size() == 0) begin
      fail($sformatf("%s element %0d not expected", name, actual));
    end else begin
      if (actual != expected[0]) begin
        fail($sformatf("%s data %0d, expected %0d", name, actual, expected[0]));
      end
      void'(expected.pop_front());
      checked++;
    end
  endtask

  task automatic check_latency(input string name, input int latency, ref longint start [$]);
    if (start.size() == 0) begin
      fail($sformatf("%s first without a start", name));
    end else begin
      if (cycle - start[0] != longint'(latency)) begin
        fail($sformatf("%s latency %0d, expected %0d", name, cycle - start[0], latency));
      end
      void'(start.pop_front());
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({rowc_valid, colin_valid, coef_valid, direct_coef_valid, tr_a_men, tr_b_men})) begin
        fail("unknown valid or memory enable");
      end
      if ((rowc_valid & $isunknown({rowc_first, rowc_data})) | (colin_valid & $isunknown({colin_first, colin_data}))
          | (coef_valid & $isunknown({coef_first, coef_data}))
          | (direct_coef_valid & $isunknown({direct_coef_first, direct_coef_data}))) begin
        fail("unknown first or data on a valid element");
      end
      if ((rowc_valid & rowc_first & $isunknown(rowc_ctx)) | (colin_valid & colin_first & $isunknown(colin_ctx))
          | (coef_valid & coef_first & $isunknown(coef_ctx))) begin
        fail("unknown context");
      end
      if ((tr_a_men & $isunknown({tr_a_addr, tr_a_din})) | (tr_b_men & $isunknown(tr_b_addr))) begin
        fail("unknown memory address or data");
      end

      if (smp_valid & smp_first) begin
        smp_first_cycle.push_back(cycle);
      end

      check_framing("rowc", rowc_valid, rowc_first, rowc_position);
      if (rowc_valid) begin
        if (rowc_first) begin
          check_context("rowc", rowc_ctx, rowc_ctx_expect);
          check_latency("dct_row", ROW_LATENCY, smp_first_cycle);
          rowc_first_cycle.push_back(cycle);
        end
        check_data("rowc", int'(rowc_data), rowc_expect, rowc_checked);
      end

      check_framing("colin", colin_valid, colin_first, colin_position);
      if (colin_valid) begin
        if (colin_first) begin
          check_context("colin", colin_ctx, colin_ctx_expect);
          check_latency("transpose", TRANSPOSE_LATENCY, rowc_first_cycle);
          colin_first_cycle.push_back(cycle);
        end
        check_data("colin", int'(colin_data), colin_expect, colin_checked);
      end

      check_framing("coef", coef_valid, coef_first, coef_position);
      if (coef_valid) begin
        if (coef_first) begin
          check_context("coef", coef_ctx, coef_ctx_expect);
          check_latency("dct_col", COL_LATENCY, colin_first_cycle);
        end
        check_data("coef", int'(coef_data), coef_expect, coef_checked);
      end

      if (direct_valid & direct_first) begin
        direct_first_cycle.push_back(cycle);
      end
      check_framing("direct coef", direct_coef_valid, direct_coef_first, direct_position);
      if (direct_coef_valid) begin
        if (direct_coef_first) begin
          check_context("direct coef", direct_coef_ctx, direct_ctx_expect);
          check_latency("direct dct_col", COL_LATENCY, direct_first_cycle);
        end
        check_data("direct coef", int'(direct_coef_data), direct_expect, direct_checked);
      end
    end
  end

  // SAMPLE BLOCKS
  // Kinds: 0 random, 1 random of 0 and 255, 2 and up the extreme set
  localparam int EXTREME_BLOCKS = 8 + 128;

  task automatic make_block(input int kind);
    int pattern;
    int u;
    int v;
    for (int y = 0; y < 8; y++) begin
      for (int x = 0; x < 8; x++) begin
        case (kind)
          0: samples[y][x] = $urandom_range(255);
          1: samples[y][x] = $urandom_range(1) * 255;
          default: begin
            pattern = kind - 2;
            u = (pattern - 8) % 8;
            v = ((pattern - 8) / 8) % 8;
            case (pattern)
              0: samples[y][x] = 0;
              1: samples[y][x] = 255;
              2: samples[y][x] = ((x + y) % 2) * 255;
              3: samples[y][x] = ((x + y + 1) % 2) * 255;
              4: samples[y][x] = (x % 2) * 255;
              5: samples[y][x] = (y % 2) * 255;
              6: samples[y][x] = (x < 4) ? 255 : 0;
              7: samples[y][x] = (y < 4) ? 0 : 255;
              // Largest and smallest value of each coefficient
              default: begin
                if ((coef_table[u][x] * coef_table[v][y] > 0) == (pattern < 72)) begin
                  samples[y][x] = 255;
                end else begin
                  samples[y][x] = 0;
                end
              end
            endcase
          end
        endcase
      end
    end
  endtask

  // CHAIN STIMULUS
  int block_kind [8];

  // Stops after the given number of elements when it is below 512
  task automatic send_macroblock(input int gap, input int length = 512);
    mb_ctx_t ctx;
    int      mb_samples [8][8][8];
    ctx = random_ctx();
    for (int block = 0; block < 8; block++) begin
      make_block(block_kind[block]);
      mb_samples[block] = samples;
      expect_chain_block();
    end
    rowc_ctx_expect.push_back(ctx);
    colin_ctx_expect.push_back(ctx);
    coef_ctx_expect.push_back(ctx);
    for (int element = 0; element < length; element++) begin
      @(negedge clk);
      smp_valid = 1'b1;
      smp_first = element == 0;
      smp_ctx = (element == 0) ? ctx : random_ctx();
      smp_data = 8'(mb_samples[element / 64][(element / 8) % 8][element % 8]);
    end
    if (length < 512) begin
      return;
    end
    for (int idle = 0; idle < gap; idle++) begin
      @(negedge clk);
      smp_valid = 1'b0;
      smp_first = 1'b0;
      smp_ctx = random_ctx();
      smp_data = 8'($urandom);
    end
  endtask

  task automatic random_kinds();
    for (int block = 0; block < 8; block++) begin
      block_kind[block] = ($urandom_range(9) == 0) ? 1 : 0;
    end
  endtask

  function automatic int random_gap();
    int gaps [16] = '{1, 2, 3, 7, 8, 9, 10, 11, 12, 49, 50, 51, 52, 53, 63, 64};
    case ($urandom_range(3))
      0: return gaps[$urandom_range(15)];
      1: return $urandom_range(80);
      2: return $urandom_range(600);
      default: return 65 + $urandom_range(20);
    endcase
  endfunction

  task automatic quiet_cycles(input int count);
    @(negedge clk);
    smp_valid = 1'b0;
    smp_first = 1'b0;
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  // Reset in the middle of a macroblock, after which all expected results are void
  task automatic reset_in_flight();
    random_kinds();
    send_macroblock(0, 100 + $urandom_range(300));
    #2;
    rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_first = 1'b0;
    repeat (5) begin
      @(posedge clk);
    end
    rowc_expect.delete();
    colin_expect.delete();
    coef_expect.delete();
    rowc_ctx_expect.delete();
    colin_ctx_expect.delete();
    coef_ctx_expect.delete();
    smp_first_cycle.delete();
    rowc_first_cycle.delete();
    colin_first_cycle.delete();
    rowc_position = 0;
    colin_position = 0;
    coef_position = 0;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // DIRECT COLUMN STIMULUS
  // Blocks of full-range row results, with the sign pattern of one frequency
  // at full scale so that the clip is reached in both directions.
  task automatic send_direct_macroblock(input int gap);
    mb_ctx_t ctx;
    int      mb_rows [8][8][8];
    int      u;
    int      v;
    int      kind;
    ctx = random_ctx();
    for (int block = 0; block < 8; block++) begin
      kind = $urandom_range(3);
      u = $urandom_range(7);
      v = $urandom_range(7);
      for (int y = 0; y < 8; y++) begin
        for (int column = 0; column < 8; column++) begin
          case (kind)
            0: row_result[y][column] = $urandom_range(G_MAX - G_MIN) + G_MIN;
            1: row_result[y][column] = ($urandom_range(1) == 1) ? G_MAX : G_MIN;
            default: begin
              if ((coef_table[v][y] > 0) == (kind == 2)) begin
                row_result[y][column] = G_MAX;
              end else begin
                row_result[y][column] = G_MIN;
              end
            end
          endcase
        end
      end
      mb_rows[block] = row_result;
      expect_direct_block();
    end
    direct_ctx_expect.push_back(ctx);
    for (int element = 0; element < 512; element++) begin
      @(negedge clk);
      direct_valid = 1'b1;
      direct_first = element == 0;
      direct_ctx = (element == 0) ? ctx : random_ctx();
      direct_data = ROW_BITS'(mb_rows[element / 64][element % 8][(element / 8) % 8]);
    end
    for (int idle = 0; idle < gap; idle++) begin
      @(negedge clk);
      direct_valid = 1'b0;
      direct_first = 1'b0;
      direct_data = ROW_BITS'($urandom);
    end
  endtask

  // SEQUENCE
  int random_macroblocks = 200;
  int gapped_macroblocks = 200;
  int direct_macroblocks = 40;
  logic direct_done = 1'b0;

  initial begin
    void'($value$plusargs("random_mbs=%d", random_macroblocks));
    void'($value$plusargs("gapped_mbs=%d", gapped_macroblocks));
    void'($value$plusargs("direct_mbs=%d", direct_macroblocks));

    repeat (3) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);

    // Extreme blocks back to back, then one macroblock of random 0 and 255
    for (int block = 0; block < EXTREME_BLOCKS + 8; block++) begin
      block_kind[block % 8] = (block < EXTREME_BLOCKS) ? block + 2 : 1;
      if (block % 8 == 7) begin
        send_macroblock(0);
      end
    end

    for (int mb = 0; mb < random_macroblocks; mb++) begin
      random_kinds();
      send_macroblock(0);
    end

    for (int mb = 0; mb < gapped_macroblocks; mb++) begin
      random_kinds();
      send_macroblock(random_gap());
    end

    quiet_cycles(ROW_LATENCY + TRANSPOSE_LATENCY + COL_LATENCY + 10);
    wait (direct_done);
    reset_in_flight();

    for (int mb = 0; mb < 6; mb++) begin
      random_kinds();
      send_macroblock((mb % 2 == 0) ? 0 : random_gap());
    end

    quiet_cycles(ROW_LATENCY + TRANSPOSE_LATENCY + COL_LATENCY + 520);

    if (rowc_expect.size() + colin_expect.size() + coef_expect.size() + direct_expect.size() != 0) begin
      fail($sformatf("%0d row, %0d column, %0d coefficient, %0d direct elements missing",
                     rowc_expect.size(), colin_expect.size(), coef_expect.size(), direct_expect.size()));
    end

    if (errors == 0) begin
      $display("PASS dct_tb: ROW_BITS %0d, blocks checked %0d row, %0d column, %0d coefficient, %0d direct (%0d clipped coefficients), latency %0d, %0d and %0d cycles",
               ROW_BITS, rowc_checked / 64, colin_checked / 64, coef_checked / 64, direct_checked / 64, clipped,
               ROW_LATENCY, TRANSPOSE_LATENCY, COL_LATENCY);
    end else begin
      $display("FAIL dct_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    wait (rst_n);
    for (int mb = 0; mb < direct_macroblocks; mb++) begin
      send_direct_macroblock((mb % 4 == 3) ? random_gap() : 0);
    end
    @(negedge clk);
    direct_valid = 1'b0;
    repeat (COL_LATENCY + 10) begin
      @(posedge clk);
    end
    direct_done = 1'b1;
  end

  initial begin
    repeat (20_000_000) begin
      @(posedge clk);
    end
    $fatal(1, "dct_tb: timeout");
  end

endmodule
