// Preprocessor stream input with macroblock framing and buffer writes.
module mb_input
  import mauke_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        pp_valid,
  output logic        pp_ready,
  input  logic [31:0] pp_data,
  input  logic [4:0]  pp_qscale,
  input  logic        pp_mb_first,
  input  logic        pp_slice_first,
  input  logic        pp_pic_first,
  input  logic        pp_pic_last,

  input  logic        stop_pending,
  input  logic        release_buf,
  input  logic        release_index,

  output logic        mbw_en,
  output logic        mbw_buf,
  output logic [6:0]  mbw_addr,
  output logic [31:0] mbw_data,

  output logic [1:0]  mb_full,
  output mb_ctx_t     mb_ctx0,
  output mb_ctx_t     mb_ctx1,
  output logic        parked,
  output logic        align_error
);

  typedef struct packed {
    logic        pic_last;
    logic        pic_first;
    logic        slice_first;
    logic        mb_first;
    logic [4:0]  qscale;
    logic [31:0] data;
  } beat_t;

  // SKID BUFFER
  beat_t [1:0] entry;            // packed, so that no memory is inferred
  logic [1:0] count;
  logic [1:0] count_next;
  logic       write_ptr;
  logic       read_ptr;
  logic       push;
  logic       pop;
  beat_t      head;
  logic       head_valid;
  beat_t      offered;
  logic       entry0_gclk;
  logic       entry1_gclk;

  assign push = pp_valid & pp_ready;
  assign head = entry[read_ptr];
  assign head_valid = (count != 2'd0);
  assign count_next = count + {1'b0, push} - {1'b0, pop};
  assign offered = {pp_pic_last, pp_pic_first, pp_slice_first, pp_mb_first, pp_qscale, pp_data};

  // The free entry loads whenever pp_ready is high, beat or not, so pp_valid
  // reaches only the pointers and the count. Each entry has a clock gate of
  // its own, open while it is the free one and pp_ready is high.
  clock_gate u_cg_entry0 (
    .clk(clk),
    .enable(pp_ready & ~write_ptr),
    .test_en(test_en),
    .gclk(entry0_gclk)
  );

  clock_gate u_cg_entry1 (
    .clk(clk),
    .enable(pp_ready & write_ptr),
    .test_en(test_en),
    .gclk(entry1_gclk)
  );

  always_ff @(posedge entry0_gclk) begin
    if (pp_ready && !write_ptr) begin
      entry[0] <= offered;
    end
  end

  always_ff @(posedge entry1_gclk) begin
    if (pp_ready && write_ptr) begin
      entry[1] <= offered;
    end
  end

  // pp_ready is a register, so it falls only once the second entry may fill.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      pp_ready <= 1'b0;
    end else begin
      count <= count_next;
      write_ptr <= write_ptr ^ push;
      read_ptr <= read_ptr ^ pop;
      pp_ready <= (count_next != 2'd2);
    end
  end

  // FRAMING
  logic       resync;               // discarding until a picture start after reset
  logic [6:0] beat_count;
  logic       write_buf;
  logic       last_pic_last;        // the last macroblock completed ended a picture
  logic       at_boundary;
  logic       first_wanted;
  logic       first_held;
  logic       discard;
  logic       abandon;
  logic       take_first;
  logic       take_next;
  logic       take;
  logic       complete;

  assign at_boundary = (beat_count == 7'd0);
  assign first_wanted = head.mb_first & (~resync | head.pic_first);
  assign first_held = stop_pending & (head.pic_first | last_pic_last);

  assign discard = head_valid & at_boundary & ~first_wanted;
  assign take_first = head_valid & at_boundary & first_wanted & ~first_held & ~mb_full[write_buf];
  assign take_next = head_valid & ~at_boundary & ~head.mb_first;
  assign abandon = head_valid & ~at_boundary & head.mb_first;
  assign take = take_first | take_next;
  assign complete = take_next & (beat_count == 7'd127);
  assign pop = discard | take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync <= 1'b1;
      beat_count <= 7'd0;
      write_buf <= 1'b0;
      last_pic_last <= 1'b0;
      mb_full <= 2'b00;
      align_error <= 1'b0;
      parked <= 1'b0;
    end else begin
      if (take_first) begin
        resync <= 1'b0;
        last_pic_last <= 1'b0;
      end

      if (abandon) begin
        beat_count <= 7'd0;
      end else if (take) begin
        beat_count <= beat_count + 7'd1;
      end

      if (complete) begin
        write_buf <= ~write_buf;
        last_pic_last <= (write_buf ? mb_ctx1.pic_last : mb_ctx0.pic_last);
      end

      for (int i = 0; i < 2; i++) begin
        if (complete && (write_buf == 1'(i))) begin
          mb_full[i] <= 1'b1;
        end else if (release_buf && (release_index == 1'(i))) begin
          mb_full[i] <= 1'b0;
        end
      end

      align_error <= abandon | (discard & ~resync);
      parked <= stop_pending & at_boundary & (resync | last_pic_last | (head_valid & head.mb_first & head.pic_first));
    end
  end

  // BUFFER WRITE CLOCK
  logic write_gclk;

  clock_gate u_cg_write (
    .clk(clk),
    .enable(take),
    .test_en(test_en),
    .gclk(write_gclk)
  );

  // BUFFER CONTEXT
  always_ff @(posedge write_gclk) begin
    if (take_first && !write_buf) begin
      mb_ctx0 <= '{qscale_code: head.qscale, set_index: 1'b0, slice_first: head.slice_first,
                   pic_first: head.pic_first, pic_last: head.pic_last, lv_index: 1'b0};
    end
    if (take_first && write_buf) begin
      mb_ctx1 <= '{qscale_code: head.qscale, set_index: 1'b0, slice_first: head.slice_first,
                   pic_first: head.pic_first, pic_last: head.pic_last, lv_index: 1'b0};
    end
  end

  // BUFFER WRITES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbw_en <= 1'b0;
    end else begin
      mbw_en <= take;
    end
  end

  always_ff @(posedge write_gclk) begin
    if (take) begin
      mbw_buf <= write_buf;
      mbw_addr <= beat_count;
      mbw_data <= head.data;
    end
  end

endmodule
