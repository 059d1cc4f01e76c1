module sgw_response_buffer
  import sgw_pkg::*;
#(
  localparam int ID_BITS = $clog2(ENTRIES),
  localparam int ADDR_BITS = $clog2(RSP_BUFFER_REGS),
  localparam int SRAMS = GRF_BITS / SRAM_BITS
) (
  input  logic                              clk,
  input  logic                              rst,

  input  logic                              alloc_valid,
  input  logic [2:0]                        alloc_regs,
  input  logic                              beat_leaves,
  output logic                              space_room,

  input  logic                              write_valid,
  input  logic [GRF_BITS-1:0]               write_data,
  input  logic [ID_BITS-1:0]                write_entry,
  input  logic [1:0]                        write_index,
  input  logic                              write_last,

  input  logic                              read_valid,
  output logic                              empty,
  output logic [ID_BITS-1:0]                head_entry,
  output logic [1:0]                        head_index,
  output logic                              head_last,
  output logic [GRF_BITS-1:0]               read_data,

  input  logic                              mbist_active,
  input  logic                              mbist_read_enable,
  input  logic [ADDR_BITS-1:0]              mbist_read_address,
  input  logic                              mbist_write_enable,
  input  logic [ADDR_BITS-1:0]              mbist_write_address,
  input  logic [SRAM_BITS-1:0]              mbist_write_data,
  output logic [SRAMS-1:0][SRAM_BITS-1:0]   mbist_read_data
);

  logic [ADDR_BITS:0]                           write_pointer;
  logic [ADDR_BITS:0]                           read_pointer;
  logic [RSP_BUFFER_REGS-1:0][ID_BITS-1:0]      beat_entry;
  logic [RSP_BUFFER_REGS-1:0][1:0]              beat_index;
  logic [RSP_BUFFER_REGS-1:0]                   beat_last;
  logic [ADDR_BITS:0]                           reserved;
  logic [2:0]                                   alloc_amount;
  logic                                         released;

  // fifo pointers, wrap bit on top
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
    end else if (read_valid) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  assign empty = write_pointer == read_pointer;

  // entry, beat number and last flag beside each buffered register
  always_ff @(posedge clk) begin
    if (write_valid) begin
      beat_entry[write_pointer[ADDR_BITS-1:0]] <= write_entry;
      beat_index[write_pointer[ADDR_BITS-1:0]] <= write_index;
      beat_last[write_pointer[ADDR_BITS-1:0]] <= write_last;
    end
  end

  assign head_entry = beat_entry[read_pointer[ADDR_BITS-1:0]];
  assign head_index = beat_index[read_pointer[ADDR_BITS-1:0]];
  assign head_last = beat_last[read_pointer[ADDR_BITS-1:0]];

  // data sram slices
  for (genvar k = 0; k < SRAMS; k++) begin : g_sram
    sgw_sram_64x64 u_sram (
      .clk                 (clk),
      .rst                 (rst),
      .read_enable         (read_valid),
      .read_address        (read_pointer[ADDR_BITS-1:0]),
      .read_data           (read_data[SRAM_BITS*k +: SRAM_BITS]),
      .write_enable        (write_valid),
      .write_address       (write_pointer[ADDR_BITS-1:0]),
      .write_data          (write_data[SRAM_BITS*k +: SRAM_BITS]),
      .write_mask          ({SRAM_BITS{1'b1}}),
      .mbist_active        (mbist_active),
      .mbist_read_enable   (mbist_read_enable),
      .mbist_read_address  (mbist_read_address),
      .mbist_write_enable  (mbist_write_enable),
      .mbist_write_address (mbist_write_address),
      .mbist_write_data    (mbist_write_data)
    );

    assign mbist_read_data[k] = read_data[SRAM_BITS*k +: SRAM_BITS];
  end

  // space reservation
  assign alloc_amount = alloc_valid ? alloc_regs : 3'd0;

  // release a cycle late to keep the arrival lookup off the counter
  always_ff @(posedge clk) begin
    if (rst) begin
      released <= 1'b0;
    end else begin
      released <= beat_leaves;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + {{(ADDR_BITS - 2){1'b0}}, alloc_amount} - {{ADDR_BITS{1'b0}}, released};
    end
  end

  // an allocation next cycle must still find room for the largest response after one in this cycle
  assign space_room = ({1'b0, reserved} + {{(ADDR_BITS - 1){1'b0}}, alloc_amount}) <= (ADDR_BITS + 2)'(RSP_BUFFER_REGS - 2 * MAX_RSP_REGS);

endmodule
