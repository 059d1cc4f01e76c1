module sgw_gather_address (
  input  logic [2:0] src_dword,
  input  logic [1:0] hstride,
  input  logic [8:0] row_offset,
  input  logic [2:0] column,
  output logic [8:0] dword_address
);

  logic [4:0] column_offset;

  always_comb begin
    case (hstride)
      2'd0: column_offset = 5'd0;
      2'd1: column_offset = {2'd0, column};
      2'd2: column_offset = {1'b0, column, 1'b0};
      default: column_offset = {column, 2'd0};
    endcase
  end

  assign dword_address = {6'd0, src_dword} + row_offset + {4'd0, column_offset};

endmodule
