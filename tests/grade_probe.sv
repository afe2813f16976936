// Frame sync and W1C case probe

// Bound into every zblend instance. It reports where each frame sync within
// 40 ns of a core reset release meets the reload, and where each W1C of
// ERROR.FSYNC falls against the pclk edge that sets the bit. The script that
// runs it judges the lines.
module grade_probe (
  input logic clk,
  input logic pclk,
  input logic rst_n,
  input logic core_rst_n,
  input logic fsync_rise,
  input logic need,
  input logic load,
  input logic busy,
  input logic fsync_set,
  input logic fsync_clear
);

  realtime     release_time = -1.0e9;
  longint      pclk_edge = 0;
  longint      last_set = -100;
  longint      last_clear = -100;
  int unsigned offsets[5] = '{0, 0, 0, 0, 0};
  string       path;

  initial begin
    path = $sformatf("%m");
  end

  // Note each release of the core reset at the pin
  always @(posedge rst_n) begin
    release_time = $realtime;
  end

  // Classify each frame sync shortly after a release against the reload
  always @(posedge clk) begin
    if (core_rst_n && load && $realtime - release_time < 40.0) begin
      $display("grade_probe: reload %s %0.3f ns", path, $realtime - release_time);
    end
    if (core_rst_n && fsync_rise && $realtime - release_time < 40.0) begin
      string where;
      if (need) begin
        where = "before_reload";
      end else if (busy) begin
        where = "in_load";
      end else begin
        where = "after_reload";
      end
      $display("grade_probe: sync %s %0.3f ns %s", path, $realtime - release_time, where);
    end
  end

  // Place each W1C of FSYNC within two pclk edges of a set edge
  always @(posedge pclk) begin
    pclk_edge++;
    if (fsync_set) begin
      last_set = pclk_edge;
    end
    if (fsync_clear) begin
      last_clear = pclk_edge;
    end
    if (fsync_set && fsync_clear) begin
      offsets[2]++;
      $display("grade_probe: w1c %s offset 0 at %0t", path, $time);
    end else if (fsync_set && pclk_edge - last_clear <= 2) begin
      offsets[2 - (pclk_edge - last_clear)]++;
      $display("grade_probe: w1c %s offset %0d at %0t", path, -(pclk_edge - last_clear), $time);
    end else if (fsync_clear && pclk_edge - last_set <= 2) begin
      offsets[2 + (pclk_edge - last_set)]++;
      $display("grade_probe: w1c %s offset %0d at %0t", path, pclk_edge - last_set, $time);
    end
  end

  final begin
    $display("grade_probe: w1c_offsets %s %0d %0d %0d %0d %0d", path, offsets[0], offsets[1],
             offsets[2], offsets[3], offsets[4]);
  end

endmodule

bind zblend grade_probe probe (
  .clk         (clk),
  .pclk        (pclk),
  .rst_n       (rst_n),
  .core_rst_n  (core_rst_n),
  .fsync_rise  (u_shadow_regs.fsync_rise),
  .need        (u_shadow_regs.need_q),
  .load        (u_shadow_regs.load),
  .busy        (u_shadow_regs.busy),
  .fsync_set   (u_apb_regs.error_set[4]),
  .fsync_clear (u_apb_regs.error_clear[4])
);
