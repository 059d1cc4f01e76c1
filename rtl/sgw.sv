module sgw
  import sgw_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     reg_clk,
  input  logic                     scan_clk0,
  input  logic                     scan_clk1,
  input  logic                     scan_clk2,
  input  logic                     scan_clk3,
  input  logic                     core_rst_n,
  input  logic                     reg_rst_n,
  input  logic                     scan_mode,
  input  logic                     scan_en,
  input  logic [31:0]              scan_in,
  output logic [31:0]              scan_out,

  input  logic                     eu0_desc_valid,
  input  logic [DESC_BITS-1:0]     eu0_desc,
  output logic                     eu0_desc_ready,
  output logic                     eu0_grf_rd_valid,
  output logic [GRF_ADDR_BITS-1:0] eu0_grf_rd_addr,
  input  logic [GRF_BITS-1:0]      eu0_grf_rd_data,
  output logic                     eu0_grf_wr_valid,
  input  logic                     eu0_grf_wr_ready,
  output logic [GRF_ADDR_BITS-1:0] eu0_grf_wr_addr,
  output logic [GRF_BITS-1:0]      eu0_grf_wr_data,
  output logic [GRF_BYTES-1:0]     eu0_grf_wr_byte_en,
  input  logic                     eu0_sb_query_valid,
  input  logic [2:0]               eu0_sb_query_thread,
  input  logic [REG_BITS-1:0]      eu0_sb_query_reg,
  input  logic [3:0]               eu0_sb_query_count,
  output logic                     eu0_sb_busy,

  input  logic                     eu1_desc_valid,
  input  logic [DESC_BITS-1:0]     eu1_desc,
  output logic                     eu1_desc_ready,
  output logic                     eu1_grf_rd_valid,
  output logic [GRF_ADDR_BITS-1:0] eu1_grf_rd_addr,
  input  logic [GRF_BITS-1:0]      eu1_grf_rd_data,
  output logic                     eu1_grf_wr_valid,
  input  logic                     eu1_grf_wr_ready,
  output logic [GRF_ADDR_BITS-1:0] eu1_grf_wr_addr,
  output logic [GRF_BITS-1:0]      eu1_grf_wr_data,
  output logic [GRF_BYTES-1:0]     eu1_grf_wr_byte_en,
  input  logic                     eu1_sb_query_valid,
  input  logic [2:0]               eu1_sb_query_thread,
  input  logic [REG_BITS-1:0]      eu1_sb_query_reg,
  input  logic [3:0]               eu1_sb_query_count,
  output logic                     eu1_sb_busy,

  input  logic                     eu2_desc_valid,
  input  logic [DESC_BITS-1:0]     eu2_desc,
  output logic                     eu2_desc_ready,
  output logic                     eu2_grf_rd_valid,
  output logic [GRF_ADDR_BITS-1:0] eu2_grf_rd_addr,
  input  logic [GRF_BITS-1:0]      eu2_grf_rd_data,
  output logic                     eu2_grf_wr_valid,
  input  logic                     eu2_grf_wr_ready,
  output logic [GRF_ADDR_BITS-1:0] eu2_grf_wr_addr,
  output logic [GRF_BITS-1:0]      eu2_grf_wr_data,
  output logic [GRF_BYTES-1:0]     eu2_grf_wr_byte_en,
  input  logic                     eu2_sb_query_valid,
  input  logic [2:0]               eu2_sb_query_thread,
  input  logic [REG_BITS-1:0]      eu2_sb_query_reg,
  input  logic [3:0]               eu2_sb_query_count,
  output logic                     eu2_sb_busy,

  input  logic                     eu3_desc_valid,
  input  logic [DESC_BITS-1:0]     eu3_desc,
  output logic                     eu3_desc_ready,
  output logic                     eu3_grf_rd_valid,
  output logic [GRF_ADDR_BITS-1:0] eu3_grf_rd_addr,
  input  logic [GRF_BITS-1:0]      eu3_grf_rd_data,
  output logic                     eu3_grf_wr_valid,
  input  logic                     eu3_grf_wr_ready,
  output logic [GRF_ADDR_BITS-1:0] eu3_grf_wr_addr,
  output logic [GRF_BITS-1:0]      eu3_grf_wr_data,
  output logic [GRF_BYTES-1:0]     eu3_grf_wr_byte_en,
  input  logic                     eu3_sb_query_valid,
  input  logic [2:0]               eu3_sb_query_thread,
  input  logic [REG_BITS-1:0]      eu3_sb_query_reg,
  input  logic [3:0]               eu3_sb_query_count,
  output logic                     eu3_sb_busy,

  input  logic                     eu4_desc_valid,
  input  logic [DESC_BITS-1:0]     eu4_desc,
  output logic                     eu4_desc_ready,
  output logic                     eu4_grf_rd_valid,
  output logic [GRF_ADDR_BITS-1:0] eu4_grf_rd_addr,
  input  logic [GRF_BITS-1:0]      eu4_grf_rd_data,
  output logic                     eu4_grf_wr_valid,
  input  logic                     eu4_grf_wr_ready,
  output logic [GRF_ADDR_BITS-1:0] eu4_grf_wr_addr,
  output logic [GRF_BITS-1:0]      eu4_grf_wr_data,
  output logic [GRF_BYTES-1:0]     eu4_grf_wr_byte_en,
  input  logic                     eu4_sb_query_valid,
  input  logic [2:0]               eu4_sb_query_thread,
  input  logic [REG_BITS-1:0]      eu4_sb_query_reg,
  input  logic [3:0]               eu4_sb_query_count,
  output logic                     eu4_sb_busy,

  input  logic                     eu5_desc_valid,
  input  logic [DESC_BITS-1:0]     eu5_desc,
  output logic                     eu5_desc_ready,
  output logic                     eu5_grf_rd_valid,
  output logic [GRF_ADDR_BITS-1:0] eu5_grf_rd_addr,
  input  logic [GRF_BITS-1:0]      eu5_grf_rd_data,
  output logic                     eu5_grf_wr_valid,
  input  logic                     eu5_grf_wr_ready,
  output logic [GRF_ADDR_BITS-1:0] eu5_grf_wr_addr,
  output logic [GRF_BITS-1:0]      eu5_grf_wr_data,
  output logic [GRF_BYTES-1:0]     eu5_grf_wr_byte_en,
  input  logic                     eu5_sb_query_valid,
  input  logic [2:0]               eu5_sb_query_thread,
  input  logic [REG_BITS-1:0]      eu5_sb_query_reg,
  input  logic [3:0]               eu5_sb_query_count,
  output logic                     eu5_sb_busy,

  input  logic                     eu6_desc_valid,
  input  logic [DESC_BITS-1:0]     eu6_desc,
  output logic                     eu6_desc_ready,
  output logic                     eu6_grf_rd_valid,
  output logic [GRF_ADDR_BITS-1:0] eu6_grf_rd_addr,
  input  logic [GRF_BITS-1:0]      eu6_grf_rd_data,
  output logic                     eu6_grf_wr_valid,
  input  logic                     eu6_grf_wr_ready,
  output logic [GRF_ADDR_BITS-1:0] eu6_grf_wr_addr,
  output logic [GRF_BITS-1:0]      eu6_grf_wr_data,
  output logic [GRF_BYTES-1:0]     eu6_grf_wr_byte_en,
  input  logic                     eu6_sb_query_valid,
  input  logic [2:0]               eu6_sb_query_thread,
  input  logic [REG_BITS-1:0]      eu6_sb_query_reg,
  input  logic [3:0]               eu6_sb_query_count,
  output logic                     eu6_sb_busy,

  input  logic                     eu7_desc_valid,
  input  logic [DESC_BITS-1:0]     eu7_desc,
  output logic                     eu7_desc_ready,
  output logic                     eu7_grf_rd_valid,
  output logic [GRF_ADDR_BITS-1:0] eu7_grf_rd_addr,
  input  logic [GRF_BITS-1:0]      eu7_grf_rd_data,
  output logic                     eu7_grf_wr_valid,
  input  logic                     eu7_grf_wr_ready,
  output logic [GRF_ADDR_BITS-1:0] eu7_grf_wr_addr,
  output logic [GRF_BITS-1:0]      eu7_grf_wr_data,
  output logic [GRF_BYTES-1:0]     eu7_grf_wr_byte_en,
  input  logic                     eu7_sb_query_valid,
  input  logic [2:0]               eu7_sb_query_thread,
  input  logic [REG_BITS-1:0]      eu7_sb_query_reg,
  input  logic [3:0]               eu7_sb_query_count,
  output logic                     eu7_sb_busy,

  output logic                     smp_req_valid,
  output logic                     smp_req_last,
  output logic [HEADER_BITS-1:0]   smp_req_header,
  output logic [GRF_BITS-1:0]      smp_req_data,
  input  logic                     smp_req_credit,
  input  logic                     smp_rsp_valid,
  output logic                     smp_rsp_ready,
  input  logic [TAG_BITS-1:0]      smp_rsp_tag,
  input  logic [GRF_BITS-1:0]      smp_rsp_data,

  output logic                     l1_req_valid,
  output logic                     l1_req_last,
  output logic [HEADER_BITS-1:0]   l1_req_header,
  output logic [GRF_BITS-1:0]      l1_req_data,
  input  logic                     l1_req_credit,
  input  logic                     l1_rsp_valid,
  output logic                     l1_rsp_ready,
  input  logic [TAG_BITS-1:0]      l1_rsp_tag,
  input  logic [GRF_BITS-1:0]      l1_rsp_data,

  input  logic                     reg_req,
  input  logic                     reg_write,
  input  logic [7:0]               reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_ack,
  output logic [31:0]              reg_rdata
);

  logic                                  core_clock;
  logic                                  reg_clock;
  logic                                  outbound_clock;
  logic                                  response_clock;
  logic [PARTITIONS-1:0]                 partition_clock;
  logic                                  core_rst;
  logic                                  spine_rst;
  logic                                  reg_rst;
  logic                                  reg_rst_core;
  logic                                  outbound_enable;
  logic                                  response_enable;
  logic                                  spine_in_flight;
  logic                                  sampler_in_flight;
  logic                                  l1_in_flight;

  logic [PARTITIONS-1:0]                 partition_rst_n;
  logic [PARTITIONS-1:0]                 out_req;
  logic [PARTITIONS-1:0]                 out_req_dest;
  logic [PARTITIONS-1:0][2:0]            out_req_beats;
  logic [PARTITIONS-1:0]                 out_grant;
  logic [PARTITIONS-1:0]                 out_grant_dest;
  logic [PARTITIONS-1:0]                 out_valid;
  logic [PARTITIONS-1:0]                 out_last;
  logic [PARTITIONS-1:0][HEADER_BITS-1:0] out_header;
  logic [PARTITIONS-1:0][GRF_BITS-1:0]   out_data;
  logic [1:0][PARTITIONS-1:0]            beat_select;
  logic [PARTITIONS-1:0]                 in_valid;
  logic [PARTITIONS-1:0][TAG_BITS-1:0]   in_tag;
  logic [PARTITIONS-1:0][GRF_BITS-1:0]   in_data;
  logic [PARTITIONS-1:0]                 busy;
  logic [PARTITIONS-1:0]                 busy_status;
  logic [PARTITIONS-1:0]                 rsp_drop;
  logic [PARTITIONS-1:0]                 mbist_start;
  logic [PARTITIONS-1:0]                 mbist_done;
  logic [PARTITIONS-1:0][7:0]            mbist_fail;
  logic [PARTITIONS-1:0][7:0]            partition_scan_in;
  logic [PARTITIONS-1:0][7:0]            partition_scan_out;

  logic                                  core_active;
  logic                                  core_active_sync;
  logic                                  access_write;
  logic [7:0]                            access_address;
  logic [31:0]                           access_wdata;
  logic [31:0]                           read_data;
  logic                                  mbist_start_write;
  logic                                  mbist_start_pending;
  logic [PARTITIONS-1:0]                 mbist_done_sync;
  logic [PARTITIONS-1:0][7:0]            mbist_fail_sync;
  logic                                  mbist_passed;
  logic [15:0]                           drop_count;

  // clocks
  sgw_clock_mux u_core_clock_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk0),
    .select  (scan_mode),
    .clk_out (core_clock)
  );

  sgw_clock_mux u_reg_clock_mux (
    .clk0    (reg_clk),
    .clk1    (scan_clk0),
    .select  (scan_mode),
    .clk_out (reg_clock)
  );

  sgw_clock_gate u_outbound_clock_gate (
    .clk         (core_clock),
    .enable      (outbound_enable),
    .test_enable (scan_mode),
    .gated_clk   (outbound_clock)
  );

  sgw_clock_gate u_response_clock_gate (
    .clk         (core_clock),
    .enable      (response_enable),
    .test_enable (scan_mode),
    .gated_clk   (response_clock)
  );

  // resets
  sgw_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_raw (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  sgw_reset_sync u_reg_reset_sync (
    .clk       (reg_clock),
    .rst_n_raw (reg_rst_n),
    .scan_mode (scan_mode),
    .rst       (reg_rst)
  );

  sgw_reset_sync u_reg_reset_core_sync (
    .clk       (core_clock),
    .rst_n_raw (reg_rst_n),
    .scan_mode (scan_mode),
    .rst       (reg_rst_core)
  );

  sgw_reset_fanout u_reset_fanout (
    .clk             (core_clock),
    .rst             (core_rst),
    .partition_rst_n (partition_rst_n),
    .spine_rst       (spine_rst),
    .core_active     (core_active)
  );

  // requests and grants
  sgw_send_arbiter u_send_arbiter (
    .clk             (core_clock),
    .rst             (core_rst),
    .out_req         (out_req),
    .out_req_dest    (out_req_dest),
    .out_req_beats   (out_req_beats),
    .out_grant       (out_grant),
    .out_grant_dest  (out_grant_dest),
    .beat_select     (beat_select),
    .smp_req_credit  (smp_req_credit),
    .l1_req_credit   (l1_req_credit),
    .partition_busy  (busy),
    .busy_status     (busy_status),
    .spine_in_flight (spine_in_flight),
    .outbound_enable (outbound_enable)
  );

  // beats
  sgw_spine_mux u_sampler_mux (
    .clk        (core_clock),
    .gated_clk  (outbound_clock),
    .rst        (core_rst),
    .select     (beat_select[DEST_SAMPLER]),
    .out_valid  (out_valid),
    .out_last   (out_last),
    .out_header (out_header),
    .out_data   (out_data),
    .req_valid  (smp_req_valid),
    .req_last   (smp_req_last),
    .req_header (smp_req_header),
    .req_data   (smp_req_data),
    .in_flight  (sampler_in_flight)
  );

  sgw_spine_mux u_l1_mux (
    .clk        (core_clock),
    .gated_clk  (outbound_clock),
    .rst        (core_rst),
    .select     (beat_select[DEST_L1]),
    .out_valid  (out_valid),
    .out_last   (out_last),
    .out_header (out_header),
    .out_data   (out_data),
    .req_valid  (l1_req_valid),
    .req_last   (l1_req_last),
    .req_header (l1_req_header),
    .req_data   (l1_req_data),
    .in_flight  (l1_in_flight)
  );

  assign spine_in_flight = sampler_in_flight || l1_in_flight;

  // responses
  sgw_response_router u_response_router (
    .clk             (core_clock),
    .gated_clk       (response_clock),
    .rst             (spine_rst),
    .scan_mode       (scan_mode),
    .smp_rsp_valid   (smp_rsp_valid),
    .smp_rsp_ready   (smp_rsp_ready),
    .smp_rsp_tag     (smp_rsp_tag),
    .smp_rsp_data    (smp_rsp_data),
    .l1_rsp_valid    (l1_rsp_valid),
    .l1_rsp_ready    (l1_rsp_ready),
    .l1_rsp_tag      (l1_rsp_tag),
    .l1_rsp_data     (l1_rsp_data),
    .in_valid        (in_valid),
    .in_tag          (in_tag),
    .in_data         (in_data),
    .response_enable (response_enable)
  );

  sgw_drop_counter u_drop_counter (
    .core_clk         (core_clock),
    .core_rst         (core_rst),
    .rsp_drop         (rsp_drop),
    .reg_clk          (reg_clock),
    .reg_rst          (reg_rst),
    .core_active_sync (core_active_sync),
    .drop_count       (drop_count)
  );

  // mbist
  sgw_mbist_control u_mbist_control (
    .core_clk      (core_clock),
    .core_rst      (spine_rst),
    .reg_clk       (reg_clock),
    .reg_rst       (reg_rst),
    .reg_rst_core  (reg_rst_core),
    .start_write   (mbist_start_write),
    .start_pending (mbist_start_pending),
    .done          (mbist_done_sync),
    .fail          (mbist_fail_sync),
    .passed        (mbist_passed),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // register port
  sgw_reg_port u_reg_port (
    .clk            (reg_clock),
    .rst            (reg_rst),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .read_data      (read_data)
  );

  sgw_reg_file u_reg_file (
    .clk                 (reg_clock),
    .rst                 (reg_rst),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_wdata        (access_wdata),
    .read_data           (read_data),
    .mbist_start_write   (mbist_start_write),
    .mbist_start_pending (mbist_start_pending),
    .mbist_done          (mbist_done_sync),
    .mbist_fail          (mbist_fail_sync),
    .mbist_passed        (mbist_passed),
    .drop_count          (drop_count),
    .partition_busy      (busy_status),
    .core_active         (core_active),
    .core_active_sync    (core_active_sync)
  );

  // scan chains
  assign partition_scan_in[0] = scan_in[7:0];
  assign partition_scan_in[5] = scan_in[15:8];
  assign partition_scan_in[6] = scan_in[23:16];
  assign partition_scan_in[3] = scan_in[31:24];

  sgw_scan_column u_scan_column0 (
    .first_clk       (partition_clock[0]),
    .second_clk      (partition_clock[4]),
    .first_scan_out  (partition_scan_out[0]),
    .second_scan_in  (partition_scan_in[4]),
    .second_scan_out (partition_scan_out[4])
  );

  sgw_scan_column u_scan_column1 (
    .first_clk       (partition_clock[5]),
    .second_clk      (partition_clock[1]),
    .first_scan_out  (partition_scan_out[5]),
    .second_scan_in  (partition_scan_in[1]),
    .second_scan_out (partition_scan_out[1])
  );

  sgw_scan_column u_scan_column2 (
    .first_clk       (partition_clock[6]),
    .second_clk      (partition_clock[2]),
    .first_scan_out  (partition_scan_out[6]),
    .second_scan_in  (partition_scan_in[2]),
    .second_scan_out (partition_scan_out[2])
  );

  sgw_scan_column u_scan_column3 (
    .first_clk       (partition_clock[3]),
    .second_clk      (partition_clock[7]),
    .first_scan_out  (partition_scan_out[3]),
    .second_scan_in  (partition_scan_in[7]),
    .second_scan_out (partition_scan_out[7])
  );

  assign scan_out = '0;

  // partitions
  sgw_clock_mux u_partition_clock_mux0 (
    .clk0    (core_clk),
    .clk1    (scan_clk0),
    .select  (scan_mode),
    .clk_out (partition_clock[0])
  );

  sgw_partition u_partition0 (
    .clk                (partition_clock[0]),
    .rst_n              (partition_rst_n[0]),
    .partition_id       (3'd0),
    .eu_desc_valid      (eu0_desc_valid),
    .eu_desc            (eu0_desc),
    .eu_desc_ready      (eu0_desc_ready),
    .eu_grf_rd_valid    (eu0_grf_rd_valid),
    .eu_grf_rd_addr     (eu0_grf_rd_addr),
    .eu_grf_rd_data     (eu0_grf_rd_data),
    .eu_grf_wr_valid    (eu0_grf_wr_valid),
    .eu_grf_wr_ready    (eu0_grf_wr_ready),
    .eu_grf_wr_addr     (eu0_grf_wr_addr),
    .eu_grf_wr_data     (eu0_grf_wr_data),
    .eu_grf_wr_byte_en  (eu0_grf_wr_byte_en),
    .eu_sb_query_valid  (eu0_sb_query_valid),
    .eu_sb_query_thread (eu0_sb_query_thread),
    .eu_sb_query_reg    (eu0_sb_query_reg),
    .eu_sb_query_count  (eu0_sb_query_count),
    .eu_sb_busy         (eu0_sb_busy),
    .out_req            (out_req[0]),
    .out_req_dest       (out_req_dest[0]),
    .out_req_beats      (out_req_beats[0]),
    .out_grant          (out_grant[0]),
    .out_grant_dest     (out_grant_dest[0]),
    .out_valid          (out_valid[0]),
    .out_last           (out_last[0]),
    .out_header         (out_header[0]),
    .out_data           (out_data[0]),
    .in_valid           (in_valid[0]),
    .in_tag             (in_tag[0]),
    .in_data            (in_data[0]),
    .busy               (busy[0]),
    .rsp_drop           (rsp_drop[0]),
    .mbist_start        (mbist_start[0]),
    .mbist_done         (mbist_done[0]),
    .mbist_fail         (mbist_fail[0]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (partition_scan_in[0]),
    .scan_out           (partition_scan_out[0])
  );

  sgw_clock_mux u_partition_clock_mux1 (
    .clk0    (core_clk),
    .clk1    (scan_clk3),
    .select  (scan_mode),
    .clk_out (partition_clock[1])
  );

  sgw_partition u_partition1 (
    .clk                (partition_clock[1]),
    .rst_n              (partition_rst_n[1]),
    .partition_id       (3'd1),
    .eu_desc_valid      (eu1_desc_valid),
    .eu_desc            (eu1_desc),
    .eu_desc_ready      (eu1_desc_ready),
    .eu_grf_rd_valid    (eu1_grf_rd_valid),
    .eu_grf_rd_addr     (eu1_grf_rd_addr),
    .eu_grf_rd_data     (eu1_grf_rd_data),
    .eu_grf_wr_valid    (eu1_grf_wr_valid),
    .eu_grf_wr_ready    (eu1_grf_wr_ready),
    .eu_grf_wr_addr     (eu1_grf_wr_addr),
    .eu_grf_wr_data     (eu1_grf_wr_data),
    .eu_grf_wr_byte_en  (eu1_grf_wr_byte_en),
    .eu_sb_query_valid  (eu1_sb_query_valid),
    .eu_sb_query_thread (eu1_sb_query_thread),
    .eu_sb_query_reg    (eu1_sb_query_reg),
    .eu_sb_query_count  (eu1_sb_query_count),
    .eu_sb_busy         (eu1_sb_busy),
    .out_req            (out_req[1]),
    .out_req_dest       (out_req_dest[1]),
    .out_req_beats      (out_req_beats[1]),
    .out_grant          (out_grant[1]),
    .out_grant_dest     (out_grant_dest[1]),
    .out_valid          (out_valid[1]),
    .out_last           (out_last[1]),
    .out_header         (out_header[1]),
    .out_data           (out_data[1]),
    .in_valid           (in_valid[1]),
    .in_tag             (in_tag[1]),
    .in_data            (in_data[1]),
    .busy               (busy[1]),
    .rsp_drop           (rsp_drop[1]),
    .mbist_start        (mbist_start[1]),
    .mbist_done         (mbist_done[1]),
    .mbist_fail         (mbist_fail[1]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (partition_scan_in[1]),
    .scan_out           (partition_scan_out[1])
  );

  sgw_clock_mux u_partition_clock_mux2 (
    .clk0    (core_clk),
    .clk1    (scan_clk1),
    .select  (scan_mode),
    .clk_out (partition_clock[2])
  );

  sgw_partition u_partition2 (
    .clk                (partition_clock[2]),
    .rst_n              (partition_rst_n[2]),
    .partition_id       (3'd2),
    .eu_desc_valid      (eu2_desc_valid),
    .eu_desc            (eu2_desc),
    .eu_desc_ready      (eu2_desc_ready),
    .eu_grf_rd_valid    (eu2_grf_rd_valid),
    .eu_grf_rd_addr     (eu2_grf_rd_addr),
    .eu_grf_rd_data     (eu2_grf_rd_data),
    .eu_grf_wr_valid    (eu2_grf_wr_valid),
    .eu_grf_wr_ready    (eu2_grf_wr_ready),
    .eu_grf_wr_addr     (eu2_grf_wr_addr),
    .eu_grf_wr_data     (eu2_grf_wr_data),
    .eu_grf_wr_byte_en  (eu2_grf_wr_byte_en),
    .eu_sb_query_valid  (eu2_sb_query_valid),
    .eu_sb_query_thread (eu2_sb_query_thread),
    .eu_sb_query_reg    (eu2_sb_query_reg),
    .eu_sb_query_count  (eu2_sb_query_count),
    .eu_sb_busy         (eu2_sb_busy),
    .out_req            (out_req[2]),
    .out_req_dest       (out_req_dest[2]),
    .out_req_beats      (out_req_beats[2]),
    .out_grant          (out_grant[2]),
    .out_grant_dest     (out_grant_dest[2]),
    .out_valid          (out_valid[2]),
    .out_last           (out_last[2]),
    .out_header         (out_header[2]),
    .out_data           (out_data[2]),
    .in_valid           (in_valid[2]),
    .in_tag             (in_tag[2]),
    .in_data            (in_data[2]),
    .busy               (busy[2]),
    .rsp_drop           (rsp_drop[2]),
    .mbist_start        (mbist_start[2]),
    .mbist_done         (mbist_done[2]),
    .mbist_fail         (mbist_fail[2]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (partition_scan_in[2]),
    .scan_out           (partition_scan_out[2])
  );

  sgw_clock_mux u_partition_clock_mux3 (
    .clk0    (core_clk),
    .clk1    (scan_clk2),
    .select  (scan_mode),
    .clk_out (partition_clock[3])
  );

  sgw_partition u_partition3 (
    .clk                (partition_clock[3]),
    .rst_n              (partition_rst_n[3]),
    .partition_id       (3'd3),
    .eu_desc_valid      (eu3_desc_valid),
    .eu_desc            (eu3_desc),
    .eu_desc_ready      (eu3_desc_ready),
    .eu_grf_rd_valid    (eu3_grf_rd_valid),
    .eu_grf_rd_addr     (eu3_grf_rd_addr),
    .eu_grf_rd_data     (eu3_grf_rd_data),
    .eu_grf_wr_valid    (eu3_grf_wr_valid),
    .eu_grf_wr_ready    (eu3_grf_wr_ready),
    .eu_grf_wr_addr     (eu3_grf_wr_addr),
    .eu_grf_wr_data     (eu3_grf_wr_data),
    .eu_grf_wr_byte_en  (eu3_grf_wr_byte_en),
    .eu_sb_query_valid  (eu3_sb_query_valid),
    .eu_sb_query_thread (eu3_sb_query_thread),
    .eu_sb_query_reg    (eu3_sb_query_reg),
    .eu_sb_query_count  (eu3_sb_query_count),
    .eu_sb_busy         (eu3_sb_busy),
    .out_req            (out_req[3]),
    .out_req_dest       (out_req_dest[3]),
    .out_req_beats      (out_req_beats[3]),
    .out_grant          (out_grant[3]),
    .out_grant_dest     (out_grant_dest[3]),
    .out_valid          (out_valid[3]),
    .out_last           (out_last[3]),
    .out_header         (out_header[3]),
    .out_data           (out_data[3]),
    .in_valid           (in_valid[3]),
    .in_tag             (in_tag[3]),
    .in_data            (in_data[3]),
    .busy               (busy[3]),
    .rsp_drop           (rsp_drop[3]),
    .mbist_start        (mbist_start[3]),
    .mbist_done         (mbist_done[3]),
    .mbist_fail         (mbist_fail[3]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (partition_scan_in[3]),
    .scan_out           (partition_scan_out[3])
  );

  sgw_clock_mux u_partition_clock_mux4 (
    .clk0    (core_clk),
    .clk1    (scan_clk1),
    .select  (scan_mode),
    .clk_out (partition_clock[4])
  );

  sgw_partition u_partition4 (
    .clk                (partition_clock[4]),
    .rst_n              (partition_rst_n[4]),
    .partition_id       (3'd4),
    .eu_desc_valid      (eu4_desc_valid),
    .eu_desc            (eu4_desc),
    .eu_desc_ready      (eu4_desc_ready),
    .eu_grf_rd_valid    (eu4_grf_rd_valid),
    .eu_grf_rd_addr     (eu4_grf_rd_addr),
    .eu_grf_rd_data     (eu4_grf_rd_data),
    .eu_grf_wr_valid    (eu4_grf_wr_valid),
    .eu_grf_wr_ready    (eu4_grf_wr_ready),
    .eu_grf_wr_addr     (eu4_grf_wr_addr),
    .eu_grf_wr_data     (eu4_grf_wr_data),
    .eu_grf_wr_byte_en  (eu4_grf_wr_byte_en),
    .eu_sb_query_valid  (eu4_sb_query_valid),
    .eu_sb_query_thread (eu4_sb_query_thread),
    .eu_sb_query_reg    (eu4_sb_query_reg),
    .eu_sb_query_count  (eu4_sb_query_count),
    .eu_sb_busy         (eu4_sb_busy),
    .out_req            (out_req[4]),
    .out_req_dest       (out_req_dest[4]),
    .out_req_beats      (out_req_beats[4]),
    .out_grant          (out_grant[4]),
    .out_grant_dest     (out_grant_dest[4]),
    .out_valid          (out_valid[4]),
    .out_last           (out_last[4]),
    .out_header         (out_header[4]),
    .out_data           (out_data[4]),
    .in_valid           (in_valid[4]),
    .in_tag             (in_tag[4]),
    .in_data            (in_data[4]),
    .busy               (busy[4]),
    .rsp_drop           (rsp_drop[4]),
    .mbist_start        (mbist_start[4]),
    .mbist_done         (mbist_done[4]),
    .mbist_fail         (mbist_fail[4]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (partition_scan_in[4]),
    .scan_out           (partition_scan_out[4])
  );

  sgw_clock_mux u_partition_clock_mux5 (
    .clk0    (core_clk),
    .clk1    (scan_clk2),
    .select  (scan_mode),
    .clk_out (partition_clock[5])
  );

  sgw_partition u_partition5 (
    .clk                (partition_clock[5]),
    .rst_n              (partition_rst_n[5]),
    .partition_id       (3'd5),
    .eu_desc_valid      (eu5_desc_valid),
    .eu_desc            (eu5_desc),
    .eu_desc_ready      (eu5_desc_ready),
    .eu_grf_rd_valid    (eu5_grf_rd_valid),
    .eu_grf_rd_addr     (eu5_grf_rd_addr),
    .eu_grf_rd_data     (eu5_grf_rd_data),
    .eu_grf_wr_valid    (eu5_grf_wr_valid),
    .eu_grf_wr_ready    (eu5_grf_wr_ready),
    .eu_grf_wr_addr     (eu5_grf_wr_addr),
    .eu_grf_wr_data     (eu5_grf_wr_data),
    .eu_grf_wr_byte_en  (eu5_grf_wr_byte_en),
    .eu_sb_query_valid  (eu5_sb_query_valid),
    .eu_sb_query_thread (eu5_sb_query_thread),
    .eu_sb_query_reg    (eu5_sb_query_reg),
    .eu_sb_query_count  (eu5_sb_query_count),
    .eu_sb_busy         (eu5_sb_busy),
    .out_req            (out_req[5]),
    .out_req_dest       (out_req_dest[5]),
    .out_req_beats      (out_req_beats[5]),
    .out_grant          (out_grant[5]),
    .out_grant_dest     (out_grant_dest[5]),
    .out_valid          (out_valid[5]),
    .out_last           (out_last[5]),
    .out_header         (out_header[5]),
    .out_data           (out_data[5]),
    .in_valid           (in_valid[5]),
    .in_tag             (in_tag[5]),
    .in_data            (in_data[5]),
    .busy               (busy[5]),
    .rsp_drop           (rsp_drop[5]),
    .mbist_start        (mbist_start[5]),
    .mbist_done         (mbist_done[5]),
    .mbist_fail         (mbist_fail[5]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (partition_scan_in[5]),
    .scan_out           (partition_scan_out[5])
  );

  sgw_clock_mux u_partition_clock_mux6 (
    .clk0    (core_clk),
    .clk1    (scan_clk0),
    .select  (scan_mode),
    .clk_out (partition_clock[6])
  );

  sgw_partition u_partition6 (
    .clk                (partition_clock[6]),
    .rst_n              (partition_rst_n[6]),
    .partition_id       (3'd6),
    .eu_desc_valid      (eu6_desc_valid),
    .eu_desc            (eu6_desc),
    .eu_desc_ready      (eu6_desc_ready),
    .eu_grf_rd_valid    (eu6_grf_rd_valid),
    .eu_grf_rd_addr     (eu6_grf_rd_addr),
    .eu_grf_rd_data     (eu6_grf_rd_data),
    .eu_grf_wr_valid    (eu6_grf_wr_valid),
    .eu_grf_wr_ready    (eu6_grf_wr_ready),
    .eu_grf_wr_addr     (eu6_grf_wr_addr),
    .eu_grf_wr_data     (eu6_grf_wr_data),
    .eu_grf_wr_byte_en  (eu6_grf_wr_byte_en),
    .eu_sb_query_valid  (eu6_sb_query_valid),
    .eu_sb_query_thread (eu6_sb_query_thread),
    .eu_sb_query_reg    (eu6_sb_query_reg),
    .eu_sb_query_count  (eu6_sb_query_count),
    .eu_sb_busy         (eu6_sb_busy),
    .out_req            (out_req[6]),
    .out_req_dest       (out_req_dest[6]),
    .out_req_beats      (out_req_beats[6]),
    .out_grant          (out_grant[6]),
    .out_grant_dest     (out_grant_dest[6]),
    .out_valid          (out_valid[6]),
    .out_last           (out_last[6]),
    .out_header         (out_header[6]),
    .out_data           (out_data[6]),
    .in_valid           (in_valid[6]),
    .in_tag             (in_tag[6]),
    .in_data            (in_data[6]),
    .busy               (busy[6]),
    .rsp_drop           (rsp_drop[6]),
    .mbist_start        (mbist_start[6]),
    .mbist_done         (mbist_done[6]),
    .mbist_fail         (mbist_fail[6]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (partition_scan_in[6]),
    .scan_out           (partition_scan_out[6])
  );

  sgw_clock_mux u_partition_clock_mux7 (
    .clk0    (core_clk),
    .clk1    (scan_clk3),
    .select  (scan_mode),
    .clk_out (partition_clock[7])
  );

  sgw_partition u_partition7 (
    .clk                (partition_clock[7]),
    .rst_n              (partition_rst_n[7]),
    .partition_id       (3'd7),
    .eu_desc_valid      (eu7_desc_valid),
    .eu_desc            (eu7_desc),
    .eu_desc_ready      (eu7_desc_ready),
    .eu_grf_rd_valid    (eu7_grf_rd_valid),
    .eu_grf_rd_addr     (eu7_grf_rd_addr),
    .eu_grf_rd_data     (eu7_grf_rd_data),
    .eu_grf_wr_valid    (eu7_grf_wr_valid),
    .eu_grf_wr_ready    (eu7_grf_wr_ready),
    .eu_grf_wr_addr     (eu7_grf_wr_addr),
    .eu_grf_wr_data     (eu7_grf_wr_data),
    .eu_grf_wr_byte_en  (eu7_grf_wr_byte_en),
    .eu_sb_query_valid  (eu7_sb_query_valid),
    .eu_sb_query_thread (eu7_sb_query_thread),
    .eu_sb_query_reg    (eu7_sb_query_reg),
    .eu_sb_query_count  (eu7_sb_query_count),
    .eu_sb_busy         (eu7_sb_busy),
    .out_req            (out_req[7]),
    .out_req_dest       (out_req_dest[7]),
    .out_req_beats      (out_req_beats[7]),
    .out_grant          (out_grant[7]),
    .out_grant_dest     (out_grant_dest[7]),
    .out_valid          (out_valid[7]),
    .out_last           (out_last[7]),
    .out_header         (out_header[7]),
    .out_data           (out_data[7]),
    .in_valid           (in_valid[7]),
    .in_tag             (in_tag[7]),
    .in_data            (in_data[7]),
    .busy               (busy[7]),
    .rsp_drop           (rsp_drop[7]),
    .mbist_start        (mbist_start[7]),
    .mbist_done         (mbist_done[7]),
    .mbist_fail         (mbist_fail[7]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (partition_scan_in[7]),
    .scan_out           (partition_scan_out[7])
  );

endmodule
