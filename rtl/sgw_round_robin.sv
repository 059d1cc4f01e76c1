module sgw_round_robin
  import sgw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [PARTITIONS-1:0] request,
  input  logic [PARTITIONS-1:0] exclude,
  input  logic                  second,
  output logic [PARTITIONS-1:0] first_pick,
  output logic [PARTITIONS-1:0] grant
);

  logic [PARTITIONS-1:0] last_winner;
  logic [PARTITIONS-1:0] after_last;
  logic [PARTITIONS-1:0] remaining;
  logic [PARTITIONS-1:0] second_pick;

  function automatic logic [PARTITIONS-1:0] pick(logic [PARTITIONS-1:0] candidates, logic [PARTITIONS-1:0] mask);
    logic [PARTITIONS-1:0] masked;
    masked = candidates & mask;
    if (|masked) begin
      return masked & ~(masked - PARTITIONS'(1));
    end
    return candidates & ~(candidates - PARTITIONS'(1));
  endfunction

  // rotating priority
  assign after_last = ~((last_winner << 1) - PARTITIONS'(1));

  // both picks use one pointer. the second one skips the partition the other port took
  assign remaining = request & ~exclude;
  assign first_pick = pick(request, after_last);
  assign second_pick = pick(remaining, after_last);
  assign grant = second ? second_pick : first_pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_winner <= PARTITIONS'(1) << (PARTITIONS - 1);
    end else if (|grant) begin
      last_winner <= grant;
    end
  end

endmodule
