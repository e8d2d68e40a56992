// ============================================================================
// hfilter_pair.sv
// Horizontal filter against its mutant, with alignment chains
// ============================================================================

module hfilter_pair #(
  parameter bit SIMPLE    = 1'b0,
  parameter bit ONE_RESET = 1'b0
) (
  input logic        clk,
  input logic        rst_free,
  input logic        issue_free,
  input logic        credit_free,
  input logic        flush_free,
  input logic [4:0]  width_free,
  input logic [1:0]  rgb_free,
  input logic [1:0]  sum_free,
  input logic [1:0]  word_free,
  input logic [55:0] vertical_free,
  input logic [87:0] horizontal_free
);

  localparam int HTAPS = 21;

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
  logic [55:0] vertical_coefficients;
  logic [87:0] horizontal_coefficients;

  formal_slots #(
    .SIMPLE    (SIMPLE),
    .ONE_RESET (ONE_RESET)
  ) u_slots (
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

  ltm_intensity u_intensity (
    .clk        (clk),
    .scan_en    (1'b0),
    .slot_valid (slot_valid),
    .slot_rgb   (slot_rgb),
    .intensity  (intensity)
  );

  always_ff @(posedge clk) begin
    vertical_coefficients   <= vertical_free;
    horizontal_coefficients <= horizontal_free;
  end

  // Shared vertical filter, whose F5 input the script sets free
  logic        sum_arriving;
  logic        sum_first;
  logic        sum_last;
  logic [11:0] vertical_sum;

  ltm_vfilter u_vfilter (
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
    .coefficients (vertical_coefficients),
    .sum_arriving (sum_arriving),
    .sum_first    (sum_first),
    .sum_last     (sum_last),
    .vertical_sum (vertical_sum)
  );

  // Original and mutant, each with its own alignment chain
  logic        window_shift_a;
  logic        pixel_valid_a;
  logic        illum_valid_a;
  logic [9:0]  illum_a;
  logic [35:0] pixel_a;
  logic        window_shift_b;
  logic        pixel_valid_b;
  logic        illum_valid_b;
  logic [9:0]  illum_b;
  logic [35:0] pixel_b;

  ltm_hfilter #(
    .HTAPS (HTAPS)
  ) u_hfilter_a (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (1'b0),
    .coefficients (horizontal_coefficients),
    .sum_arriving (sum_arriving),
    .sum_first    (sum_first),
    .sum_last     (sum_last),
    .vertical_sum (vertical_sum),
    .window_shift (window_shift_a),
    .pixel_valid  (pixel_valid_a),
    .illum_valid  (illum_valid_a),
    .illum        (illum_a)
  );

  ltm_hfilter_b #(
    .HTAPS (HTAPS)
  ) u_hfilter_b (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (1'b0),
    .coefficients (horizontal_coefficients),
    .sum_arriving (sum_arriving),
    .sum_first    (sum_first),
    .sum_last     (sum_last),
    .vertical_sum (vertical_sum),
    .window_shift (window_shift_b),
    .pixel_valid  (pixel_valid_b),
    .illum_valid  (illum_valid_b),
    .illum        (illum_b)
  );

  ltm_rgb_delay #(
    .HTAPS (HTAPS)
  ) u_rgb_delay_a (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (1'b0),
    .slot_valid   (slot_valid),
    .slot_credit  (slot_credit),
    .slot_flush   (slot_flush),
    .slot_column  (slot_column),
    .slot_rgb     (slot_rgb),
    .window_shift (window_shift_a),
    .pixel        (pixel_a)
  );

  ltm_rgb_delay #(
    .HTAPS (HTAPS)
  ) u_rgb_delay_b (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (1'b0),
    .slot_valid   (slot_valid),
    .slot_credit  (slot_credit),
    .slot_flush   (slot_flush),
    .slot_column  (slot_column),
    .slot_rgb     (slot_rgb),
    .window_shift (window_shift_b),
    .pixel        (pixel_b)
  );

  // The channels take the pixel only with pixel_valid. The illumination
  // is the H2 and E0 stages of the H1 registers and the coefficients, and
  // the mutant leaves those stages as they are, so the H1 registers are
  // compared instead of illum to avoid a multiplier miter.
  always_comb begin
    assert (pixel_valid_a == pixel_valid_b);
    assert (illum_valid_a == illum_valid_b);
    assert (!pixel_valid_a | (pixel_a == pixel_b));
    assert (u_hfilter_a.h1_valid == u_hfilter_b.h1_valid);
    assert (u_hfilter_a.h1_centre == u_hfilter_b.h1_centre);
    assert (u_hfilter_a.h1_pair == u_hfilter_b.h1_pair);
  end

endmodule
