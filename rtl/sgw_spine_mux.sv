module sgw_spine_mux
  import sgw_pkg::*;
#(
  localparam int COLUMNS = PARTITIONS / 2,
  localparam int BEAT_BITS = 1 + HEADER_BITS + GRF_BITS
) (
  input  logic                                  clk,
  input  logic                                  gated_clk,
  input  logic                                  rst,

  input  logic [PARTITIONS-1:0]                 select,
  input  logic [PARTITIONS-1:0]                 out_valid,
  input  logic [PARTITIONS-1:0]                 out_last,
  input  logic [PARTITIONS-1:0][HEADER_BITS-1:0] out_header,
  input  logic [PARTITIONS-1:0][GRF_BITS-1:0]   out_data,

  output logic                                  req_valid,
  output logic                                  req_last,
  output logic [HEADER_BITS-1:0]                req_header,
  output logic [GRF_BITS-1:0]                   req_data,
  output logic                                  in_flight
);

  logic [COLUMNS-1:0]                 column_valid;
  logic [COLUMNS-1:0][BEAT_BITS-1:0]  column_beat;
  logic [COLUMNS-1:1]                 stage_valid;
  logic [COLUMNS-1:1][BEAT_BITS-1:0]  stage_beat;
  logic                               port_valid;
  logic [BEAT_BITS-1:0]               port_beat;

  // column multiplexers
  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      column_valid[c] = (select[c] && out_valid[c]) || (select[c + COLUMNS] && out_valid[c + COLUMNS]);
      column_beat[c] = ({BEAT_BITS{select[c] && out_valid[c]}}
                        & {out_last[c], out_header[c], out_data[c]})
                     | ({BEAT_BITS{select[c + COLUMNS] && out_valid[c + COLUMNS]}}
                        & {out_last[c + COLUMNS], out_header[c + COLUMNS], out_data[c + COLUMNS]});
    end
  end

  // valid bits, ungated
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      port_valid <= 1'b0;
    end else begin
      stage_valid[COLUMNS-1] <= column_valid[COLUMNS-1];
      for (int c = 1; c < COLUMNS - 1; c++) begin
        stage_valid[c] <= stage_valid[c + 1] || column_valid[c];
      end
      port_valid <= stage_valid[1] || column_valid[0];
    end
  end

  // beats move east to west, one column per stage. an empty stage holds zero because the
  // gate stays open until the last beat has left the port register, so stages can be ORed
  always_ff @(posedge gated_clk) begin
    stage_beat[COLUMNS-1] <= column_beat[COLUMNS-1];
    for (int c = 1; c < COLUMNS - 1; c++) begin
      stage_beat[c] <= stage_beat[c + 1] | column_beat[c];
    end
    port_beat <= stage_beat[1] | column_beat[0];
  end

  assign req_valid = port_valid;
  assign {req_last, req_header, req_data} = port_beat;
  assign in_flight = |stage_valid || port_valid;

endmodule
