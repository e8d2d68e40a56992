// ============================================================================
// scan_flush_tb.sv
// Shift test of every scan chain at gate level
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  localparam integer CHAINS     = 8;
  localparam integer MARGIN     = 64;
  localparam integer MAX_LENGTH = 4096;
  localparam integer MAX_CYCLES = MAX_LENGTH + MARGIN;
  localparam real    PERIOD     = 20.0;

  // The flow gives paths from scan_en ten 1 ns cycles from the edge that
  // launches a change, less 500 ps of input budget, so every rising clk edge
  // must come at least 9.5 ns after scan_en last changed.
  localparam real    SCAN_EN_SETTLE = 9.5;

  reg                clk           = 1'b0;
  reg                rst_n         = 1'b1;
  reg                scan_en       = 1'b0;
  reg  [CHAINS-1:0]  scan_in       = {CHAINS{1'b0}};
  wire [CHAINS-1:0]  scan_out;
  reg  [35:0]        s_axis_tdata  = 36'd0;
  reg  [1:0]         s_axis_tuser  = 2'b00;
  reg                s_axis_tlast  = 1'b0;
  reg                s_axis_tvalid = 1'b0;
  wire               s_axis_tready;
  wire [35:0]        m_axis_tdata;
  wire [1:0]         m_axis_tuser;
  wire               m_axis_tlast;
  wire               m_axis_tvalid;
  reg                m_axis_tready = 1'b0;
  wire [3:0]         status_error;
  wire               status_idle;

  prase_ltm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .status_error  (status_error),
    .status_idle   (status_idle)
  );

  // ==========================================================================
  // Chain map and patterns
  // ==========================================================================

  // Two words a chain: its length in flops and its parity (1 when it inverts)
  reg  [15:0]           chain_map [0:2*CHAINS-1];
  reg  [MAX_CYCLES-1:0] pattern   [0:CHAINS-1];
  integer               length    [0:CHAINS-1];
  reg                   parity    [0:CHAINS-1];
  integer               errors    [0:CHAINS-1];
  integer               unknowns  [0:CHAINS-1];
  integer               cycles;
  integer               longest;
  integer               chain;
  integer               cycle;
  integer               failed;
  integer               unknown;
  reg  [31:0]           state;
  reg                   expected;
  reg  [1023:0]         map_file;
  integer               scan_en_lead;

  initial begin
    if (!$value$plusargs("chains=%s", map_file))
      map_file = "build/scan_flush/scan_chains.hex";
    if (!$value$plusargs("scan_en_lead=%d", scan_en_lead))
      scan_en_lead = PERIOD / 2;
    if (scan_en_lead < 1 || scan_en_lead >= PERIOD) begin
      $display("SCAN FLUSH FAIL: scan_en lead of %0d ns, outside 1 to %0d ns", scan_en_lead, $rtoi(PERIOD) - 1);
      $finish;
    end
    for (chain = 0; chain < 2 * CHAINS; chain = chain + 1)
      chain_map[chain] = 16'hxxxx;
    $readmemh(map_file, chain_map);

    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (^chain_map[2*chain] === 1'bx || ^chain_map[2*chain+1] === 1'bx) begin
        $display("SCAN FLUSH FAIL: no length or parity for chain %0d in %0s", chain, map_file);
        $finish;
      end
      length[chain]   = chain_map[2*chain];
      parity[chain]   = chain_map[2*chain+1][0];
      errors[chain]   = 0;
      unknowns[chain] = 0;
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FLUSH FAIL: chain %0d has %0d flops, outside 1 to %0d", chain, length[chain], MAX_LENGTH);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + MARGIN;

    // Xorshift sequence for each chain, seeded from its number
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      state = 32'h9e3779b9 * (chain + 1);
      for (cycle = 0; cycle < MAX_CYCLES; cycle = cycle + 1) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][cycle] = state[31];
      end
    end

    // ==========================================================================
    // Entry into shift
    // ==========================================================================

    // One functional edge, then scan_en rises scan_en_lead ahead of the first
    // shift edge, at the falling edge unless the lead is set
    #(PERIOD / 2) clk = 1'b1;
    scan_en <= #(PERIOD - scan_en_lead) 1'b1;
    #(PERIOD / 2) clk = 1'b0;

    // ==========================================================================
    // Shift
    // ==========================================================================

    // The value that scan_in[i] holds at rising edge k is seen on scan_out[i]
    // from rising edge k + length - 1 on, so before edge c it is bit c - length.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain] && cycle < length[chain] + MARGIN) begin
          expected = pattern[chain][cycle - length[chain]] ^ parity[chain];
          if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz)
            unknowns[chain] = unknowns[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0)
              $display("chain %0d: scan_out is %b at cycle %0d, %b expected (%0d flops, %0s)",
                       chain, scan_out[chain], cycle, expected, length[chain],
                       parity[chain] ? "inverting" : "true");
            errors[chain] = errors[chain] + 1;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end

    // ==========================================================================
    // Verdict
    // ==========================================================================

    failed  = 0;
    unknown = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: %0d flops, %0s, %0d of %0d bits wrong, %0d unknown", chain, length[chain],
               parity[chain] ? "inverting" : "true", errors[chain], MARGIN, unknowns[chain]);
      if (errors[chain] != 0)
        failed = failed + 1;
      if (unknowns[chain] != 0)
        unknown = unknown + 1;
    end
    if (failed != 0)
      $display("SCAN FLUSH FAIL: %0d of %0d chains do not shift their pattern, %0d with scan_out unknown once filled",
               failed, CHAINS, unknown);
    else
      $display("SCAN FLUSH PASS");
    $finish;
  end

  // ==========================================================================
  // scan_en protocol
  // ==========================================================================

  // A change at a rising edge is launched by it and counts for the next edge.
  realtime scan_en_changed = 0.0;

  always @(scan_en)
    scan_en_changed = $realtime;

  always @(posedge clk)
    if ($realtime > scan_en_changed && $realtime - scan_en_changed < SCAN_EN_SETTLE) begin
      $display("SCAN FLUSH FAIL: scan_en changed %.1f ns ahead of the rising clk edge at %.1f ns, under %.1f ns",
               $realtime - scan_en_changed, $realtime, SCAN_EN_SETTLE);
      $finish;
    end

  // Watchdog
  initial begin
    #(PERIOD * (MAX_CYCLES + 100));
    $display("SCAN FLUSH FAIL: watchdog after %0d cycles", MAX_CYCLES + 100);
    $finish;
  end

endmodule
