`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int CHECKED_BITS = 100;
  localparam int SEARCH = 4;

  logic        core_clk = 0;
  logic        reg_clk = 0;
  logic [3:0]  scan_clk = '0;
  logic        core_rst_n = 1;
  logic        reg_rst_n = 1;
  logic        scan_mode = 1;
  logic        scan_en = 1;
  logic [31:0] scan_in = '0;
  wire  [31:0] scan_out;

  int          chain_length [CHAINS];
  bit          chain_inverts [CHAINS];
  logic [31:0] sent [$];
  logic [31:0] received [$];
  int          longest;
  int          failures;

  sgw u_sgw (
    .core_clk   (core_clk),
    .reg_clk    (reg_clk),
    .scan_clk0  (scan_clk[0]),
    .scan_clk1  (scan_clk[1]),
    .scan_clk2  (scan_clk[2]),
    .scan_clk3  (scan_clk[3]),
    .core_rst_n (core_rst_n),
    .reg_rst_n  (reg_rst_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // four phases a quarter period apart, 5 ns period
  for (genvar phase = 0; phase < 4; phase++) begin : gen_phase
    initial begin
      #(1.25 * phase);
      forever begin
        scan_clk[phase] = 1;
        #2.5;
        scan_clk[phase] = 0;
        #2.5;
      end
    end
  end

  function automatic int matching_bits(int chain, int lag);
    int count = 0;
    for (int bit_index = 0; bit_index + lag < received.size(); bit_index++) begin
      if (received[bit_index + lag][chain] === (sent[bit_index][chain] ^ chain_inverts[chain]))
        count++;
    end
    return count;
  endfunction

  // lengths and polarities as traced in the netlists, a line of chain, flops and inversion each
  task automatic read_chains();
    string path;
    int file;
    int chain;
    int length;
    int inverts;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains file");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read %s", path);
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(file, "%d %d %d", chain, length, inverts) != 3 || chain != line)
        $fatal(1, "%s: line %0d unreadable", path, line + 1);
      chain_length[chain] = length;
      chain_inverts[chain] = inverts[0];
    end
    $fclose(file);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    read_chains();
    longest = 0;
    foreach (chain_length[chain])
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;

    // a bit goes in half a nanosecond before the phase 0 edge, and scan_out is read just before it.
    // the first partition of a chain is on phase 0 or phase 2, so both take the bit at their next edge
    #4.5;
    for (int cycle = 0; cycle < longest + CHECKED_BITS; cycle++) begin
      scan_in = $urandom();
      sent.push_back(scan_in);
      #0.4;
      received.push_back(scan_out);
      #4.6;
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = chain_length[chain];
      automatic int window = received.size() - length;
      automatic int good = matching_bits(chain, length);
      if (good == window) begin
        $display("chain %0d: %0d flops, shifts through in %0d cycles", chain, length, length);
      end else begin
        automatic int found = -1;
        for (int lag = length - SEARCH; lag <= length + SEARCH; lag++) begin
          if (lag != length && matching_bits(chain, lag) == received.size() - lag)
            found = lag;
        end
        if (found >= 0)
          $display("FAIL chain %0d: %0d flops, but the pattern comes back after %0d cycles", chain, length, found);
        else
          $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong or unknown (first output %b)",
                   chain, length, window - good, window, received[length][chain]);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SHIFT PASS %0d chains", CHAINS);
    end else begin
      $display("SHIFT FAIL %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
