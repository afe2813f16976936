// Coordinate generator
module coord_gen (
  input  logic        clk,
  input  logic        gates_open,
  input  logic        rst_n,

  input  logic        act_bypass,
  input  logic [6:0]  act_tiles_x,
  input  logic [27:0] act_xx,
  input  logic [27:0] act_xy,
  input  logic [27:0] act_x0,
  input  logic [27:0] act_yx,
  input  logic [27:0] act_yy,
  input  logic [27:0] act_y0,

  input  logic        frame_start,

  input  logic        win_taken,
  output logic        win_pos_ready,
  output logic [13:0] win_x,
  output logic [13:0] win_y,

  input  logic        pix_take,
  input  logic        pix_buf,
  input  logic        pix_frame_first,
  input  logic        pix_tile_first,
  input  logic        pix_row_first,
  input  logic        pix_tile_col_zero,
  input  logic [9:0]  mv_x,
  input  logic [9:0]  mv_y,

  output logic        rd_valid,
  output logic        rd_buf,
  output logic [6:0]  rd_xi,
  output logic [5:0]  rd_fx,
  output logic [5:0]  rd_yi,
  output logic [5:0]  rd_fy
);

  // Pixel accumulators
  // pos holds the accepted pixel's position. row, tile and tile_row hold the
  // positions of the first pixel of the current tile row, tile and row of tiles.
  logic [27:0] pos_x;
  logic [27:0] pos_y;
  logic [27:0] row_x;
  logic [27:0] row_y;
  logic [27:0] tile_x;
  logic [27:0] tile_y;
  logic [27:0] tile_row_x;
  logic [27:0] tile_row_y;

  logic [27:0] step_base_x;
  logic [27:0] step_base_y;
  logic [27:0] step_x;
  logic [27:0] step_y;
  logic [27:0] next_x;
  logic [27:0] next_y;

  // Select the step
  always_comb begin
    if (pix_frame_first) begin
      step_base_x = act_x0;
      step_base_y = act_y0;
      step_x      = '0;
      step_y      = '0;
    end else if (pix_tile_first && pix_tile_col_zero) begin
      step_base_x = tile_row_x;
      step_base_y = tile_row_y;
      step_x      = {act_xy[22:0], 5'b0};
      step_y      = {act_yy[22:0], 5'b0};
    end else if (pix_tile_first) begin
      step_base_x = tile_x;
      step_base_y = tile_y;
      step_x      = {act_xx[21:0], 6'b0};
      step_y      = {act_yx[21:0], 6'b0};
    end else if (pix_row_first) begin
      step_base_x = row_x;
      step_base_y = row_y;
      step_x      = act_xy;
      step_y      = act_yy;
    end else begin
      step_base_x = pos_x;
      step_base_y = pos_y;
      step_x      = act_xx;
      step_y      = act_yx;
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  prefix_add #(.WIDTH(28)) u_pixel_add_x (
    .a         (step_base_x),
    .b         (step_x),
    .carry_in  (1'b0),
    .sum       (next_x),
    .carry_out ()
  );

  prefix_add #(.WIDTH(28)) u_pixel_add_y (
    .a         (step_base_y),
    .b         (step_y),
    .carry_in  (1'b0),
    .sum       (next_y),
    .carry_out ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Gate each accumulator on its own loads
  logic position_clk;
  logic row_clk;
  logic tile_clk;
  logic tile_row_clk;

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (pix_take),
    .test_enable (gates_open),
    .gated_clk   (position_clk)
  );

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (pix_take && pix_row_first),
    .test_enable (gates_open),
    .gated_clk   (row_clk)
  );

  clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (pix_take && pix_tile_first),
    .test_enable (gates_open),
    .gated_clk   (tile_clk)
  );

  clock_gate u_tile_row_gate (
    .clk         (clk),
    .enable      (pix_take && pix_tile_first && pix_tile_col_zero),
    .test_enable (gates_open),
    .gated_clk   (tile_row_clk)
  );

  // Load the accepted pixel's position
  always_ff @(posedge position_clk) begin
    pos_x <= next_x;
    pos_y <= next_y;
  end

  always_ff @(posedge row_clk) begin
    row_x <= next_x;
    row_y <= next_y;
  end

  always_ff @(posedge tile_clk) begin
    tile_x <= next_x;
    tile_y <= next_y;
  end

  always_ff @(posedge tile_row_clk) begin
    tile_row_x <= next_x;
    tile_row_y <= next_y;
  end

  // Tile centre walker
  // The centre of tile (tx, ty) is the position of pixel (64 tx + 32, 32 ty + 16).
  // Each window request takes the current centre and steps to the next tile.
  // Every step after X0 has four zero low bits, so bits 3:0 never carry into
  // the corner and the walker keeps bits 27:4 alone.
  typedef enum logic [2:0] {
    CENTRE_IDLE,
    CENTRE_BASE,
    CENTRE_FIRST,
    CENTRE_WINDOW,
    CENTRE_READY
  } centre_state_t;

  centre_state_t centre_state;
  logic [27:4]   centre_x;
  logic [27:4]   centre_y;
  logic [27:4]   centre_row_x;
  logic [27:4]   centre_row_y;
  logic [6:0]    centre_column;
  logic          centre_row_end;

  logic [27:4]   centre_base_x;
  logic [27:4]   centre_base_y;
  logic [27:4]   centre_step_x;
  logic [27:4]   centre_step_y;
  logic [27:4]   centre_next_x;
  logic [27:4]   centre_next_y;

  // The row end is registered to keep the compare off the adder path. The
  // column changes at least one cycle before the next step reads it.
  always_ff @(posedge clk) begin
    centre_row_end <= (centre_column == act_tiles_x - 7'd1);
  end

  always_comb begin
    if (centre_state == CENTRE_BASE) begin
      centre_base_x = act_x0[27:4];
      centre_base_y = act_y0[27:4];
      centre_step_x = act_xy[23:0];
      centre_step_y = act_yy[23:0];
    end else if (centre_state == CENTRE_FIRST) begin
      centre_base_x = centre_x;
      centre_base_y = centre_y;
      centre_step_x = {act_xx[22:0], 1'b0};
      centre_step_y = {act_yx[22:0], 1'b0};
    end else if (centre_row_end) begin
      centre_base_x = centre_row_x;
      centre_base_y = centre_row_y;
      centre_step_x = {act_xy[22:0], 1'b0};
      centre_step_y = {act_yy[22:0], 1'b0};
    end else begin
      centre_base_x = centre_x;
      centre_base_y = centre_y;
      centre_step_x = {act_xx[21:0], 2'b0};
      centre_step_y = {act_yx[21:0], 2'b0};
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  prefix_add #(.WIDTH(24)) u_centre_add_x (
    .a         (centre_base_x),
    .b         (centre_step_x),
    .carry_in  (1'b0),
    .sum       (centre_next_x),
    .carry_out ()
  );

  prefix_add #(.WIDTH(24)) u_centre_add_y (
    .a         (centre_base_y),
    .b         (centre_step_y),
    .carry_in  (1'b0),
    .sum       (centre_next_y),
    .carry_out ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Gate the centre on the walker's steps and on a taken request
  logic centre_load;
  logic window_clk;

  assign centre_load = (centre_state == CENTRE_BASE) || (centre_state == CENTRE_FIRST)
                    || ((centre_state == CENTRE_READY) && win_taken);

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (centre_load),
    .test_enable (gates_open),
    .gated_clk   (window_clk)
  );

  // Gate the row's first centre on a row start
  logic centre_row_load;
  logic centre_row_clk;

  assign centre_row_load = (centre_state == CENTRE_FIRST)
                        || ((centre_state == CENTRE_READY) && win_taken && centre_row_end);

  clock_gate u_centre_row_gate (
    .clk         (clk),
    .enable      (centre_row_load),
    .test_enable (gates_open),
    .gated_clk   (centre_row_clk)
  );

  // Step the centre
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_state  <= CENTRE_IDLE;
      win_pos_ready <= 1'b0;
    end else if (frame_start) begin
      centre_state  <= CENTRE_BASE;
      win_pos_ready <= 1'b0;
    end else begin
      case (centre_state)
        CENTRE_BASE: begin
          centre_state <= CENTRE_FIRST;
        end
        CENTRE_FIRST: begin
          centre_state <= CENTRE_WINDOW;
        end
        CENTRE_WINDOW: begin
          centre_state  <= CENTRE_READY;
          win_pos_ready <= 1'b1;
        end
        CENTRE_READY: begin
          if (win_taken) begin
            centre_state  <= CENTRE_WINDOW;
            win_pos_ready <= 1'b0;
          end
        end
        default: begin
          centre_state <= CENTRE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge window_clk) begin
    centre_x <= centre_next_x;
    centre_y <= centre_next_y;
  end

  // Keep the column's hold, since it skips the base step. The hold is the
  // carry into the increment, which costs less than a gate.
  always_ff @(posedge window_clk) begin
    if (centre_state == CENTRE_FIRST) begin
      centre_column <= '0;
    end else if (centre_state == CENTRE_READY && win_taken) begin
      if (centre_row_end) begin
        centre_column <= '0;
      end else begin
        centre_column <= centre_column + 7'd1;
      end
    end
  end

  always_ff @(posedge centre_row_clk) begin
    centre_row_x <= centre_next_x;
    centre_row_y <= centre_next_y;
  end

  // Window corner
  // The corner is (centre - (40, 24)) rounded down to a multiple of 4, taken
  // modulo 2^14. Both offsets are multiples of 4, so they are subtracted from
  // the centre's bits 13:2 alone, and the two low bits are always 0.
  logic [11:0] corner_x;
  logic [11:0] corner_y;
  logic        corner_clk;

  clock_gate u_corner_gate (
    .clk         (clk),
    .enable      (centre_state == CENTRE_WINDOW),
    .test_enable (gates_open),
    .gated_clk   (corner_clk)
  );

  always_ff @(posedge corner_clk) begin
    corner_x <= centre_x[27:16] - 12'd10;
    corner_y <= centre_y[27:16] - 12'd6;
  end

  assign win_x = {corner_x, 2'b00};
  assign win_y = {corner_y, 2'b00};

  // Keep each buffer's window corner
  logic [1:0][11:0] slot_x;
  logic [1:0][11:0] slot_y;
  logic        slot_select;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      slot_select <= 1'b0;
    end else if (win_taken) begin
      slot_select <= !slot_select;
    end
  end

  // Gate each slot on a request taken into it
  // A request can still be taken after a frame start has reset the walker,
  // so a taken request loads its slot in any state.
  logic [1:0] slot_clk;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (win_taken && (slot_select == 1'(slot))),
      .test_enable (gates_open),
      .gated_clk   (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      slot_x[slot] <= corner_x;
      slot_y[slot] <= corner_y;
    end
  end

  // Stage n: valid and buffer beside the accumulators
  logic valid_0;
  logic buf_0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= pix_take;
    end
  end

  always_ff @(posedge position_clk) begin
    buf_0 <= pix_buf;
  end

  // Stage n+1: window-relative position in Q.6
  // rel = (pos >>> 8) + 16 mv - 64 win, which stays within 22 bits signed.
  logic        valid_1;
  logic        buf_1;
  logic [21:0] rel_x;
  logic [21:0] rel_y;
  logic [21:0] rel_sum_x;
  logic [21:0] rel_sum_y;

  assign rel_sum_x = {{2{pos_x[27]}}, pos_x[27:8]}
                   + {{8{mv_x[9]}}, mv_x, 4'b0}
                   - {{2{slot_x[buf_0][11]}}, slot_x[buf_0], 8'b0};
  assign rel_sum_y = {{2{pos_y[27]}}, pos_y[27:8]}
                   + {{8{mv_y[9]}}, mv_y, 4'b0}
                   - {{2{slot_y[buf_0][11]}}, slot_y[buf_0], 8'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
  end

  // Clock the stage only for a pixel from stage n
  logic relative_clk;

  clock_gate u_relative_gate (
    .clk         (clk),
    .enable      (valid_0),
    .test_enable (gates_open),
    .gated_clk   (relative_clk)
  );

  always_ff @(posedge relative_clk) begin
    buf_1 <= buf_0;
    rel_x <= rel_sum_x;
    rel_y <= rel_sum_y;
  end

  // Stage n+2: clamp so that the 4x4 footprint stays inside the window
  logic [12:0] clamp_x;
  logic [11:0] clamp_y;

  always_comb begin
    if ($signed(rel_x) < 22'sd64) begin
      clamp_x = 13'd64;
    end else if ($signed(rel_x) > 22'sd4991) begin
      clamp_x = 13'd4991;
    end else begin
      clamp_x = rel_x[12:0];
    end

    if ($signed(rel_y) < 22'sd64) begin
      clamp_y = 12'd64;
    end else if ($signed(rel_y) > 22'sd2943) begin
      clamp_y = 12'd2943;
    end else begin
      clamp_y = rel_y[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= valid_1 && !act_bypass;
    end
  end

  // Clock the sample position only for a pixel from stage n+1
  logic sample_clk;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (gates_open),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    rd_buf <= buf_1;
    rd_xi  <= clamp_x[12:6];
    rd_fx  <= clamp_x[5:0];
    rd_yi  <= clamp_y[11:6];
    rd_fy  <= clamp_y[5:0];
  end

endmodule
