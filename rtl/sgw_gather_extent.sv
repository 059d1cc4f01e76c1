module sgw_gather_extent (
  input  logic [2:0] src_dword,
  input  logic [1:0] hstride,
  input  logic [1:0] width,
  input  logic [3:0] vstride,
  input  logic [1:0] payload_regs_m1,
  output logic [5:0] last_register
);

  logic [5:0] rows;
  logic [4:0] last_row;
  logic [2:0] last_column;
  logic [8:0] row_offset;
  logic [8:0] last_dword;

  // eight elements per payload register
  assign rows = {3'd0, {1'b0, payload_regs_m1} + 3'd1} << (2'd3 - width);
  assign last_row = 5'(rows - 6'd1);

  always_comb begin
    case (width)
      2'd0: last_column = 3'd0;
      2'd1: last_column = 3'd1;
      2'd2: last_column = 3'd3;
      default: last_column = 3'd7;
    endcase
  end

  assign row_offset = {4'd0, last_row} * {5'd0, vstride};

  sgw_gather_address u_address (
    .src_dword     (src_dword),
    .hstride       (hstride),
    .row_offset    (row_offset),
    .column        (last_column),
    .dword_address (last_dword)
  );

  assign last_register = 6'(last_dword >> 3);

endmodule
