// x and y references of the four lanes. The window keeps the last WINDOW_DEPTH pixels in flops,
// and the Q7.16 pitch accumulator gives the distance n + fx to the x reference. The accumulator
// loop holds only its adder and clamp: the integer part of the next value is decoded beside it
// into one tap-select register per lane and tap, and only those registers drive the two-level
// window multiplexers (P2, P3). The region and reference tests of P2 decide which references
// are valid, and both references are interpolated in P4 and P5.

module pitch_interpolator
  import sat_engine_pkg::*;
#(
  parameter int WINDOW_DEPTH = 32
) (
  input  logic clk,
  input  logic reset_n,
  input  logic window_clk,
  input  logic pipeline_clk,
  input  logic [10:0] region_x0,
  input  logic [10:0] region_x1,
  input  logic [11:0] region_y0,
  input  logic [11:0] region_y1,
  input  logic [22:0] pitch_x,
  input  logic signed [15:0] drift_x,
  input  logic [10:0] pitch_y,
  input  logic beat,
  input  logic frame_beat,
  input  logic start_of_row,
  input  logic [31:0] data,
  input  logic [8:0] column,
  input  logic [12:0] row,
  input  logic compare_enable,
  input  logic [31:0] row_near,
  input  logic [31:0] row_far,
  input  logic clear_saturated,
  output logic pitch_saturated,
  output logic [LANES-1:0][7:0] pixel,
  output logic [LANES-1:0][7:0] reference_x,
  output logic [LANES-1:0][7:0] reference_y,
  output logic [LANES-1:0] reference_x_valid,
  output logic [LANES-1:0] reference_y_valid
);

  localparam int INDEX_WIDTH = $clog2(WINDOW_DEPTH);
  localparam int GROUP_BITS = 4;
  localparam int GROUP_WIDTH = INDEX_WIDTH - GROUP_BITS;
  localparam int GROUPS = 2 ** GROUP_WIDTH;
  localparam int PADDED_DEPTH = 2 ** INDEX_WIDTH;
  localparam logic [22:0] PITCH_MIN = 23'h010000;
  localparam logic [22:0] PITCH_MAX = 23'((WINDOW_DEPTH - 4) * 65536);

  // Window, newest pixel (lane 3) at position 0
  logic [WINDOW_DEPTH-1:0][7:0] window;

  always_ff @(posedge window_clk) begin
    window <= {window[WINDOW_DEPTH-5:0], data[7:0], data[15:8], data[23:16], data[31:24]};
  end

  // Pitch accumulator
  logic [22:0] accumulator;
  logic [22:0] drift_sum;
  logic below_range;
  logic above_range;
  logic [22:0] drift_clamped;
  logic [22:0] accumulator_next;

  assign drift_sum = accumulator + {{7{drift_x[15]}}, drift_x};
  assign below_range = drift_sum[22:16] == 7'd0;
  assign above_range = drift_sum > PITCH_MAX;

  always_comb begin
    drift_clamped = drift_sum;
    if (below_range) begin
      drift_clamped = PITCH_MIN;
    end else if (above_range) begin
      drift_clamped = PITCH_MAX;
    end
  end

  assign accumulator_next = start_of_row ? pitch_x : drift_clamped;

  // Tap selects, one register per lane and tap, loaded beside the accumulator. We decode the
  // load and the drift value apart and let the row start pick between them last, because the
  // row start is a wide fan-out net. Several select bits equal accumulator bits, and flat
  // synthesis would merge such flops into one with a wide fan-out inside the loop, so the
  // whole block is kept.
  logic [LANES-1:0][INDEX_WIDTH-1:0] load_near;
  logic [LANES-1:0][INDEX_WIDTH-1:0] load_far;
  logic [LANES-1:0][INDEX_WIDTH-1:0] drift_near;
  logic [LANES-1:0][INDEX_WIDTH-1:0] drift_far;
  logic [LANES-1:0][INDEX_WIDTH-1:0] select_near;
  logic [LANES-1:0][INDEX_WIDTH-1:0] select_far;
  logic saturation_seen;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      load_near[lane] = INDEX_WIDTH'(pitch_x[22:16] + 7'(3 - lane));
      load_far[lane] = INDEX_WIDTH'(pitch_x[22:16] + 7'(3 - lane) + 7'(pitch_x[15:8] != 8'd0));
      drift_near[lane] = INDEX_WIDTH'(drift_clamped[22:16] + 7'(3 - lane));
      drift_far[lane] = INDEX_WIDTH'(drift_clamped[22:16] + 7'(3 - lane) + 7'(drift_clamped[15:8] != 8'd0));
    end
  end

  (* keep *) always_ff @(posedge window_clk) begin
    accumulator <= accumulator_next;
    select_near <= start_of_row ? load_near : drift_near;
    select_far <= start_of_row ? load_far : drift_far;
    saturation_seen <= frame_beat && !start_of_row && (below_range || above_range);
  end

  // PITCH_SATURATED, set in the cycle after the beat that saturated
  logic updated;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      updated <= 1'b0;
      pitch_saturated <= 1'b0;
    end else begin
      updated <= beat;
      if (updated && saturation_seen) begin
        pitch_saturated <= 1'b1;
      end else if (clear_saturated) begin
        pitch_saturated <= 1'b0;
      end
    end
  end

  // P2: first multiplexer level, sixteen positions per group
  logic [PADDED_DEPTH-1:0][7:0] window_padded;
  logic [LANES-1:0][GROUPS-1:0][7:0] group_near;
  logic [LANES-1:0][GROUPS-1:0][7:0] group_far;
  logic [LANES-1:0][GROUP_WIDTH-1:0] group_select_near;
  logic [LANES-1:0][GROUP_WIDTH-1:0] group_select_far;

  assign window_padded = (8 * PADDED_DEPTH)'(window);

  always_ff @(posedge pipeline_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int group = 0; group < GROUPS; group++) begin
        group_near[lane][group] <= window_padded[{GROUP_WIDTH'(group), select_near[lane][GROUP_BITS-1:0]}];
        group_far[lane][group] <= window_padded[{GROUP_WIDTH'(group), select_far[lane][GROUP_BITS-1:0]}];
      end
      group_select_near[lane] <= select_near[lane][INDEX_WIDTH-1:GROUP_BITS];
      group_select_far[lane] <= select_far[lane][INDEX_WIDTH-1:GROUP_BITS];
    end
  end

  // P2: region and reference tests
  logic [6:0] pitch_integer;
  logic fraction_nonzero;
  logic [11:0] x_limit;
  logic [12:0] y_limit;
  logic row_in_region;
  logic row_reference_ok;
  logic [LANES-1:0] column_in_region;
  logic [LANES-1:0] column_reference_ok;

  assign pitch_integer = accumulator[22:16];
  assign fraction_nonzero = accumulator[15:8] != 8'd0;
  assign x_limit = {1'b0, region_x0} + 12'(pitch_integer) + 12'(fraction_nonzero);
  assign row_in_region = (row >= {1'b0, region_y0}) && (row <= {1'b0, region_y1});

  // The y limit depends on the configuration alone, which changes only in a frame gap, so a
  // register keeps the wide fan-out of PITCH_Y off the reference test
  always_ff @(posedge clk) begin
    y_limit <= {1'b0, region_y0} + 13'(pitch_y[10:8]) + 13'(pitch_y[7:0] != 8'd0);
  end

  assign row_reference_ok = row >= y_limit;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [10:0] x;
      x = {column, 2'(lane)};
      column_in_region[lane] = (x >= region_x0) && (x <= region_x1);
      column_reference_ok[lane] = {1'b0, x} >= x_limit;
    end
  end

  logic [LANES-1:0] x_valid_p2;
  logic [LANES-1:0] y_valid_p2;
  logic [LANES-1:0][7:0] pixel_p2;
  logic [7:0] fraction_x_p2;

  always_ff @(posedge pipeline_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      x_valid_p2[lane] <= compare_enable && row_in_region && column_in_region[lane] && column_reference_ok[lane];
      y_valid_p2[lane] <= compare_enable && row_in_region && column_in_region[lane] && row_reference_ok;
      pixel_p2[lane] <= window[3-lane];
    end
    fraction_x_p2 <= accumulator[15:8];
  end

  // P3: second multiplexer level
  logic [LANES-1:0][7:0] tap_near;
  logic [LANES-1:0][7:0] tap_far;
  logic [LANES-1:0] x_valid_p3;
  logic [LANES-1:0] y_valid_p3;
  logic [LANES-1:0][7:0] pixel_p3;
  logic [7:0] fraction_x_p3;

  always_ff @(posedge pipeline_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      tap_near[lane] <= group_near[lane][group_select_near[lane]];
      tap_far[lane] <= group_far[lane][group_select_far[lane]];
    end
    x_valid_p3 <= x_valid_p2;
    y_valid_p3 <= y_valid_p2;
    pixel_p3 <= pixel_p2;
    fraction_x_p3 <= fraction_x_p2;
  end

  // P4: step to the far input times the weight. The 9-bit step is split into its low byte and
  // its sign, so the product is one 8x8 multiply and the sign costs a subtraction of f * 256 in P5.
  logic [7:0] fraction_y;
  logic [LANES-1:0][8:0] x_step;
  logic [LANES-1:0][8:0] y_step;
  logic [LANES-1:0][7:0] x_base;
  logic [LANES-1:0][15:0] x_product;
  logic [LANES-1:0] x_step_negative;
  logic [LANES-1:0][7:0] y_base;
  logic [LANES-1:0][15:0] y_product;
  logic [LANES-1:0] y_step_negative;
  logic [7:0] fraction_x_p4;
  logic [LANES-1:0] x_valid_p4;
  logic [LANES-1:0] y_valid_p4;
  logic [LANES-1:0][7:0] pixel_p4;

  assign fraction_y = pitch_y[7:0];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      x_step[lane] = {1'b0, tap_far[lane]} - {1'b0, tap_near[lane]};
      y_step[lane] = {1'b0, row_far[8*lane +: 8]} - {1'b0, row_near[8*lane +: 8]};
    end
  end

  always_ff @(posedge pipeline_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      x_base[lane] <= tap_near[lane];
      x_product[lane] <= fraction_x_p3 * x_step[lane][7:0];
      x_step_negative[lane] <= x_step[lane][8];
      y_base[lane] <= row_near[8*lane +: 8];
      y_product[lane] <= fraction_y * y_step[lane][7:0];
      y_step_negative[lane] <= y_step[lane][8];
    end
    fraction_x_p4 <= fraction_x_p3;
    x_valid_p4 <= x_valid_p3;
    y_valid_p4 <= y_valid_p3;
    pixel_p4 <= pixel_p3;
  end

  // P5: (256 * near + f * (far - near) + 128) >> 8, which never leaves 0 to 65535
  logic [LANES-1:0][15:0] x_sum;
  logic [LANES-1:0][15:0] y_sum;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      x_sum[lane] = {x_base[lane], 8'h80} + x_product[lane] - {fraction_x_p4 & {8{x_step_negative[lane]}}, 8'h00};
      y_sum[lane] = {y_base[lane], 8'h80} + y_product[lane] - {fraction_y & {8{y_step_negative[lane]}}, 8'h00};
    end
  end

  always_ff @(posedge pipeline_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      reference_x[lane] <= x_sum[lane][15:8];
      reference_y[lane] <= y_sum[lane][15:8];
    end
    reference_x_valid <= x_valid_p4;
    reference_y_valid <= y_valid_p4;
    pixel <= pixel_p4;
  end

endmodule
