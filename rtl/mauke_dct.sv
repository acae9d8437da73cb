// Field/frame DCT decision unit of an MPEG-2 4:2:2 intra encoder.
module mauke_dct
  import mauke_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        pp_valid,
  output logic        pp_ready,
  input  logic [31:0] pp_data,
  input  logic [4:0]  pp_qscale,
  input  logic        pp_mb_first,
  input  logic        pp_slice_first,
  input  logic        pp_pic_first,
  input  logic        pp_pic_last,

  output logic        lvl_valid,
  input  logic        lvl_ready,
  output logic [31:0] lvl_data,
  output logic        lvl_dct_type,
  output logic        lvl_mb_first,
  output logic [4:0]  lvl_qscale,
  output logic        lvl_slice_first,
  output logic        lvl_pic_first,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  output logic        bist_done,
  output logic        bist_fail,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic ring_domain_rst_n;
  logic test_en;

  reset_sync u_rst_core (
    .clk(clk),
    .rst_async_n(rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n)
  );

  reset_sync u_rst_ring (
    .clk(ring_clk),
    .rst_async_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_n(ring_domain_rst_n)
  );

  // The clock gates open for shift alone, so that in capture each follows its own enable and the
  // enable logic is tested through the registers it gates.
  assign test_en = scan_en;

  // Scan chains are stitched into the netlist later.
  assign scan_out = 8'd0;

  // INPUT STAGE
  logic        input_hold;
  logic        input_hold_ahead;
  logic        mbw_en;
  logic        mbw_buf;
  logic [6:0]  mbw_addr;
  logic [31:0] mbw_data;
  logic [1:0]  mb_full;
  mb_ctx_t     mb_ctx0;
  mb_ctx_t     mb_ctx1;
  logic        parked;
  logic        align_error;
  logic        frame_release_buf;
  logic        frame_release_index;
  logic        field_release_buf;
  logic        field_release_index;

  mb_input u_input (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .pp_valid(pp_valid),
    .pp_ready(pp_ready),
    .pp_data(pp_data),
    .pp_qscale(pp_qscale),
    .pp_mb_first(pp_mb_first),
    .pp_slice_first(pp_slice_first),
    .pp_pic_first(pp_pic_first),
    .pp_pic_last(pp_pic_last),
    .hold(input_hold),
    .hold_ahead(input_hold_ahead),
    .release_buf(frame_release_buf),
    .release_index(frame_release_index),
    .mbw_en(mbw_en),
    .mbw_buf(mbw_buf),
    .mbw_addr(mbw_addr),
    .mbw_data(mbw_data),
    .mb_full(mb_full),
    .mb_ctx0(mb_ctx0),
    .mb_ctx1(mb_ctx1),
    .parked(parked),
    .align_error(align_error)
  );

  // CORE CONTROL
  logic        hs_req;
  logic        hs_write;
  logic [8:0]  hs_addr;
  logic [15:0] hs_wdata;
  logic        hs_ack;
  logic [15:0] hs_rdata;
  logic        hs_abort;
  logic        frame_reader_idle;
  logic        field_reader_idle;
  logic        start;
  logic        start_buf;
  mb_ctx_t     start_ctx;
  pic_set_t    bank0;
  pic_set_t    bank1;
  logic        frame_busy;
  logic        field_busy;
  logic        decision_idle;
  logic        readout_idle;
  logic        lv_release;
  logic        lv_release_index;
  logic        pic_close;
  logic [31:0] total_zigzag;
  logic [31:0] total_alternate;
  logic [15:0] total_mbs;
  logic        totals_loaded;
  logic        mx_en;
  logic        mx_write;
  logic [5:0]  mx_addr;
  logic        mx_comp;
  logic [15:0] mx_data;
  logic [31:0] frame_mx_q;
  logic [31:0] field_mx_q;
  logic        bist_start;
  logic        bist_running;
  logic        bist_finished;
  logic [11:0] bist_fail_bits;
  logic        core_bist_passed;
  logic        core_bist_failed;

  core_ctrl u_ctrl (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .hs_req(hs_req),
    .hs_write(hs_write),
    .hs_addr(hs_addr),
    .hs_wdata(hs_wdata),
    .hs_ack(hs_ack),
    .hs_rdata(hs_rdata),
    .hs_abort(hs_abort),
    .mb_full(mb_full),
    .mb_ctx0(mb_ctx0),
    .mb_ctx1(mb_ctx1),
    .parked(parked),
    .align_error(align_error),
    .input_hold(input_hold),
    .input_hold_ahead(input_hold_ahead),
    .frame_reader_idle(frame_reader_idle),
    .field_reader_idle(field_reader_idle),
    .start(start),
    .start_buf(start_buf),
    .start_ctx(start_ctx),
    .bank0(bank0),
    .bank1(bank1),
    .frame_busy(frame_busy),
    .field_busy(field_busy),
    .decision_idle(decision_idle),
    .readout_idle(readout_idle),
    .lv_release(lv_release),
    .lv_release_index(lv_release_index),
    .pic_close(pic_close),
    .total_zigzag(total_zigzag),
    .total_alternate(total_alternate),
    .total_mbs(total_mbs),
    .totals_loaded(totals_loaded),
    .mx_en(mx_en),
    .mx_write(mx_write),
    .mx_addr(mx_addr),
    .mx_comp(mx_comp),
    .mx_data(mx_data),
    .mx_q(frame_mx_q),
    .bist_start(bist_start),
    .bist_running(bist_running),
    .bist_done(bist_finished),
    .bist_fail(bist_fail_bits),
    .core_bist_passed(core_bist_passed),
    .core_bist_failed(core_bist_failed)
  );

  // PATHS
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic        bist_port_b;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_clear;
  logic [1:0]  frame_lvr_en;
  logic [1:0]  field_lvr_en;
  logic [7:0]  lvr_addr;
  logic [31:0] frame_lv_q0;
  logic [31:0] frame_lv_q1;
  logic [31:0] field_lv_q0;
  logic [31:0] field_lv_q1;
  logic        frame_cost_valid;
  mb_cost_t    frame_cost;
  mb_ctx_t     frame_cost_ctx;
  logic        field_cost_valid;
  mb_cost_t    field_cost;
  mb_ctx_t     field_cost_ctx;

  dct_path #(
    .FIELD(1'b0)
  ) u_frame (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .start(start),
    .start_buf(start_buf),
    .start_ctx(start_ctx),
    .bank0(bank0),
    .bank1(bank1),
    .mbw_en(mbw_en),
    .mbw_buf(mbw_buf),
    .mbw_addr(mbw_addr),
    .mbw_data(mbw_data),
    .mx_en(mx_en),
    .mx_write(mx_write),
    .mx_addr(mx_addr),
    .mx_comp(mx_comp),
    .mx_data(mx_data),
    .mx_q(frame_mx_q),
    .lvr_en(frame_lvr_en),
    .lvr_addr(lvr_addr),
    .lv_q0(frame_lv_q0),
    .lv_q1(frame_lv_q1),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_port_b(bist_port_b),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail_bits[5:0]),
    .reader_idle(frame_reader_idle),
    .release_buf(frame_release_buf),
    .release_index(frame_release_index),
    .cost_valid(frame_cost_valid),
    .cost(frame_cost),
    .cost_ctx(frame_cost_ctx),
    .busy(frame_busy)
  );

  dct_path #(
    .FIELD(1'b1)
  ) u_field (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .start(start),
    .start_buf(start_buf),
    .start_ctx(start_ctx),
    .bank0(bank0),
    .bank1(bank1),
    .mbw_en(mbw_en),
    .mbw_buf(mbw_buf),
    .mbw_addr(mbw_addr),
    .mbw_data(mbw_data),
    .mx_en(mx_en),
    .mx_write(mx_write),
    .mx_addr(mx_addr),
    .mx_comp(mx_comp),
    .mx_data(mx_data),
    .mx_q(field_mx_q),
    .lvr_en(field_lvr_en),
    .lvr_addr(lvr_addr),
    .lv_q0(field_lv_q0),
    .lv_q1(field_lv_q1),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_port_b(bist_port_b),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail_bits[11:6]),
    .reader_idle(field_reader_idle),
    .release_buf(field_release_buf),
    .release_index(field_release_index),
    .cost_valid(field_cost_valid),
    .cost(field_cost),
    .cost_ctx(field_cost_ctx),
    .busy(field_busy)
  );

  // DECISION
  logic    dec_valid;
  logic    dec_field;
  mb_ctx_t dec_ctx;

  decision u_decision (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .frame_cost_valid(frame_cost_valid),
    .frame_cost(frame_cost),
    .frame_cost_ctx(frame_cost_ctx),
    .field_cost_valid(field_cost_valid),
    .field_cost(field_cost),
    .field_cost_ctx(field_cost_ctx),
    .bank0(bank0),
    .bank1(bank1),
    .pic_close(pic_close),
    .dec_valid(dec_valid),
    .dec_field(dec_field),
    .dec_ctx(dec_ctx),
    .total_zigzag(total_zigzag),
    .total_alternate(total_alternate),
    .total_mbs(total_mbs),
    .totals_loaded(totals_loaded),
    .idle(decision_idle)
  );

  // READ-OUT
  readout u_readout (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(test_en),
    .bist_en(bist_en),
    .dec_valid(dec_valid),
    .dec_field(dec_field),
    .dec_ctx(dec_ctx),
    .frame_lvr_en(frame_lvr_en),
    .field_lvr_en(field_lvr_en),
    .lvr_addr(lvr_addr),
    .frame_lv_q0(frame_lv_q0),
    .frame_lv_q1(frame_lv_q1),
    .field_lv_q0(field_lv_q0),
    .field_lv_q1(field_lv_q1),
    .lvl_ready(lvl_ready),
    .lvl_valid(lvl_valid),
    .lvl_data(lvl_data),
    .lvl_dct_type(lvl_dct_type),
    .lvl_mb_first(lvl_mb_first),
    .lvl_qscale(lvl_qscale),
    .lvl_slice_first(lvl_slice_first),
    .lvl_pic_first(lvl_pic_first),
    .lv_release(lv_release),
    .lv_release_index(lv_release_index),
    .idle(readout_idle)
  );

  // REGISTER RING
  ring_node u_ring (
    .clk(ring_clk),
    .rst_n(ring_domain_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .hs_req(hs_req),
    .hs_write(hs_write),
    .hs_addr(hs_addr),
    .hs_wdata(hs_wdata),
    .hs_ack(hs_ack),
    .hs_rdata(hs_rdata),
    .hs_abort(hs_abort),
    .core_bist_passed(core_bist_passed),
    .core_bist_failed(core_bist_failed),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // MEMORY BIST
  // The engine's clock also runs while the core is in reset, like the paths'.
  logic mbist_clk;
  logic mbist_fail_any;
  logic mbist_in_reset;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mbist_in_reset <= 1'b1;
    end else begin
      mbist_in_reset <= 1'b0;
    end
  end

  clock_gate u_cg_mbist (
    .clk(clk),
    .enable(bist_running | bist_start | mbist_in_reset),
    .test_en(test_en),
    .gclk(mbist_clk)
  );

  mbist u_mbist (
    .clk(mbist_clk),
    .rst_n(core_rst_n),
    .start(bist_start),
    .fail(bist_fail_bits),
    .running(bist_running),
    .done(bist_finished),
    .fail_any(mbist_fail_any),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_port_b(bist_port_b),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear)
  );

endmodule
