`timescale 1ns/1ps

package scan_capture_pkg;
  event fill;
endpackage

// the SRAM model starts unknown and takes unknown writes while the chains fill, so once every flop
// is known the contents and the read register are overwritten
module scan_capture_sram_fill;

  always @(scan_capture_pkg::fill) begin
    foreach (fakeregfile_64x64.memory[word])
      fakeregfile_64x64.memory[word] = {$urandom(), $urandom()};
    force fakeregfile_64x64.rdata_out = {$urandom(), $urandom()};
    release fakeregfile_64x64.rdata_out;
  end

endmodule

bind fakeregfile_64x64 scan_capture_sram_fill u_capture_fill ();

module scan_capture_tb;

  localparam int CHAINS = 32;
  localparam int SETTLE = 4;
  localparam int REPORTED = 20;

  logic [3:0]  scan_clk = '0;
  logic        scan_en = 1;
  logic [31:0] scan_in = '0;
  wire  [31:0] scan_out;
  logic        sample = 0;
  logic        window = 0;

  int          flops;
  int          chain_length [CHAINS];
  string       flop_name [CHAINS][$];
  bit          flop_inverts [CHAINS][$];
  int          flop_clock [CHAINS][$];
  int          flop_index [CHAINS][$];
  logic [31:0] unloaded [$];
  int          longest;
  time         capture_edge;

  scan_capture_dut u_dut (
    .core_clk   (1'b0),
    .reg_clk    (1'b0),
    .scan_clk0  (scan_clk[0]),
    .scan_clk1  (scan_clk[1]),
    .scan_clk2  (scan_clk[2]),
    .scan_clk3  (scan_clk[3]),
    .core_rst_n (1'b1),
    .reg_rst_n  (1'b1),
    .scan_mode  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_capture_probes u_probes (
    .sample (sample),
    .window (window)
  );

  // a line of chain, place from scan_out, inversion after the flop, clock and name
  task automatic read_flops();
    string path;
    int file;
    int chain;
    int place;
    int inverts;
    int clock;
    string name;
    if (!$value$plusargs("flops=%s", path))
      $fatal(1, "no +flops file");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read %s", path);
    if ($fscanf(file, "%d", flops) != 1 || flops != u_probes.FLOPS)
      $fatal(1, "%s: no flop count or not %0d", path, u_probes.FLOPS);
    for (int line = 0; line < flops; line++) begin
      if ($fscanf(file, "%d %d %d %d %s", chain, place, inverts, clock, name) != 5 || chain < 0
          || chain >= CHAINS || place != flop_name[chain].size() || clock < 0 || clock >= u_probes.CLOCKS)
        $fatal(1, "%s: line %0d unreadable", path, line + 2);
      flop_name[chain].push_back(name);
      flop_inverts[chain].push_back(inverts[0]);
      flop_clock[chain].push_back(clock);
      flop_index[chain].push_back(line);
    end
    $fclose(file);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_length[chain] = flop_name[chain].size();
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    end
  endtask

  // one shift cycle of 5 ns from the phase 0 edge, or the capture pulse with all phases at 0
  task automatic pulse(bit aligned);
    for (int phase = 0; phase < 4; phase++) begin
      automatic int index = phase;
      fork
        begin
          #(aligned ? 0.0 : 1.25 * index);
          scan_clk[index] = 1;
          #2.5;
          scan_clk[index] = 0;
        end
      join_none
    end
  endtask

  // scan_in changes half a nanosecond before the phase 0 edge and scan_out is read just before it,
  // as in the shift check
  task automatic shift(int cycles, bit keep);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #4.5;
      scan_in = $urandom();
      #0.4;
      if (keep)
        unloaded.push_back(scan_out);
      #0.1;
      pulse(0);
    end
  endtask

  initial begin
    int seed;
    int compared;
    int wrong;
    int unknown;
    int unclocked;
    int reported;
    int ones;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    read_flops();

    // fill every chain, then set the SRAMs between two edges and shift on with every flop known
    shift(longest, 0);
    fork
      #4.0 -> scan_capture_pkg::fill;
    join_none
    shift(SETTLE, 0);

    // the last shift pulse, on phase 3, falls 6.25 ns after the last phase 0 edge
    #7.0;
    scan_en = 0;
    window = 1;
    #2.9;
    sample = 1;
    #0.1;
    capture_edge = $time;
    pulse(1);
    fork
      begin
        #3.0;
        scan_en = 1;
        #1.0;
        window = 0;
      end
    join_none

    // scan_out shows the flop nearest to it before the first unload edge
    shift(longest, 1);

    compared = 0;
    wrong = 0;
    unknown = 0;
    unclocked = 0;
    reported = 0;
    ones = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int place = 0; place < chain_length[chain]; place++) begin
        automatic string name = flop_name[chain][place];
        automatic int edges = u_probes.edges[flop_clock[chain][place]];
        automatic logic data = u_probes.data[flop_index[chain][place]];
        automatic logic unload_bit = unloaded[place][chain];
        // the flop holds the complement of D, and the chain after it inverts or not
        automatic logic captured = unload_bit ^ !flop_inverts[chain][place];
        compared++;
        ones += data === 1'b1;
        if (edges != 1) begin
          unclocked++;
          if (reported++ < REPORTED)
            $display("FAIL chain %0d place %0d %s: %0d clock edges in capture", chain, place, name, edges);
        end else if ($isunknown(data) || $isunknown(unload_bit)) begin
          unknown++;
          if (reported++ < REPORTED)
            $display("FAIL chain %0d place %0d %s: D %b, unloaded %b", chain, place, name, data, unload_bit);
        end else if (captured !== data) begin
          wrong++;
          if (reported++ < REPORTED)
            $display("FAIL chain %0d place %0d %s: D %b, captured %b", chain, place, name, data, captured);
        end
      end
    end

    $display("capture edge at %0t, %0d flops listed, %0d compared, %0d with D high, %0d clock nets",
             capture_edge, flops, compared, ones, u_probes.CLOCKS);
    if (compared == flops && wrong + unknown + unclocked == 0) begin
      $display("CAPTURE PASS %0d flops compared", compared);
    end else begin
      $display("CAPTURE FAIL %0d wrong, %0d unknown, %0d not clocked once, %0d of %0d compared",
               wrong, unknown, unclocked, compared, flops);
      $error("scan capture failed");
    end
    $finish;
  end

endmodule
