`timescale 1ns / 1ps

module sram_models_tb;

  localparam realtime CLK_HALF = 3.521ns;
  localparam int RANDOM_CYCLES = 20000;
  localparam int FAULT_CYCLES = 3000;

  logic clk = 1'b0;
  int   errors = 0;
  int   seed = 1;

  always #CLK_HALF clk = ~clk;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) $display("ERROR %t: %s", $realtime, message);
  endfunction

  // STIMULUS
  // One record of random inputs drives a port of every pair. Addresses are drawn inside a window of
  // 16 words most of the time, so that reads find words written shortly before.
  typedef struct {
    logic        men;
    logic        wen;
    logic        ren;
    logic [7:0]  addr;
    logic [63:0] din;
    logic [63:0] bm;
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [7:0]  bist_addr;
    logic [63:0] bist_din;
    logic [63:0] bist_bm;
  } port_drive_t;

  port_drive_t a_drive;
  port_drive_t b_drive;
  logic [7:0]  window_base = 8'd0;
  bit          window_only = 1'b0;
  bit          bist_phase = 1'b0;

  function automatic logic [7:0] pick_address();
    if (window_only || $urandom_range(0, 9) != 0) return window_base + 8'($urandom_range(0, 15));
    return 8'($urandom);
  endfunction

  function automatic port_drive_t random_drive(input bit bist);
    port_drive_t drive;
    drive.men = $urandom_range(0, 3) != 0;
    drive.wen = $urandom_range(0, 2) == 0;
    drive.ren = $urandom_range(0, 1) == 0;
    drive.addr = pick_address();
    drive.din = {$urandom, $urandom};
    drive.bm = $urandom_range(0, 1) ? {64{1'b1}} : {$urandom, $urandom};
    drive.bist_en = bist;
    drive.bist_men = $urandom_range(0, 3) != 0;
    drive.bist_wen = $urandom_range(0, 2) == 0;
    drive.bist_ren = $urandom_range(0, 1) == 0;
    drive.bist_addr = pick_address();
    drive.bist_din = {$urandom, $urandom};
    drive.bist_bm = $urandom_range(0, 1) ? {64{1'b1}} : {$urandom, $urandom};
    return drive;
  endfunction

  function automatic bit writes(input port_drive_t drive);
    return drive.bist_en ? drive.bist_men & drive.bist_wen : drive.men & drive.wen;
  endfunction

  function automatic logic [7:0] place(input port_drive_t drive);
    return drive.bist_en ? drive.bist_addr : drive.addr;
  endfunction

  // Inputs change at the falling edge. BIST_EN switches every 20 to 200 cycles, as the engine holds
  // it, and a port's write never meets the other port's write to the same word in one cycle. While
  // a refill runs, port A writes every word in turn with write-through and port B reads the word
  // written the cycle before, which brings the memories and outputs of both models together again.
  int phase_left = 0;
  int refill_left = 0;

  always @(negedge clk) begin
    if (phase_left == 0) begin
      bist_phase = $urandom_range(0, 1);
      phase_left = $urandom_range(20, 200);
    end
    phase_left--;
    a_drive = random_drive(bist_phase);
    b_drive = random_drive($urandom_range(0, 3) == 0 ? ~bist_phase : bist_phase);
    if (writes(a_drive) && writes(b_drive) && place(a_drive) == place(b_drive)) begin
      b_drive.wen = 1'b0;
      b_drive.bist_wen = 1'b0;
    end
    if (refill_left > 0) begin
      refill_left--;
      a_drive = '{men: 1'b1, wen: 1'b1, ren: 1'b1, addr: 8'(refill_left), din: {$urandom, $urandom}, bm: '1,
                  bist_en: 1'b0, default: '0};
      b_drive = '{men: 1'b1, ren: 1'b1, addr: 8'(refill_left + 1), bist_en: 1'b0, default: '0};
    end
  end

  task automatic refill();
    @(negedge clk);
    refill_left = 257;
    wait (refill_left == 0);
    repeat (2) @(posedge clk);
  endtask

  // PAIRS
  // Each pair is one of our models (u_own_*) and the kit's (u_kit_*), which the configuration at the end binds.
  logic [31:0] own_1p256, kit_1p256;
  logic [63:0] own_1p64, kit_1p64;
  logic [15:0] own_2p16_a, kit_2p16_a, own_2p16_b, kit_2p16_b;
  logic [31:0] own_2p32_a, kit_2p32_a, own_2p32_b, kit_2p32_b;

  `define SRAM_1P_PINS(ADDRESS_BITS, BITS, OUT) \
    .A_CLK(clk), .A_MEN(a_drive.men), .A_WEN(a_drive.wen), .A_REN(a_drive.ren), \
    .A_ADDR(a_drive.addr[ADDRESS_BITS-1:0]), .A_DIN(a_drive.din[BITS-1:0]), .A_DLY(1'b1), .A_DOUT(OUT), \
    .A_BM(a_drive.bm[BITS-1:0]), .A_BIST_CLK(clk), .A_BIST_EN(a_drive.bist_en), .A_BIST_MEN(a_drive.bist_men), \
    .A_BIST_WEN(a_drive.bist_wen), .A_BIST_REN(a_drive.bist_ren), .A_BIST_ADDR(a_drive.bist_addr[ADDRESS_BITS-1:0]), \
    .A_BIST_DIN(a_drive.bist_din[BITS-1:0]), .A_BIST_BM(a_drive.bist_bm[BITS-1:0])

  `define SRAM_2P_PINS(BITS, A_OUT, B_OUT) \
    `SRAM_1P_PINS(8, BITS, A_OUT), \
    .B_CLK(clk), .B_MEN(b_drive.men), .B_WEN(b_drive.wen), .B_REN(b_drive.ren), .B_ADDR(b_drive.addr), \
    .B_DIN(b_drive.din[BITS-1:0]), .B_DLY(1'b1), .B_DOUT(B_OUT), .B_BM(b_drive.bm[BITS-1:0]), .B_BIST_CLK(clk), \
    .B_BIST_EN(b_drive.bist_en), .B_BIST_MEN(b_drive.bist_men), .B_BIST_WEN(b_drive.bist_wen), \
    .B_BIST_REN(b_drive.bist_ren), .B_BIST_ADDR(b_drive.bist_addr), .B_BIST_DIN(b_drive.bist_din[BITS-1:0]), \
    .B_BIST_BM(b_drive.bist_bm[BITS-1:0])

  RM_IHPSG13_1P_256x32_c2_bm_bist u_own_1p256 (`SRAM_1P_PINS(8, 32, own_1p256));
  RM_IHPSG13_1P_256x32_c2_bm_bist u_kit_1p256 (`SRAM_1P_PINS(8, 32, kit_1p256));
  RM_IHPSG13_1P_64x64_c2_bm_bist u_own_1p64 (`SRAM_1P_PINS(6, 64, own_1p64));
  RM_IHPSG13_1P_64x64_c2_bm_bist u_kit_1p64 (`SRAM_1P_PINS(6, 64, kit_1p64));
  RM_IHPSG13_2P_256x16_c2_bm_bist u_own_2p16 (`SRAM_2P_PINS(16, own_2p16_a, own_2p16_b));
  RM_IHPSG13_2P_256x16_c2_bm_bist u_kit_2p16 (`SRAM_2P_PINS(16, kit_2p16_a, kit_2p16_b));
  RM_IHPSG13_2P_256x32_c2_bm_bist u_own_2p32 (`SRAM_2P_PINS(32, own_2p32_a, own_2p32_b));
  RM_IHPSG13_2P_256x32_c2_bm_bist u_kit_2p32 (`SRAM_2P_PINS(32, kit_2p32_a, kit_2p32_b));

  // COMPARE
  // Outputs are compared at every rising edge, unknown bits included, and differences are counted by
  // pair. Only the pair that holds the fault may differ.
  localparam int PAIRS = 4;
  localparam string PAIR_NAME [PAIRS] = '{"1P 256x32", "1P 64x64", "2P 256x16", "2P 256x32"};

  int  differences [PAIRS];
  int  faulty_pair = -1;
  bit  comparing = 1'b0;
  int  reads_seen = 0;

  function automatic bit pair_differs(input int pair);
    case (pair)
      0: return own_1p256 !== kit_1p256;
      1: return own_1p64 !== kit_1p64;
      2: return own_2p16_a !== kit_2p16_a || own_2p16_b !== kit_2p16_b;
      default: return own_2p32_a !== kit_2p32_a || own_2p32_b !== kit_2p32_b;
    endcase
  endfunction

  function automatic string pair_outputs(input int pair);
    case (pair)
      0: return $sformatf("own %h, kit %h", own_1p256, kit_1p256);
      1: return $sformatf("own %h, kit %h", own_1p64, kit_1p64);
      2: return $sformatf("own %h %h, kit %h %h", own_2p16_a, own_2p16_b, kit_2p16_a, kit_2p16_b);
      default: return $sformatf("own %h %h, kit %h %h", own_2p32_a, own_2p32_b, kit_2p32_a, kit_2p32_b);
    endcase
  endfunction

  always @(posedge clk) begin
    if (comparing) begin
      #0.5;
      if (!$isunknown(kit_1p256)) reads_seen++;
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (pair_differs(pair)) begin
          differences[pair]++;
          if (pair != faulty_pair) fail($sformatf("%s: %s", PAIR_NAME[pair], pair_outputs(pair)));
        end
      end
    end
  end

  function automatic void reset_counts();
    foreach (differences[pair]) differences[pair] = 0;
    reads_seen = 0;
  endfunction

  // FAULTS
  // A fault is planted in one own model and must show as differences of that pair alone. The
  // window holds both words of the fault. Once the fault is cleared a refill brings the pair
  // together, and the pair must then be equal again.
  task automatic fault_run(input int pair, input string where, input sram_fault_pkg::fault_kind_t kind,
                           input int address, input int bit_index, input bit value, input int other = 0);
    int mark;
    mark = errors;
    @(negedge clk);
    faulty_pair = pair;
    window_base = 8'(address & ~15);
    window_only = 1'b1;
    sram_fault_pkg::plant(where, kind, address, bit_index, value, other);
    reset_counts();
    repeat (FAULT_CYCLES) @(posedge clk);
    if (differences[pair] == 0)
      fail($sformatf("%s, fault %s at %0d bit %0d: no difference in %0d cycles", PAIR_NAME[pair], kind.name(), address,
                     bit_index, FAULT_CYCLES));
    sram_fault_pkg::clear();
    refill();
    faulty_pair = -1;
    window_only = 1'b0;
    repeat (500) @(posedge clk);
    $display("CHECK %s, fault %s at word %0d bit %0d: %0d cycles differ, other pairs equal, equal after clear: %s",
             PAIR_NAME[pair], kind.name(), address, bit_index, differences[pair], errors == mark ? "ok" : "FAILED");
  endtask

  // RUN
  initial begin
    int mark;
    $timeformat(-9, 3, " ns", 12);
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    repeat (3) @(posedge clk);
    comparing = 1'b1;

    mark = errors;
    reset_counts();
    for (int block = 0; block < RANDOM_CYCLES / 500; block++) begin
      window_base = 8'($urandom);
      repeat (500) @(posedge clk);
    end
    if (reads_seen < RANDOM_CYCLES / 4) fail($sformatf("only %0d cycles with known read data", reads_seen));
    $display("CHECK fault off, %0d random cycles in both modes (%0d with known read data): models equal: %s",
             RANDOM_CYCLES, reads_seen, errors == mark ? "ok" : "FAILED");

    // Words of the 64x64 model are below 64.
    fault_run(0, "u_own_1p256", sram_fault_pkg::FAULT_STUCK, 77, 5, 1'b1);
    fault_run(0, "u_own_1p256", sram_fault_pkg::FAULT_DECODER, 200, 0, 1'b0, 203);
    fault_run(0, "u_own_1p256", sram_fault_pkg::FAULT_COUPLING, 18, 30, 1'b0, 25);
    fault_run(1, "u_own_1p64", sram_fault_pkg::FAULT_STUCK, 40, 63, 1'b0);
    fault_run(1, "u_own_1p64", sram_fault_pkg::FAULT_DECODER, 9, 0, 1'b0, 14);
    fault_run(1, "u_own_1p64", sram_fault_pkg::FAULT_COUPLING, 50, 12, 1'b1, 61);
    fault_run(2, "u_own_2p16", sram_fault_pkg::FAULT_STUCK, 130, 15, 1'b1);
    fault_run(2, "u_own_2p16", sram_fault_pkg::FAULT_DECODER, 4, 0, 1'b0, 2);
    fault_run(2, "u_own_2p16", sram_fault_pkg::FAULT_COUPLING, 99, 7, 1'b1, 105);
    fault_run(3, "u_own_2p32", sram_fault_pkg::FAULT_STUCK, 255, 31, 1'b0);
    fault_run(3, "u_own_2p32", sram_fault_pkg::FAULT_DECODER, 66, 0, 1'b0, 70);
    fault_run(3, "u_own_2p32", sram_fault_pkg::FAULT_COUPLING, 161, 20, 1'b0, 170);

    comparing = 1'b0;
    if (errors == 0) begin
      $display("SRAM MODELS PASS");
    end else begin
      $display("%0d errors", errors);
      $error("SRAM MODELS FAIL");
    end
    $finish;
  end

endmodule

config sram_models_cfg;
  design work.sram_models_tb;
  default liblist work;
  instance sram_models_tb.u_kit_1p256 liblist kit;
  instance sram_models_tb.u_kit_1p64 liblist kit;
  instance sram_models_tb.u_kit_2p16 liblist kit;
  instance sram_models_tb.u_kit_2p32 liblist kit;
endconfig
