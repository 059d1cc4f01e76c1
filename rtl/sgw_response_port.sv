module sgw_response_port
  import sgw_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_mode,

  input  logic                rsp_valid,
  output logic                rsp_ready,
  input  logic [TAG_BITS-1:0] rsp_tag,
  input  logic [GRF_BITS-1:0] rsp_data,

  input  logic                drain,
  output logic                head_valid,
  output logic [TAG_BITS-1:0] head_tag,
  output logic [GRF_BITS-1:0] head_data
);

  logic                port_valid;
  logic [TAG_BITS-1:0] port_tag;
  logic [GRF_BITS-1:0] port_data;
  logic                skid_valid;
  logic [TAG_BITS-1:0] skid_tag;
  logic [GRF_BITS-1:0] skid_data;
  logic                accept;
  logic                skid_next;

  // the skid entry is older than the port register whenever it is full
  assign head_valid = skid_valid || port_valid;
  assign head_tag = skid_valid ? skid_tag : port_tag;
  assign head_data = skid_valid ? skid_data : port_data;

  // every port input is the only load of a register's D pin, except valid, which also opens the data gate
  // beside the port. ready is registered and high while the skid entry is empty, so a beat taken while the
  // head waits pushes the waiting beat into the skid entry.
  assign accept = rsp_valid && rsp_ready;
  assign skid_next = skid_valid ? !drain : port_valid && !drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      rsp_ready <= 1'b0;
    end else begin
      port_valid <= rsp_ready ? rsp_valid : port_valid;
      skid_valid <= skid_next;
      rsp_ready <= !skid_next;
    end
  end

  // data registers, clocked only in the cycles that load them
  logic skid_load;
  logic port_clk;
  logic skid_clk;

  assign skid_load = !skid_valid && port_valid && !drain;

  sgw_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_mode),
    .gated_clk   (port_clk)
  );

  sgw_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_mode),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge port_clk) begin
    port_tag <= rsp_tag;
    port_data <= rsp_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_tag <= port_tag;
    skid_data <= port_data;
  end

endmodule
