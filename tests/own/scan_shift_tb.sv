// ============================================================================
// scan_shift_tb.sv  Shift a pattern through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  MAX_CHAINS = 64;
  localparam int  MAX_BITS   = 4096;
  localparam int  EXTRA_BITS = 96;
  localparam real PERIOD     = 10.0;

  // ==========================================================================
  // Chain table
  // ==========================================================================

  // The top shifts only its own chains, so chain numbers may start above 0.
  int chains;
  int index    [MAX_CHAINS];
  int length   [MAX_CHAINS];
  bit on_rx    [MAX_CHAINS];
  int bits;

  initial begin
    string  file;
    int     handle;
    integer chain;
    integer clock;
    integer size;
    chains = 0;
    bits   = 0;
    if (!$value$plusargs("chains=%s", file)) begin
      $display("SCAN FAIL: no +chains= table");
      $finish;
    end
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $display("SCAN FAIL: cannot open %s", file);
      $finish;
    end
    while ($fscanf(handle, "%d %d %d\n", chain, clock, size) == 3) begin
      if ((chains > 0 && chain <= index[chains - 1]) || chain < 0 || chain >= MAX_CHAINS ||
          $isunknown(size) || size < 1 || (clock !== 0 && clock !== 1)) begin
        $display("SCAN FAIL: bad line %0d %0d %0d in %s", chain, clock, size, file);
        $finish;
      end
      index[chains]  = chain;
      length[chain]  = size;
      on_rx[chain]   = (clock == 1);
      chains++;
      if (size + EXTRA_BITS > bits) begin
        bits = size + EXTRA_BITS;
      end
    end
    if (!$feof(handle)) begin
      $display("SCAN FAIL: unreadable line after %0d chains in %s", chains, file);
      $finish;
    end
    $fclose(handle);
    if (chains == 0 || bits > MAX_BITS) begin
      $display("SCAN FAIL: %0d chains, %0d bits in %s", chains, bits, file);
      $finish;
    end
  end

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // A walking one over 32 bits, then random bits, different for each chain
  bit pattern [MAX_CHAINS][MAX_BITS];

  initial begin
    int seed;
    #0.1;
    seed = 7;
    void'($urandom(seed));
    for (int n = 0; n < chains; n++) begin
      int chain;
      chain = index[n];
      for (int k = 0; k < bits; k++) begin
        if (k < 32) begin
          pattern[chain][k] = (k % 9 == chain % 9);
        end else begin
          pattern[chain][k] = $urandom_range(1);
        end
      end
    end
  end

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================

  logic        rx_clk;
  logic        core_clk;
  logic [63:0] scan_in;
  wire  [63:0] scan_out;

  scan_harness u_harness (
    .rx_clk   (rx_clk),
    .core_clk (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ==========================================================================
  // Shift
  // ==========================================================================

  logic seen [MAX_CHAINS][MAX_BITS];
  bit   done [2];

  // Inputs change with the clock low, and outputs are sampled half a period
  // after each rising edge. The rx clock runs a quarter period behind.
  task automatic shift(input bit rx);
    for (int k = 0; k < bits; k++) begin
      for (int n = 0; n < chains; n++) begin
        if (on_rx[index[n]] == rx) begin
          scan_in[index[n]] = pattern[index[n]][k];
        end
      end
      #(PERIOD / 2.0);
      if (rx) begin
        rx_clk = 1'b1;
      end else begin
        core_clk = 1'b1;
      end
      #(PERIOD / 2.0);
      if (rx) begin
        rx_clk = 1'b0;
      end else begin
        core_clk = 1'b0;
      end
      for (int n = 0; n < chains; n++) begin
        if (on_rx[index[n]] == rx) begin
          seen[index[n]][k] = scan_out[index[n]];
        end
      end
    end
    done[rx] = 1'b1;
  endtask

  initial begin
    rx_clk   = 1'b0;
    core_clk = 1'b0;
    scan_in  = '0;
    #1;
    fork
      shift(1'b0);
      begin
        #(PERIOD / 4.0);
        shift(1'b1);
      end
    join
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Bit k of a chain of L stages leaves after edge k + L - 1, inverted once
  // per stage, since each SDFH stores SI and drives its inverse on QN.
  function automatic int mismatches(int chain, int source, int stages, bit invert);
    int count;
    count = 0;
    for (int k = stages - 1; k < bits; k++) begin
      if (seen[chain][k] !== (pattern[source][k - stages + 1] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic string clock_name(int chain);
    string name;
    name = on_rx[chain] ? "rx_clk" : "core_clk";
    return name;
  endfunction

  function automatic string polarity(bit invert);
    string name;
    name = invert ? "inverted" : "true";
    return name;
  endfunction

  function automatic bit repeats(int chain, int source, int stages, bit invert);
    bit same;
    same = 1'b1;
    for (int k = stages - 1; k < bits && same; k++) begin
      same = (seen[chain][k] === (pattern[source][k - stages + 1] ^ invert));
    end
    return same;
  endfunction

  function automatic string diagnose(int chain);
    string finding;
    int    unknown;
    unknown = 0;
    for (int k = length[chain] - 1; k < bits; k++) begin
      unknown += (seen[chain][k] !== 1'b0 && seen[chain][k] !== 1'b1);
    end
    finding = "matches no scan input at any length";
    if (unknown > 0) begin
      finding = $sformatf("has %0d unknown or floating bits", unknown);
    end else begin
      for (int n = chains - 1; n >= 0; n--) begin
        int source;
        source = index[n];
        for (int stages = bits - EXTRA_BITS / 2; stages >= 1; stages--) begin
          for (int invert = 0; invert < 2; invert++) begin
            if (repeats(chain, source, stages, invert)) begin
              finding = $sformatf("gives scan_in[%0d] back after %0d stages, %s", source, stages,
                                  polarity(invert));
            end
          end
        end
      end
    end
    return finding;
  endfunction

  initial begin
    int failed;
    int errors;
    failed = 0;
    wait (done[0] && done[1]);
    for (int n = 0; n < chains; n++) begin
      int chain;
      chain  = index[n];
      errors = mismatches(chain, chain, length[chain], length[chain] % 2);
      if (errors == 0) begin
        $display("PASS chain %0d on %s: %0d stages, %s", chain, clock_name(chain), length[chain],
                 polarity(length[chain] % 2));
      end else begin
        $display("FAIL chain %0d on %s: %0d of %0d bits wrong for %0d stages, scan_out[%0d] %s", chain,
                 clock_name(chain), errors, bits - length[chain] + 1, length[chain], chain, diagnose(chain));
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains, %0d bits each", chains, bits);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, chains);
    end
    $finish;
  end

  initial begin
    #(PERIOD * (MAX_BITS + 16));
    $display("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
