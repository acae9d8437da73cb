// Clock gate activity in a full-rate run, against a copy of the block with every gate held open.
`timescale 1ps / 1ps

package gate_count_pkg;

  bit          measuring = 1'b0;
  longint      open_cycles [string];
  longint      closed_cycles [string];
  longint      all_open_cycles [string];        // whole run

endpackage

// COUNTER IN EVERY GATE
// Only gates that follow their enable are counted, so the copy with test_en
// high stays out of the figures.
module gate_monitor (
  input logic clk,
  input logic enable,
  input logic test_en
);

  string name;

  initial begin
    name = $sformatf("%m");
    name = name.substr(0, name.len() - 11);
  end

  always @(posedge clk) begin
    if (test_en === 1'b0) begin
      if (!gate_count_pkg::all_open_cycles.exists(name)) begin
        gate_count_pkg::all_open_cycles[name] = 0;
        gate_count_pkg::open_cycles[name] = 0;
        gate_count_pkg::closed_cycles[name] = 0;
      end
      if (enable === 1'b1) begin
        gate_count_pkg::all_open_cycles[name]++;
      end
      if (gate_count_pkg::measuring) begin
        if (enable === 1'b1) begin
          gate_count_pkg::open_cycles[name]++;
        end else begin
          gate_count_pkg::closed_cycles[name]++;
        end
      end
    end
  end

endmodule

bind clock_gate gate_monitor u_monitor (
  .clk(clk),
  .enable(enable),
  .test_en(test_en)
);

module clock_gates_tb;

  localparam int CLK_PS = 7042;
  localparam int RING_PS = 50000;
  localparam int BEATS_IN = 128;
  localparam int BEATS_OUT = 256;
  localparam int FULL_RATE_MBS = 8;
  localparam int WINDOW_FIRST = 3;          // admissions that open and close the measurement
  localparam int WINDOW_LAST = 7;
  localparam int STALLED_MBS = 3;
  localparam string PREFIX = "clock_gates_tb.copy[0].dut.";
  localparam int PATH_GATES = 21;
  localparam string PATH_GATE [PATH_GATES] = '{
    "u_cg", "u_cg_port", "u_cg_din", "u_cg_mx", "u_mb0.u_cg", "u_mb1.u_cg", "u_tr.u_cg", "u_rc.u_cg",
    "u_lv0.u_cg", "u_lv1.u_cg", "u_store.u_cg_held",
    "u_row.u_cg_buffer", "u_row.u_cg_pair", "u_row.u_cg_operand", "u_row.u_cg_sum", "u_row.u_cg_hold",
    "u_col.u_cg_buffer", "u_col.u_cg_pair", "u_col.u_cg_operand", "u_col.u_cg_sum", "u_col.u_cg_hold"
  };
  localparam int SHARED_GATES = 6;
  localparam string SHARED_GATE [SHARED_GATES] = '{
    "u_input.u_cg_write", "u_decision.u_cg",
    "u_readout.u_cg_queue", "u_readout.u_cg", "u_ctrl.u_cg", "u_cg_mbist"
  };

  // REGISTER ADDRESSES
  localparam logic [8:0] ADDR_CONTROL = 9'h001;
  localparam logic [8:0] ADDR_STATUS = 9'h002;
  localparam logic [8:0] ADDR_NEXT_SETTINGS = 9'h003;
  localparam logic [8:0] ADDR_TOTAL_MBS = 9'h00C;
  localparam logic [8:0] ADDR_BIST_FAIL = 9'h010;
  localparam logic [8:0] ADDR_MATRIX = 9'h100;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        pp_valid = 1'b0;
  logic [31:0] pp_data = '0;
  logic [4:0]  pp_qscale = '0;
  logic        pp_mb_first = 1'b0;
  logic        pp_slice_first = 1'b0;
  logic        pp_pic_first = 1'b0;
  logic        pp_pic_last = 1'b0;
  logic        lvl_ready = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;

  always #(CLK_PS / 2) clk = ~clk;
  always #(RING_PS / 2) ring_clk = ~ring_clk;

  // BLOCK AND ITS OPEN COPY
  // scan_en reaches nothing in the RTL but the gates' test enable, so the
  // copy with scan_en high is the block with every clock running.
  typedef struct packed {
    logic        pp_ready;
    logic        lvl_valid;
    logic [31:0] lvl_data;
    logic        lvl_dct_type;
    logic        lvl_mb_first;
    logic [4:0]  lvl_qscale;
    logic        lvl_slice_first;
    logic        lvl_pic_first;
    logic [7:0]  scan_out;
  } core_out_t;

  typedef struct packed {
    logic        ring_out_valid;
    logic [31:0] ring_out_data;
    logic        bist_done;
    logic        bist_fail;
  } ring_out_t;

  core_out_t core_out [2];
  ring_out_t ring_out [2];

  for (genvar i = 0; i < 2; i++) begin : copy
    mauke_dct dut (
      .clk(clk),
      .rst_n(rst_n),
      .ring_clk(ring_clk),
      .ring_rst_n(ring_rst_n),
      .pp_valid(pp_valid),
      .pp_ready(core_out[i].pp_ready),
      .pp_data(pp_data),
      .pp_qscale(pp_qscale),
      .pp_mb_first(pp_mb_first),
      .pp_slice_first(pp_slice_first),
      .pp_pic_first(pp_pic_first),
      .pp_pic_last(pp_pic_last),
      .lvl_valid(core_out[i].lvl_valid),
      .lvl_ready(lvl_ready),
      .lvl_data(core_out[i].lvl_data),
      .lvl_dct_type(core_out[i].lvl_dct_type),
      .lvl_mb_first(core_out[i].lvl_mb_first),
      .lvl_qscale(core_out[i].lvl_qscale),
      .lvl_slice_first(core_out[i].lvl_slice_first),
      .lvl_pic_first(core_out[i].lvl_pic_first),
      .ring_in_valid(ring_in_valid),
      .ring_in_data(ring_in_data),
      .ring_out_valid(ring_out[i].ring_out_valid),
      .ring_out_data(ring_out[i].ring_out_data),
      .bist_done(ring_out[i].bist_done),
      .bist_fail(ring_out[i].bist_fail),
      .scan_en(i == 1),
      .test_mode(1'b0),
      .scan_in(8'd0),
      .scan_out(core_out[i].scan_out)
    );
  end

  int errors = 0;
  int mismatches = 0;

  // The first mismatches are printed and all are counted.
  always @(negedge clk) begin
    if (core_out[0] !== core_out[1]) begin
      mismatches++;
      if (mismatches <= 5) begin
        $error("core outputs differ from the open copy: %h against %h", core_out[0], core_out[1]);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_out[0] !== ring_out[1]) begin
      mismatches++;
      if (mismatches <= 5) begin
        $error("ring outputs differ from the open copy: %h against %h", ring_out[0], ring_out[1]);
      end
    end
  end

  // PLANTED FAULTS
  // +plant=open holds the decision's gate open and +plant=held the frame level
  // store's, which the closing check must catch. +plant=bist drops the BIST
  // terms from the read-out's enable, which the comparison must catch.
  string plant;

  initial begin
    if ($value$plusargs("plant=%s", plant)) begin
      $display("planted fault: %s", plant);
      if (plant == "open") begin
        force copy[0].dut.u_decision.u_cg.enable = 1'b1;
      end else if (plant == "held") begin
        force copy[0].dut.u_frame.u_store.u_cg_held.enable = 1'b1;
      end else if (plant == "bist") begin
        force copy[0].dut.u_readout.u_cg.enable = copy[0].dut.u_readout.dec_valid | ~copy[0].dut.u_readout.idle
                                                 | copy[0].dut.u_readout.in_reset;
      end
    end
  end

  // RING HOST
  task automatic ring_access(input logic write, input logic [8:0] address, input logic [15:0] data,
                             output logic [15:0] result);
    logic done;
    int   tries;
    done = 1'b0;
    tries = 0;
    while (!done) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = {1'b0, 1'b0, 4'd0, write, address, data};
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      while (!(ring_out[0].ring_out_valid && ring_out[0].ring_out_data[31])) begin
        @(negedge ring_clk);
      end
      if (!ring_out[0].ring_out_data[30]) begin
        done = 1'b1;
        result = ring_out[0].ring_out_data[15:0];
      end
      tries++;
      if (tries > 200) begin
        $error("ring access to 0x%03h never completed", address);
        errors++;
        done = 1'b1;
        result = '0;
      end
    end
  endtask

  task automatic ring_write(input logic [8:0] address, input logic [15:0] data);
    logic [15:0] unused_result;
    ring_access(1'b1, address, data, unused_result);
  endtask

  task automatic ring_read(input logic [8:0] address, output logic [15:0] data);
    ring_access(1'b0, address, 16'd0, data);
  endtask

  task automatic wait_status(input int status_bit, input string what);
    logic [15:0] value;
    int          tries;
    value = '0;
    tries = 0;
    while (!value[status_bit] && (tries < 400)) begin
      ring_read(ADDR_STATUS, value);
      tries++;
    end
    if (!value[status_bit]) begin
      $error("%s never seen, STATUS 0x%04h", what, value);
      errors++;
    end
  endtask

  task automatic load_matrices();
    for (int i = 0; i < 128; i++) begin
      ring_write(ADDR_MATRIX + 9'(i), 16'($urandom_range(1024, 8192)));
    end
    ring_write(ADDR_CONTROL, 16'h0008);
  endtask

  // PREPROCESSOR SOURCE
  // Noise at the finest quantiser step, as in the sustained workload.
  // With gaps set, beats are offered with random pauses.
  bit gaps = 1'b0;

  task automatic send_macroblock(input logic slice_first, input logic pic_first, input logic pic_last);
    for (int beat = 0; beat < BEATS_IN; beat++) begin
      @(negedge clk);
      while (gaps && ($urandom_range(0, 3) == 0)) begin
        pp_valid = 1'b0;
        @(negedge clk);
      end
      pp_valid = 1'b1;
      pp_data = $urandom();
      pp_mb_first = (beat == 0);
      pp_qscale = (beat == 0) ? 5'd1 : 5'($urandom());
      pp_slice_first = (beat == 0) ? slice_first : 1'($urandom());
      pp_pic_first = (beat == 0) ? pic_first : 1'($urandom());
      pp_pic_last = (beat == 0) ? pic_last : 1'($urandom());
      while (!core_out[0].pp_ready) begin
        @(negedge clk);
      end
    end
    @(negedge clk);
    pp_valid = 1'b0;
    pp_mb_first = 1'b0;
  endtask

  task automatic send_picture(input int count);
    for (int mb = 0; mb < count; mb++) begin
      send_macroblock(mb % 4 == 0, mb == 0, mb == count - 1);
    end
  endtask

  // PACKER SINK
  // lvl_ready is driven at the falling edge and is high unless stalls are on.
  bit stalls = 1'b0;
  int beats_seen = 0;

  always @(negedge clk) begin
    if (rst_n && (core_out[0].lvl_valid === 1'b1)) begin
      beats_seen++;
    end
    lvl_ready = stalls ? ($urandom_range(0, 3) != 0) : 1'b1;
  end

  // MEASUREMENT WINDOW
  // From an admission once the paths are full to a later one, all with the
  // input and the packer at full rate.
  int admissions = 0;

  always @(negedge clk) begin
    if (rst_n && copy[0].dut.u_ctrl.start) begin
      admissions++;
      if (admissions == WINDOW_FIRST) begin
        gate_count_pkg::measuring = 1'b1;
      end
      if (admissions == WINDOW_LAST) begin
        gate_count_pkg::measuring = 1'b0;
      end
    end
  end

  task automatic wait_beats(input int count);
    int waited;
    waited = 0;
    while ((beats_seen < count) && (waited < 40000)) begin
      @(negedge clk);
      waited++;
    end
    if (beats_seen < count) begin
      $error("%0d level beats, expected %0d", beats_seen, count);
      errors++;
    end
  endtask

  task automatic stop_and_drain();
    ring_write(ADDR_CONTROL, 16'h0001);
    wait_status(0, "DRAINED after STOP");
  endtask

  // SEQUENCE
  logic [15:0] value;

  initial begin
    #(300 * 1000);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    // full rate
    load_matrices();
    ring_write(ADDR_NEXT_SETTINGS, 16'h0000);
    ring_write(ADDR_CONTROL, 16'h0002);
    send_picture(FULL_RATE_MBS);
    wait_beats(FULL_RATE_MBS * BEATS_OUT);
    if (admissions < WINDOW_LAST) begin
      $error("%0d admissions, the window needs %0d", admissions, WINDOW_LAST);
      errors++;
    end

    // stalls on both streams, then a stop, the totals and BIST
    stalls = 1'b1;
    gaps = 1'b1;
    ring_write(ADDR_NEXT_SETTINGS, 16'h0021);
    send_picture(STALLED_MBS);
    wait_beats((FULL_RATE_MBS + STALLED_MBS) * BEATS_OUT);
    stop_and_drain();
    ring_read(ADDR_TOTAL_MBS, value);
    if (value != 16'(STALLED_MBS)) begin
      $error("TOTAL_MBS %0d, expected %0d", value, STALLED_MBS);
      errors++;
    end

    ring_write(ADDR_CONTROL, 16'h0004);
    wait_status(4, "BIST_DONE");
    ring_read(ADDR_BIST_FAIL, value);
    if (value != 16'h0000) begin
      $error("BIST_FAIL 0x%04h after BIST on the drained block", value);
      errors++;
    end

    // a core reset in the middle of a macroblock
    load_matrices();
    ring_write(ADDR_CONTROL, 16'h0002);
    fork
      send_macroblock(1'b1, 1'b1, 1'b0);
      begin
        repeat (300) @(negedge clk);
        rst_n = 1'b0;
        #(250 * 1000);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join_any
    disable fork;
    pp_valid = 1'b0;
    repeat (200) @(negedge clk);

    // GATE FIGURES
    // The paths' datapath gates stay open while a path holds a macroblock,
    // which at full rate is every cycle.
    foreach (gate_count_pkg::all_open_cycles[name]) begin
      string  gate;
      longint open_cycles;
      longint closed_cycles;
      gate = name.substr(PREFIX.len(), name.len() - 1);
      open_cycles = gate_count_pkg::open_cycles[name];
      closed_cycles = gate_count_pkg::closed_cycles[name];
      $display("GATE %s open %0.1f%% of %0d cycles", gate,
               100.0 * real'(open_cycles) / real'(open_cycles + closed_cycles), open_cycles + closed_cycles);
      if ((closed_cycles == 0) && (gate != "u_frame.u_cg") && (gate != "u_field.u_cg")) begin
        $error("gate %s never closes at full rate", name);
        errors++;
      end
      if (gate_count_pkg::all_open_cycles[name] == 0) begin
        $error("gate %s never opens", name);
        errors++;
      end
    end
    if (gate_count_pkg::all_open_cycles.num() == 0) begin
      $error("no clock gate counted");
      errors++;
    end

    // The listed gates are all counted, and no other
    begin
      bit listed [string];
      foreach (PATH_GATE[i]) begin
        listed[{PREFIX, "u_frame.", PATH_GATE[i]}] = 1'b1;
        listed[{PREFIX, "u_field.", PATH_GATE[i]}] = 1'b1;
      end
      foreach (SHARED_GATE[i]) begin
        listed[{PREFIX, SHARED_GATE[i]}] = 1'b1;
      end
      foreach (listed[name]) begin
        if (!gate_count_pkg::all_open_cycles.exists(name)) begin
          $error("gate %s not found", name);
          errors++;
        end
      end
      foreach (gate_count_pkg::all_open_cycles[name]) begin
        if (!listed.exists(name)) begin
          $error("gate %s is not in the list", name);
          errors++;
        end
      end
    end

    if (errors == 0 && mismatches == 0) begin
      $display("clock gates: %0d gates, outputs equal to the open copy in every cycle", gate_count_pkg::all_open_cycles.num());
    end else begin
      $display("clock gates: %0d errors, %0d cycles with outputs unlike the open copy", errors, mismatches);
      $error("clock gate check failed");
    end
    $finish;
  end

endmodule
