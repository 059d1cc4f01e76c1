module sgw_reset_fanout
  import sgw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  output logic [PARTITIONS-1:0] partition_rst_n,
  output logic                  core_active
);

  logic rst_relay;

  // spine relay and pin registers
  always_ff @(posedge clk) begin
    rst_relay <= rst;
    partition_rst_n <= {PARTITIONS{!rst_relay}};
    core_active <= !rst;
  end

endmodule
