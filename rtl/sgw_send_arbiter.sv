module sgw_send_arbiter
  import sgw_pkg::*;
#(
  localparam int COLUMNS = PARTITIONS / 2,
  localparam int DESTINATIONS = 2
) (
  input  logic                                       clk,
  input  logic                                       rst,

  input  logic [PARTITIONS-1:0]                      out_req,
  input  logic [PARTITIONS-1:0]                      out_req_dest,
  input  logic [PARTITIONS-1:0][2:0]                 out_req_beats,
  output logic [PARTITIONS-1:0]                      out_grant,
  output logic [PARTITIONS-1:0]                      out_grant_dest,
  output logic [DESTINATIONS-1:0][PARTITIONS-1:0]    beat_select,

  input  logic                                       smp_req_credit,
  input  logic                                       l1_req_credit,

  input  logic [PARTITIONS-1:0]                      partition_busy,
  output logic [PARTITIONS-1:0]                      busy_status,
  input  logic                                       spine_in_flight,
  output logic                                       outbound_enable
);

  logic [PARTITIONS-1:0]                              arrival_valid;
  logic [PARTITIONS-1:0]                              arrival_dest;
  logic [PARTITIONS-1:0][1:0]                         arrival_beats_m1;
  logic [PARTITIONS-1:0]                              request_staged;

  logic [DESTINATIONS-1:0][PARTITIONS-1:0]            head_valid;
  logic [DESTINATIONS-1:0][PARTITIONS-1:0][1:0]       head_beats_m1;
  logic [DESTINATIONS-1:0][MAX_PAYLOAD_REGS-1:0]      credit_enough;
  logic [DESTINATIONS-1:0][1:0]                       port_remaining;
  logic [PARTITIONS-1:0][1:0]                         window_remaining;

  logic [DESTINATIONS-1:0][PARTITIONS-1:0]            candidate;
  logic [DESTINATIONS-1:0][PARTITIONS-1:0]            first_pick;
  logic                                               l1_first;
  logic [DESTINATIONS-1:0][PARTITIONS-1:0]            grant;
  logic [DESTINATIONS-1:0]                            port_granted;
  logic [DESTINATIONS-1:0][1:0]                       port_beats_m1;
  logic [PARTITIONS-1:0]                              granted;
  logic [PARTITIONS-1:0][1:0]                         granted_beats_m1;

  logic [PARTITIONS-1:0]                              grant_pending;
  logic [PARTITIONS-1:0]                              schedule_active;

  // request input registers
  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_request
    localparam int COLUMN = p % COLUMNS;

    logic       pin_valid;
    logic       pin_dest;
    logic [1:0] pin_beats_m1;

    always_ff @(posedge clk) begin
      if (rst) begin
        pin_valid <= 1'b0;
      end else begin
        pin_valid <= out_req[p];
      end
    end

    always_ff @(posedge clk) begin
      pin_dest <= out_req_dest[p];
      pin_beats_m1 <= 2'(out_req_beats[p] - 3'd1);
    end

    if (COLUMN >= 2) begin : gen_relay
      logic       relay_valid;
      logic       relay_dest;
      logic [1:0] relay_beats_m1;

      always_ff @(posedge clk) begin
        if (rst) begin
          relay_valid <= 1'b0;
        end else begin
          relay_valid <= pin_valid;
        end
      end

      always_ff @(posedge clk) begin
        relay_dest <= pin_dest;
        relay_beats_m1 <= pin_beats_m1;
      end

      assign arrival_valid[p] = relay_valid;
      assign arrival_dest[p] = relay_dest;
      assign arrival_beats_m1[p] = relay_beats_m1;
      assign request_staged[p] = pin_valid | relay_valid;
    end else begin : gen_direct
      assign arrival_valid[p] = pin_valid;
      assign arrival_dest[p] = pin_dest;
      assign arrival_beats_m1[p] = pin_beats_m1;
      assign request_staged[p] = pin_valid;
    end
  end

  // request queues
  for (genvar d = 0; d < DESTINATIONS; d++) begin : gen_destination
    for (genvar p = 0; p < PARTITIONS; p++) begin : gen_queue
      sgw_request_queue u_queue (
        .clk           (clk),
        .rst           (rst),
        .push          (arrival_valid[p] && arrival_dest[p] == 1'(d)),
        .push_beats_m1 (arrival_beats_m1[p]),
        .pop           (grant[d][p]),
        .head_valid    (head_valid[d][p]),
        .head_beats_m1 (head_beats_m1[d][p])
      );
    end
  end

  // eligibility
  always_comb begin
    for (int d = 0; d < DESTINATIONS; d++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        candidate[d][p] = head_valid[d][p]
                        && credit_enough[d][head_beats_m1[d][p]]
                        && window_remaining[p] == 2'd0
                        && port_remaining[d] == 2'd0;
      end
    end
  end

  // the ports take turns to pick first, and the other picks from the partitions left over
  sgw_round_robin u_sampler_round_robin (
    .clk        (clk),
    .rst        (rst),
    .request    (candidate[DEST_SAMPLER]),
    .exclude    (first_pick[DEST_L1]),
    .second     (l1_first),
    .first_pick (first_pick[DEST_SAMPLER]),
    .grant      (grant[DEST_SAMPLER])
  );

  sgw_round_robin u_l1_round_robin (
    .clk        (clk),
    .rst        (rst),
    .request    (candidate[DEST_L1]),
    .exclude    (first_pick[DEST_SAMPLER]),
    .second     (!l1_first),
    .first_pick (first_pick[DEST_L1]),
    .grant      (grant[DEST_L1])
  );

  // granted message sizes
  always_comb begin
    for (int d = 0; d < DESTINATIONS; d++) begin
      port_granted[d] = |grant[d];
      port_beats_m1[d] = 2'd0;
      for (int p = 0; p < PARTITIONS; p++) begin
        port_beats_m1[d] = port_beats_m1[d] | ({2{grant[d][p]}} & head_beats_m1[d][p]);
      end
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      granted[p] = grant[DEST_SAMPLER][p] | grant[DEST_L1][p];
      granted_beats_m1[p] = grant[DEST_L1][p] ? head_beats_m1[DEST_L1][p] : head_beats_m1[DEST_SAMPLER][p];
    end
  end

  // credits
  sgw_credit_counter u_sampler_credit (
    .clk             (clk),
    .rst             (rst),
    .credit          (smp_req_credit),
    .charge          (port_granted[DEST_SAMPLER]),
    .charge_beats_m1 (port_beats_m1[DEST_SAMPLER]),
    .enough          (credit_enough[DEST_SAMPLER])
  );

  sgw_credit_counter u_l1_credit (
    .clk             (clk),
    .rst             (rst),
    .credit          (l1_req_credit),
    .charge          (port_granted[DEST_L1]),
    .charge_beats_m1 (port_beats_m1[DEST_L1]),
    .enough          (credit_enough[DEST_L1])
  );

  // port schedules and partition beat windows
  always_ff @(posedge clk) begin
    if (rst) begin
      port_remaining <= '0;
      window_remaining <= '0;
      l1_first <= 1'b0;
    end else begin
      l1_first <= !l1_first;
      for (int d = 0; d < DESTINATIONS; d++) begin
        if (port_granted[d]) begin
          port_remaining[d] <= port_beats_m1[d];
        end else if (port_remaining[d] != 2'd0) begin
          port_remaining[d] <= port_remaining[d] - 2'd1;
        end
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        if (granted[p]) begin
          window_remaining[p] <= granted_beats_m1[p];
        end else if (window_remaining[p] != 2'd0) begin
          window_remaining[p] <= window_remaining[p] - 2'd1;
        end
      end
    end
  end

  // grant pipelines: the east column needs three stages across the spine, and each column
  // further west waits one cycle more because its beats reach the port one stage sooner
  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_grant
    localparam int COLUMN = p % COLUMNS;
    localparam int GRANT_STAGES = 3 + COLUMNS - 1 - COLUMN;
    localparam int STAGES = GRANT_STAGES + GRANT_TO_BEAT - 1;

    logic [STAGES-1:0]      stage_valid;
    logic [STAGES-1:0]      stage_dest;
    logic [STAGES-1:0][1:0] stage_beats_m1;
    logic                   schedule_dest;
    logic [1:0]             schedule_remaining;

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid <= '0;
        stage_dest <= '0;
        stage_beats_m1 <= '0;
      end else begin
        stage_valid <= {stage_valid[STAGES-2:0], granted[p]};
        stage_dest <= {stage_dest[STAGES-2:0], grant[DEST_L1][p]};
        stage_beats_m1 <= {stage_beats_m1[STAGES-2:0], granted_beats_m1[p]};
      end
    end

    assign out_grant[p] = stage_valid[GRANT_STAGES-1];
    assign out_grant_dest[p] = stage_dest[GRANT_STAGES-1];
    assign grant_pending[p] = |stage_valid;

    // beat select
    always_ff @(posedge clk) begin
      if (rst) begin
        schedule_active[p] <= 1'b0;
        schedule_dest <= 1'b0;
        schedule_remaining <= 2'd0;
      end else if (stage_valid[STAGES-1]) begin
        schedule_active[p] <= 1'b1;
        schedule_dest <= stage_dest[STAGES-1];
        schedule_remaining <= stage_beats_m1[STAGES-1];
      end else if (schedule_remaining != 2'd0) begin
        schedule_remaining <= schedule_remaining - 2'd1;
      end else begin
        schedule_active[p] <= 1'b0;
      end
    end

    assign beat_select[DEST_SAMPLER][p] = schedule_active[p] && !schedule_dest;
    assign beat_select[DEST_L1][p] = schedule_active[p] && schedule_dest;
  end

  // root gate enable
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_status <= '0;
    end else begin
      busy_status <= partition_busy;
    end
  end

  assign outbound_enable = rst
                         || |busy_status
                         || |request_staged
                         || |head_valid
                         || |grant_pending
                         || |schedule_active
                         || spine_in_flight;

endmodule
