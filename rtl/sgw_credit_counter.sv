module sgw_credit_counter
  import sgw_pkg::*;
#(
  localparam int COUNT_BITS = 8,
  localparam int THRESHOLDS = 2 * MAX_PAYLOAD_REGS
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        credit,
  input  logic                        charge,
  input  logic [1:0]                  charge_beats_m1,
  output logic [MAX_PAYLOAD_REGS-1:0] enough
);

  logic                  credit_sampled;
  logic [2:0]            last_charge;
  logic [COUNT_BITS-1:0] balance;
  logic [COUNT_BITS-1:0] balance_next;
  logic [THRESHOLDS:1]   at_least;

  // the balance leaves out the last cycle's charge, so the grant never feeds the adder.
  // at_least[m] is registered with it, and the charge then only selects a flag
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_sampled <= 1'b0;
      last_charge <= '0;
    end else begin
      credit_sampled <= credit;
      last_charge <= charge ? {1'b0, charge_beats_m1} + 3'd1 : 3'd0;
    end
  end

  assign balance_next = balance - COUNT_BITS'(last_charge) + COUNT_BITS'(credit_sampled);

  always_ff @(posedge clk) begin
    if (rst) begin
      balance <= '0;
      at_least <= '0;
    end else begin
      balance <= balance_next;
      for (int m = 1; m <= THRESHOLDS; m++) begin
        at_least[m] <= balance_next >= COUNT_BITS'(m);
      end
    end
  end

  // check per message size
  always_comb begin
    case (last_charge)
      3'd0:    enough = at_least[4:1];
      3'd1:    enough = at_least[5:2];
      3'd2:    enough = at_least[6:3];
      3'd3:    enough = at_least[7:4];
      default: enough = at_least[8:5];
    endcase
  end

endmodule
