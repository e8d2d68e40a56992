// ============================================================================
// ltm_config.sv
// Configuration packets, control registers and error flags
// ============================================================================

module ltm_config #(
  parameter int HTAPS = 13
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     beat_valid,
  input  logic                     beat_last,
  // verilator lint_off UNUSEDSIGNAL
  // Header bits 31:8 and body bits 35:28 carry nothing
  input  logic [35:0]              beat_word,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                     other_beat,
  input  logic [3:0]               error_set,
  output logic [9:0]               width,
  output logic [12:0]              height,
  output logic [55:0]              vertical_coefficients,
  output logic [8*(HTAPS+1)/2-1:0] horizontal_coefficients,
  output logic [383:0]             curve,
  output logic [2:0]               log2_write,
  output logic [2:0]               exp2_write,
  output logic [5:0]               table_address,
  output logic [27:0]              table_data,
  output logic [3:0]               status_error
);

  localparam int HALF = (HTAPS - 1) / 2;

  // --------------------------------------------------------------------------
  // Unit reset
  // --------------------------------------------------------------------------

  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Packet state
  // --------------------------------------------------------------------------

  logic       packet_open;
  logic [3:0] target;
  logic [8:0] address;
  logic       header;
  logic       body;
  logic       target_reserved;
  logic       clear_errors;
  logic       bad_beat;

  assign header = beat_valid & ~packet_open;
  assign body   = beat_valid & packet_open;

  // Addresses saturate at 256, which no target has
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      packet_open <= 1'b0;
      target      <= 4'd0;
      address     <= 9'd0;
    end else begin
      if (header) begin
        packet_open <= ~beat_last;
        target      <= beat_word[35:32];
        address     <= {1'b0, beat_word[7:0]};
      end else if (body) begin
        packet_open <= ~beat_last;
        address     <= address + {8'd0, ~address[8]};
      end else if (other_beat) begin
        packet_open <= 1'b0;
      end
    end
  end

  assign target_reserved = target > 4'd8;

  // --------------------------------------------------------------------------
  // Register decode
  // --------------------------------------------------------------------------

  logic [27:0]     data;
  logic            control_write;
  logic            width_write;
  logic            height_write;
  logic [6:0]      vertical_write;
  logic [HALF:0]   horizontal_write;
  logic [15:0]     curve_write;
  logic            table_write;

  assign data          = beat_word[27:0];
  assign control_write = body & (target == 4'd0);
  assign table_write   = body & (target != 4'd0) & ~target_reserved & (address < 9'd64);

  always_comb begin
    width_write      = 1'b0;
    height_write     = 1'b0;
    vertical_write   = '0;
    horizontal_write = '0;
    curve_write      = '0;
    clear_errors     = 1'b0;
    bad_beat         = 1'b0;

    if (header & (beat_word[35:32] > 4'd8)) begin
      bad_beat = 1'b1;
    end

    if (body & (target != 4'd0) & ~target_reserved & (address >= 9'd64)) begin
      bad_beat = 1'b1;
    end

    if (control_write) begin
      if (address == 9'd0) begin
        if ((data[9:0] >= 10'd32) & (data[9:0] <= 10'd512) & ~data[0]) begin
          width_write = 1'b1;
        end else begin
          bad_beat = 1'b1;
        end
      end else if (address == 9'd1) begin
        if ((data[12:0] >= 13'd16) & (data[12:0] <= 13'd4096)) begin
          height_write = 1'b1;
        end else begin
          bad_beat = 1'b1;
        end
      end else if (address == 9'd2) begin
        clear_errors = data[0];
      end else if ((address >= 9'd8) & (address <= 9'd14)) begin
        vertical_write[address[2:0]] = 1'b1;
      end else if ((address >= 9'd16) & (address <= 9'(16 + HALF))) begin
        for (int d = 0; d <= HALF; d++) begin
          horizontal_write[d] = address == 9'(16 + d);
        end
      end else if ((address >= 9'd32) & (address <= 9'd47)) begin
        curve_write[address[3:0]] = 1'b1;
      end else begin
        bad_beat = 1'b1;
      end
    end

    if (other_beat & packet_open) begin
      bad_beat = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  // Gated registers that are reset keep their clock running during reset
  logic width_clk;
  logic height_clk;

  ltm_clock_gate u_width_gate (
    .clk       (clk),
    .enable    (width_write | ~unit_rst_n),
    .scan_en   (scan_en),
    .gated_clk (width_clk)
  );

  ltm_clock_gate u_height_gate (
    .clk       (clk),
    .enable    (height_write | ~unit_rst_n),
    .scan_en   (scan_en),
    .gated_clk (height_clk)
  );

  always_ff @(posedge width_clk) begin
    if (!unit_rst_n) begin
      width <= 10'd512;
    end else begin
      width <= data[9:0];
    end
  end

  always_ff @(posedge height_clk) begin
    if (!unit_rst_n) begin
      height <= 13'd2160;
    end else begin
      height <= data[12:0];
    end
  end

  for (genvar k = 0; k < 7; k++) begin : g_vertical
    logic       coefficient_clk;
    logic [7:0] coefficient;

    ltm_clock_gate u_gate (
      .clk       (clk),
      .enable    (vertical_write[k] | ~unit_rst_n),
      .scan_en   (scan_en),
      .gated_clk (coefficient_clk)
    );

    always_ff @(posedge coefficient_clk) begin
      if (!unit_rst_n) begin
        coefficient <= 8'd0;
      end else begin
        coefficient <= data[7:0];
      end
    end

    assign vertical_coefficients[8*k +: 8] = coefficient;
  end

  for (genvar d = 0; d <= HALF; d++) begin : g_horizontal
    logic       coefficient_clk;
    logic [7:0] coefficient;

    ltm_clock_gate u_gate (
      .clk       (clk),
      .enable    (horizontal_write[d] | ~unit_rst_n),
      .scan_en   (scan_en),
      .gated_clk (coefficient_clk)
    );

    always_ff @(posedge coefficient_clk) begin
      if (!unit_rst_n) begin
        coefficient <= 8'd0;
      end else begin
        coefficient <= data[7:0];
      end
    end

    assign horizontal_coefficients[8*d +: 8] = coefficient;
  end

  // Curve segments reset to a base of 1.0 and a flat slope
  for (genvar s = 0; s < 16; s++) begin : g_curve
    logic        segment_clk;
    logic [23:0] segment;

    ltm_clock_gate u_gate (
      .clk       (clk),
      .enable    (curve_write[s] | ~unit_rst_n),
      .scan_en   (scan_en),
      .gated_clk (segment_clk)
    );

    always_ff @(posedge segment_clk) begin
      if (!unit_rst_n) begin
        segment <= 24'h000400;
      end else begin
        segment <= data[23:0];
      end
    end

    assign curve[24*s +: 24] = segment;
  end

  // --------------------------------------------------------------------------
  // Table write port
  // --------------------------------------------------------------------------

  logic [2:0] log2_select;
  logic [2:0] exp2_select;
  logic       table_clk;

  always_comb begin
    log2_select = 3'd0;
    exp2_select = 3'd0;
    case (target)
      4'd1:    log2_select = 3'b001;
      4'd2:    exp2_select = 3'b001;
      4'd3:    log2_select = 3'b010;
      4'd4:    exp2_select = 3'b010;
      4'd5:    log2_select = 3'b100;
      4'd6:    exp2_select = 3'b100;
      4'd7:    log2_select = 3'b111;
      4'd8:    exp2_select = 3'b111;
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      log2_write <= 3'd0;
      exp2_write <= 3'd0;
    end else begin
      log2_write <= table_write ? log2_select : 3'd0;
      exp2_write <= table_write ? exp2_select : 3'd0;
    end
  end

  ltm_clock_gate u_table_gate (
    .clk       (clk),
    .enable    (table_write),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_address <= address[5:0];
    table_data    <= data;
  end

  // --------------------------------------------------------------------------
  // Error flags
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      status_error <= 4'd0;
    end else begin
      status_error <= (clear_errors ? 4'd0 : status_error) | error_set | {bad_beat, 3'd0};
    end
  end

endmodule
