module sgw_reset_fanout
  import sgw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  output logic [PARTITIONS-1:0] partition_rst_n,
  output logic                  spine_rst,
  output logic                  core_active
);

  logic rst_relay;

  // spine relay and pin registers. spine_rst leaves reset with the partition pins, for the top's logic whose
  // transfers go into the partitions, so that nothing reaches a partition while it is still in reset
  always_ff @(posedge clk) begin
    rst_relay <= rst;
    partition_rst_n <= {PARTITIONS{!rst_relay}};
    spine_rst <= rst_relay;
    core_active <= !rst;
  end

endmodule
