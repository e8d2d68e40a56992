// ============================================================================
// rgb_delay_pair.sv
// RGB delay against its mutant at the channel inputs
// ============================================================================

module rgb_delay_pair #(
  parameter int CREDIT_ROW = 6
) (
  input logic        clk,
  input logic        rst_free,
  input logic        issue_free,
  input logic        credit_free,
  input logic        flush_free,
  input logic [4:0]  width_free,
  input logic [1:0]  rgb_free,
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
    .STRICT     (1'b1),
    .CREDIT_ROW (CREDIT_ROW)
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

  // Shared vertical filter, for the timing of its sums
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

  // Shared horizontal filter, for the window and pixel_valid
  logic        window_shift;
  logic        pixel_valid;
  logic        illum_valid;
  logic [9:0]  illum;

  ltm_hfilter #(
    .HTAPS (HTAPS)
  ) u_hfilter (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (1'b0),
    .coefficients (horizontal_coefficients),
    .sum_arriving (sum_arriving),
    .sum_first    (sum_first),
    .sum_last     (sum_last),
    .vertical_sum (vertical_sum),
    .window_shift (window_shift),
    .pixel_valid  (pixel_valid),
    .illum_valid  (illum_valid),
    .illum        (illum)
  );

  // Original and mutant
  logic [35:0] pixel_a;
  logic [35:0] pixel_b;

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
    .window_shift (window_shift),
    .pixel        (pixel_a)
  );

  ltm_rgb_delay_b #(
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
    .window_shift (window_shift),
    .pixel        (pixel_b)
  );

  // The channels take the pixel only with pixel_valid
  always_comb begin
    assert (!pixel_valid | (pixel_a == pixel_b));
  end

endmodule
