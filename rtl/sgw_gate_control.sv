module sgw_gate_control (
  input  logic clk,
  input  logic scan_mode,
  input  logic rst,
  input  logic mbist_start,
  input  logic mbist_pending,
  input  logic mbist_active,
  input  logic send_busy,
  input  logic response_busy,
  input  logic desc_arrival,
  input  logic beat_arrival,
  input  logic desc_ready,
  output logic gated_clk,
  output logic busy
);

  logic in_flight;
  logic enable;

  assign in_flight = send_busy | response_busy | desc_arrival | beat_arrival | mbist_pending | mbist_active;

  // busy keeps the gate open one cycle past the last activity, so that one-cycle pulses such as
  // rsp_drop return to 0. A low desc_ready keeps it open until ready can rise again.
  assign enable = rst | mbist_start | in_flight | busy | !desc_ready;

  sgw_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= in_flight;
    end
  end

endmodule
