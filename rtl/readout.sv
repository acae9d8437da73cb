// Level read-out of the chosen path to the packer stream.
module readout
  import mauke_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        bist_en,

  input  logic        dec_valid,
  input  logic        dec_field,
  input  mb_ctx_t     dec_ctx,

  output logic [1:0]  frame_lvr_en,
  output logic [1:0]  field_lvr_en,
  output logic [7:0]  lvr_addr,
  input  logic [31:0] frame_lv_q0,
  input  logic [31:0] frame_lv_q1,
  input  logic [31:0] field_lv_q0,
  input  logic [31:0] field_lv_q1,

  input  logic        lvl_ready,
  output logic        lvl_valid,
  output logic [31:0] lvl_data,
  output logic        lvl_dct_type,
  output logic        lvl_mb_first,
  output logic [4:0]  lvl_qscale,
  output logic        lvl_slice_first,
  output logic        lvl_pic_first,

  output logic        lv_release,
  output logic        lv_release_index,
  output logic        idle
);

  typedef struct packed {
    logic       field;
    logic       lv_index;
    logic [4:0] qscale;
    logic       slice_first;
    logic       pic_first;
  } job_t;

  typedef struct packed {
    logic       field;
    logic       lv_index;
    logic       first;
    logic       last;
    logic [4:0] qscale;
    logic       slice_first;
    logic       pic_first;
  } tag_t;

  // CLOCK GATES
  // BIST reads of the level buffers change the capture registers that
  // lvl_data copies, so the unit's clock also runs while bist_en is high and
  // for one cycle after. It also runs while the core is in reset, so that a
  // two-state start with the reset already low clears the flops.
  logic queue_gclk;
  logic gclk;
  logic bist_seen;
  logic in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_seen <= 1'b0;
      in_reset <= 1'b1;
    end else begin
      bist_seen <= bist_en;
      in_reset <= 1'b0;
    end
  end

  clock_gate u_cg_queue (
    .clk(clk),
    .enable(dec_valid),
    .test_en(test_en),
    .gclk(queue_gclk)
  );

  clock_gate u_cg (
    .clk(clk),
    .enable(dec_valid | ~idle | bist_en | bist_seen | in_reset),
    .test_en(test_en),
    .gclk(gclk)
  );

  // DECISION QUEUE
  job_t       queue [2];
  logic [1:0] queue_count;
  logic       queue_write;
  logic       queue_read;
  logic       queue_pop;
  job_t       queue_head;

  assign queue_head = queue[queue_read];

  always_ff @(posedge queue_gclk) begin
    if (dec_valid) begin
      queue[queue_write] <= '{field: dec_field, lv_index: dec_ctx.lv_index, qscale: dec_ctx.qscale_code,
                              slice_first: dec_ctx.slice_first, pic_first: dec_ctx.pic_first};
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, dec_valid} - {1'b0, queue_pop};
      queue_write <= queue_write ^ dec_valid;
      queue_read <= queue_read ^ queue_pop;
    end
  end

  // READ ADDRESS
  // The enables take lvl_ready through a single gate, so a fall of lvl_ready
  // stops the next read. Three stages follow: the macro, its capture
  // register and the output register. The address and its tag load whenever
  // words remain, so lvl_ready reaches only the enables and the word count.
  logic       active;
  job_t       job;
  logic [8:0] next_word;
  logic       more;
  logic       issue;
  logic       issued;
  tag_t       tag [3];
  logic [2:1] tag_valid;

  assign more = active & (next_word != 9'd256);
  assign issue = lvl_ready & more;
  assign queue_pop = (queue_count != 2'd0) & ~more;
  assign issued = (|frame_lvr_en) | (|field_lvr_en);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      next_word <= 9'd0;
      frame_lvr_en <= 2'b00;
      field_lvr_en <= 2'b00;
    end else begin
      if (queue_pop) begin
        active <= 1'b1;
      end else if (!more) begin
        active <= 1'b0;
      end

      if (issue) begin
        next_word <= next_word + 9'd1;
      end else if (queue_pop) begin
        next_word <= 9'd0;
      end

      frame_lvr_en[0] <= issue & ~job.field & ~job.lv_index;
      frame_lvr_en[1] <= issue & ~job.field & job.lv_index;
      field_lvr_en[0] <= issue & job.field & ~job.lv_index;
      field_lvr_en[1] <= issue & job.field & job.lv_index;
    end
  end

  always_ff @(posedge gclk) begin
    if (queue_pop) begin
      job <= queue_head;
    end
    if (more) begin
      lvr_addr <= next_word[7:0];
      tag[0] <= '{field: job.field, lv_index: job.lv_index, first: (next_word == 9'd0), last: (next_word == 9'd255),
                  qscale: job.qscale, slice_first: job.slice_first, pic_first: job.pic_first};
    end
    tag[1] <= tag[0];
    tag[2] <= tag[1];
  end

  // RELEASE
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      lv_release <= 1'b0;
    end else begin
      lv_release <= issued & tag[0].last;
    end
  end

  always_ff @(posedge gclk) begin
    lv_release_index <= tag[0].lv_index;
  end

  // OUTPUT
  // One select stage from the four capture registers to the east edge.
  logic [31:0] selected;

  always_comb begin
    case ({tag[2].field, tag[2].lv_index})
      2'b00: selected = frame_lv_q0;
      2'b01: selected = frame_lv_q1;
      2'b10: selected = field_lv_q0;
      default: selected = field_lv_q1;
    endcase
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 2'b00;
      lvl_valid <= 1'b0;
      lvl_dct_type <= 1'b0;
      lvl_mb_first <= 1'b0;
      lvl_qscale <= 5'd0;
      lvl_slice_first <= 1'b0;
      lvl_pic_first <= 1'b0;
    end else begin
      tag_valid <= {tag_valid[1], issued};
      lvl_valid <= tag_valid[2];
      if (tag_valid[2]) begin
        lvl_dct_type <= tag[2].field;
      end
      lvl_mb_first <= tag_valid[2] & tag[2].first;
      lvl_qscale <= (tag_valid[2] & tag[2].first) ? tag[2].qscale : 5'd0;
      lvl_slice_first <= tag_valid[2] & tag[2].first & tag[2].slice_first;
      lvl_pic_first <= tag_valid[2] & tag[2].first & tag[2].pic_first;
    end
  end

  always_ff @(posedge gclk) begin
    lvl_data <= selected;
  end

  assign idle = (queue_count == 2'd0) & ~active & ~issued & ~(|tag_valid) & ~lvl_valid;

endmodule
