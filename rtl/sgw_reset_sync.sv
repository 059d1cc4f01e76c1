module sgw_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic scan_mode,
  output logic rst
);

  logic meta;
  logic released;

  // no flop of the kit has an asynchronous clear, so both stages sample the raw level
  always_ff @(posedge clk) begin
    meta <= rst_n_raw;
    released <= meta;
  end

  // scan modes take the raw port reset around the synchronizer
  assign rst = scan_mode ? !rst_n_raw : !released;

endmodule
