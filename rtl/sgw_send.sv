module sgw_send
  import sgw_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic [2:0]                      partition_id,

  output logic                            slot_ready,
  input  logic                            accept_valid,
  input  logic [DESC_BITS-1:0]            accept_desc,
  input  logic [ENTRY_BITS-1:0]           accept_entry,

  output logic                            grf_rd_valid,
  output logic [GRF_ADDR_BITS-1:0]        grf_rd_addr,
  input  logic [GRF_BITS-1:0]             grf_rd_data,

  input  logic                            query_valid,
  input  logic [2:0]                      query_thread,
  input  logic [REG_BITS-1:0]             query_first,
  input  logic [REG_BITS:0]               query_last,
  output logic                            query_hit,
  output logic                            reads_pending,

  output logic                            out_req,
  output logic                            out_req_dest,
  output logic [2:0]                      out_req_beats,
  input  logic                            out_grant,
  input  logic                            out_grant_dest,
  output logic                            out_valid,
  output logic                            out_last,
  output logic [HEADER_BITS-1:0]          out_header,
  output logic [GRF_BITS-1:0]             out_data,

  output logic                            busy,

  input  logic                            mbist_active,
  input  logic                            mbist_read_enable,
  input  logic [5:0]                      mbist_read_address,
  input  logic                            mbist_write_enable,
  input  logic [5:0]                      mbist_write_address,
  input  logic [SRAM_BITS-1:0]            mbist_write_data,
  output logic [3:0][SRAM_BITS-1:0]       mbist_read_data
);

  logic                   gather_valid;
  logic                   gather_ready;
  logic [SLOT_BITS-1:0]   gather_slot;
  logic [2:0]             gather_thread;
  logic [REG_BITS-1:0]    gather_src_reg;
  logic [2:0]             gather_src_dword;
  logic [1:0]             gather_hstride;
  logic [1:0]             gather_width;
  logic [3:0]             gather_vstride;
  logic [1:0]             gather_payload_regs_m1;
  logic                   returned_valid;
  logic [SLOT_BITS-1:0]   returned_slot;
  logic                   done_valid;
  logic [SLOT_BITS-1:0]   done_slot;

  logic                   payload_write_enable;
  logic [5:0]             payload_write_address;
  logic [GRF_BITS-1:0]    payload_write_data;
  logic [GRF_BITS-1:0]    payload_write_mask;
  logic                   payload_read_enable;
  logic [5:0]             payload_read_address;
  logic [GRF_BITS-1:0]    payload_read_data;

  sgw_send_queue u_queue (
    .clk                    (clk),
    .rst                    (rst),
    .partition_id           (partition_id),
    .slot_ready             (slot_ready),
    .accept_valid           (accept_valid),
    .accept_desc            (accept_desc),
    .accept_entry           (accept_entry),
    .gather_valid           (gather_valid),
    .gather_ready           (gather_ready),
    .gather_slot            (gather_slot),
    .gather_thread          (gather_thread),
    .gather_src_reg         (gather_src_reg),
    .gather_src_dword       (gather_src_dword),
    .gather_hstride         (gather_hstride),
    .gather_width           (gather_width),
    .gather_vstride         (gather_vstride),
    .gather_payload_regs_m1 (gather_payload_regs_m1),
    .returned_valid         (returned_valid),
    .returned_slot          (returned_slot),
    .done_valid             (done_valid),
    .done_slot              (done_slot),
    .query_valid            (query_valid),
    .query_thread           (query_thread),
    .query_first            (query_first),
    .query_last             (query_last),
    .query_hit              (query_hit),
    .reads_pending          (reads_pending),
    .out_req                (out_req),
    .out_req_dest           (out_req_dest),
    .out_req_beats          (out_req_beats),
    .out_grant              (out_grant),
    .out_grant_dest         (out_grant_dest),
    .payload_read_enable    (payload_read_enable),
    .payload_read_address   (payload_read_address),
    .payload_read_data      (payload_read_data),
    .out_valid              (out_valid),
    .out_last               (out_last),
    .out_header             (out_header),
    .out_data               (out_data),
    .busy                   (busy)
  );

  sgw_gather u_gather (
    .clk                   (clk),
    .rst                   (rst),
    .start_valid           (gather_valid),
    .start_ready           (gather_ready),
    .start_slot            (gather_slot),
    .start_thread          (gather_thread),
    .start_src_reg         (gather_src_reg),
    .start_src_dword       (gather_src_dword),
    .start_hstride         (gather_hstride),
    .start_width           (gather_width),
    .start_vstride         (gather_vstride),
    .start_payload_regs_m1 (gather_payload_regs_m1),
    .grf_rd_valid          (grf_rd_valid),
    .grf_rd_addr           (grf_rd_addr),
    .grf_rd_data           (grf_rd_data),
    .returned_valid        (returned_valid),
    .returned_slot         (returned_slot),
    .write_enable          (payload_write_enable),
    .write_address         (payload_write_address),
    .write_data            (payload_write_data),
    .write_mask            (payload_write_mask),
    .done_valid            (done_valid),
    .done_slot             (done_slot)
  );

  // payload SRAMs, SRAM q holds bits [64q+63:64q] of every payload register
  for (genvar q = 0; q < 4; q++) begin : g_payload
    sgw_sram_64x64 u_sram (
      .clk                 (clk),
      .rst                 (rst),
      .read_enable         (payload_read_enable),
      .read_address        (payload_read_address),
      .read_data           (mbist_read_data[q]),
      .write_enable        (payload_write_enable),
      .write_address       (payload_write_address),
      .write_data          (payload_write_data[SRAM_BITS*q +: SRAM_BITS]),
      .write_mask          (payload_write_mask[SRAM_BITS*q +: SRAM_BITS]),
      .mbist_active        (mbist_active),
      .mbist_read_enable   (mbist_read_enable),
      .mbist_read_address  (mbist_read_address),
      .mbist_write_enable  (mbist_write_enable),
      .mbist_write_address (mbist_write_address),
      .mbist_write_data    (mbist_write_data)
    );
  end

  assign payload_read_data = mbist_read_data;

endmodule
