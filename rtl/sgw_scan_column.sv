module sgw_scan_column (
  input  logic       first_clk,
  input  logic       second_clk,
  input  logic [7:0] first_scan_out,
  output logic [7:0] second_scan_in,
  input  logic [7:0] second_scan_out
);

  for (genvar j = 0; j < 8; j++) begin : gen_segment
    // the end latch has no load in RTL. the stitch script connects it to the top's own
    // scan_clk0 registers, so the keep attribute holds it through synthesis
    // verilator lint_off UNUSEDSIGNAL
    (* keep *) logic chain_end;
    // verilator lint_on UNUSEDSIGNAL

    sgw_lockup_latch u_crossing_latch (
      .clk (first_clk),
      .d   (first_scan_out[j]),
      .q   (second_scan_in[j])
    );

    (* keep *) sgw_lockup_latch_high u_end_latch (
      .clk (second_clk),
      .d   (second_scan_out[j]),
      .q   (chain_end)
    );
  end

endmodule
