module sgw_mbist_control
  import sgw_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             core_rst,
  input  logic                             reg_clk,
  input  logic                             reg_rst,
  input  logic                             reg_rst_core,

  input  logic                             start_write,
  output logic                             start_pending,
  output logic [PARTITIONS-1:0]            done,
  output logic [PARTITIONS-1:0][7:0]       fail,
  output logic                             passed,

  output logic [PARTITIONS-1:0]            mbist_start,
  input  logic [PARTITIONS-1:0]            mbist_done,
  input  logic [PARTITIONS-1:0][7:0]       mbist_fail
);

  logic                  start_queued;
  logic                  start_request;
  logic                  start_raise;
  logic                  acknowledge;
  logic                  core_rst_q;
  logic                  acknowledge_sync;
  logic                  request_sync;
  logic                  start_pulse;
  logic [PARTITIONS-1:0] done_sync;

  // request on the register clock. a new request waits until the previous acknowledge
  // has fallen, so the core side always sees a rising edge
  sgw_sync_set u_acknowledge_sync (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign start_raise = start_queued && !start_request && !acknowledge_sync;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      start_queued <= 1'b0;
      start_request <= 1'b0;
    end else begin
      start_queued <= start_write || (start_queued && !start_raise);
      start_request <= start_raise || (start_request && !acknowledge_sync);
    end
  end

  assign start_pending = start_queued || start_request;

  // rising edge on the core clock. the synchronizer is not reset with the core domain, so a request
  // raised during a core reset is seen there and run after the release. it is held clear while reg_rst_n
  // is low, as seen on the core clock, because until the register domain's reset has acted its flops hold
  // power-up values that can raise the request
  sgw_sync u_request_sync (
    .clk (core_clk),
    .rst (reg_rst_core),
    .d   (start_request),
    .q   (request_sync)
  );

  // a request already high at the first edge of a core reset is acknowledged and dropped. one that
  // rises later keeps the acknowledge low until the release, so the first cycle out of reset starts it
  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      acknowledge <= request_sync && (acknowledge || !core_rst_q);
      start_pulse <= 1'b0;
      mbist_start <= '0;
    end else begin
      acknowledge <= request_sync;
      start_pulse <= request_sync && !acknowledge;
      mbist_start <= {PARTITIONS{start_pulse}};
    end
  end

  // results. done is held one more register cycle than the fail bits, so a partition that
  // sets both at one edge never reads as passed
  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_result_sync
    sgw_sync u_done_sync (
      .clk (reg_clk),
      .rst (reg_rst),
      .d   (mbist_done[p]),
      .q   (done_sync[p])
    );

    for (genvar k = 0; k < 8; k++) begin : gen_fail_sync
      sgw_sync u_fail_sync (
        .clk (reg_clk),
        .rst (reg_rst),
        .d   (mbist_fail[p][k]),
        .q   (fail[p][k])
      );
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      done <= '0;
    end else begin
      done <= done_sync;
    end
  end

  assign passed = &done && !(|fail);

endmodule
