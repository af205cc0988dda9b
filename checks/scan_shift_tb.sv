// ----------------------------------------------------------------------------
// scan_shift_tb.sv   Shift simulation through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS     = 16;
  localparam int MARGIN     = 256;
  localparam int MAX_CYCLES = 2048;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic          pll_ref_clk   = 1'b0;
  logic          apb_pclk      = 1'b0;
  logic          scan_clk      = 1'b0;
  logic          ccu_rst_n     = 1'b0;
  logic          apb_presetn   = 1'b0;
  logic          test_mode     = 1'b0;
  logic          scan_en       = 1'b0;
  logic          apb_psel      = 1'b0;
  logic          apb_penable   = 1'b0;
  logic          apb_pwrite    = 1'b0;
  logic [15:0]   apb_paddr     = '0;
  logic [31:0]   apb_pwdata    = '0;
  logic [15:0]   dom_progress  = '0;
  logic [15:0]   dom_drain_ack = '0;
  logic [15:0]   dom_stop_ack  = '0;
  logic [1023:0] dump_chain    = '0;
  logic [15:0]   scan_in       = '0;

  wire  [15:0]   dom_drain_req;
  wire  [15:0]   dom_stop_req;
  wire           dbg_clk_out;
  wire           dump_strobe;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;
  wire           irq;
  wire  [15:0]   scan_out;

  // The muxed-out clocks keep running, so that a leak through a test clock
  // mux shows up as extra shifts.
  always #5    pll_ref_clk = ~pll_ref_clk;
  always #2.5  apb_pclk    = ~apb_pclk;
  always #5    scan_clk    = ~scan_clk;

  jonquil_ccu dut (
    .dom_progress  (dom_progress),
    .dom_drain_req (dom_drain_req),
    .dom_drain_ack (dom_drain_ack),
    .dom_stop_req  (dom_stop_req),
    .dom_stop_ack  (dom_stop_ack),
    .dbg_clk_out   (dbg_clk_out),
    .pll_ref_clk   (pll_ref_clk),
    .dump_chain    (dump_chain),
    .dump_strobe   (dump_strobe),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .ccu_rst_n     (ccu_rst_n),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Chain table and results
  // ==========================================================================

  int               length     [CHAINS];
  int               latches    [CHAINS];
  logic             inverting  [CHAINS];
  logic [31:0]      state      [CHAINS];
  int               compared   [CHAINS];
  int               mismatched [CHAINS];
  int               unknown    [CHAINS];
  int               first_bad  [CHAINS];
  logic [CHAINS-1:0] driven    [MAX_CYCLES];

  string            held_name  [6] = '{"dom_drain_req 0", "dom_stop_req 0", "dump_strobe 0",
                                       "irq 0", "PLL RESET 1", "PLL CTRL 0"};
  int               held_bad   [6];
  int               held_cycles = 0;

  task automatic read_table(output string problem);
    string path;
    int    file;
    int    count;
    int    chain;

    problem = "";
    if (!$value$plusargs("chains=%s", path)) begin
      problem = "no chain table given";
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      problem = {"cannot open ", path};
      return;
    end
    for (int index = 0; index < CHAINS; index++) begin
      count = $fscanf(file, "%d %d %d %d\n", chain, length[index], latches[index], inverting[index]);
      if (count != 4 || chain != index || length[index] < 1) begin
        problem = $sformatf("unparsed chain table line %0d", index + 1);
        return;
      end
    end
    $fclose(file);
  endtask

  // Control outputs held in shift mode
  task automatic check_held();
    logic [5:0] bad;

    bad[0] = dom_drain_req !== 16'h0000;
    bad[1] = dom_stop_req  !== 16'h0000;
    bad[2] = dump_strobe   !== 1'b0;
    bad[3] = irq           !== 1'b0;
    bad[4] = dut.u_pll.RESET !== 1'b1;
    bad[5] = dut.u_pll.CTRL  !== 12'h000;
    for (int group = 0; group < 6; group++) begin
      held_bad[group] += bad[group];
    end
    held_cycles++;
  endtask

  // One xorshift generator a chain, each from its own seed
  function automatic logic next_bit(int chain);
    logic [31:0] value;

    value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    string problem;
    string verdict;
    int    cycles;
    logic [CHAINS-1:0] observed;
    logic [CHAINS-1:0] next_in;
    logic expected;

    read_table(problem);
    if (problem != "") begin
      $display("SCAN FAIL %s", problem);
      $finish;
    end
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] + MARGIN > cycles)
        cycles = length[chain] + MARGIN;
      state[chain]      = 32'h2545_F491 ^ (32'h9E37_79B9 * (chain + 1));
      compared[chain]   = 0;
      mismatched[chain] = 0;
      unknown[chain]    = 0;
      first_bad[chain]  = -1;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL chains longer than %0d cycles", MAX_CYCLES - MARGIN);
      $finish;
    end

    // Mode change under both resets, then both released
    #1;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    repeat (4) @(negedge scan_clk);
    check_held();
    ccu_rst_n   = 1'b1;
    apb_presetn = 1'b1;
    repeat (2) @(negedge scan_clk);

    // Sample and drive at the falling edge. The bit driven at cycle n is
    // captured by the first flop at the rising edge that follows, so it
    // reaches scan_out at the falling edge of cycle n + length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      observed = scan_out;
      check_held();
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = driven[cycle - length[chain]][chain] ^ inverting[chain];
          compared[chain]++;
          if (observed[chain] !== 1'b0 && observed[chain] !== 1'b1) begin
            unknown[chain]++;
          end else if (observed[chain] !== expected) begin
            mismatched[chain]++;
          end
          if (observed[chain] !== expected && first_bad[chain] < 0)
            first_bad[chain] = cycle;
        end
        next_in[chain] = next_bit(chain);
      end
      driven[cycle] = next_in;
      scan_in       = next_in;
    end

    // Report
    verdict = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatched[chain] == 0 && unknown[chain] == 0) begin
        $display("shift chain %2d  length %3d  inverting %s  compared %0d cycles  ok",
                 chain, length[chain], inverting[chain] ? "yes" : "no ", compared[chain]);
      end else begin
        $display("shift chain %2d  length %3d  inverting %s  compared %0d cycles  %0d mismatched  %0d unknown  first at cycle %0d",
                 chain, length[chain], inverting[chain] ? "yes" : "no ", compared[chain],
                 mismatched[chain], unknown[chain], first_bad[chain]);
        if (verdict == "")
          verdict = $sformatf("chain %0d does not shift", chain);
      end
    end
    for (int group = 0; group < 6; group++) begin
      $display("held  %-16s %0d cycles  %0d violations", held_name[group], held_cycles, held_bad[group]);
      if (held_bad[group] != 0 && verdict == "")
        verdict = $sformatf("%s not held", held_name[group]);
    end

    if (verdict == "")
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %s", verdict);
    $finish;
  end

  initial begin
    #((MAX_CYCLES + 100) * 10.0);
    $display("SCAN FAIL simulation time-out");
    $finish;
  end

endmodule
