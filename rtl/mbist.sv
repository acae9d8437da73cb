// March C- engine driving the BIST ports of all twelve SRAM wrappers.
module mbist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [11:0] fail,
  output logic        running,
  output logic        done,
  output logic        fail_any,      // some macro failed the last run, valid with done

  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic        bist_port_b,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_clear
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER_LOW,                       // BIST_EN low, memories quiet
    ENTER_HIGH,                      // BIST_EN high, memories quiet
    MARCH,
    LEAVE_HIGH,
    LEAVE_LOW
  } phase_t;

  // March elements, in order
  localparam logic [2:0] W0_UP = 3'd0;
  localparam logic [2:0] R0_W1_UP = 3'd1;
  localparam logic [2:0] R1_W0_UP = 3'd2;
  localparam logic [2:0] R0_W1_DOWN = 3'd3;
  localparam logic [2:0] R1_W0_DOWN = 3'd4;
  localparam logic [2:0] R0_UP = 3'd5;
  localparam logic [2:0] R0_UP_PORT_B = 3'd6;

  phase_t     phase;
  phase_t     phase_next;
  logic       guard;                 // second cycle of a two-cycle guard phase
  logic       guard_next;
  logic [2:0] element;
  logic [2:0] element_next;
  logic [7:0] address_next;
  logic       write_op;              // write half of a read-write pair
  logic       write_op_next;
  logic       pair;
  logic       down;
  logic       last_address;
  logic       march_next;
  logic       write_one;
  logic       read_one;
  logic       data_next;

  // SEQUENCE
  assign pair = (element >= R0_W1_UP) & (element < R0_UP);
  assign down = (element == R0_W1_DOWN) | (element == R1_W0_DOWN);
  assign last_address = down ? (bist_addr == 8'd0) : (bist_addr == 8'd255);

  always_comb begin
    phase_next = phase;
    guard_next = 1'b0;
    element_next = element;
    address_next = bist_addr;
    write_op_next = write_op;

    case (phase)
      IDLE: begin
        if (start) begin
          phase_next = ENTER_LOW;
        end
      end

      ENTER_LOW: begin
        guard_next = ~guard;
        if (guard) begin
          phase_next = ENTER_HIGH;
        end
      end

      ENTER_HIGH: begin
        guard_next = ~guard;
        if (guard) begin
          phase_next = MARCH;
          element_next = W0_UP;
          address_next = 8'd0;
          write_op_next = 1'b1;
        end
      end

      MARCH: begin
        if (pair & ~write_op) begin
          write_op_next = 1'b1;
        end else if (!last_address) begin
          address_next = down ? bist_addr - 8'd1 : bist_addr + 8'd1;
          write_op_next = (element == W0_UP);
        end else if (element == R0_UP_PORT_B) begin
          phase_next = LEAVE_HIGH;
          write_op_next = 1'b0;
        end else begin
          element_next = element + 3'd1;
          address_next = 8'd0;
          write_op_next = 1'b0;
          if ((element_next == R0_W1_DOWN) | (element_next == R1_W0_DOWN)) begin
            address_next = 8'd255;
          end
        end
      end

      LEAVE_HIGH: begin
        guard_next = ~guard;
        if (guard) begin
          phase_next = LEAVE_LOW;
        end
      end

      LEAVE_LOW: begin
        guard_next = ~guard;
        if (guard) begin
          phase_next = IDLE;
        end
      end

      default: begin
        phase_next = IDLE;
      end
    endcase
  end

  // Writes store the new value of the element, reads expect the old one.
  assign march_next = (phase_next == MARCH);
  assign write_one = (element_next == R0_W1_UP) | (element_next == R0_W1_DOWN);
  assign read_one = (element_next == R1_W0_UP) | (element_next == R1_W0_DOWN);
  assign data_next = write_op_next ? write_one : read_one;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      guard <= 1'b0;
      element <= W0_UP;
      write_op <= 1'b0;
      bist_addr <= 8'd0;
    end else begin
      phase <= phase_next;
      guard <= guard_next;
      element <= element_next;
      write_op <= write_op_next;
      bist_addr <= address_next;
    end
  end

  // BUS REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_port_b <= 1'b0;
      bist_data <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_en <= (phase_next == ENTER_HIGH) | march_next | (phase_next == LEAVE_HIGH);
      bist_men <= march_next;
      bist_wen <= march_next & write_op_next;
      bist_ren <= march_next & ~write_op_next;
      bist_port_b <= march_next & (element_next == R0_UP_PORT_B);
      bist_data <= march_next & data_next;
      bist_clear <= (phase == IDLE) & start;
    end
  end

  // STATUS
  // The last compare lands three cycles after the last read, inside the
  // four guard cycles, so the fail bits are final when done rises.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      fail_any <= 1'b0;
    end else begin
      running <= (phase_next != IDLE);
      if ((phase == IDLE) & start) begin
        done <= 1'b0;
        fail_any <= 1'b0;
      end else if ((phase == LEAVE_LOW) & guard) begin
        done <= 1'b1;
        fail_any <= |fail;
      end
    end
  end

endmodule
