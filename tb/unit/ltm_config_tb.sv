// ============================================================================
// ltm_config_tb.sv
// Unit testbench of the error flags and command register
// ============================================================================

module ltm_config_tb;

  localparam logic [35:0] COMMAND_HEADER = 36'h0_0000_0002;
  localparam logic [35:0] CLEAR_ALL      = 36'h0_0000_0001;
  localparam logic [35:0] ABOVE_BIT_4    = 36'hf_ffff_ffe0;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        beat_valid;
  logic        beat_last;
  logic [35:0] beat_word;
  logic        other_beat;
  logic [3:0]  error_set;
  logic [3:0]  status_error;

  // verilator lint_off UNUSEDSIGNAL
  // Only the flags are checked here
  logic [9:0]   width;
  logic [12:0]  height;
  logic [55:0]  vertical_coefficients;
  logic [55:0]  horizontal_coefficients;
  logic [383:0] curve;
  logic [2:0]   log2_write;
  logic [2:0]   exp2_write;
  logic [5:0]   table_address;
  logic [27:0]  table_data;
  // verilator lint_on UNUSEDSIGNAL

  ltm_config #(
    .HTAPS (13)
  ) u_dut (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .beat_valid              (beat_valid),
    .beat_last               (beat_last),
    .beat_word               (beat_word),
    .other_beat              (other_beat),
    .error_set               (error_set),
    .width                   (width),
    .height                  (height),
    .vertical_coefficients   (vertical_coefficients),
    .horizontal_coefficients (horizontal_coefficients),
    .curve                   (curve),
    .log2_write              (log2_write),
    .exp2_write              (exp2_write),
    .table_address           (table_address),
    .table_data              (table_data),
    .status_error            (status_error)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  int errors  = 0;
  int checked = 0;

  // Inputs change on the falling edge, and each task below takes one or two
  // cycles and leaves the inputs idle
  task automatic idle();
    beat_valid = 1'b0;
    beat_last  = 1'b0;
    beat_word  = '0;
    other_beat = 1'b0;
    error_set  = '0;
  endtask

  task automatic beat(logic last, logic [35:0] word, logic other, logic [3:0] set);
    beat_valid = 1'b1;
    beat_last  = last;
    beat_word  = word;
    other_beat = other;
    error_set  = set;
    @(negedge clk);
    idle();
  endtask

  task automatic faults(logic [3:0] set);
    error_set = set;
    @(negedge clk);
    idle();
  endtask

  // Header, then the command word with error_set and other_beat in its cycle
  task automatic command(logic [35:0] word, logic [3:0] set, logic other);
    beat(1'b0, COMMAND_HEADER, 1'b0, 4'd0);
    beat(1'b1, word, other, set);
  endtask

  task automatic start_from(logic [3:0] flags);
    command(CLEAR_ALL, 4'd0, 1'b0);
    faults(flags);
  endtask

  function automatic logic [35:0] clear_word(int flag);
    return 36'(2) << flag;
  endfunction

  // Set wins over a clear of the same flag in one cycle
  function automatic logic [3:0] after_command(logic [3:0] previous, logic [4:0] bits, logic [3:0] set, logic other);
    logic [3:0] clears;
    clears = {4{bits[0]}} | bits[4:1];
    return (previous & ~clears) | set | {other, 3'b000};
  endfunction

  task automatic expect_flags(logic [3:0] value, string what);
    checked++;
    if (status_error !== value) begin
      errors++;
      $display("ERROR %s: status_error %b, expected %b", what, status_error, value);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    logic [3:0]  previous;
    logic [3:0]  set;
    logic [35:0] word;
    logic        other;

    rst_n   = 1'b0;
    scan_en = 1'b0;
    idle();
    repeat (4)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (2)
      @(negedge clk);
    expect_flags(4'd0, "after reset");

    // Set and clear of one flag in the same cycle
    for (int flag = 0; flag < 4; flag++) begin
      start_from(4'd0);
      command(clear_word(flag), 4'(1 << flag), 1'b0);
      expect_flags(4'(1 << flag), $sformatf("flag %0d set and cleared from 0000", flag));

      start_from(4'hf);
      command(clear_word(flag), 4'(1 << flag), 1'b0);
      expect_flags(4'hf, $sformatf("flag %0d set and cleared from 1111", flag));

      start_from(4'hf);
      command(CLEAR_ALL, 4'(1 << flag), 1'b0);
      expect_flags(4'(1 << flag), $sformatf("flag %0d set in a clear of every flag", flag));

      start_from(4'hf);
      command(clear_word(flag), 4'd0, 1'b0);
      expect_flags(4'hf & ~4'(1 << flag), $sformatf("flag %0d cleared with no set", flag));
    end

    start_from(4'hf);
    command(CLEAR_ALL, 4'd0, 1'b0);
    expect_flags(4'd0, "every flag cleared with no set");

    // A beat that breaks the packet sets flag 3 in the cycle of the command word
    start_from(4'd0);
    command(clear_word(3), 4'd0, 1'b1);
    expect_flags(4'b1000, "bad beat and a clear of flag 3");

    start_from(4'hf);
    command(CLEAR_ALL, 4'd0, 1'b1);
    expect_flags(4'b1000, "bad beat in a clear of every flag");

    // Every flag state, command bits 4:0, set and bad beat, with and without
    // the data bits above bit 4
    for (int code = 0; code < 32768; code++) begin
      previous = 4'(code);
      word   = 36'(code >> 4) & 36'h1f;
      set    = 4'(code >> 9);
      other  = code[13];
      if (code[14])
        word = word | ABOVE_BIT_4;
      start_from(previous);
      command(word, set, other);
      expect_flags(after_command(previous, word[4:0], set, other),
                   $sformatf("flags %b, word %h, set %b, bad beat %b", previous, word, set, other));
      if (errors >= 10)
        break;
    end

    // Reset clears the flags
    faults(4'hf);
    rst_n = 1'b0;
    repeat (3)
      @(negedge clk);
    expect_flags(4'd0, "during reset");

    if (errors == 0)
      $display("PASS ltm_config_tb: %0d checks", checked);
    else
      $fatal(1, "FAIL ltm_config_tb: %0d errors in %0d checks", errors, checked);
    $finish;
  end

  initial begin
    #20000000;
    $fatal(1, "FAIL ltm_config_tb: timeout");
  end

endmodule
