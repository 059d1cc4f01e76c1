module sgw_reg_file
  import sgw_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,

  input  logic                             access_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]                       access_address,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]                      access_wdata,
  output logic [31:0]                      read_data,

  output logic                             mbist_start_write,
  input  logic                             mbist_start_pending,
  input  logic [PARTITIONS-1:0]            mbist_done,
  input  logic [PARTITIONS-1:0][7:0]       mbist_fail,
  input  logic                             mbist_passed,
  input  logic [15:0]                      drop_count,

  input  logic [PARTITIONS-1:0]            partition_busy,
  input  logic                             core_active,
  output logic                             core_active_sync
);

  logic [31:0]           scratch;
  logic [PARTITIONS-1:0] busy_sync;
  logic [7:0]            word_address;

  // status crossings
  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_busy_sync
    sgw_sync u_busy_sync (
      .clk (clk),
      .rst (rst),
      .d   (partition_busy[p]),
      .q   (busy_sync[p])
    );
  end

  sgw_sync u_core_active_sync (
    .clk (clk),
    .rst (rst),
    .d   (core_active),
    .q   (core_active_sync)
  );

  // writes
  assign word_address = {access_address[7:2], 2'b00};
  assign mbist_start_write = access_write && word_address == ADDR_MBIST_CTRL && access_wdata[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= '0;
    end else if (access_write && word_address == ADDR_SCRATCH) begin
      scratch <= access_wdata;
    end
  end

  // reads
  always_comb begin
    case (word_address)
      ADDR_ID:           read_data = SGW_ID;
      ADDR_CONFIG:       read_data = {8'd0, 8'(DESC_SLOTS), 8'(PARTITIONS), 8'(ENTRIES)};
      ADDR_SCRATCH:      read_data = scratch;
      ADDR_MBIST_CTRL:   read_data = {31'd0, mbist_start_pending};
      ADDR_MBIST_STATUS: read_data = {23'd0, mbist_passed, mbist_done};
      ADDR_MBIST_FAIL0:  read_data = {mbist_fail[3], mbist_fail[2], mbist_fail[1], mbist_fail[0]};
      ADDR_MBIST_FAIL1:  read_data = {mbist_fail[7], mbist_fail[6], mbist_fail[5], mbist_fail[4]};
      ADDR_DROP_COUNT:   read_data = {16'd0, core_active_sync ? drop_count : 16'd0};
      ADDR_STATUS:       read_data = {23'd0, core_active_sync, busy_sync};
      default:           read_data = '0;
    endcase
  end

endmodule
