package sgw_pkg;

  // sizing
  localparam int ENTRIES = 32;
  localparam int ENTRY_BITS = 6;
  localparam int PARTITIONS = 8;
  localparam int DESC_SLOTS = 16;
  localparam int SLOT_BITS = 4;
  localparam int THREADS = 8;

  // datapath widths
  localparam int GRF_BITS = 256;
  localparam int GRF_BYTES = 32;
  localparam int GRF_ADDR_BITS = 10;
  localparam int REG_BITS = 7;
  localparam int DESC_BITS = 64;
  localparam int HEADER_BITS = 64;
  localparam int TAG_BITS = 16;
  localparam int MAX_PAYLOAD_REGS = 4;
  localparam int MAX_RSP_REGS = 4;

  // storage
  localparam int PAYLOAD_REGS = 64;
  localparam int RSP_BUFFER_REGS = 64;
  localparam int SRAM_WORDS = 64;
  localparam int SRAM_BITS = 64;

  // fixed latencies in core cycles
  localparam int GRF_READ_LATENCY = 2;
  localparam int GRANT_TO_BEAT = 3;
  localparam int REQUEST_QUEUE_DEPTH = 4;

  // descriptor fields
  localparam int DESC_DEST = 0;
  localparam int DESC_PAYLOAD_LO = 1;
  localparam int DESC_PAYLOAD_HI = 2;
  localparam int DESC_RSP_LO = 3;
  localparam int DESC_RSP_HI = 5;
  localparam int DESC_THREAD_LO = 6;
  localparam int DESC_THREAD_HI = 8;
  localparam int DESC_SRC_REG_LO = 9;
  localparam int DESC_SRC_REG_HI = 15;
  localparam int DESC_SRC_DWORD_LO = 16;
  localparam int DESC_SRC_DWORD_HI = 18;
  localparam int DESC_HSTRIDE_LO = 19;
  localparam int DESC_HSTRIDE_HI = 20;
  localparam int DESC_WIDTH_LO = 21;
  localparam int DESC_WIDTH_HI = 22;
  localparam int DESC_VSTRIDE_LO = 23;
  localparam int DESC_VSTRIDE_HI = 26;
  localparam int DESC_DST_REG_LO = 27;
  localparam int DESC_DST_REG_HI = 33;
  localparam int DESC_DST_BYTE_LO = 34;
  localparam int DESC_DST_BYTE_HI = 38;
  localparam int DESC_FUNCTION_LO = 40;
  localparam int DESC_FUNCTION_HI = 55;

  // header fields
  localparam int HDR_TAG_LO = 0;
  localparam int HDR_TAG_HI = 15;
  localparam int HDR_FUNCTION_LO = 16;
  localparam int HDR_FUNCTION_HI = 31;
  localparam int HDR_PAYLOAD_LO = 32;
  localparam int HDR_PAYLOAD_HI = 34;
  localparam int HDR_RSP_LO = 35;
  localparam int HDR_RSP_HI = 37;
  localparam int HDR_DEST = 38;

  // tag fields
  localparam int TAG_PARTITION_LO = 13;
  localparam int TAG_THREAD_LO = 10;

  // register map
  localparam logic [31:0] SGW_ID = 32'h5347_5701;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONFIG = 8'h04;
  localparam logic [7:0] ADDR_SCRATCH = 8'h08;
  localparam logic [7:0] ADDR_MBIST_CTRL = 8'h10;
  localparam logic [7:0] ADDR_MBIST_STATUS = 8'h14;
  localparam logic [7:0] ADDR_MBIST_FAIL0 = 8'h18;
  localparam logic [7:0] ADDR_MBIST_FAIL1 = 8'h1C;
  localparam logic [7:0] ADDR_DROP_COUNT = 8'h20;
  localparam logic [7:0] ADDR_STATUS = 8'h24;

  // destinations
  localparam logic DEST_SAMPLER = 1'b0;
  localparam logic DEST_L1 = 1'b1;

endpackage
