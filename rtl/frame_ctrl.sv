// Frame and stream control
module frame_ctrl (
  input  logic        clk,
  input  logic        gates_open,
  input  logic        rst_n,

  input  logic        act_bypass,
  input  logic [6:0]  act_tiles_x,
  input  logic [7:0]  act_tiles_y,

  input  logic        frame_go,
  input  logic        set_loaded,
  output logic        core_idle,
  output logic        fill_clear,
  output logic [3:0]  err_event,

  input  logic        pix_in_tvalid,
  input  logic        pix_in_tuser,
  input  logic        pix_in_tlast,
  output logic        pix_in_tready,
  output logic        pix_held,
  output logic        pix_take,
  output logic        pix_buf,
  output logic [5:0]  pix_col,
  output logic [4:0]  pix_row,
  output logic        pix_frame_first,
  output logic        pix_tile_first,
  output logic        pix_row_first,
  output logic        pix_tile_col_zero,
  output logic        pix_tile_last,

  input  logic        mv_tvalid,
  input  logic        mv_tuser,
  input  logic        mv_tlast,
  output logic        mv_tready,
  output logic        mv_held,
  output logic        mv_take,
  output logic        mv_buf,
  output logic [4:0]  mv_beat,
  output logic [1:0]  mv_first_read,

  input  logic        ref_tvalid,
  input  logic        ref_tuser,
  input  logic        ref_tlast,
  output logic        ref_tready,
  output logic        ref_held,
  output logic        ref_take,
  output logic        ref_buf,
  output logic        ref_high,

  input  logic        win_pos_ready,
  input  logic        win_ready,
  output logic        win_valid,
  output logic        win_sof,
  output logic        win_taken
);

  // Step one stream for one value of tvalid and tuser
  // The ports arrive late in the cycle, so each stream's outcome is worked
  // out for all four values of tvalid and tuser from the registered state,
  // and the ports only select among them. The cases are kept as nets,
  // because synthesis otherwise folds them back into the port logic.
  typedef struct packed {
    logic       take;
    logic       beat;
    logic       held_next;
    logic       marker_error;
    logic [1:0] length_error;
    logic [1:0] error;
    logic       run_normal;
    logic [2:0] skip_normal;
    logic       run_aborted;
    logic [2:0] skip_aborted;
  } stream_step_t;

  function automatic stream_step_t stream_step(
    input logic       tvalid,
    input logic       tuser,
    input logic       reset_n,
    input logic       tready,
    input logic       held,
    input logic       hold_last,
    input logic       run,
    input logic [2:0] skip,
    input logic       begun,
    input logic       open,
    input logic       requested,
    input logic       last_due
  );
    stream_step_t step;
    logic first;
    logic valid;
    logic user;
    logic wake;
    logic live;
    logic drop;

    first = !begun;
    valid = held || (tvalid && tready);
    user  = held || tuser;
    wake  = (skip == 3'd0) && open && first;
    live  = run || (valid && (skip == 3'd0) && user);
    drop  = valid && !run && ((skip != 3'd0) || !user);

    step.beat         = valid && live && open && (first || !user);
    step.take         = (tvalid && tready && (run ? (first == tuser) : (wake && tuser)))
                     || (held && open && first && (run || (skip == 3'd0)));
    step.held_next    = reset_n && valid && !step.beat && !drop;
    step.marker_error = run && open && valid && (first ? !user : user);
    for (int tlast = 0; tlast < 2; tlast++) begin
      step.length_error[tlast] = step.take && ((held ? hold_last : 1'(tlast)) != last_due);
      step.error[tlast]        = step.marker_error || step.length_error[tlast];
    end

    // Track the frame boundary without an abort
    step.run_normal  = run;
    step.skip_normal = skip;
    if (!run && valid && user) begin
      if (skip == 3'd0) begin
        step.run_normal = 1'b1;
      end else begin
        step.skip_normal = skip - 3'd1;
      end
    end

    // Track it on an abort
    step.run_aborted  = run;
    step.skip_aborted = skip;
    if (live && (begun || step.beat)) begin
      step.run_aborted  = 1'b0;
      step.skip_aborted = 3'd0;
    end else if (live && requested) begin
      step.run_aborted  = 1'b0;
      step.skip_aborted = 3'd1;
    end else if (!live && requested && !(valid && user) && (skip != 3'd7)) begin
      step.skip_aborted = skip + 3'd1;
    end

    // Clear both on a reset
    if (!reset_n) begin
      step.run_normal   = 1'b0;
      step.skip_normal  = 3'd0;
      step.run_aborted  = 1'b0;
      step.skip_aborted = 3'd0;
    end
    return step;
  endfunction

  logic        frame_active;
  logic        frame_active_next;
  (* keep *)
  logic        abort;
  logic [14:0] tile_count;
  logic        tile_count_clk;

  // Tiles in the frame
  // The product changes only at a reset or a set load, so the count takes it
  // at the edge after either. No frame starts before the reload that follows
  // a core reset, so a reset too short to load the default product leaves no
  // stale count in a frame.
  clock_gate u_tile_count_gate (
    .clk         (clk),
    .enable      (!rst_n || set_loaded),
    .test_enable (gates_open),
    .gated_clk   (tile_count_clk)
  );

  always_ff @(posedge tile_count_clk) begin
    tile_count <= act_tiles_x * act_tiles_y;
  end

  // Buffer and macro residency, indexed by tile parity
  logic [1:0] window_resident;
  logic [1:0] field_resident;
  logic [1:0] field_asked;
  logic [1:0] field_ready;

  // Pixel stream
  logic       pix_run;
  logic [2:0] pix_skip;
  logic       pix_run_next;
  logic [2:0] pix_skip_next;
  logic       pix_held_next;
  logic       pix_hold_last;
  logic       pix_ready;
  logic       pix_begun;
  logic [6:0] pix_tile_x;
  logic [7:0] pix_tile_y;
  logic       pix_tile_x_end;
  logic       pix_tile_y_end;

  logic pix_first;
  logic pix_tile_ok;
  logic pix_open;
  logic pix_user;
  logic pix_beat;
  logic pix_last_tile;
  logic pix_length_error;
  logic pix_marker_error;

  assign pix_first         = !pix_begun;
  assign pix_tile_first    = (pix_col == 6'd0) && (pix_row == 5'd0);
  assign pix_row_first     = (pix_col == 6'd0);
  assign pix_tile_last     = (pix_col == 6'd63) && (pix_row == 5'd31);
  assign pix_tile_col_zero = (pix_tile_x == 7'd0);
  assign pix_frame_first   = pix_tile_first && pix_tile_col_zero && (pix_tile_y == 8'd0);
  assign pix_last_tile     = pix_tile_x_end && pix_tile_y_end;

  // Register the tile compares, which settle long before the next tile ends
  always_ff @(posedge clk) begin
    pix_tile_x_end <= (pix_tile_x == act_tiles_x - 7'd1);
    pix_tile_y_end <= (pix_tile_y == act_tiles_y - 8'd1);
  end

  // Open a tile only when its window and first vector are in place
  assign pix_tile_ok = (act_bypass || window_resident[pix_buf]) && field_ready[pix_buf];
  assign pix_open    = frame_active && (!pix_tile_first || pix_tile_ok);

  // Present the held beat ahead of the port. Only a marker is ever held.
  assign pix_user = pix_held || pix_in_tuser;

  // Step the stream for each value of the port bits
  // A marker is only taken on the first beat of a frame. Any other marker
  // stays in the holding register until its frame opens or it is dropped.
  (* keep *) stream_step_t pix_steps [4];
  (* keep *) stream_step_t pix_step;
  (* keep *) logic         pix_error;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      pix_steps[port] = stream_step(1'(port >> 1), 1'(port), rst_n, pix_in_tready, pix_held, pix_hold_last,
                                    pix_run, pix_skip, pix_begun, pix_open, 1'b1, pix_tile_last);
    end
  end

  assign pix_step         = pix_steps[{pix_in_tvalid, pix_in_tuser}];
  assign pix_beat         = pix_step.beat;
  assign pix_take         = pix_step.take;
  assign pix_marker_error = pix_step.marker_error;
  assign pix_length_error = pix_step.length_error[pix_in_tlast];
  assign pix_error        = pix_step.error[pix_in_tlast];

  // Count the pixels
  logic pixel_clk;

  clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (!rst_n || frame_go || pix_take),
    .test_enable (gates_open),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    if (!rst_n || frame_go) begin
      pix_col <= '0;
    end else begin
      pix_col <= pix_col + 6'd1;
    end
  end

  // Keep the row's hold, which is only the carry into its increment
  always_ff @(posedge pixel_clk) begin
    if (!rst_n || frame_go) begin
      pix_row <= '0;
    end else if (pix_take) begin
      if (pix_col == 6'd63) begin
        pix_row <= pix_row + 5'd1;
      end
    end
  end

  // Count the tiles on their own gates
  logic tile_column_clk;
  logic tile_row_clk;

  clock_gate u_tile_column_gate (
    .clk         (clk),
    .enable      (!rst_n || frame_go || (pix_take && pix_tile_last)),
    .test_enable (gates_open),
    .gated_clk   (tile_column_clk)
  );

  clock_gate u_tile_row_gate (
    .clk         (clk),
    .enable      (!rst_n || frame_go || (pix_take && pix_tile_last && pix_tile_x_end)),
    .test_enable (gates_open),
    .gated_clk   (tile_row_clk)
  );

  always_ff @(posedge tile_column_clk) begin
    if (!rst_n || frame_go) begin
      pix_tile_x <= '0;
      pix_buf    <= 1'b0;
    end else begin
      pix_buf <= !pix_buf;
      if (pix_tile_x_end) begin
        pix_tile_x <= '0;
      end else begin
        pix_tile_x <= pix_tile_x + 7'd1;
      end
    end
  end

  always_ff @(posedge tile_row_clk) begin
    if (!rst_n || frame_go) begin
      pix_tile_y <= '0;
    end else begin
      pix_tile_y <= pix_tile_y + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_go) begin
      pix_begun <= 1'b0;
    end else if (pix_beat) begin
      pix_begun <= 1'b1;
    end
  end

  // Track the pixel stream's frame boundary. A marker dropped in the cycle of
  // an abort cancels that abort's extra marker to drop.
  assign pix_run_next  = abort ? pix_step.run_aborted : pix_step.run_normal;
  assign pix_skip_next = abort ? pix_step.skip_aborted : pix_step.skip_normal;
  assign pix_held_next = pix_step.held_next;

  always_ff @(posedge clk) begin
    pix_run  <= pix_run_next;
    pix_skip <= pix_skip_next;
    pix_held <= pix_held_next;
  end

  always_ff @(posedge clk) begin
    if (pix_in_tready) begin
      pix_hold_last <= pix_in_tlast;
    end
  end

  assign pix_in_tready = pix_ready && rst_n;

  // Motion stream
  logic        mv_run;
  logic [2:0]  mv_skip;
  logic        mv_run_next;
  logic [2:0]  mv_skip_next;
  logic        mv_held_next;
  logic        mv_hold_last;
  logic        mv_ready;
  logic        mv_begun;
  logic [14:0] mv_field;

  logic mv_first;
  logic mv_open;
  logic mv_user;
  logic mv_stream_beat;
  logic mv_length_error;
  logic mv_marker_error;

  assign mv_first = !mv_begun;
  assign mv_buf   = mv_field[0];
  assign mv_open  = frame_active && (mv_field != tile_count) && !field_resident[mv_buf];

  assign mv_user = mv_held || mv_tuser;

  // Step the stream for each value of the port bits
  (* keep *) stream_step_t mv_steps [4];
  (* keep *) stream_step_t mv_step;
  (* keep *) logic         mv_error;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      mv_steps[port] = stream_step(1'(port >> 1), 1'(port), rst_n, mv_tready, mv_held, mv_hold_last,
                                   mv_run, mv_skip, mv_begun, mv_open, 1'b1, mv_beat == 5'd31);
    end
  end

  assign mv_step         = mv_steps[{mv_tvalid, mv_tuser}];
  assign mv_stream_beat  = mv_step.beat;
  assign mv_take         = mv_step.take;
  assign mv_marker_error = mv_step.marker_error;
  assign mv_length_error = mv_step.length_error[mv_tlast];
  assign mv_error        = mv_step.error[mv_tlast];

  // Count the beats and fields
  logic motion_clk;

  clock_gate u_motion_gate (
    .clk         (clk),
    .enable      (!rst_n || frame_go || mv_take),
    .test_enable (gates_open),
    .gated_clk   (motion_clk)
  );

  always_ff @(posedge motion_clk) begin
    if (!rst_n || frame_go) begin
      mv_beat <= '0;
    end else begin
      mv_beat <= mv_beat + 5'd1;
    end
  end

  logic mv_field_end;

  assign mv_field_end = mv_take && (mv_beat == 5'd31);

  // Count the fields on a gate of their own
  logic field_clk;

  clock_gate u_field_gate (
    .clk         (clk),
    .enable      (!rst_n || frame_go || mv_field_end),
    .test_enable (gates_open),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    if (!rst_n || frame_go) begin
      mv_field <= '0;
    end else begin
      mv_field <= mv_field + 15'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_go) begin
      mv_begun <= 1'b0;
    end else if (mv_stream_beat) begin
      mv_begun <= 1'b1;
    end
  end

  assign mv_run_next  = abort ? mv_step.run_aborted : mv_step.run_normal;
  assign mv_skip_next = abort ? mv_step.skip_aborted : mv_step.skip_normal;
  assign mv_held_next = mv_step.held_next;

  always_ff @(posedge clk) begin
    mv_run  <= mv_run_next;
    mv_skip <= mv_skip_next;
    mv_held <= mv_held_next;
  end

  always_ff @(posedge clk) begin
    if (mv_tready) begin
      mv_hold_last <= mv_tlast;
    end
  end

  assign mv_tready = mv_ready && rst_n;

  // Reference stream
  logic       ref_run;
  logic [2:0] ref_skip;
  logic       ref_run_next;
  logic [2:0] ref_skip_next;
  logic       ref_held_next;
  logic       ref_hold_last;
  logic       ref_ready;
  logic       ref_begun;
  logic [8:0] ref_beat;
  logic [1:0] windows_pending;
  logic       window_requested;

  logic ref_first;
  logic ref_open;
  logic ref_user;
  logic ref_stream_beat;
  logic ref_window_end;
  logic ref_length_error;
  logic ref_marker_error;

  assign ref_first = !ref_begun;
  assign ref_open  = frame_active && (windows_pending != 2'd0);

  assign ref_user = ref_held || ref_tuser;

  // Step the stream for each value of the port bits
  // A window that was requested but not yet begun brings the ended frame's
  // marker, which must be dropped. With no request out, nothing is in flight.
  (* keep *) stream_step_t ref_steps [4];
  (* keep *) stream_step_t ref_step;
  (* keep *) logic         ref_error;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      ref_steps[port] = stream_step(1'(port >> 1), 1'(port), rst_n, ref_tready, ref_held, ref_hold_last,
                                    ref_run, ref_skip, ref_begun, ref_open, window_requested, ref_beat == 9'd479);
    end
  end

  assign ref_step         = ref_steps[{ref_tvalid, ref_tuser}];
  assign ref_stream_beat  = ref_step.beat;
  assign ref_take         = ref_step.take;
  assign ref_marker_error = ref_step.marker_error;
  assign ref_length_error = ref_step.length_error[ref_tlast];
  assign ref_error        = ref_step.error[ref_tlast];
  assign ref_window_end   = ref_take && (ref_beat == 9'd479);
  assign ref_high         = ref_beat[0];

  // Count the beats of a window
  logic reference_clk;

  clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (!rst_n || frame_go || abort || ref_take),
    .test_enable (gates_open),
    .gated_clk   (reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    if (!rst_n || frame_go || abort) begin
      ref_beat <= '0;
    end else if (ref_window_end) begin
      ref_beat <= '0;
    end else begin
      ref_beat <= ref_beat + 9'd1;
    end
  end

  // Keep the buffer bit's hold, which costs less than a gate
  always_ff @(posedge reference_clk) begin
    if (!rst_n || frame_go || abort) begin
      ref_buf <= 1'b0;
    end else if (ref_take) begin
      if (ref_window_end) begin
        ref_buf <= !ref_buf;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_go) begin
      ref_begun <= 1'b0;
    end else if (ref_stream_beat) begin
      ref_begun <= 1'b1;
    end
  end

  assign ref_run_next  = abort ? ref_step.run_aborted : ref_step.run_normal;
  assign ref_skip_next = abort ? ref_step.skip_aborted : ref_step.skip_normal;
  assign ref_held_next = ref_step.held_next;

  always_ff @(posedge clk) begin
    ref_run  <= ref_run_next;
    ref_skip <= ref_skip_next;
    ref_held <= ref_held_next;
  end

  always_ff @(posedge clk) begin
    if (ref_tready) begin
      ref_hold_last <= ref_tlast;
    end
  end

  assign ref_tready = ref_ready && rst_n;

  // Window requests
  logic [14:0] request_count;
  logic [1:0]  request_credit;
  logic [2:0]  read_done;
  logic        request_issue;

  // Count a request issued in the edge of an abort as in flight, since its
  // window then belongs to the ended frame and must be dropped.
  assign window_requested = (request_count != 15'd0) || request_issue;
  assign win_taken        = win_valid && win_ready;
  assign request_issue    = frame_active && !act_bypass && !win_valid && win_pos_ready
                         && (request_credit != 2'd0) && (request_count != tile_count);

  // Count a tile's last read three edges after its last pixel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= '0;
    end else begin
      read_done <= {read_done[1:0], pix_take && pix_tile_last};
    end
  end

  // A request taken after an abort still completes its handshake, and its
  // window is dropped on the reference stream.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else if (request_issue) begin
      win_valid <= 1'b1;
    end else if (win_ready) begin
      win_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_sof <= 1'b0;
    end else if (request_issue) begin
      win_sof <= (request_count == 15'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      request_credit <= 2'd0;
    end else if (frame_go) begin
      request_credit <= 2'd2;
    end else begin
      request_credit <= request_credit + {1'b0, read_done[2] && !act_bypass && (request_count != tile_count)}
                                       - {1'b0, request_issue};
    end
  end

  // Count the requests of the frame
  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (!rst_n || frame_go || request_issue),
    .test_enable (gates_open),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n || frame_go) begin
      request_count <= '0;
    end else begin
      request_count <= request_count + 15'd1;
    end
  end

  // Residency
  logic field_release;

  // The last run read of a tile is issued at pixel (48, 31), so the macro is
  // free once pixel (56, 31) has taken that vector.
  assign field_release = pix_take && (pix_col == 6'd56) && (pix_row == 5'd31);
  assign mv_first_read = field_resident & ~field_asked;

  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      if (!rst_n || frame_go || abort || (field_release && (pix_buf == 1'(parity)))) begin
        field_asked[parity] <= 1'b0;
      end else if (mv_first_read[parity]) begin
        field_asked[parity] <= 1'b1;
      end
    end
  end

  // Work out the shared state for each value of the late events
  // abort and the takes settle several gates after the stream ports. The
  // state that they change is worked out for each of their values from the
  // registered state alone, and they select it last. Indices: a abort,
  // p pix_take, m mv_take, r ref_take, w win_ready.
  logic       frame_active_after    [2][2];
  logic       pix_tile_first_after  [2];
  logic       pix_buf_after         [2];
  logic       mv_buf_after          [2];
  logic       mv_fields_left_after  [2];
  logic [1:0] window_resident_after [2][2];
  logic [1:0] field_resident_after  [2][2];
  logic [1:0] field_ready_after     [2];
  logic [1:0] windows_pending_after [2][2];
  logic       pix_open_after        [2][2][2];
  logic       mv_open_after         [2][2][2];
  logic       ref_open_after        [2][2][2][2];

  // Step the tile and field position
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pix_tile_first_after[p] = !rst_n || frame_go || (1'(p) ? pix_tile_last : pix_tile_first);
      pix_buf_after[p]        = rst_n && !frame_go && (pix_buf ^ (1'(p) && pix_tile_last));
    end
    for (int m = 0; m < 2; m++) begin
      mv_buf_after[m] = rst_n && !frame_go && (mv_buf ^ (1'(m) && (mv_beat == 5'd31)));
      if (frame_go) begin
        mv_fields_left_after[m] = (tile_count != 15'd0);
      end else if (1'(m) && (mv_beat == 5'd31)) begin
        mv_fields_left_after[m] = (mv_field + 15'd1 != tile_count);
      end else begin
        mv_fields_left_after[m] = (mv_field != tile_count);
      end
    end
  end

  // Step the frame, the residency and the window count without an abort,
  // which clears all but the frame
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int a = 0; a < 2; a++) begin
        frame_active_after[a][p] = rst_n && (frame_go || (frame_active && !1'(a) && !(1'(p) && pix_tile_last && pix_last_tile)));
      end
      for (int parity = 0; parity < 2; parity++) begin
        if (!rst_n || frame_go || (1'(p) && (pix_col == 6'd56) && (pix_row == 5'd31) && (pix_buf == 1'(parity)))) begin
          field_ready_after[p][parity] = 1'b0;
          for (int m = 0; m < 2; m++) begin
            field_resident_after[p][m][parity] = 1'b0;
          end
        end else begin
          field_ready_after[p][parity] = field_ready[parity] || field_asked[parity];
          for (int m = 0; m < 2; m++) begin
            field_resident_after[p][m][parity] = field_resident[parity] || (1'(m) && (mv_beat == 5'd31) && (mv_buf == 1'(parity)));
          end
        end
        for (int r = 0; r < 2; r++) begin
          if (!rst_n || frame_go) begin
            window_resident_after[p][r][parity] = 1'b0;
          end else if (1'(r) && (ref_beat == 9'd479) && (ref_buf == 1'(parity))) begin
            window_resident_after[p][r][parity] = 1'b1;
          end else if (1'(p) && pix_tile_last && (pix_buf == 1'(parity))) begin
            window_resident_after[p][r][parity] = 1'b0;
          end else begin
            window_resident_after[p][r][parity] = window_resident[parity];
          end
        end
      end
    end
    for (int w = 0; w < 2; w++) begin
      for (int r = 0; r < 2; r++) begin
        windows_pending_after[w][r] = (!rst_n || frame_go) ? 2'd0
                                    : windows_pending + {1'b0, 1'(w) && win_valid && frame_active}
                                                      - {1'b0, 1'(r) && (ref_beat == 9'd479)};
      end
    end
  end

  // Open each stream in the next cycle
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int p = 0; p < 2; p++) begin
        for (int r = 0; r < 2; r++) begin
          pix_open_after[a][p][r] = frame_active_after[a][p]
                                 && (!pix_tile_first_after[p]
                                  || ((act_bypass || (!1'(a) && window_resident_after[p][r][pix_buf_after[p]]))
                                   && !1'(a) && field_ready_after[p][pix_buf_after[p]]));
        end
        for (int m = 0; m < 2; m++) begin
          mv_open_after[a][p][m] = frame_active_after[a][p] && mv_fields_left_after[m]
                                && !(!1'(a) && field_resident_after[p][m][mv_buf_after[m]]);
        end
        for (int w = 0; w < 2; w++) begin
          for (int r = 0; r < 2; r++) begin
            ref_open_after[a][p][w][r] = frame_active_after[a][p] && !1'(a) && (windows_pending_after[w][r] != 2'd0);
          end
        end
      end
    end
  end

  // Select by the takes, and by abort last
  // The values before the abort select are kept as nets, so that synthesis
  // leaves abort at the end and does not merge it into the take logic.
  (* keep *) logic       frame_active_case      [2];
  (* keep *) logic [1:0] window_resident_normal;
  (* keep *) logic [1:0] field_resident_normal;
  (* keep *) logic [1:0] field_ready_normal;
  (* keep *) logic [1:0] windows_pending_normal;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      frame_active_case[a] = frame_active_after[a][pix_take];
    end
  end

  assign window_resident_normal = window_resident_after[pix_take][ref_take];
  assign field_resident_normal  = field_resident_after[pix_take][mv_take];
  assign field_ready_normal     = field_ready_after[pix_take];
  assign windows_pending_normal = windows_pending_after[win_ready][ref_take];

  always_ff @(posedge clk) begin
    window_resident <= abort ? 2'b00 : window_resident_normal;
    field_resident  <= abort ? 2'b00 : field_resident_normal;
    field_ready     <= abort ? 2'b00 : field_ready_normal;
    windows_pending <= abort ? 2'd0 : windows_pending_normal;
  end

  // Register tready from the next cycle's state, so that no input reaches
  // the port within a cycle. The active set only changes between frames,
  // and the tile count is steady from the set load until the frame ends.
  (* keep *) logic pix_ready_after [2][2][4];
  (* keep *) logic mv_ready_after  [2][2][4];
  (* keep *) logic ref_ready_after [2][2][2][4];
  (* keep *) logic pix_ready_port  [2][2];
  (* keep *) logic mv_ready_port   [2][2];
  (* keep *) logic ref_ready_port  [2][2];
  (* keep *) logic pix_ready_case  [2];
  (* keep *) logic mv_ready_case   [2];
  (* keep *) logic ref_ready_case  [2];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int port = 0; port < 4; port++) begin
        for (int r = 0; r < 2; r++) begin
          pix_ready_after[a][r][port] = !pix_steps[port].held_next
                                     && (!(1'(a) ? pix_steps[port].run_aborted : pix_steps[port].run_normal)
                                      || pix_open_after[a][pix_steps[port].take][r]);
        end
        for (int p = 0; p < 2; p++) begin
          mv_ready_after[a][p][port] = !mv_steps[port].held_next
                                    && (!(1'(a) ? mv_steps[port].run_aborted : mv_steps[port].run_normal)
                                     || mv_open_after[a][p][mv_steps[port].take]);
          for (int w = 0; w < 2; w++) begin
            ref_ready_after[a][p][w][port] = !ref_steps[port].held_next
                                          && (!(1'(a) ? ref_steps[port].run_aborted : ref_steps[port].run_normal)
                                           || ref_open_after[a][p][w][ref_steps[port].take]);
          end
        end
      end
    end
  end

  // Select by the own ports, then by the other stream's take
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int take = 0; take < 2; take++) begin
        pix_ready_port[a][take] = pix_ready_after[a][take][{pix_in_tvalid, pix_in_tuser}];
        mv_ready_port[a][take]  = mv_ready_after[a][take][{mv_tvalid, mv_tuser}];
        ref_ready_port[a][take] = ref_ready_after[a][take][win_ready][{ref_tvalid, ref_tuser}];
      end
      pix_ready_case[a] = pix_ready_port[a][ref_take];
      mv_ready_case[a]  = mv_ready_port[a][pix_take];
      ref_ready_case[a] = ref_ready_port[a][pix_take];
    end
  end

  always_ff @(posedge clk) begin
    pix_ready <= pix_ready_case[abort];
    mv_ready  <= mv_ready_case[abort];
    ref_ready <= ref_ready_case[abort];
  end

  // Frame state
  logic [4:0] drain;

  assign abort      = pix_error || mv_error || ref_error;
  assign fill_clear = frame_go || abort;

  assign frame_active_next = frame_active_case[abort];

  always_ff @(posedge clk) begin
    frame_active <= frame_active_next;
  end

  // Count down until the last accepted pixel has left the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= '0;
    end else if (pix_take) begin
      drain <= 5'd17;
    end else if (drain != 5'd0) begin
      drain <= drain - 5'd1;
    end
  end

  assign core_idle = !frame_active && (drain == 5'd0) && !win_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_event <= '0;
    end else begin
      err_event <= {pix_marker_error || mv_marker_error || ref_marker_error,
                    mv_length_error, ref_length_error, pix_length_error};
    end
  end

`ifndef SYNTHESIS
  // Simulation checks start at the first reset, since a netlist or a random
  // start state holds any value before it.
  bit checks_on = 1'b0;
  always @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  // Each registered tready matches the state it was predicted for, and each
  // take matches the stream rules. Both hold only while the gates follow
  // their enables, so the checks pause while gates_open forces them open.
  always @(posedge clk) begin
    if (rst_n && checks_on && !gates_open) begin
      assert (pix_take == (pix_beat && (pix_user || !pix_first)));
      assert (mv_take == (mv_stream_beat && (mv_user || !mv_first)));
      assert (ref_take == (ref_stream_beat && (ref_user || !ref_first)));
      assert (pix_ready == (!pix_held && (!pix_run || pix_open)));
      assert (mv_ready == (!mv_held && (!mv_run || mv_open)));
      assert (ref_ready == (!ref_held && (!ref_run || ref_open)));
    end
  end
`endif

endmodule
