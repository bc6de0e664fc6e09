// Input registers at the west pins (P0) with the frame, row and column tracking. The tracking
// runs on the pin side of the P0 registers, so the beat in P0 already carries its column, row
// slot and line-buffer controls in flops, and the line-buffer macros are driven straight from
// them. A copy taken with the window clock gives the beat's position while it sits in P1. We
// also time the frame gap in which the core may take a new configuration.

module pixel_input (
  input  logic clk,
  input  logic reset_n,
  input  logic window_clk,
  input  logic pix_valid,
  input  logic [31:0] pix_data,
  input  logic pix_sof,
  input  logic pix_eof,
  input  logic pix_sol,
  input  logic pix_eol,
  output logic beat,
  output logic [31:0] data,
  output logic start_of_frame,
  output logic end_of_frame,
  output logic start_of_line,
  output logic end_of_line,
  output logic start_of_row,
  output logic frame_beat,
  output logic buffer_access,
  output logic [5:0] buffer_write,
  output logic [8:0] buffer_column,
  output logic [8:0] column,
  output logic [12:0] row,
  output logic [2:0] row_slot,
  output logic frame_gap
);

  // Rows past the 4,096th of a frame all count as row 4,096, which lies outside every region
  localparam logic [12:0] OUTSIDE_ROW = 13'd4096;
  localparam logic [2:0] LAST_SLOT = 3'd5;
  localparam logic [4:0] DRAIN_CYCLES = 5'd15;

  // P0 registers, marks qualified by the beat
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beat <= 1'b0;
      start_of_frame <= 1'b0;
      end_of_frame <= 1'b0;
      start_of_line <= 1'b0;
      end_of_line <= 1'b0;
      start_of_row <= 1'b0;
    end else begin
      beat <= pix_valid;
      start_of_frame <= pix_valid && pix_sof;
      end_of_frame <= pix_valid && pix_eof;
      start_of_line <= pix_valid && pix_sol;
      end_of_line <= pix_valid && pix_eol;
      start_of_row <= pix_valid && (pix_sof || pix_sol);
    end
  end

  always_ff @(posedge clk) begin
    data <= pix_data;
  end

  // Position of the arriving beat
  logic in_frame;
  logic [12:0] row_p0;
  logic [2:0] slot_p0;
  logic next_row;
  logic [12:0] pin_row;
  logic [2:0] pin_slot;

  assign next_row = pix_sol && !pix_sof && in_frame;

  always_comb begin
    pin_row = row_p0;
    pin_slot = slot_p0;
    if (pix_sof) begin
      pin_row = 13'd0;
      pin_slot = 3'd0;
    end else if (next_row) begin
      pin_row = (row_p0 == OUTSIDE_ROW) ? row_p0 : row_p0 + 13'd1;
      pin_slot = (slot_p0 == LAST_SLOT) ? 3'd0 : slot_p0 + 3'd1;
    end
  end

  // Tracking registers, P0 position of the last beat
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_frame <= 1'b0;
      frame_beat <= 1'b0;
      buffer_column <= 9'd0;
      row_p0 <= 13'd0;
      slot_p0 <= 3'd0;
    end else if (pix_valid) begin
      in_frame <= (pix_sof || in_frame) && !pix_eof;
      frame_beat <= pix_sof || in_frame;
      buffer_column <= (pix_sof || pix_sol) ? 9'd0 : buffer_column + 9'd1;
      row_p0 <= pin_row;
      slot_p0 <= pin_slot;
    end
  end

  // Line-buffer controls of the P0 beat
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      buffer_access <= 1'b0;
      buffer_write <= '0;
    end else begin
      buffer_access <= pix_valid && (pix_sof || in_frame);
      for (int slot = 0; slot < 6; slot++) begin
        buffer_write[slot] <= pin_slot == 3'(slot);
      end
    end
  end

  // P1 position
  always_ff @(posedge window_clk) begin
    column <= buffer_column;
    row <= row_p0;
    row_slot <= slot_p0;
  end

  // Configuration window, opened once the last beat of a frame has drained
  logic frame_ends;
  logic [4:0] drain_count;
  logic gap_open;

  assign frame_ends = end_of_frame && frame_beat;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      drain_count <= 5'd0;
      gap_open <= 1'b1;
    end else if (frame_ends) begin
      drain_count <= DRAIN_CYCLES;
      gap_open <= 1'b0;
    end else if (start_of_frame) begin
      drain_count <= 5'd0;
      gap_open <= 1'b0;
    end else if (drain_count != 5'd0) begin
      drain_count <= drain_count - 5'd1;
      gap_open <= drain_count == 5'd1;
    end
  end

  // A pix_sof in P0 already reads the configuration, so it closes the window at once
  assign frame_gap = gap_open && !start_of_frame;

endmodule
