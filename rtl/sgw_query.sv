module sgw_query
  import sgw_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 eu_sb_query_valid,
  input  logic [2:0]           eu_sb_query_thread,
  input  logic [REG_BITS-1:0]  eu_sb_query_reg,
  input  logic [3:0]           eu_sb_query_count,
  output logic                 eu_sb_busy,

  output logic                 query_valid,
  output logic [2:0]           query_thread,
  output logic [REG_BITS-1:0]  query_first,
  output logic [REG_BITS:0]    query_last,

  input  logic                 send_hit,
  input  logic                 reads_pending,
  input  logic                 response_hit,
  input  logic                 entries_valid,

  input  logic                 desc_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [DESC_BITS-1:0] desc
  // verilator lint_on UNUSEDSIGNAL
);

  logic [3:0] query_count;

  // query register
  always_ff @(posedge clk) begin
    if (rst) begin
      query_valid <= 1'b0;
    end else begin
      query_valid <= eu_sb_query_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (eu_sb_query_valid) begin
      query_thread <= eu_sb_query_thread;
      query_first <= eu_sb_query_reg;
      query_count <= eu_sb_query_count;
    end
  end

  assign query_last = {1'b0, query_first} + {4'd0, query_count};

  // source range of the descriptor in the intake register
  logic [1:0]          payload_regs_m1;
  logic [1:0]          width_code;
  logic [1:0]          hstride_code;
  logic [3:0]          vstride;
  logic [2:0]          src_dword;
  logic [REG_BITS-1:0] src_reg;
  logic [5:0]          rows;
  logic [5:0]          rows_m1;
  logic [2:0]          width_m1;
  logic [2:0]          hstride;
  logic [4:0]          column_span;

  assign payload_regs_m1 = desc[DESC_PAYLOAD_HI:DESC_PAYLOAD_LO];
  assign width_code = desc[DESC_WIDTH_HI:DESC_WIDTH_LO];
  assign hstride_code = desc[DESC_HSTRIDE_HI:DESC_HSTRIDE_LO];
  assign vstride = desc[DESC_VSTRIDE_HI:DESC_VSTRIDE_LO];
  assign src_dword = desc[DESC_SRC_DWORD_HI:DESC_SRC_DWORD_LO];
  assign src_reg = desc[DESC_SRC_REG_HI:DESC_SRC_REG_LO];

  always_comb begin
    case (width_code)
      2'd0: width_m1 = 3'd0;
      2'd1: width_m1 = 3'd1;
      2'd2: width_m1 = 3'd3;
      default: width_m1 = 3'd7;
    endcase
  end

  always_comb begin
    case (hstride_code)
      2'd0: hstride = 3'd0;
      2'd1: hstride = 3'd1;
      2'd2: hstride = 3'd2;
      default: hstride = 3'd4;
    endcase
  end

  assign rows = {3'd0, payload_regs_m1 + 3'd1} << (3 - width_code);
  assign rows_m1 = rows - 6'd1;
  assign column_span = {2'd0, width_m1} * {2'd0, hstride};

  // last source dword minus the first dword of the query, written as one sum so that synthesis
  // builds a single carry-save tree and no compare follows the adder
  logic signed [11:0] source_margin;
  logic               source_hit;

  assign source_margin = $signed({2'd0, src_reg, src_dword} + 12'(rows_m1) * 12'(vstride) + {7'd0, column_span} - {2'd0, query_first, 3'd0});
  assign source_hit = ({1'b0, src_reg} <= query_last) & (source_margin >= 0);

  // destination range of the descriptor in the intake register
  logic [2:0]          rsp_regs;
  logic [REG_BITS-1:0] dst_reg;
  logic [2:0]          dst_extra;
  logic signed [8:0]   destination_to_first;
  logic                destination_hit;

  assign rsp_regs = desc[DESC_RSP_HI:DESC_RSP_LO];
  assign dst_reg = desc[DESC_DST_REG_HI:DESC_DST_REG_LO];
  assign dst_extra = (rsp_regs[2] ? 3'd3 : rsp_regs - 3'd1) + {2'd0, desc[DESC_DST_BYTE_HI:DESC_DST_BYTE_LO] != 5'd0};
  assign destination_to_first = $signed({2'b00, query_first}) - $signed({2'b00, dst_reg});
  assign destination_hit = (rsp_regs != 3'd0) & ({1'b0, dst_reg} <= query_last) & (destination_to_first <= $signed({6'd0, dst_extra}));

  logic intake_hit;

  assign intake_hit = desc_valid & (desc[DESC_THREAD_HI:DESC_THREAD_LO] == query_thread) & (source_hit | destination_hit);

  // answer register
  logic hit;

  assign hit = (send_hit & reads_pending) | (response_hit & entries_valid) | intake_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      eu_sb_busy <= 1'b0;
    end else begin
      eu_sb_busy <= query_valid & hit;
    end
  end

endmodule
