module sgw_byte_crossbar
  import sgw_pkg::*;
#(
  localparam int ID_BITS = $clog2(ENTRIES)
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     beat_valid,
  input  logic [GRF_BITS-1:0]      beat_data,
  input  logic [ID_BITS-1:0]       beat_entry,
  input  logic [1:0]               beat_index,
  input  logic                     beat_last,
  input  logic [2:0]               beat_thread,
  input  logic [REG_BITS-1:0]      beat_dst_reg,
  input  logic [4:0]               beat_dst_byte,
  output logic                     beat_ready,

  output logic                     grf_wr_valid,
  output logic [GRF_ADDR_BITS-1:0] grf_wr_addr,
  output logic [GRF_BITS-1:0]      grf_wr_data,
  output logic [GRF_BYTES-1:0]     grf_wr_byte_en,
  input  logic                     grf_wr_ready,

  output logic                     free_valid,
  output logic [ID_BITS-1:0]       free_entry,
  output logic                     busy
);

  logic [5:0][GRF_BITS-1:0]  rotate;
  logic [GRF_BYTES-1:0]      head_mask;
  logic [REG_BITS-1:0]       head_reg;

  logic                      rotated_valid;
  logic [GRF_BITS-1:0]       rotated_data;
  logic [GRF_BYTES-1:0]      rotated_mask;
  logic [ID_BITS-1:0]        rotated_entry;
  logic                      rotated_last;
  logic                      rotated_offset;
  logic [GRF_ADDR_BITS-1:0]  rotated_addr;
  logic [GRF_ADDR_BITS-1:0]  rotated_tail_addr;

  logic                      tail_valid;
  logic [GRF_BITS-1:0]       tail_data;
  logic [GRF_BYTES-1:0]      tail_mask;
  logic [ID_BITS-1:0]        tail_entry;
  logic                      tail_last;
  logic [GRF_ADDR_BITS-1:0]  tail_addr;

  logic                      write_last;
  logic [ID_BITS-1:0]        write_entry;

  logic                      same_entry;
  logic                      flush;
  logic                      merge;
  logic                      advance;
  logic                      rotated_take;
  logic [GRF_BYTES-1:0]      rotated_bytes;

  // stage 1: rotate by dst_byte
  assign rotate[0] = beat_data;

  for (genvar k = 0; k < 5; k++) begin : g_rotate
    localparam int SHIFT = 8 * (1 << k);

    assign rotate[k + 1] = beat_dst_byte[k] ? {rotate[k][GRF_BITS-SHIFT-1:0], rotate[k][GRF_BITS-1 -: SHIFT]} : rotate[k];
  end

  always_comb begin
    for (int b = 0; b < GRF_BYTES; b++) begin
      head_mask[b] = 5'(b) >= beat_dst_byte;
    end
  end

  assign head_reg = beat_dst_reg + {{(REG_BITS - 2){1'b0}}, beat_index};

  assign beat_ready = ~rotated_valid | rotated_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      rotated_valid <= 1'b0;
    end else if (beat_ready) begin
      rotated_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_ready & beat_valid) begin
      rotated_data <= rotate[5];
      rotated_mask <= head_mask;
      rotated_entry <= beat_entry;
      rotated_last <= beat_last;
      rotated_offset <= beat_dst_byte != 5'd0;
      rotated_addr <= {beat_thread, head_reg};
      rotated_tail_addr <= {beat_thread, head_reg + 1'b1};
    end
  end

  // stage 2: merge with the previous beat's tail
  assign same_entry = rotated_entry == tail_entry;
  assign flush = tail_valid & (tail_last | (rotated_valid & ~same_entry));
  assign merge = tail_valid & rotated_valid & same_entry;
  assign advance = ~grf_wr_valid | grf_wr_ready;
  assign rotated_take = advance & rotated_valid & ~flush;
  assign rotated_bytes = flush ? '0 : (merge ? rotated_mask : '1);

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_valid <= 1'b0;
    end else if (rotated_take) begin
      tail_valid <= rotated_offset;
    end else if (advance & flush) begin
      tail_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rotated_take & rotated_offset) begin
      tail_data <= rotated_data;
      tail_mask <= rotated_mask;
      tail_entry <= rotated_entry;
      tail_last <= rotated_last;
      tail_addr <= rotated_tail_addr;
    end
  end

  // grf write register
  always_ff @(posedge clk) begin
    if (rst) begin
      grf_wr_valid <= 1'b0;
      grf_wr_addr <= '0;
      grf_wr_byte_en <= '0;
      write_last <= 1'b0;
    end else if (advance) begin
      grf_wr_valid <= flush | rotated_valid;
      grf_wr_addr <= flush ? tail_addr : rotated_addr;
      grf_wr_byte_en <= flush ? ~tail_mask : (merge ? '1 : rotated_mask);
      write_last <= flush ? tail_last : (rotated_valid & rotated_last & ~rotated_offset);
    end
  end

  always_ff @(posedge clk) begin
    if (advance & (flush | rotated_valid)) begin
      write_entry <= flush ? tail_entry : rotated_entry;
      for (int b = 0; b < GRF_BYTES; b++) begin
        grf_wr_data[8*b +: 8] <= rotated_bytes[b] ? rotated_data[8*b +: 8] : tail_data[8*b +: 8];
      end
    end
  end

  // the entry frees when the grf takes its last write
  assign free_valid = grf_wr_valid & grf_wr_ready & write_last;
  assign free_entry = write_entry;

  assign busy = rotated_valid | tail_valid | grf_wr_valid;

endmodule
