// The reciprocal memory wrapper against a changed copy, both on one macro, compared once a read is captured.
module rc_capture_miter (
  input logic        rst_n,
  input logic        test_en,
  input logic        a_men,
  input logic        a_wen,
  input logic        a_ren,
  input logic [5:0]  a_addr,
  input logic [63:0] a_din,
  input logic [63:0] a_bm,
  input logic        bist_en,
  input logic        bist_men,
  input logic        bist_wen,
  input logic        bist_ren,
  input logic [7:0]  bist_addr,
  input logic        bist_data,
  input logic        bist_clear
);

  // MACRO PINS
  typedef struct packed {
    logic        men;
    logic        wen;
    logic        ren;
    logic [5:0]  addr;
    logic [63:0] din;
    logic        dly;
    logic [63:0] bm;
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [5:0]  bist_addr;
    logic [63:0] bist_din;
    logic [63:0] bist_bm;
  } pins_t;

  // CLOCK
  // The proof runs in two steps a cycle, so that the latch of each wrapper's
  // clock gate and the flops behind it are modelled as built.
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  pins_t       golden_pins;
  pins_t       changed_pins;
  logic        golden_clk;
  logic        golden_bist_clk;
  logic        changed_clk;
  logic        changed_bist_clk;
  logic [63:0] dout;
  logic [63:0] golden_q;
  logic [63:0] changed_q;
  logic        golden_fail;
  logic        changed_fail;

  // The proof script cuts u_macro out of both copies and turns its pins into ports, so that one
  // macro model serves both and its contents need no invariant of their own.
  sram_golden u_golden (
    .clk(clk), .rst_n(rst_n), .test_en(test_en),
    .a_men(a_men), .a_wen(a_wen), .a_ren(a_ren), .a_addr(a_addr), .a_din(a_din), .a_bm(a_bm), .a_q(golden_q),
    .bist_en(bist_en), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_clear(bist_clear), .bist_fail(golden_fail),
    .\u_macro.A_CLK (golden_clk), .\u_macro.A_MEN (golden_pins.men), .\u_macro.A_WEN (golden_pins.wen),
    .\u_macro.A_REN (golden_pins.ren), .\u_macro.A_ADDR (golden_pins.addr), .\u_macro.A_DIN (golden_pins.din),
    .\u_macro.A_DLY (golden_pins.dly), .\u_macro.A_DOUT (dout), .\u_macro.A_BM (golden_pins.bm),
    .\u_macro.A_BIST_CLK (golden_bist_clk), .\u_macro.A_BIST_EN (golden_pins.bist_en),
    .\u_macro.A_BIST_MEN (golden_pins.bist_men), .\u_macro.A_BIST_WEN (golden_pins.bist_wen),
    .\u_macro.A_BIST_REN (golden_pins.bist_ren), .\u_macro.A_BIST_ADDR (golden_pins.bist_addr),
    .\u_macro.A_BIST_DIN (golden_pins.bist_din), .\u_macro.A_BIST_BM (golden_pins.bist_bm)
  );

  sram_changed u_changed (
    .clk(clk), .rst_n(rst_n), .test_en(test_en),
    .a_men(a_men), .a_wen(a_wen), .a_ren(a_ren), .a_addr(a_addr), .a_din(a_din), .a_bm(a_bm), .a_q(changed_q),
    .bist_en(bist_en), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_clear(bist_clear), .bist_fail(changed_fail),
    .\u_macro.A_CLK (changed_clk), .\u_macro.A_MEN (changed_pins.men), .\u_macro.A_WEN (changed_pins.wen),
    .\u_macro.A_REN (changed_pins.ren), .\u_macro.A_ADDR (changed_pins.addr), .\u_macro.A_DIN (changed_pins.din),
    .\u_macro.A_DLY (changed_pins.dly), .\u_macro.A_DOUT (dout), .\u_macro.A_BM (changed_pins.bm),
    .\u_macro.A_BIST_CLK (changed_bist_clk), .\u_macro.A_BIST_EN (changed_pins.bist_en),
    .\u_macro.A_BIST_MEN (changed_pins.bist_men), .\u_macro.A_BIST_WEN (changed_pins.bist_wen),
    .\u_macro.A_BIST_REN (changed_pins.bist_ren), .\u_macro.A_BIST_ADDR (changed_pins.bist_addr),
    .\u_macro.A_BIST_DIN (changed_pins.bist_din), .\u_macro.A_BIST_BM (changed_pins.bist_bm)
  );

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK(golden_clk), .A_MEN(golden_pins.men), .A_WEN(golden_pins.wen), .A_REN(golden_pins.ren),
    .A_ADDR(golden_pins.addr), .A_DIN(golden_pins.din), .A_DLY(golden_pins.dly), .A_DOUT(dout),
    .A_BM(golden_pins.bm), .A_BIST_CLK(golden_bist_clk), .A_BIST_EN(golden_pins.bist_en),
    .A_BIST_MEN(golden_pins.bist_men), .A_BIST_WEN(golden_pins.bist_wen), .A_BIST_REN(golden_pins.bist_ren),
    .A_BIST_ADDR(golden_pins.bist_addr), .A_BIST_DIN(golden_pins.bist_din), .A_BIST_BM(golden_pins.bist_bm)
  );

  // READS IN FLIGHT
  // A read that the macro performs in cycle t is in a_q from cycle t + 2 until the next read is captured.
  logic       macro_read;
  logic [1:0] read_stage;
  logic       captured;

  assign macro_read = golden_pins.bist_en ? (golden_pins.bist_men & golden_pins.bist_ren)
                                          : (golden_pins.men & golden_pins.ren);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 2'b00;
      captured <= 1'b0;
    end else begin
      read_stage <= {read_stage[0], macro_read};
      captured <= captured | read_stage[1];
    end
  end

  // PROPERTIES
  initial assume (!rst_n);

  always_comb begin
    assert (changed_pins == golden_pins);
    assert (changed_clk == clk && changed_bist_clk == clk);
    assert (changed_fail == golden_fail);
    if (read_stage[1] || captured) begin
      assert (changed_q == golden_q);
      if (!read_stage[0]) begin
        assert (golden_q == dout);
      end
    end
  end

endmodule
