// Stream agent of one blender instance

package zblend_bench_pkg;
  import zblend_model_pkg::*;

  // DMA faults, by window ordinal within a frame
  localparam int DMA_EARLY_LAST = 1;
  localparam int DMA_LATE_LAST  = 2;
  localparam int DMA_NO_SOF     = 3;
  localparam int DMA_EXTRA_SOF  = 4;
  // In place of the window, the first beat of the next frame's first window, with random data
  // (arg 0) or the complement of the last such beat (arg 1)
  localparam int DMA_NEXT_FIRST = 5;
  // The first window of a frame whose first beat went out early: beats 1 to 479
  localparam int DMA_SENT_EARLY = 6;

  // One frame's beats on one stream: {user, last, data}
  class zb_stream;
    string      label;
    bit [129:0] beats[$];
    longint     accept_cycle[$];
    int         gate[$];
    zb_stream   link;
    int         sent;
    bit         first_held;
    // No beat is offered before this cycle
    longint     not_before;
    // Idle cycles of line blanking between the job's first and last accepted beats
    longint     blanked;

    function new(string label = "");
      this.label = label;
      not_before = 0;
      blanked = 0;
    endfunction

    function void add(bit user, bit last, bit [127:0] data, int gate_count = -1);
      beats.push_back({user, last, data});
      gate.push_back(gate_count);
    endfunction

    function bit done();
      return sent >= beats.size();
    endfunction

    // The cycle in which beat i counts as accepted. Beat 0 that waited in the holding register
    // counts from the edge where it left, one cycle before beat 1 was taken.
    function longint taken(int i);
      if (i == 0 && first_held && accept_cycle.size() > 1)
        return accept_cycle[1] - 1;
      return accept_cycle[i];
    endfunction
  endclass

  // One started frame and the sets that it may run with
  class zb_expect;
    int        id;
    zb_active  candidates[$];
    zb_result  results[$];
    bit        computed;
    bit [19:0] current[];
    bit [31:0] fields[];
    zb_stream  pix;
    zb_stream  mv;
    int        n_out;
    int        n_win;
    bit        may_cut;
    bit        closed;
    bit        failed;
    bit        first_beat_held;
    bit [127:0] first_beat;

    function int tiles();
      return candidates[0].tiles_x * candidates[0].tiles_y;
    endfunction

    function int pixels();
      return tiles() * TILE_PIXELS;
    endfunction

    function bit complete();
      return n_out == pixels();
    endfunction
  endclass
endpackage

module zblend_agent
  import zblend_model_pkg::*;
  import zblend_bench_pkg::*;
#(
  parameter string NAME = "dut"
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         pix_in_tvalid,
  input  logic         pix_in_tready,
  output logic [19:0]  pix_in_tdata,
  output logic         pix_in_tuser,
  output logic         pix_in_tlast,
  output logic         ref_tvalid,
  input  logic         ref_tready,
  output logic [127:0] ref_tdata,
  output logic         ref_tuser,
  output logic         ref_tlast,
  output logic         mv_tvalid,
  input  logic         mv_tready,
  output logic [31:0]  mv_tdata,
  output logic         mv_tuser,
  output logic         mv_tlast,
  input  logic         win_valid,
  output logic         win_ready,
  input  logic [13:0]  win_x,
  input  logic [13:0]  win_y,
  input  logic         win_sof,
  input  logic         pix_out_valid,
  input  logic [19:0]  pix_out_data,
  input  logic         pix_out_user,
  input  logic         pix_out_last
);

  longint   cycle;
  int       errors;
  int       pix_stall;
  int       mv_stall;
  int       ref_stall;
  int       win_stall;
  // Line blanking of the pixel source, in thousandths of the pixel cycles, and the cycles from a
  // window request to the first beat that the DMA may offer
  int       blank_permille;
  int       fill_latency;
  int       blank_carry;
  int       blank_left;
  int       latency;
  int       frames_checked;

  zb_stream pix_jobs[$];
  zb_stream mv_jobs[$];
  zb_stream ref_jobs[$];
  zb_expect frames[$];
  int       out_ptr;
  int       win_ptr;
  int       dma_fault_kind[int];
  int       dma_fault_arg[int];
  zb_dram   ref_frame;
  zb_dram   out_frame;
  int       windows_served;
  longint   last_output_cycle;
  bit       early_sent;
  bit [127:0] early_beat;
  // Set while the block's s_test_mode is 1, where rst_n acts without its synchronizer
  bit       direct_reset;

  bit       pix_busy;
  bit       mv_busy;
  bit       ref_busy;
  bit       flush_pending;
  bit       win_held;
  bit [28:0] win_held_value;
  bit [2:0] reset_history;
  bit       out_hold_known;
  bit       hold_in_reset;
  bit       reset_hold_known;
  bit [19:0] reset_hold_data;
  int       reset_hold_errors;
  bit [19:0] out_hold_data;
  longint   between_cycles;
  int       between_errors;

  // +hold_in_reset also holds the output to the interface through a core reset
  initial
    hold_in_reset = $test$plusargs("hold_in_reset");

  initial begin
    cycle = 0;
    errors = 0;
    out_ptr = -1;
    win_ptr = -1;
    latency = -1;
    early_sent = 0;
    early_beat = 0;
    direct_reset = 0;
    blank_permille = 0;
    fill_latency = 0;
    blank_carry = 0;
    blank_left = 0;
    ref_frame = new();
    out_frame = new();
    out_frame.randomize_all();
    ref_frame = out_frame.copy();
    pix_in_tvalid = 0;
    ref_tvalid = 0;
    mv_tvalid = 0;
    win_ready = 0;
    pix_in_tdata = 0;
    pix_in_tuser = 0;
    pix_in_tlast = 0;
    ref_tdata = 0;
    ref_tuser = 0;
    ref_tlast = 0;
    mv_tdata = 0;
    mv_tuser = 0;
    mv_tlast = 0;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("ERROR %s @%0t cycle %0d: %s", NAME, $time, cycle, text);
  endfunction

  // Controls for the tests
  function automatic void flush();
    pix_jobs.delete();
    mv_jobs.delete();
    ref_jobs.delete();
    dma_fault_kind.delete();
    dma_fault_arg.delete();
    early_sent = 0;
    blank_carry = 0;
    blank_left = 0;
    flush_pending = 1;
  endfunction

  function automatic void push_pixels(zb_stream job);
    pix_jobs.push_back(job);
  endfunction

  function automatic void push_fields(zb_stream job);
    mv_jobs.push_back(job);
  endfunction

  function automatic void push_window_beats(zb_stream job);
    ref_jobs.push_back(job);
  endfunction

  function automatic void dma_fault(int ordinal, int kind, int arg = 0);
    dma_fault_kind[ordinal] = kind;
    dma_fault_arg[ordinal] = arg;
  endfunction

  function automatic void add_expect(zb_expect frame);
    frame.id = frames.size();
    frames.push_back(frame);
  endfunction

  function automatic bit sources_idle();
    return pix_jobs.size() == 0 && mv_jobs.size() == 0 && ref_jobs.size() == 0 &&
           !pix_busy && !mv_busy && !ref_busy;
  endfunction

  // Snapshot the previous output and compute the candidates
  function automatic void compute(zb_expect frame);
    if (frame.computed)
      return;
    ref_frame = out_frame.copy();
    foreach (frame.candidates[i])
      frame.results.push_back(zb_model::run_frame(frame.candidates[i], frame.current,
                                                  frame.fields, ref_frame, frame.first_beat_held,
                                                  frame.first_beat));
    frame.computed = 1;
  endfunction

  function automatic int next_open(int after);
    for (int i = after + 1; i < frames.size(); i++)
      if (!frames[i].closed)
        return i;
    return -1;
  endfunction

  // Keep the candidates that match one observation
  function automatic void narrow(zb_expect frame, bit [31:0] seen, int index, bit window,
                                 string what);
    zb_active  kept_sets[$];
    zb_result  kept_results[$];
    foreach (frame.results[i]) begin
      bit match;
      if (window)
        match = !frame.results[i].active.bypass && index < frame.results[i].tiles() &&
                frame.results[i].win_x[index] == seen[13:0] &&
                frame.results[i].win_y[index] == seen[27:14];
      else
        match = index < frame.results[i].out.size() && frame.results[i].out[index] == seen[19:0];
      if (match) begin
        kept_sets.push_back(frame.candidates[i]);
        kept_results.push_back(frame.results[i]);
      end
    end
    if (kept_results.size() > 0) begin
      frame.candidates = kept_sets;
      frame.results = kept_results;
      return;
    end
    frame.failed = 1;
    if (window)
      fail($sformatf("frame %0d window %0d: got x=%0d y=%0d, expected x=%0d y=%0d (%s)", frame.id,
                     index, $signed(seen[13:0]), $signed(seen[27:14]),
                     (frame.results[0].active.bypass || index >= frame.results[0].tiles()) ? 0 :
                     $signed(frame.results[0].win_x[index]),
                     (frame.results[0].active.bypass || index >= frame.results[0].tiles()) ? 0 :
                     $signed(frame.results[0].win_y[index]), what));
    else begin
      int x;
      int y;
      zb_model::position(frame.candidates[0].tiles_x, index, x, y);
      fail($sformatf("frame %0d pixel %0d (x %0d, y %0d): got Y=%0d C=%0d, expected Y=%0d C=%0d",
                     frame.id, index, x, y, seen[9:0], seen[19:10],
                     index < frame.results[0].out.size() ? frame.results[0].out[index][9:0] : 0,
                     index < frame.results[0].out.size() ? frame.results[0].out[index][19:10] : 0));
    end
  endfunction

  // Window of the DMA for one request, with any planted fault
  function automatic zb_stream window_job(bit [13:0] x, bit [13:0] y, bit sof, int ordinal,
                                          zb_expect frame);
    zb_stream job;
    zb_window win;
    int count;
    int kind;
    int arg;
    job = new($sformatf("window %0d", ordinal));
    win = zb_window::fetch(ref_frame, frame.candidates[0].width(),
                           frame.candidates[0].height(), x, y);
    kind = dma_fault_kind.exists(ordinal) ? dma_fault_kind[ordinal] : 0;
    arg = dma_fault_arg.exists(ordinal) ? dma_fault_arg[ordinal] : 0;
    count = WINDOW_BEATS;
    if (kind == DMA_EARLY_LAST)
      count = arg + 1;
    if (kind == DMA_LATE_LAST)
      count = WINDOW_BEATS + arg;
    if (kind == DMA_NEXT_FIRST) begin
      // Send a first beat with its marker, and nothing of this window
      early_beat = (arg == 1) ? ~early_beat : {$urandom, $urandom, $urandom, $urandom};
      early_sent = 1;
      job.label = $sformatf("next frame's first beat, in place of window %0d", ordinal);
      job.add(1, 0, early_beat);
      count = 0;
    end
    if (kind == DMA_SENT_EARLY) begin
      if (!early_sent)
        fail($sformatf("window %0d: answered as sent early, but no beat went out early", ordinal));
      early_sent = 0;
      job.label = $sformatf("window %0d, first beat sent early", ordinal);
    end
    for (int n = (kind == DMA_SENT_EARLY) ? 1 : 0; n < count; n++) begin
      bit user;
      bit last;
      user = (n == 0) && ((sof && kind != DMA_NO_SOF) || kind == DMA_EXTRA_SOF);
      last = (n == count - 1);
      job.add(user, last, (n < WINDOW_BEATS) ? win.beat(n) : 128'(n));
    end
    dma_fault_kind.delete(ordinal);
    dma_fault_arg.delete(ordinal);
    return job;
  endfunction

  // Check a window request and queue its window
  function automatic void take_window();
    zb_expect frame;
    int ordinal;
    if (seen_win_sof) begin
      win_ptr = next_open(win_ptr);
      if (win_ptr < 0) begin
        fail("window request with win_sof but no frame started");
        return;
      end
      // The block holds an early first beat as beat 0 of this window, with its data
      if (early_sent && dma_fault_kind.exists(0) && dma_fault_kind[0] == DMA_SENT_EARLY) begin
        frames[win_ptr].first_beat_held = 1;
        frames[win_ptr].first_beat = early_beat;
      end
      compute(frames[win_ptr]);
      frames[win_ptr].n_win = 0;
    end else if (win_ptr < 0 || frames[win_ptr].closed) begin
      fail($sformatf("window request (%0d, %0d) outside a frame", $signed(seen_win_x), $signed(seen_win_y)));
      return;
    end
    frame = frames[win_ptr];
    ordinal = frame.n_win;
    if (ordinal >= frame.tiles())
      fail($sformatf("frame %0d: window request %0d beyond %0d tiles", frame.id, ordinal,
                     frame.tiles()));
    else if (!frame.failed)
      narrow(frame, {4'd0, seen_win_y, seen_win_x}, ordinal, 1, "window request");
    frame.n_win++;
    // After sending a first beat early the DMA answers no earlier request
    if (early_sent && !seen_win_sof) begin
      $display("[%0t] %s: window %0d of frame %0d not sent, the next frame has begun", $time,
               NAME, ordinal, frame.id);
      return;
    end
    ref_jobs.push_back(window_job(seen_win_x, seen_win_y, seen_win_sof, ordinal, frame));
    ref_jobs[$].not_before = cycle + fill_latency;
    windows_served++;
  endfunction

  // Check an output pixel and keep it as the next reference
  function automatic void take_output();
    zb_expect frame;
    int index;
    int x;
    int y;
    if (seen_pix_out_user) begin
      out_ptr = next_open(out_ptr);
      if (out_ptr < 0) begin
        fail("pix_out_user with no frame started");
        return;
      end
      compute(frames[out_ptr]);
      frames[out_ptr].n_out = 0;
    end else if (out_ptr < 0 || frames[out_ptr].closed) begin
      fail("output pixel outside a frame");
      return;
    end
    frame = frames[out_ptr];
    index = frame.n_out;
    if (index >= frame.pixels()) begin
      fail($sformatf("frame %0d: output pixel %0d beyond the frame", frame.id, index));
      return;
    end
    if (!frame.failed)
      narrow(frame, {12'd0, seen_pix_out_data}, index, 0, "output");
    if (seen_pix_out_last != (index % TILE_PIXELS == TILE_PIXELS - 1))
      fail($sformatf("frame %0d pixel %0d: pix_out_last=%0d", frame.id, index, seen_pix_out_last));
    if (index < frame.pix.accept_cycle.size()) begin
      longint gap;
      gap = cycle - frame.pix.accept_cycle[index] - 1;
      // A frame's pixel 0 may have waited in the holding register. It then counts as accepted
      // at the edge where it left the register, one cycle before pixel 1 was taken.
      if (index == 0 && gap != 16 && frame.pix.accept_cycle.size() > 1)
        gap = cycle - (frame.pix.accept_cycle[1] - 1) - 1;
      if (latency < 0)
        latency = int'(gap);
      if (gap != 16)
        fail($sformatf("frame %0d pixel %0d: latency %0d cycles, expected 16", frame.id, index,
                       gap));
    end else
      fail($sformatf("frame %0d pixel %0d: output before its input was accepted", frame.id, index));
    zb_model::position(frame.candidates[0].tiles_x, index, x, y);
    out_frame.put(x, y, seen_pix_out_data);
    frame.n_out++;
    last_output_cycle = cycle;
    if (frame.complete())
      frames_checked++;
  endfunction

  // Decide whether a stream offers its next beat
  function automatic bit can_offer(zb_stream job, int stall);
    if (cycle < job.not_before)
      return 0;
    if (job.link != null && job.gate[job.sent] >= 0 && job.link.sent < job.gate[job.sent])
      return 0;
    return $urandom_range(99) >= stall;
  endfunction

  // Sample the block's outputs mid-cycle, where they are settled. The values seen at a falling
  // edge are the ones that the next rising edge takes, and a core reset clears them at once.
  logic        seen_pix_in_tready;
  logic        seen_ref_tready;
  logic        seen_mv_tready;
  logic        seen_win_valid;
  logic [13:0] seen_win_x;
  logic [13:0] seen_win_y;
  logic        seen_win_sof;
  logic        seen_pix_out_valid;
  logic [19:0] seen_pix_out_data;
  logic        seen_pix_out_user;
  logic        seen_pix_out_last;
  logic        seen_rst_n;

  realtime     reset_fall_time = -1.0;

  function automatic void clear_in_reset();
    seen_rst_n = 0;
    seen_pix_in_tready = 0;
    seen_ref_tready = 0;
    seen_mv_tready = 0;
    seen_win_valid = 0;
    seen_pix_out_valid = 0;
  endfunction

  // A core reset that falls at the sampling edge itself counts as falling just after the sample.
  // Either process may run first in that time step, and the block's outputs may not have settled
  // yet, so both clear what the reset clears.
  always @(negedge clk) begin
    seen_rst_n = rst_n;
    seen_pix_in_tready = pix_in_tready;
    seen_ref_tready = ref_tready;
    seen_mv_tready = mv_tready;
    seen_win_valid = win_valid;
    seen_win_x = win_x;
    seen_win_y = win_y;
    seen_win_sof = win_sof;
    seen_pix_out_valid = pix_out_valid;
    seen_pix_out_data = pix_out_data;
    seen_pix_out_user = pix_out_user;
    seen_pix_out_last = pix_out_last;
    if (!rst_n && $realtime == reset_fall_time)
      clear_in_reset();
  end

  always @(negedge rst_n) begin
    reset_fall_time = $realtime;
    clear_in_reset();
  end

  always @(posedge clk) begin
    bit in_reset;
    bit edge_rst_n;
    cycle++;

    // Check the outputs in reset
    // A core reset that falls at this rising edge counts as falling just after it. If its own
    // process has not run yet, the falling-edge sample of rst_n still reads 1.
    edge_rst_n = rst_n || seen_rst_n;
    reset_history = {reset_history[1:0], edge_rst_n};
    in_reset = (reset_history != 3'b111);
    if (direct_reset)
      in_reset = !edge_rst_n || !seen_rst_n;
    if (in_reset && cycle > 3) begin
      if (seen_pix_in_tready || seen_ref_tready || seen_mv_tready)
        fail($sformatf("tready high in reset (pix %0d ref %0d mv %0d)", seen_pix_in_tready, seen_ref_tready,
                       seen_mv_tready));
      if (seen_win_valid || seen_pix_out_valid)
        fail($sformatf("win_valid=%0d pix_out_valid=%0d in reset", seen_win_valid, seen_pix_out_valid));
      win_held = 0;
    end

    if (flush_pending) begin
      pix_busy = 0;
      mv_busy = 0;
      ref_busy = 0;
      flush_pending = 0;
    end else begin
      // Count accepted beats
      if (pix_busy && pix_in_tvalid && seen_pix_in_tready) begin
        pix_jobs[0].accept_cycle.push_back(cycle);
        pix_jobs[0].sent++;
        // Idle after each line of a tile, carrying the fraction of a cycle to the next line
        if (blank_permille > 0 && pix_jobs[0].sent % TILE_W == 0) begin
          blank_carry += TILE_W * blank_permille;
          blank_left += blank_carry / 1000;
          blank_carry = blank_carry % 1000;
        end
        if (pix_jobs[0].done())
          void'(pix_jobs.pop_front());
        pix_busy = 0;
      end
      if (mv_busy && mv_tvalid && seen_mv_tready) begin
        mv_jobs[0].accept_cycle.push_back(cycle);
        mv_jobs[0].sent++;
        if (mv_jobs[0].done())
          void'(mv_jobs.pop_front());
        mv_busy = 0;
      end
      if (ref_busy && ref_tvalid && seen_ref_tready) begin
        ref_jobs[0].sent++;
        if (ref_jobs[0].done())
          void'(ref_jobs.pop_front());
        ref_busy = 0;
      end
    end

    // Check the window request handshake
    if (!in_reset) begin
      if (win_held && (!seen_win_valid || win_held_value != {seen_win_sof, seen_win_y, seen_win_x}))
        fail("window request changed while it waited for win_ready");
      if (seen_win_valid && win_ready)
        take_window();
      win_held = seen_win_valid && !win_ready;
      win_held_value = {seen_win_sof, seen_win_y, seen_win_x};
    end
    win_ready <= ($urandom_range(99) >= win_stall);

    // Check the output through a core reset
    // The sample in which the reset falls may still show the pixel that it cut off. From the
    // next sample on, the data keeps that value and user and last are 0.
    if (hold_in_reset && in_reset && cycle > 3) begin
      if (!reset_hold_known) begin
        reset_hold_known = 1;
        reset_hold_data = seen_pix_out_data;
      end else if (seen_pix_out_user || seen_pix_out_last || seen_pix_out_data != reset_hold_data) begin
        reset_hold_errors++;
        fail($sformatf("in reset: pix_out_data=0x%05h user=%0d last=%0d, expected data 0x%05h, user 0 last 0",
                       seen_pix_out_data, seen_pix_out_user, seen_pix_out_last, reset_hold_data));
      end
    end else
      reset_hold_known = 0;

    // Check the output between pixels: the data keeps the last pixel's value, and user and last
    // are 0. Before the first pixel after a reset only user and last are checked.
    if (in_reset)
      out_hold_known = 0;
    else if (!seen_pix_out_valid) begin
      between_cycles++;
      if (seen_pix_out_user || seen_pix_out_last ||
          (out_hold_known && seen_pix_out_data != out_hold_data)) begin
        between_errors++;
        fail($sformatf("between pixels: pix_out_data=0x%05h user=%0d last=%0d, expected %s user 0 last 0",
                       seen_pix_out_data, seen_pix_out_user, seen_pix_out_last,
                       out_hold_known ? $sformatf("data 0x%05h,", out_hold_data) : "any data,"));
      end
    end else begin
      out_hold_known = 1;
      out_hold_data = seen_pix_out_data;
    end

    if (seen_pix_out_valid && !in_reset)
      take_output();

    // Check that a tile's pixels are never held back. Pixel 1 of a frame may wait while pixel 0
    // is in the holding register.
    if (!in_reset && !flush_pending && pix_busy && pix_in_tvalid && !seen_pix_in_tready &&
        pix_jobs[0].sent == 1)
      pix_jobs[0].first_held = 1;
    if (!in_reset && !flush_pending && pix_busy && pix_in_tvalid && !seen_pix_in_tready &&
        pix_jobs[0].sent % TILE_PIXELS != 0 && pix_jobs[0].sent != 1)
      fail($sformatf("%s: pix_in_tready low at pixel %0d, inside a tile", pix_jobs[0].label,
                     pix_jobs[0].sent));

    // Offer the next beats
    if (!pix_busy && blank_left > 0) begin
      blank_left--;
      if (pix_jobs.size() > 0 && pix_jobs[0].sent > 0)
        pix_jobs[0].blanked++;
    end else if (!pix_busy && pix_jobs.size() > 0 && can_offer(pix_jobs[0], pix_stall)) begin
      bit [129:0] beat;
      beat = pix_jobs[0].beats[pix_jobs[0].sent];
      pix_in_tdata <= beat[19:0];
      pix_in_tlast <= beat[128];
      pix_in_tuser <= beat[129];
      pix_busy = 1;
    end
    pix_in_tvalid <= pix_busy;

    if (!mv_busy && mv_jobs.size() > 0 && can_offer(mv_jobs[0], mv_stall)) begin
      bit [129:0] beat;
      beat = mv_jobs[0].beats[mv_jobs[0].sent];
      mv_tdata <= beat[31:0];
      mv_tlast <= beat[128];
      mv_tuser <= beat[129];
      mv_busy = 1;
    end
    mv_tvalid <= mv_busy;

    if (!ref_busy && ref_jobs.size() > 0 && can_offer(ref_jobs[0], ref_stall)) begin
      bit [129:0] beat;
      beat = ref_jobs[0].beats[ref_jobs[0].sent];
      ref_tdata <= beat[127:0];
      ref_tlast <= beat[128];
      ref_tuser <= beat[129];
      ref_busy = 1;
    end
    ref_tvalid <= ref_busy;
  end

endmodule
