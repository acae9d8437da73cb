`timescale 1ns / 1ps

module mbist_tb;

  localparam realtime CLK_HALF = 3.521ns;   // 142 MHz
  localparam int RUN_CYCLES = 2824;         // start edge to the edge that sets done
  localparam int MARCH_OPS = 2816;

  // Fail bit of every wrapper, in register order
  localparam int MB_BIT [4] = '{0, 1, 6, 7};
  localparam int TR_BIT [2] = '{2, 8};
  localparam int RC_BIT [2] = '{3, 9};
  localparam int LV_BIT [4] = '{4, 5, 10, 11};

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic start = 1'b0;
  int   errors = 0;
  int   cycle = 0;

  always #CLK_HALF clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ENGINE ON ITS GATED CLOCK
  logic        bist_clk;
  logic        running;
  logic        done;
  logic        fail_any;
  logic [11:0] fail;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic        bist_port_b;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_clear;

  clock_gate u_bist_gate (
    .clk(clk),
    .enable(start | running),
    .test_en(1'b0),
    .gclk(bist_clk)
  );

  mbist u_mbist (
    .clk(bist_clk),
    .rst_n(rst_n),
    .start(start),
    .fail(fail),
    .running(running),
    .done(done),
    .fail_any(fail_any),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_port_b(bist_port_b),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear)
  );

  // FUNCTIONAL PORTS, SHARED PER MACRO TYPE
  logic        mb_men = 1'b0;
  logic        mb_wen = 1'b0;
  logic        mb_ren = 1'b0;
  logic [7:0]  mb_addr = '0;
  logic [31:0] mb_din = '0;
  logic [31:0] mb_bm = '0;
  logic [31:0] mb_q [4];

  logic        rc_men = 1'b0;
  logic        rc_wen = 1'b0;
  logic        rc_ren = 1'b0;
  logic [5:0]  rc_addr = '0;
  logic [63:0] rc_din = '0;
  logic [63:0] rc_bm = '0;
  logic [63:0] rc_q [2];

  logic        tr_a_men = 1'b0;
  logic        tr_a_wen = 1'b0;
  logic        tr_a_ren = 1'b0;
  logic [7:0]  tr_a_addr = '0;
  logic [15:0] tr_a_din = '0;
  logic [15:0] tr_a_bm = '0;
  logic        tr_b_men = 1'b0;
  logic        tr_b_ren = 1'b0;
  logic [7:0]  tr_b_addr = '0;
  logic [15:0] tr_a_q [2];
  logic [15:0] tr_b_q [2];

  logic        lv_a_men = 1'b0;
  logic        lv_a_wen = 1'b0;
  logic        lv_a_ren = 1'b0;
  logic [7:0]  lv_a_addr = '0;
  logic [31:0] lv_a_din = '0;
  logic [31:0] lv_a_bm = '0;
  logic        lv_b_men = 1'b0;
  logic        lv_b_ren = 1'b0;
  logic [7:0]  lv_b_addr = '0;
  logic [31:0] lv_a_q [4];
  logic [31:0] lv_b_q [4];

  // WRAPPERS
  for (genvar i = 0; i < 4; i++) begin : mb
    sram_1p_256x32 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .test_en(1'b0),
      .a_men(mb_men),
      .a_wen(mb_wen),
      .a_ren(mb_ren),
      .a_addr(mb_addr),
      .a_din(mb_din),
      .a_bm(mb_bm),
      .a_q(mb_q[i]),
      .bist_en(bist_en),
      .bist_men(bist_men),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_clear(bist_clear),
      .bist_fail(fail[MB_BIT[i]])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : rc
    sram_1p_64x64 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .test_en(1'b0),
      .a_men(rc_men),
      .a_wen(rc_wen),
      .a_ren(rc_ren),
      .a_addr(rc_addr),
      .a_din(rc_din),
      .a_bm(rc_bm),
      .a_q(rc_q[i]),
      .bist_en(bist_en),
      .bist_men(bist_men),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_clear(bist_clear),
      .bist_fail(fail[RC_BIT[i]])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : tr
    sram_2p_256x16 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .test_en(1'b0),
      .a_men(tr_a_men),
      .a_wen(tr_a_wen),
      .a_ren(tr_a_ren),
      .a_addr(tr_a_addr),
      .a_din(tr_a_din),
      .a_bm(tr_a_bm),
      .a_q(tr_a_q[i]),
      .b_men(tr_b_men),
      .b_wen(1'b0),
      .b_ren(tr_b_ren),
      .b_addr(tr_b_addr),
      .b_din(16'h0000),
      .b_bm(16'h0000),
      .b_q(tr_b_q[i]),
      .bist_en(bist_en),
      .bist_men(bist_men),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_port_b(bist_port_b),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_clear(bist_clear),
      .bist_fail(fail[TR_BIT[i]])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : lv
    sram_2p_256x32 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .test_en(1'b0),
      .a_men(lv_a_men),
      .a_wen(lv_a_wen),
      .a_ren(lv_a_ren),
      .a_addr(lv_a_addr),
      .a_din(lv_a_din),
      .a_bm(lv_a_bm),
      .a_q(lv_a_q[i]),
      .b_men(lv_b_men),
      .b_wen(1'b0),
      .b_ren(lv_b_ren),
      .b_addr(lv_b_addr),
      .b_din(32'h0),
      .b_bm(32'h0),
      .b_q(lv_b_q[i]),
      .bist_en(bist_en),
      .bist_men(bist_men),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_port_b(bist_port_b),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_clear(bist_clear),
      .bist_fail(fail[LV_BIT[i]])
    );
  end

  // FAULT INJECTION
  // A stuck-at cell in one macro model, applied again at every falling edge
  // so that writes cannot clear it.
  logic        fault_on = 1'b0;
  int          fault_macro = 0;
  int          fault_address = 0;
  int          fault_bit = 0;
  logic        fault_value = 1'b0;
  logic        fault_port_b = 1'b0;     // stuck bit on the port B read data instead

  always @(negedge clk) begin
    if (fault_on && fault_port_b) begin
      case (fault_macro)
        2: tr[0].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_b_r[fault_bit] <= fault_value;
        4: lv[0].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_b_r[fault_bit] <= fault_value;
        5: lv[1].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_b_r[fault_bit] <= fault_value;
        8: tr[1].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_b_r[fault_bit] <= fault_value;
        10: lv[2].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_b_r[fault_bit] <= fault_value;
        11: lv[3].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_b_r[fault_bit] <= fault_value;
        default: ;
      endcase
    end else if (fault_on) begin
      case (fault_macro)
        0: mb[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] <= fault_value;
        1: mb[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] <= fault_value;
        2: tr[0].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_address][fault_bit] <= fault_value;
        3: rc[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] <= fault_value;
        4: lv[0].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_address][fault_bit] <= fault_value;
        5: lv[1].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_address][fault_bit] <= fault_value;
        6: mb[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] <= fault_value;
        7: mb[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] <= fault_value;
        8: tr[1].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_address][fault_bit] <= fault_value;
        9: rc[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] <= fault_value;
        10: lv[2].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_address][fault_bit] <= fault_value;
        11: lv[3].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_address][fault_bit] <= fault_value;
        default: ;
      endcase
    end
  end

  // EXPECTED MARCH
  typedef struct packed {
    logic       port_b;
    logic       write;
    logic       data;
    logic [7:0] address;
  } march_op_t;

  march_op_t expected_ops [$];

  function automatic void add_element(bit down, bit read, bit read_data, bit write, bit write_data, bit port_b);
    for (int step = 0; step < 256; step++) begin
      logic [7:0] address;
      address = down ? 8'(255 - step) : 8'(step);
      if (read) begin
        expected_ops.push_back('{port_b: port_b, write: 1'b0, data: read_data, address: address});
      end
      if (write) begin
        expected_ops.push_back('{port_b: 1'b0, write: 1'b1, data: write_data, address: address});
      end
    end
  endfunction

  function automatic void build_march();
    expected_ops.delete();
    add_element(1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0);
    add_element(1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0);
    add_element(1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0);
    add_element(1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0);
    add_element(1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0);
    add_element(1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    add_element(1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1);
  endfunction

  // BUS MONITOR
  // Every operation is compared with the expected March, the operations must
  // follow each other with no gap, and BIST_MEN and the functional enables
  // must be low for two cycles before and after every change of BIST_EN.
  logic [1:0] en_history = '0;
  logic [2:0] men_history = '0;
  int         ops_seen = 0;
  int         first_op_cycle = 0;
  int         last_op_cycle = 0;
  int         clear_pulses = 0;
  int         capture_checks = 0;

  always @(posedge clk) begin
    logic functional_men;
    functional_men = mb_men | rc_men | tr_a_men | tr_b_men | lv_a_men | lv_b_men;
    en_history <= {en_history[0], bist_en};
    men_history <= {men_history[1:0], bist_men | functional_men};

    if (en_history[0] != en_history[1]) begin
      if ({men_history[2:0], bist_men | functional_men} != 4'b0000) begin
        $error("memory enable within two cycles of a BIST_EN change at cycle %0d", cycle);
        errors++;
      end
    end

    if (bist_clear) begin
      clear_pulses++;
    end

    if (bist_men) begin
      march_op_t op;
      op = '{port_b: bist_port_b, write: bist_wen, data: bist_data, address: bist_addr};
      if (!bist_en || (bist_wen == bist_ren)) begin
        $error("malformed BIST operation at cycle %0d", cycle);
        errors++;
      end
      if (ops_seen == 0) begin
        first_op_cycle = cycle;
      end else if (cycle != last_op_cycle + 1) begin
        $error("gap in the March at cycle %0d", cycle);
        errors++;
      end
      last_op_cycle = cycle;
      if (expected_ops.size() == 0) begin
        $error("BIST operation beyond the March at cycle %0d", cycle);
        errors++;
      end else begin
        march_op_t want;
        want = expected_ops.pop_front();
        if (op != want) begin
          $error("March operation %0d is %p, expected %p", ops_seen, op, want);
          errors++;
        end
      end
      ops_seen++;
    end
  end

  // Every BIST read must reach the capture register of its port two cycles
  // later. The monitor keeps its own copy of what the March wrote.
  logic       written [256];
  logic [1:0] read_stage = '0;
  logic       read_port_b [2];
  logic       read_expected [2];

  always @(posedge clk) begin
    read_stage <= {read_stage[0], bist_men & bist_ren};
    read_port_b[0] <= bist_port_b;
    read_port_b[1] <= read_port_b[0];
    read_expected[0] <= written[bist_addr];
    read_expected[1] <= read_expected[0];
    if (bist_men && bist_wen) begin
      written[bist_addr] <= bist_data;
    end

    if (read_stage[1] && !fault_on) begin
      logic [31:0] level_q;
      logic [15:0] transpose_q;
      level_q = read_port_b[1] ? lv_b_q[0] : lv_a_q[0];
      transpose_q = read_port_b[1] ? tr_b_q[1] : tr_a_q[1];
      if (level_q !== {32{read_expected[1]}} || mb_q[1] !== {32{read_expected[1]}} || transpose_q !== {16{read_expected[1]}}) begin
        $error("capture registers %h %h %h at cycle %0d", level_q, mb_q[1], transpose_q, cycle);
        errors++;
      end
      capture_checks++;
    end
  end

  // TASKS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic check_memories_clear();
    int dirty;
    dirty = 0;
    for (int a = 0; a < 256; a++) begin
      if (mb[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] != 0) dirty++;
      if (mb[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] != 0) dirty++;
      if (mb[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] != 0) dirty++;
      if (mb[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] != 0) dirty++;
      if (tr[0].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] != 0) dirty++;
      if (tr[1].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] != 0) dirty++;
      if (lv[0].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] != 0) dirty++;
      if (lv[1].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] != 0) dirty++;
      if (lv[2].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] != 0) dirty++;
      if (lv[3].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] != 0) dirty++;
    end
    for (int a = 0; a < 64; a++) begin
      if (rc[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] != 0) dirty++;
      if (rc[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] != 0) dirty++;
    end
    if (dirty != 0) begin
      $error("%0d words are not 0 after the run", dirty);
      errors++;
    end
  endtask

  // One BIST run, checked against the expected fail bits and run length
  task automatic run_bist(string name, logic [11:0] expected_fail);
    int start_edge;
    int done_edge;
    int running_cycles;
    build_march();
    ops_seen = 0;
    clear_pulses = 0;

    @(negedge clk);
    start = 1'b1;
    @(posedge clk);
    start_edge = cycle;
    @(negedge clk);
    start = 1'b0;
    if (!running || done) begin
      $error("%s: running %b done %b after start", name, running, done);
      errors++;
    end

    running_cycles = 1;
    while (!done) begin
      @(negedge clk);
      if (running) begin
        running_cycles++;
      end
      if (running_cycles > 4000) begin
        $fatal(1, "%s: BIST does not finish", name);
      end
    end
    done_edge = cycle - 1;

    if (done_edge - start_edge != RUN_CYCLES) begin
      $error("%s: done after %0d cycles, expected %0d", name, done_edge - start_edge, RUN_CYCLES);
      errors++;
    end
    if (ops_seen != MARCH_OPS || expected_ops.size() != 0 || clear_pulses != 1) begin
      $error("%s: %0d operations, %0d missing, %0d clear pulses", name, ops_seen, expected_ops.size(), clear_pulses);
      errors++;
    end
    if (fail !== expected_fail || fail_any !== (expected_fail != 0)) begin
      $error("%s: fail %03h fail_any %b, expected %03h", name, fail, fail_any, expected_fail);
      errors++;
    end
    $display("%s: fail %03h fail_any %b, done %0d cycles after start, running %0d cycles, March %0d to %0d",
             name, fail, fail_any, done_edge - start_edge, running_cycles, first_op_cycle - start_edge, last_op_cycle - start_edge);

    // done and the result hold while the engine clock is stopped
    wait_cycles(20);
    if (!done || running || fail !== expected_fail || bist_en || bist_men) begin
      $error("%s: status not held after the run", name);
      errors++;
    end
  endtask

  // Functional write on port A of every wrapper
  task automatic write_all(logic [7:0] address, logic [31:0] data, logic [31:0] mask);
    @(negedge clk);
    mb_men = 1'b1;
    mb_wen = 1'b1;
    mb_addr = address;
    mb_din = data;
    mb_bm = mask;
    rc_men = 1'b1;
    rc_wen = 1'b1;
    rc_addr = address[5:0];
    rc_din = {~data, data};
    rc_bm = {mask, mask};
    tr_a_men = 1'b1;
    tr_a_wen = 1'b1;
    tr_a_addr = address;
    tr_a_din = data[15:0];
    tr_a_bm = mask[15:0];
    lv_a_men = 1'b1;
    lv_a_wen = 1'b1;
    lv_a_addr = address;
    lv_a_din = data;
    lv_a_bm = mask;
    @(negedge clk);
    mb_men = 1'b0;
    mb_wen = 1'b0;
    rc_men = 1'b0;
    rc_wen = 1'b0;
    tr_a_men = 1'b0;
    tr_a_wen = 1'b0;
    lv_a_men = 1'b0;
    lv_a_wen = 1'b0;
  endtask

  // Functional read through port A of every wrapper and port B of the two-port ones
  // in the same cycle. The data must appear in the second cycle and hold.
  task automatic read_all(logic [7:0] address, logic [31:0] data, logic [31:0] high);
    @(negedge clk);
    mb_men = 1'b1;
    mb_ren = 1'b1;
    mb_addr = address;
    rc_men = 1'b1;
    rc_ren = 1'b1;
    rc_addr = address[5:0];
    tr_b_men = 1'b1;
    tr_b_ren = 1'b1;
    tr_b_addr = address;
    lv_a_men = 1'b1;
    lv_a_ren = 1'b1;
    lv_a_addr = address;
    lv_b_men = 1'b1;
    lv_b_ren = 1'b1;
    lv_b_addr = address;
    @(negedge clk);
    mb_men = 1'b0;
    mb_ren = 1'b0;
    rc_men = 1'b0;
    rc_ren = 1'b0;
    tr_b_men = 1'b0;
    tr_b_ren = 1'b0;
    lv_a_men = 1'b0;
    lv_a_ren = 1'b0;
    lv_b_men = 1'b0;
    lv_b_ren = 1'b0;
    // one cycle after the read: the capture registers still hold older words
    if (mb_q[0] === data && data !== 32'h0) begin
      $error("capture register loaded one cycle early");
      errors++;
    end
    @(negedge clk);
    check_read(address, data, high);
    // other traffic must not disturb a capture register
    mb_addr = ~address;
    lv_a_addr = ~address;
    wait_cycles(3);
    @(negedge clk);
    check_read(address, data, high);
  endtask

  task automatic check_read(logic [7:0] address, logic [31:0] data, logic [31:0] high);
    for (int i = 0; i < 4; i++) begin
      if (mb_q[i] !== data || lv_a_q[i] !== data || lv_b_q[i] !== data) begin
        $error("read %02h: mb %h lv_a %h lv_b %h, expected %h", address, mb_q[i], lv_a_q[i], lv_b_q[i], data);
        errors++;
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (rc_q[i] !== {high, data} || tr_b_q[i] !== data[15:0]) begin
        $error("read %02h: rc %h tr_b %h, expected %h", address, rc_q[i], tr_b_q[i], data);
        errors++;
      end
    end
  endtask

  // SEQUENCE
  // The engine sits on a gated clock, so its reset must come as an edge.
  initial begin
    #1ns;
    rst_n = 1'b0;
    wait_cycles(3);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(3);

    // Functional ports: the read issued in cycle t is in the capture
    // register in cycle t + 2, and a masked write keeps the other bits.
    write_all(8'h21, 32'hA5C3_0F96, 32'hFFFF_FFFF);
    write_all(8'h22, 32'h1234_5678, 32'hFFFF_FFFF);
    write_all(8'h22, 32'hFFFF_0000, 32'hFF00_FF00);
    read_all(8'h21, 32'hA5C3_0F96, 32'h5A3C_F069);
    read_all(8'h22, 32'hFF34_0078, 32'h00CB_FF87);

    // Passing run from whatever the memories held
    run_bist("pass", 12'h000);
    check_memories_clear();
    read_all(8'h22, 32'h0000_0000, 32'h0000_0000);

    // One stuck-at cell in each macro in turn
    for (int macro = 0; macro < 12; macro++) begin
      bit reciprocal;
      reciprocal = (macro == 3) || (macro == 9);
      fault_macro = macro;
      fault_address = reciprocal ? int'($urandom_range(63)) : int'($urandom_range(255));
      fault_bit = reciprocal ? int'($urandom_range(63)) : (macro == 2 || macro == 8) ? int'($urandom_range(15)) : int'($urandom_range(31));
      fault_value = 1'($urandom_range(1));
      fault_on = 1'b1;
      run_bist($sformatf("fault macro %0d word %0d bit %0d stuck at %0d", macro, fault_address, fault_bit, fault_value), 12'(1 << macro));
      fault_on = 1'b0;
    end

    // A stuck read data bit of port B alone is found by the last element
    foreach (TR_BIT[i]) begin
      fault_macro = TR_BIT[i];
      fault_bit = $urandom_range(15);
      fault_value = 1'b1;
      fault_port_b = 1'b1;
      fault_on = 1'b1;
      run_bist($sformatf("port B fault macro %0d bit %0d", fault_macro, fault_bit), 12'(1 << fault_macro));
    end
    fault_macro = LV_BIT[3];
    fault_bit = $urandom_range(31);
    fault_on = 1'b1;
    run_bist($sformatf("port B fault macro %0d bit %0d", fault_macro, fault_bit), 12'(1 << fault_macro));
    fault_on = 1'b0;
    fault_port_b = 1'b0;

    // Every lane of a reciprocal word is compared, the upper half included
    fault_macro = 9;
    fault_address = 17;
    fault_bit = 40;
    fault_value = 1'b1;
    fault_on = 1'b1;
    run_bist("fault in reciprocal bit 40", 12'h200);
    fault_on = 1'b0;

    // A start while running is ignored, and the next run passes again
    fork
      run_bist("pass again", 12'h000);
      begin
        wait_cycles(100);
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
      end
    join
    check_memories_clear();

    $display("capture register checks: %0d", capture_checks);
    if (errors == 0) begin
      $display("PASS mbist_tb");
    end else begin
      $display("FAIL mbist_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
