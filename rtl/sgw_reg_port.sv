module sgw_reg_port (
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic [31:0] read_data
);

  logic request_sampled;
  logic write_sampled;
  logic served;
  logic access;

  always_ff @(posedge clk) begin
    write_sampled <= reg_write;
    access_address <= reg_addr;
    access_wdata <= reg_wdata;
  end

  // access strobe
  assign access = request_sampled && !served;
  assign access_write = access && write_sampled;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_sampled <= 1'b0;
      served <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      request_sampled <= reg_req;
      served <= request_sampled && (served || access);
      reg_ack <= access;
      reg_rdata <= (access && !write_sampled) ? read_data : '0;
    end
  end

endmodule
