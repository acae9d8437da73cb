// One transform path: buffers, reader, DCT, quantizer, level store and counter.
module dct_path
  import mauke_pkg::*;
#(
  parameter bit FIELD = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        start,
  input  logic        start_buf,
  input  mb_ctx_t     start_ctx,
  input  pic_set_t    bank0,
  input  pic_set_t    bank1,

  input  logic        mbw_en,
  input  logic        mbw_buf,
  input  logic [6:0]  mbw_addr,
  input  logic [31:0] mbw_data,

  input  logic        mx_en,
  input  logic        mx_write,
  input  logic [5:0]  mx_addr,
  input  logic        mx_comp,
  input  logic [15:0] mx_data,
  output logic [31:0] mx_q,

  input  logic [1:0]  lvr_en,
  input  logic [7:0]  lvr_addr,
  output logic [31:0] lv_q0,
  output logic [31:0] lv_q1,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic        bist_port_b,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic [5:0]  bist_fail,

  output logic        reader_idle,
  output logic        release_buf,
  output logic        release_index,
  output logic        cost_valid,
  output mb_cost_t    cost,
  output mb_ctx_t     cost_ctx,
  output logic        busy
);

  // CLOCK GATE
  // The datapath clock runs from the admission cycle until the counter has
  // given out the cost of the last macroblock in the path. It also runs while
  // the core is in reset, so that a two-state simulation starting with the
  // reset already low still clears the gated flops.
  logic       gclk;
  logic [1:0] in_flight;
  logic       in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 2'd0;
      in_reset <= 1'b1;
    end else begin
      in_flight <= in_flight + {1'b0, start} - {1'b0, cost_valid};
      in_reset <= 1'b0;
    end
  end

  assign busy = (in_flight != 2'd0);

  clock_gate u_cg (
    .clk(clk),
    .enable(busy | start | in_reset),
    .test_en(test_en),
    .gclk(gclk)
  );

  // MACROBLOCK BUFFER PORTS
  logic [1:0]  rd_en;
  logic [6:0]  rd_addr;
  logic [1:0]  mb_write;
  logic [1:0]  mb_men;
  logic [1:0]  mb_wen;
  logic [1:0]  mb_ren;
  logic [7:0]  mb_addr [2];
  logic [31:0] mb_din;
  logic [31:0] mb_q [2];

  logic        port_gclk;
  logic        din_gclk;

  assign mb_write[0] = mbw_en & ~mbw_buf;
  assign mb_write[1] = mbw_en & mbw_buf;

  // The port registers' clock also runs in the cycle after an access, so
  // that the macro enables fall again.
  clock_gate u_cg_port (
    .clk(clk),
    .enable(mbw_en | (|rd_en) | (|mb_men) | in_reset),
    .test_en(test_en),
    .gclk(port_gclk)
  );

  clock_gate u_cg_din (
    .clk(clk),
    .enable(mbw_en),
    .test_en(test_en),
    .gclk(din_gclk)
  );

  // Enables and addresses are registered once more here, next to the macros,
  // for the macros' enable setup time. A buffer is never written while it is
  // read, but the write takes priority.
  always_ff @(posedge port_gclk or negedge rst_n) begin
    if (!rst_n) begin
      mb_men <= 2'b00;
      mb_wen <= 2'b00;
      mb_ren <= 2'b00;
    end else begin
      mb_men <= mb_write | rd_en;
      mb_wen <= mb_write;
      mb_ren <= rd_en & ~mb_write;
    end
  end

  always_ff @(posedge port_gclk) begin
    for (int i = 0; i < 2; i++) begin
      if (mb_write[i]) begin
        mb_addr[i] <= {1'b0, mbw_addr};
      end else if (rd_en[i]) begin
        mb_addr[i] <= {1'b0, rd_addr};
      end
    end
  end

  always_ff @(posedge din_gclk) begin
    if (mbw_en) begin
      mb_din <= mbw_data;
    end
  end

  sram_1p_256x32 u_mb0 (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .a_men(mb_men[0]),
    .a_wen(mb_wen[0]),
    .a_ren(mb_ren[0]),
    .a_addr(mb_addr[0]),
    .a_din(mb_din),
    .a_bm({32{1'b1}}),
    .a_q(mb_q[0]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[0])
  );

  sram_1p_256x32 u_mb1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .a_men(mb_men[1]),
    .a_wen(mb_wen[1]),
    .a_ren(mb_ren[1]),
    .a_addr(mb_addr[1]),
    .a_din(mb_din),
    .a_bm({32{1'b1}}),
    .a_q(mb_q[1]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[1])
  );

  // READER
  logic       smp_valid;
  logic       smp_first;
  mb_ctx_t    smp_ctx;
  logic [7:0] smp_data;

  mb_reader #(
    .FIELD(FIELD)
  ) u_reader (
    .clk(gclk),
    .rst_n(rst_n),
    .start(start),
    .start_buf(start_buf),
    .start_ctx(start_ctx),
    .mb_q0(mb_q[0]),
    .mb_q1(mb_q[1]),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .smp_valid(smp_valid),
    .smp_first(smp_first),
    .smp_ctx(smp_ctx),
    .smp_data(smp_data),
    .idle(reader_idle),
    .release_buf(release_buf),
    .release_index(release_index)
  );

  // ROW DCT
  logic                       rowc_valid;
  logic                       rowc_first;
  mb_ctx_t                    rowc_ctx;
  logic signed [ROW_BITS-1:0] rowc_data;

  dct_row u_row (
    .clk(gclk),
    .rst_n(rst_n),
    .test_en(test_en),
    .smp_valid(smp_valid),
    .smp_first(smp_first),
    .smp_ctx(smp_ctx),
    .smp_data(smp_data),
    .rowc_valid(rowc_valid),
    .rowc_first(rowc_first),
    .rowc_ctx(rowc_ctx),
    .rowc_data(rowc_data)
  );

  // TRANSPOSE
  logic                       colin_valid;
  logic                       colin_first;
  mb_ctx_t                    colin_ctx;
  logic signed [ROW_BITS-1:0] colin_data;
  logic                       tr_a_men;
  logic                       tr_a_wen;
  logic [7:0]                 tr_a_addr;
  logic [15:0]                tr_a_din;
  logic                       tr_b_men;
  logic                       tr_b_ren;
  logic [7:0]                 tr_b_addr;
  logic [15:0]                tr_b_q;
  logic [15:0]                tr_a_q;

  transpose u_transpose (
    .clk(gclk),
    .rst_n(rst_n),
    .rowc_valid(rowc_valid),
    .rowc_first(rowc_first),
    .rowc_ctx(rowc_ctx),
    .rowc_data(rowc_data),
    .colin_valid(colin_valid),
    .colin_first(colin_first),
    .colin_ctx(colin_ctx),
    .colin_data(colin_data),
    .tr_a_men(tr_a_men),
    .tr_a_wen(tr_a_wen),
    .tr_a_addr(tr_a_addr),
    .tr_a_din(tr_a_din),
    .tr_b_men(tr_b_men),
    .tr_b_ren(tr_b_ren),
    .tr_b_addr(tr_b_addr),
    .tr_b_q(tr_b_q)
  );

  sram_2p_256x16 u_tr (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .a_men(tr_a_men),
    .a_wen(tr_a_wen),
    .a_ren(1'b0),
    .a_addr(tr_a_addr),
    .a_din(tr_a_din),
    .a_bm({16{1'b1}}),
    .a_q(tr_a_q),
    .b_men(tr_b_men),
    .b_wen(1'b0),
    .b_ren(tr_b_ren),
    .b_addr(tr_b_addr),
    .b_din({16{1'b0}}),
    .b_bm({16{1'b0}}),
    .b_q(tr_b_q),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_port_b(bist_port_b),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[2])
  );

  // COLUMN DCT
  logic               coef_valid;
  logic               coef_first;
  mb_ctx_t            coef_ctx;
  logic signed [11:0] coef_data;

  dct_col u_col (
    .clk(gclk),
    .rst_n(rst_n),
    .test_en(test_en),
    .colin_valid(colin_valid),
    .colin_first(colin_first),
    .colin_ctx(colin_ctx),
    .colin_data(colin_data),
    .coef_valid(coef_valid),
    .coef_first(coef_first),
    .coef_ctx(coef_ctx),
    .coef_data(coef_data)
  );

  // QUANTIZER AND RECIPROCALS
  logic               lvl_valid;
  logic               lvl_first;
  mb_ctx_t            lvl_ctx;
  logic signed [11:0] lvl_data;
  logic               rc_ren;
  logic [5:0]         rc_addr;
  logic [63:0]        rc_q;
  logic               mx_men_q;
  logic               mx_wen_q;
  logic [5:0]         mx_addr_q;
  logic               mx_comp_q;
  logic [15:0]        mx_data_q;
  logic [1:0]         mx_lane;
  logic [5:0]         mx_word;
  logic [15:0]        mx_read_lane;

  quantizer u_quant (
    .clk(gclk),
    .rst_n(rst_n),
    .bank0(bank0),
    .bank1(bank1),
    .coef_valid(coef_valid),
    .coef_first(coef_first),
    .coef_ctx(coef_ctx),
    .coef_data(coef_data),
    .rc_ren(rc_ren),
    .rc_addr(rc_addr),
    .rc_q(rc_q),
    .lvl_valid(lvl_valid),
    .lvl_first(lvl_first),
    .lvl_ctx(lvl_ctx),
    .lvl_data(lvl_data)
  );

  // Matrix accesses come only in the drained state, when the quantizer reads
  // nothing, so its registered read port is merged without a further stage.
  // The matrix port clock also runs in the cycle after an access, so that the
  // enables fall again.
  logic mx_gclk;

  clock_gate u_cg_mx (
    .clk(clk),
    .enable(mx_en | mx_men_q | in_reset),
    .test_en(test_en),
    .gclk(mx_gclk)
  );

  always_ff @(posedge mx_gclk or negedge rst_n) begin
    if (!rst_n) begin
      mx_men_q <= 1'b0;
      mx_wen_q <= 1'b0;
    end else begin
      mx_men_q <= mx_en;
      mx_wen_q <= mx_en & mx_write;
    end
  end

  always_ff @(posedge mx_gclk) begin
    if (mx_en) begin
      mx_addr_q <= mx_addr;
      mx_comp_q <= mx_comp;
      mx_data_q <= mx_data;
    end
  end

  // Matrix address p of component c is lane p[4:3] of word {c, p[5], p[2:0]}
  assign mx_lane = mx_addr_q[4:3];
  assign mx_word = {1'b0, mx_comp_q, mx_addr_q[5], mx_addr_q[2:0]};

  sram_1p_64x64 u_rc (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .a_men(rc_ren | mx_men_q),
    .a_wen(mx_wen_q),
    .a_ren(rc_ren | (mx_men_q & ~mx_wen_q)),
    .a_addr(mx_men_q ? mx_word : rc_addr),
    .a_din({4{mx_data_q}}),
    .a_bm({{16{mx_lane == 2'd3}}, {16{mx_lane == 2'd2}}, {16{mx_lane == 2'd1}}, {16{mx_lane == 2'd0}}}),
    .a_q(rc_q),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[3])
  );

  // The lane goes out in both halves, since the ring side picks a half by component
  assign mx_read_lane = rc_q[16 * mx_lane +: 16];
  assign mx_q = {mx_read_lane, mx_read_lane};

  // LEVEL STORE AND BUFFERS
  logic [1:0]  lv_men;
  logic [7:0]  lv_addr;
  logic [31:0] lv_din;
  logic [31:0] lv_bm;
  logic [31:0] lv_a_q0;
  logic [31:0] lv_a_q1;

  level_store u_store (
    .clk(gclk),
    .rst_n(rst_n),
    .test_en(test_en),
    .lvl_valid(lvl_valid),
    .lvl_first(lvl_first),
    .lvl_ctx(lvl_ctx),
    .lvl_data(lvl_data),
    .lv_men(lv_men),
    .lv_addr(lv_addr),
    .lv_din(lv_din),
    .lv_bm(lv_bm)
  );

  sram_2p_256x32 u_lv0 (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .a_men(lv_men[0]),
    .a_wen(lv_men[0]),
    .a_ren(1'b0),
    .a_addr(lv_addr),
    .a_din(lv_din),
    .a_bm(lv_bm),
    .a_q(lv_a_q0),
    .b_men(lvr_en[0]),
    .b_wen(1'b0),
    .b_ren(lvr_en[0]),
    .b_addr(lvr_addr),
    .b_din({32{1'b0}}),
    .b_bm({32{1'b0}}),
    .b_q(lv_q0),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_port_b(bist_port_b),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[4])
  );

  sram_2p_256x32 u_lv1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .a_men(lv_men[1]),
    .a_wen(lv_men[1]),
    .a_ren(1'b0),
    .a_addr(lv_addr),
    .a_din(lv_din),
    .a_bm(lv_bm),
    .a_q(lv_a_q1),
    .b_men(lvr_en[1]),
    .b_wen(1'b0),
    .b_ren(lvr_en[1]),
    .b_addr(lvr_addr),
    .b_din({32{1'b0}}),
    .b_bm({32{1'b0}}),
    .b_q(lv_q1),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_port_b(bist_port_b),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[5])
  );

  // BIT COUNTER
  bit_counter u_count (
    .clk(gclk),
    .rst_n(rst_n),
    .bank0(bank0),
    .bank1(bank1),
    .lvl_valid(lvl_valid),
    .lvl_first(lvl_first),
    .lvl_ctx(lvl_ctx),
    .lvl_data(lvl_data),
    .cost_valid(cost_valid),
    .cost(cost),
    .cost_ctx(cost_ctx)
  );

endmodule
