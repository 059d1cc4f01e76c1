`timescale 1ns/1ps

module reset_sim_tb;

  import sgw_pkg::*;

  localparam int EUS = 8;
  localparam int RESET_NS = 200;
  localparam int SETTLE_CYCLES = 40;
  localparam int CHECKED_CYCLES = 200;

  logic core_clk = 0;
  logic reg_clk = 0;
  logic core_rst_n = 0;
  logic reg_rst_n = 0;

  logic [EUS-1:0]                     desc_ready;
  logic [EUS-1:0]                     rd_valid;
  logic [EUS-1:0][GRF_ADDR_BITS-1:0]  rd_addr;
  logic [EUS-1:0]                     wr_valid;
  logic [EUS-1:0][GRF_ADDR_BITS-1:0]  wr_addr;
  logic [EUS-1:0][GRF_BITS-1:0]       wr_data;
  logic [EUS-1:0][GRF_BYTES-1:0]      wr_byte_en;
  logic [EUS-1:0]                     sb_busy;
  logic [31:0]                        scan_out;
  logic                               smp_req_valid;
  logic                               smp_req_last;
  logic [HEADER_BITS-1:0]             smp_req_header;
  logic [GRF_BITS-1:0]                smp_req_data;
  logic                               smp_rsp_ready;
  logic                               l1_req_valid;
  logic                               l1_req_last;
  logic [HEADER_BITS-1:0]             l1_req_header;
  logic [GRF_BITS-1:0]                l1_req_data;
  logic                               l1_rsp_ready;
  logic                               reg_ack;
  logic [31:0]                        reg_rdata;

  int unknown_count = 0;
  bit checked [string];
  bit reported [string];

  sgw u_sgw (
    .core_clk              (core_clk),
    .reg_clk               (reg_clk),
    .scan_clk0             (1'b0),
    .scan_clk1             (1'b0),
    .scan_clk2             (1'b0),
    .scan_clk3             (1'b0),
    .core_rst_n            (core_rst_n),
    .reg_rst_n             (reg_rst_n),
    .scan_mode             (1'b0),
    .scan_en               (1'b0),
    .scan_in               ('0),
    .scan_out              (scan_out),

    .eu0_desc_valid       (1'b0),
    .eu0_desc             ('0),
    .eu0_desc_ready       (desc_ready[0]),
    .eu0_grf_rd_valid     (rd_valid[0]),
    .eu0_grf_rd_addr      (rd_addr[0]),
    .eu0_grf_rd_data      ('0),
    .eu0_grf_wr_valid     (wr_valid[0]),
    .eu0_grf_wr_ready     (1'b1),
    .eu0_grf_wr_addr      (wr_addr[0]),
    .eu0_grf_wr_data      (wr_data[0]),
    .eu0_grf_wr_byte_en   (wr_byte_en[0]),
    .eu0_sb_query_valid   (1'b0),
    .eu0_sb_query_thread  ('0),
    .eu0_sb_query_reg     ('0),
    .eu0_sb_query_count   ('0),
    .eu0_sb_busy          (sb_busy[0]),

    .eu1_desc_valid       (1'b0),
    .eu1_desc             ('0),
    .eu1_desc_ready       (desc_ready[1]),
    .eu1_grf_rd_valid     (rd_valid[1]),
    .eu1_grf_rd_addr      (rd_addr[1]),
    .eu1_grf_rd_data      ('0),
    .eu1_grf_wr_valid     (wr_valid[1]),
    .eu1_grf_wr_ready     (1'b1),
    .eu1_grf_wr_addr      (wr_addr[1]),
    .eu1_grf_wr_data      (wr_data[1]),
    .eu1_grf_wr_byte_en   (wr_byte_en[1]),
    .eu1_sb_query_valid   (1'b0),
    .eu1_sb_query_thread  ('0),
    .eu1_sb_query_reg     ('0),
    .eu1_sb_query_count   ('0),
    .eu1_sb_busy          (sb_busy[1]),

    .eu2_desc_valid       (1'b0),
    .eu2_desc             ('0),
    .eu2_desc_ready       (desc_ready[2]),
    .eu2_grf_rd_valid     (rd_valid[2]),
    .eu2_grf_rd_addr      (rd_addr[2]),
    .eu2_grf_rd_data      ('0),
    .eu2_grf_wr_valid     (wr_valid[2]),
    .eu2_grf_wr_ready     (1'b1),
    .eu2_grf_wr_addr      (wr_addr[2]),
    .eu2_grf_wr_data      (wr_data[2]),
    .eu2_grf_wr_byte_en   (wr_byte_en[2]),
    .eu2_sb_query_valid   (1'b0),
    .eu2_sb_query_thread  ('0),
    .eu2_sb_query_reg     ('0),
    .eu2_sb_query_count   ('0),
    .eu2_sb_busy          (sb_busy[2]),

    .eu3_desc_valid       (1'b0),
    .eu3_desc             ('0),
    .eu3_desc_ready       (desc_ready[3]),
    .eu3_grf_rd_valid     (rd_valid[3]),
    .eu3_grf_rd_addr      (rd_addr[3]),
    .eu3_grf_rd_data      ('0),
    .eu3_grf_wr_valid     (wr_valid[3]),
    .eu3_grf_wr_ready     (1'b1),
    .eu3_grf_wr_addr      (wr_addr[3]),
    .eu3_grf_wr_data      (wr_data[3]),
    .eu3_grf_wr_byte_en   (wr_byte_en[3]),
    .eu3_sb_query_valid   (1'b0),
    .eu3_sb_query_thread  ('0),
    .eu3_sb_query_reg     ('0),
    .eu3_sb_query_count   ('0),
    .eu3_sb_busy          (sb_busy[3]),

    .eu4_desc_valid       (1'b0),
    .eu4_desc             ('0),
    .eu4_desc_ready       (desc_ready[4]),
    .eu4_grf_rd_valid     (rd_valid[4]),
    .eu4_grf_rd_addr      (rd_addr[4]),
    .eu4_grf_rd_data      ('0),
    .eu4_grf_wr_valid     (wr_valid[4]),
    .eu4_grf_wr_ready     (1'b1),
    .eu4_grf_wr_addr      (wr_addr[4]),
    .eu4_grf_wr_data      (wr_data[4]),
    .eu4_grf_wr_byte_en   (wr_byte_en[4]),
    .eu4_sb_query_valid   (1'b0),
    .eu4_sb_query_thread  ('0),
    .eu4_sb_query_reg     ('0),
    .eu4_sb_query_count   ('0),
    .eu4_sb_busy          (sb_busy[4]),

    .eu5_desc_valid       (1'b0),
    .eu5_desc             ('0),
    .eu5_desc_ready       (desc_ready[5]),
    .eu5_grf_rd_valid     (rd_valid[5]),
    .eu5_grf_rd_addr      (rd_addr[5]),
    .eu5_grf_rd_data      ('0),
    .eu5_grf_wr_valid     (wr_valid[5]),
    .eu5_grf_wr_ready     (1'b1),
    .eu5_grf_wr_addr      (wr_addr[5]),
    .eu5_grf_wr_data      (wr_data[5]),
    .eu5_grf_wr_byte_en   (wr_byte_en[5]),
    .eu5_sb_query_valid   (1'b0),
    .eu5_sb_query_thread  ('0),
    .eu5_sb_query_reg     ('0),
    .eu5_sb_query_count   ('0),
    .eu5_sb_busy          (sb_busy[5]),

    .eu6_desc_valid       (1'b0),
    .eu6_desc             ('0),
    .eu6_desc_ready       (desc_ready[6]),
    .eu6_grf_rd_valid     (rd_valid[6]),
    .eu6_grf_rd_addr      (rd_addr[6]),
    .eu6_grf_rd_data      ('0),
    .eu6_grf_wr_valid     (wr_valid[6]),
    .eu6_grf_wr_ready     (1'b1),
    .eu6_grf_wr_addr      (wr_addr[6]),
    .eu6_grf_wr_data      (wr_data[6]),
    .eu6_grf_wr_byte_en   (wr_byte_en[6]),
    .eu6_sb_query_valid   (1'b0),
    .eu6_sb_query_thread  ('0),
    .eu6_sb_query_reg     ('0),
    .eu6_sb_query_count   ('0),
    .eu6_sb_busy          (sb_busy[6]),

    .eu7_desc_valid       (1'b0),
    .eu7_desc             ('0),
    .eu7_desc_ready       (desc_ready[7]),
    .eu7_grf_rd_valid     (rd_valid[7]),
    .eu7_grf_rd_addr      (rd_addr[7]),
    .eu7_grf_rd_data      ('0),
    .eu7_grf_wr_valid     (wr_valid[7]),
    .eu7_grf_wr_ready     (1'b1),
    .eu7_grf_wr_addr      (wr_addr[7]),
    .eu7_grf_wr_data      (wr_data[7]),
    .eu7_grf_wr_byte_en   (wr_byte_en[7]),
    .eu7_sb_query_valid   (1'b0),
    .eu7_sb_query_thread  ('0),
    .eu7_sb_query_reg     ('0),
    .eu7_sb_query_count   ('0),
    .eu7_sb_busy          (sb_busy[7]),

    .smp_req_valid         (smp_req_valid),
    .smp_req_last          (smp_req_last),
    .smp_req_header        (smp_req_header),
    .smp_req_data          (smp_req_data),
    .smp_req_credit        (1'b0),
    .smp_rsp_valid         (1'b0),
    .smp_rsp_ready         (smp_rsp_ready),
    .smp_rsp_tag           ('0),
    .smp_rsp_data          ('0),

    .l1_req_valid          (l1_req_valid),
    .l1_req_last           (l1_req_last),
    .l1_req_header         (l1_req_header),
    .l1_req_data           (l1_req_data),
    .l1_req_credit         (1'b0),
    .l1_rsp_valid          (1'b0),
    .l1_rsp_ready          (l1_rsp_ready),
    .l1_rsp_tag            ('0),
    .l1_rsp_data           ('0),

    .reg_req               (1'b0),
    .reg_write             (1'b0),
    .reg_addr              ('0),
    .reg_wdata             ('0),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata)
  );

  always #0.5 core_clk = ~core_clk;
  always #5 reg_clk = ~reg_clk;

  // each output is named once, at the first cycle it is unknown
  task automatic expect_known(string name, logic [GRF_BITS-1:0] value, int cycle);
    checked[name] = 1;
    if ($isunknown(value)) begin
      unknown_count++;
      if (!reported.exists(name)) begin
        reported[name] = 1;
        $display("cycle %0d: %s is unknown", cycle, name);
      end
    end
  endtask

  task automatic check_outputs(int cycle);
    for (int eu = 0; eu < EUS; eu++) begin
      expect_known($sformatf("eu%0d_desc_ready", eu), desc_ready[eu], cycle);
      expect_known($sformatf("eu%0d_grf_rd_valid", eu), rd_valid[eu], cycle);
      expect_known($sformatf("eu%0d_grf_wr_valid", eu), wr_valid[eu], cycle);
      expect_known($sformatf("eu%0d_sb_busy", eu), sb_busy[eu], cycle);
      if (rd_valid[eu] === 1'b1)
        expect_known($sformatf("eu%0d_grf_rd_addr", eu), rd_addr[eu], cycle);
      if (wr_valid[eu] === 1'b1) begin
        expect_known($sformatf("eu%0d_grf_wr_addr", eu), wr_addr[eu], cycle);
        expect_known($sformatf("eu%0d_grf_wr_byte_en", eu), wr_byte_en[eu], cycle);
      end
    end
    expect_known("scan_out", scan_out, cycle);
    expect_known("smp_req_valid", smp_req_valid, cycle);
    expect_known("smp_req_last", smp_req_last, cycle);
    expect_known("smp_rsp_ready", smp_rsp_ready, cycle);
    expect_known("l1_req_valid", l1_req_valid, cycle);
    expect_known("l1_req_last", l1_req_last, cycle);
    expect_known("l1_rsp_ready", l1_rsp_ready, cycle);
    expect_known("reg_ack", reg_ack, cycle);
    if (smp_req_valid === 1'b1)
      expect_known("smp_req_header", smp_req_header, cycle);
    if (l1_req_valid === 1'b1)
      expect_known("l1_req_header", l1_req_header, cycle);
    if (reg_ack === 1'b1)
      expect_known("reg_rdata", reg_rdata, cycle);
  endtask

  initial begin
    #RESET_NS;
    core_rst_n = 1;
    reg_rst_n = 1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      @(negedge core_clk);
      check_outputs(cycle);
    end

    if (unknown_count == 0) begin
      $display("RESET PASS %0d outputs known for %0d cycles", checked.size(), CHECKED_CYCLES);
    end else begin
      $display("RESET FAIL %0d outputs unknown, %0d unknown samples", reported.size(), unknown_count);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
