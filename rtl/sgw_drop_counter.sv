module sgw_drop_counter
  import sgw_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic [PARTITIONS-1:0] rsp_drop,

  input  logic                  reg_clk,
  input  logic                  reg_rst,
  input  logic                  core_active_sync,
  output logic [15:0]           drop_count
);

  logic [PARTITIONS-1:0] drop_sampled;
  logic [3:0]            drop_beats;
  logic [16:0]           total_sum;
  logic [15:0]           total;
  logic                  request_sync;
  logic                  acknowledge;
  logic [15:0]           snapshot;
  logic                  request;
  logic                  acknowledge_sync;

  // count on the core clock
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      drop_sampled <= '0;
      drop_beats <= '0;
    end else begin
      drop_sampled <= rsp_drop;
      drop_beats <= 4'($countones(drop_sampled));
    end
  end

  assign total_sum = {1'b0, total} + 17'(drop_beats);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      total <= '0;
    end else if (total_sum[16]) begin
      total <= 16'hFFFF;
    end else begin
      total <= total_sum[15:0];
    end
  end

  // toggle handshake: the snapshot changes only while the register side waits for the
  // acknowledge, so it is stable whenever the register side loads it
  sgw_sync u_request_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      acknowledge <= 1'b0;
      snapshot <= '0;
    end else if (request_sync != acknowledge) begin
      acknowledge <= request_sync;
      snapshot <= total;
    end
  end

  sgw_sync u_acknowledge_sync (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // clear a stale count while the core domain is in reset
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request <= 1'b0;
      drop_count <= '0;
    end else begin
      if (acknowledge_sync == request) begin
        request <= !request;
      end
      if (!core_active_sync) begin
        drop_count <= '0;
      end else if (acknowledge_sync == request) begin
        drop_count <= snapshot;
      end
    end
  end

endmodule
