module sgw_request_queue
  import sgw_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       push,
  input  logic [1:0] push_beats_m1,
  input  logic       pop,
  output logic       head_valid,
  output logic [1:0] head_beats_m1
);

  logic [REQUEST_QUEUE_DEPTH-1:0]      entry_valid;
  logic [REQUEST_QUEUE_DEPTH-1:0][1:0] entry_beats_m1;
  logic [REQUEST_QUEUE_DEPTH-1:0]      shifted_valid;
  logic [REQUEST_QUEUE_DEPTH-1:0][1:0] shifted_beats_m1;
  logic [REQUEST_QUEUE_DEPTH-1:0]      first_free;

  // the head stays in entry 0 so the arbiter reads it without a multiplexer
  always_comb begin
    shifted_valid = entry_valid;
    shifted_beats_m1 = entry_beats_m1;
    if (pop) begin
      shifted_valid = entry_valid >> 1;
      shifted_beats_m1 = entry_beats_m1 >> 2;
    end
  end

  assign first_free = ~shifted_valid & {shifted_valid[REQUEST_QUEUE_DEPTH-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= shifted_valid | ({REQUEST_QUEUE_DEPTH{push}} & first_free);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < REQUEST_QUEUE_DEPTH; i++) begin
      if (push && first_free[i]) begin
        entry_beats_m1[i] <= push_beats_m1;
      end else begin
        entry_beats_m1[i] <= shifted_beats_m1[i];
      end
    end
  end

  assign head_valid = entry_valid[0];
  assign head_beats_m1 = entry_beats_m1[0];

endmodule
