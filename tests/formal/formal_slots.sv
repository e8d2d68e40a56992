// ============================================================================
// formal_slots.sv
// Slot stream of the ingress sequencer for the proofs
// ============================================================================

// Lines run from column 0 to width - 1, and a reset restarts them at column
// 0 of row 0. The column is kept as a one-hot position, so that the solver
// sees at once that a line cannot end early.
//
// Without STRICT, the width (32 to 64) and the credit and flush flags are
// free at every line start, which covers frames, fills and flush rows.
// With SIMPLE, the width is 32 and gaps come only between lines, and with
// ONE_RESET no reset follows the first.
//
// With STRICT, the width is 32. Up to the first reset after start-up the
// credit is free by line, because both copies still hold the same state.
// That reset comes within the first 40 cycles. After it a slot is issued in
// every cycle, only rows CREDIT_ROW (6) and later take a credit, as in a
// frame after a reset, and no further reset comes. Frame ends are beyond
// the proof depths.
module formal_slots #(
  parameter bit STRICT     = 1'b0,
  parameter bit SIMPLE     = 1'b0,
  parameter bit ONE_RESET  = 1'b0,
  parameter int CREDIT_ROW = 6
) (
  input  logic        clk,
  input  logic        rst_free,
  input  logic        issue_free,
  input  logic        credit_free,
  input  logic        flush_free,
  input  logic [4:0]  width_free,
  input  logic [1:0]  rgb_free,
  output logic        reset_n,
  output logic        slot_valid,
  output logic        slot_credit,
  output logic        slot_row0,
  output logic        slot_flush,
  output logic        slot_first,
  output logic        slot_last,
  output logic [8:0]  slot_column,
  output logic [35:0] slot_rgb
);

  localparam int POSITIONS = STRICT ? 256 : 64;

  logic                 unit_rst_n;
  logic [1:0]           age;
  logic [5:0]           cycles;
  logic                 released;
  logic                 armed;
  logic [POSITIONS-1:0] position;
  logic [63:0]          last_mask;
  logic                 line_credit;
  logic                 line_flush;
  logic                 first_line;
  logic                 first_now;
  logic                 last_now;
  logic                 credit_now;
  logic                 flush_now;
  logic [63:0]          mask_now;
  logic [8:0]           column_now;

  // Reset stages of the top and of the ingress
  always_ff @(posedge clk) begin
    reset_n    <= rst_free;
    unit_rst_n <= reset_n;
  end

  // Reset held for the first cycles, widths of 32 to 64. The first reset
  // that follows the release of the first arms the frame rule.
  always_ff @(posedge clk) begin
    if (age != 2'd3) begin
      age <= age + 2'd1;
      assume (!rst_free);
    end
    if (cycles != 6'd63) begin
      cycles <= cycles + 6'd1;
    end
    if ((age == 2'd3) & unit_rst_n) begin
      released <= 1'b1;
    end
    if (released & !unit_rst_n) begin
      armed <= 1'b1;
    end
    assume (width_free <= 5'd16);
    if (STRICT & armed & unit_rst_n) begin
      assume (rst_free & issue_free);
    end
    if (STRICT & (cycles == 6'd40)) begin
      assume (armed);
    end
    if (SIMPLE) begin
      assume ((width_free == 5'd0) & (issue_free | position[0]));
    end
    if (ONE_RESET & (age == 2'd3)) begin
      assume (rst_free);
    end
    assume (!position[POSITIONS-1] | !issue_free);
  end

  // Line position
  always_comb begin
    column_now = 9'd0;
    first_now  = 1'b0;
    last_now   = 1'b0;
    for (int index = 0; index < POSITIONS; index++) begin
      if (position[index]) begin
        column_now = 9'(index % 64);
      end
      if (STRICT) begin
        first_now = first_now | (position[index] & (index % 32 == 0));
        last_now  = last_now | (position[index] & (index % 32 == 31));
      end
    end
    if (STRICT) begin
      column_now = {4'd0, column_now[4:0]};
    end else begin
      first_now = position[0];
      last_now  = |(position[63:0] & mask_now);
    end
  end

  // Last column of a new line, width 32 + 2 * width_free
  logic [63:0] width_mask;

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      width_mask[index] = (index >= 31) & (index % 2 == 1) & (width_free == 5'((index - 31) / 2));
    end
  end

  assign mask_now   = first_now ? width_mask : last_mask;
  assign credit_now = STRICT ? (armed ? ((position >> (32 * CREDIT_ROW)) != '0) : (first_now ? credit_free : line_credit))
                             : (first_now ? credit_free : line_credit);
  assign flush_now  = STRICT ? 1'b0 : (first_now ? flush_free : line_flush);

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      position   <= POSITIONS'(1);
      first_line <= 1'b1;
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= issue_free;
      if (issue_free) begin
        last_mask   <= mask_now;
        line_credit <= credit_now;
        line_flush  <= flush_now;
        slot_credit <= credit_now;
        slot_row0   <= first_line;
        slot_flush  <= flush_now;
        slot_first  <= first_now;
        slot_last   <= last_now;
        slot_column <= column_now;
        slot_rgb    <= {34'd0, rgb_free};
        if (STRICT) begin
          position <= position << 1;
        end else begin
          position <= last_now ? POSITIONS'(1) : position << 1;
        end
        if (last_now) begin
          first_line <= 1'b0;
        end
      end
    end
  end

endmodule
