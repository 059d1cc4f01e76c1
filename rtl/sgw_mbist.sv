module sgw_mbist
  import sgw_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      start,
  input  logic                      partition_empty,
  output logic                      pending,
  output logic                      active,
  output logic                      done,
  output logic [7:0]                fail,
  output logic                      mbist_read_enable,
  output logic [5:0]                mbist_read_address,
  output logic                      mbist_write_enable,
  output logic [5:0]                mbist_write_address,
  output logic [SRAM_BITS-1:0]      mbist_write_data,
  input  logic [3:0][SRAM_BITS-1:0] payload_read_data,
  input  logic [3:0][SRAM_BITS-1:0] response_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RUN,
    DRAIN
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t     state;
  logic       background;
  logic [2:0] element;
  logic [5:0] count;
  logic       last_address;
  logic       last_step;
  logic       check;

  // march c- elements: w0, r0w1, r1w0, down r0w1, down r1w0, r0
  logic element_reads;
  logic element_writes;
  logic element_down;
  logic read_value;
  logic write_value;

  always_comb begin
    element_reads = 1'b1;
    element_writes = 1'b1;
    element_down = 1'b0;
    read_value = 1'b0;
    write_value = 1'b1;
    case (element)
      3'd0: begin
        element_reads = 1'b0;
        write_value = 1'b0;
      end
      3'd2: begin
        read_value = 1'b1;
        write_value = 1'b0;
      end
      3'd3: begin
        element_down = 1'b1;
      end
      3'd4: begin
        element_down = 1'b1;
        read_value = 1'b1;
        write_value = 1'b0;
      end
      3'd5: begin
        element_writes = 1'b0;
      end
      default: begin
      end
    endcase
  end

  assign last_address = count == 6'd63;
  assign last_step = last_address & (element == LAST_ELEMENT) & background;

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      background <= 1'b0;
      element <= 3'd0;
      count <= 6'd0;
    end else if (start) begin
      state <= WAIT;
      background <= 1'b0;
      element <= 3'd0;
      count <= 6'd0;
    end else begin
      case (state)
        WAIT: begin
          if (partition_empty) begin
            state <= RUN;
          end
        end
        RUN: begin
          count <= count + 6'd1;
          if (last_address) begin
            if (element == LAST_ELEMENT) begin
              element <= 3'd0;
              background <= !background;
            end else begin
              element <= element + 3'd1;
            end
          end
          if (last_step) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!mbist_read_enable & !check) begin
            state <= IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // patterns repeat a bit pair {odd, even}, and the checkerboard writes 0 as 64'h5555_5555_5555_5555
  logic [1:0] read_pattern;
  logic [1:0] write_pattern;

  assign read_pattern = background ? {read_value, !read_value} : {2{read_value}};
  assign write_pattern = background ? {write_value, !write_value} : {2{write_value}};

  // bus registers
  logic [5:0] address;
  logic [5:0] address_q;
  logic [1:0] data_pattern;
  logic [1:0] issue_pattern;

  assign address = element_down ? ~count : count;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      mbist_read_enable <= 1'b0;
      mbist_write_enable <= 1'b0;
    end else begin
      mbist_read_enable <= (state == RUN) & element_reads;
      mbist_write_enable <= (state == RUN) & element_writes;
    end
  end

  always_ff @(posedge clk) begin
    if (state == RUN) begin
      address_q <= address;
      data_pattern <= write_pattern;
      issue_pattern <= read_pattern;
    end
  end

  assign mbist_read_address = address_q;
  assign mbist_write_address = address_q;
  assign mbist_write_data = {(SRAM_BITS / 2){data_pattern}};

  // compare one cycle after the read
  logic [1:0]           expected_pattern;
  logic [SRAM_BITS-1:0] expected;
  logic [7:0]           mismatch;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      check <= 1'b0;
    end else begin
      check <= mbist_read_enable;
    end
  end

  always_ff @(posedge clk) begin
    expected_pattern <= issue_pattern;
  end

  assign expected = {(SRAM_BITS / 2){expected_pattern}};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      mismatch[k] = payload_read_data[k] != expected;
      mismatch[k + 4] = response_read_data[k] != expected;
    end
  end

  // results
  always_ff @(posedge clk) begin
    if (rst | start) begin
      fail <= 8'd0;
    end else if (check) begin
      fail <= fail | mismatch;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      done <= 1'b0;
    end else if (state == DRAIN & !mbist_read_enable & !check) begin
      done <= 1'b1;
    end
  end

  assign pending = state != IDLE;
  assign active = (state == RUN) | (state == DRAIN);

endmodule
