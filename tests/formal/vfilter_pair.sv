// ============================================================================
// vfilter_pair.sv
// Vertical filter against its mutant, compared at its ports
// ============================================================================

module vfilter_pair (
  input logic        clk,
  input logic        rst_free,
  input logic        issue_free,
  input logic        credit_free,
  input logic        flush_free,
  input logic [4:0]  width_free,
  input logic [1:0]  rgb_free,
  input logic [1:0]  intensity_free,
  input logic [55:0] coefficients_free
);

  logic        reset_n;
  logic        slot_valid;
  logic        slot_credit;
  logic        slot_row0;
  logic        slot_flush;
  logic        slot_first;
  logic        slot_last;
  logic [8:0]  slot_column;
  logic [35:0] slot_rgb;
  logic [9:0]  intensity;
  logic [55:0] coefficients;

  formal_slots u_slots (
    .clk         (clk),
    .rst_free    (rst_free),
    .issue_free  (issue_free),
    .credit_free (credit_free),
    .flush_free  (flush_free),
    .width_free  (width_free),
    .rgb_free    (rgb_free),
    .reset_n     (reset_n),
    .slot_valid  (slot_valid),
    .slot_credit (slot_credit),
    .slot_row0   (slot_row0),
    .slot_flush  (slot_flush),
    .slot_first  (slot_first),
    .slot_last   (slot_last),
    .slot_column (slot_column),
    .slot_rgb    (slot_rgb)
  );

  // Intensity and configuration registers, free in every cycle
  always_ff @(posedge clk) begin
    intensity    <= {8'd0, intensity_free};
    coefficients <= coefficients_free;
  end

  // Original and mutant
  logic        sum_arriving_a;
  logic        sum_first_a;
  logic        sum_last_a;
  logic [11:0] vertical_sum_a;
  logic        sum_arriving_b;
  logic        sum_first_b;
  logic        sum_last_b;
  logic [11:0] vertical_sum_b;

  ltm_vfilter u_vfilter_a (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (1'b0),
    .slot_valid   (slot_valid),
    .slot_credit  (slot_credit),
    .slot_row0    (slot_row0),
    .slot_flush   (slot_flush),
    .slot_first   (slot_first),
    .slot_last    (slot_last),
    .slot_column  (slot_column),
    .intensity    (intensity),
    .coefficients (coefficients),
    .sum_arriving (sum_arriving_a),
    .sum_first    (sum_first_a),
    .sum_last     (sum_last_a),
    .vertical_sum (vertical_sum_a)
  );

  ltm_vfilter_b u_vfilter_b (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (1'b0),
    .slot_valid   (slot_valid),
    .slot_credit  (slot_credit),
    .slot_row0    (slot_row0),
    .slot_flush   (slot_flush),
    .slot_first   (slot_first),
    .slot_last    (slot_last),
    .slot_column  (slot_column),
    .intensity    (intensity),
    .coefficients (coefficients),
    .sum_arriving (sum_arriving_b),
    .sum_first    (sum_first_b),
    .sum_last     (sum_last_b),
    .vertical_sum (vertical_sum_b)
  );

  // The sum is the F4 and F5 stages of the F3 registers and the
  // coefficients, and the mutant leaves those stages as they are. The F3
  // registers are compared instead of the sum to avoid a multiplier miter.
  always_comb begin
    assert (sum_arriving_a == sum_arriving_b);
    assert (sum_first_a == sum_first_b);
    assert (sum_last_a == sum_last_b);
    assert (u_vfilter_a.f3_valid == u_vfilter_b.f3_valid);
    assert (u_vfilter_a.f3_first == u_vfilter_b.f3_first);
    assert (u_vfilter_a.f3_last == u_vfilter_b.f3_last);
    assert (u_vfilter_a.f3_centre == u_vfilter_b.f3_centre);
    assert (u_vfilter_a.f3_pair == u_vfilter_b.f3_pair);
  end

endmodule
