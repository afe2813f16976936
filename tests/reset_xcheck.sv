// Reset X check of a netlist

`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 64;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  logic         pix_in_tready;
  logic         ref_tready;
  logic         mv_tready;
  logic         win_valid;
  logic [13:0]  win_x;
  logic [13:0]  win_y;
  logic         win_sof;
  logic         pix_out_valid;
  logic [19:0]  pix_out_data;
  logic         pix_out_user;
  logic         pix_out_last;
  logic [31:0]  s_prdata;
  logic         s_pready;
  logic         s_pslverr;
  logic [11:0]  n_paddr;
  logic [2:0]   n_pprot;
  logic         n_penable;
  logic         n_pwrite;
  logic [31:0]  n_pwdata;
  logic [3:0]   n_pstrb;
  logic         n_fsync;
  logic         n_scan_en;
  logic         n_test_mode;
  logic [7:0]   n_scan_out;

  // Core clock at 800 ps (the 1.25 GHz grade), APB clock at 10 ns
  always #0.4 clk = ~clk;
  always #5 pclk = ~pclk;

  // Hold every input at its idle value, with known APB and test inputs
  zblend dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn), .psel(1'b0),
    .pix_in_tvalid(1'b0), .pix_in_tready(pix_in_tready), .pix_in_tdata('0),
    .pix_in_tuser(1'b0), .pix_in_tlast(1'b0),
    .ref_tvalid(1'b0), .ref_tready(ref_tready), .ref_tdata('0), .ref_tuser(1'b0),
    .ref_tlast(1'b0),
    .mv_tvalid(1'b0), .mv_tready(mv_tready), .mv_tdata('0), .mv_tuser(1'b0),
    .mv_tlast(1'b0),
    .win_valid(win_valid), .win_ready(1'b0), .win_x(win_x), .win_y(win_y),
    .win_sof(win_sof),
    .pix_out_valid(pix_out_valid), .pix_out_data(pix_out_data),
    .pix_out_user(pix_out_user), .pix_out_last(pix_out_last),
    .s_paddr(12'h0), .s_pprot(3'h0), .s_penable(1'b0), .s_pwrite(1'b0),
    .s_pwdata(32'h0), .s_pstrb(4'h0), .s_prdata(s_prdata), .s_pready(s_pready),
    .s_pslverr(s_pslverr), .s_fsync(1'b0), .s_scan_en(1'b0), .s_test_mode(1'b0),
    .s_scan_in(8'h00),
    .n_paddr(n_paddr), .n_pprot(n_pprot), .n_penable(n_penable), .n_pwrite(n_pwrite),
    .n_pwdata(n_pwdata), .n_pstrb(n_pstrb), .n_prdata(32'h0), .n_pready(1'b1),
    .n_pslverr(1'b0), .n_fsync(n_fsync), .n_scan_en(n_scan_en),
    .n_test_mode(n_test_mode), .n_scan_out(n_scan_out)
  );

  string names [$];
  int    x_samples [string];
  time   first_x [string];

  // Record one output at one sample
  function automatic void sample(string name, logic [63:0] value, bit checked);
    if (!x_samples.exists(name)) begin
      x_samples[name] = 0;
      if (checked)
        names.push_back(name);
    end
    if ($isunknown(value)) begin
      if (x_samples[name] == 0)
        first_x[name] = $time;
      x_samples[name]++;
    end
  endfunction

  // Sample every control output, and the data outputs for the log
  function automatic void sample_all();
    sample("pix_in_tready", pix_in_tready, 1);
    sample("ref_tready", ref_tready, 1);
    sample("mv_tready", mv_tready, 1);
    sample("win_valid", win_valid, 1);
    sample("win_sof", win_sof, 1);
    sample("pix_out_valid", pix_out_valid, 1);
    sample("pix_out_user", pix_out_user, 1);
    sample("pix_out_last", pix_out_last, 1);
    sample("s_pready", s_pready, 1);
    sample("s_pslverr", s_pslverr, 1);
    sample("n_fsync", n_fsync, 1);
    sample("n_paddr", n_paddr, 1);
    sample("n_pprot", n_pprot, 1);
    sample("n_penable", n_penable, 1);
    sample("n_pwrite", n_pwrite, 1);
    sample("n_pwdata", n_pwdata, 1);
    sample("n_pstrb", n_pstrb, 1);
    sample("n_scan_en", n_scan_en, 1);
    sample("n_test_mode", n_test_mode, 1);
    sample("win_x", win_x, 0);
    sample("win_y", win_y, 0);
    sample("pix_out_data", pix_out_data, 0);
    sample("s_prdata", s_prdata, 0);
    sample("n_scan_out", n_scan_out, 0);
  endfunction

  initial begin
    int errors;
    string list;

    // Assert both resets for a few APB cycles, then release them
    $display("reset_xcheck: resets asserted for %0d pclk cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    rst_n = 1;
    presetn = 1;
    $display("reset_xcheck: resets released at %0t", $time);

    // Sample at every core clock edge for the check window
    fork
      repeat (CHECK_CYCLES) @(posedge pclk);
      forever begin
        @(negedge clk);
        sample_all();
      end
    join_any
    disable fork;

    foreach (names[i])
      list = {list, " ", names[i]};
    $display("reset_xcheck: checked over %0d pclk cycles:%s", CHECK_CYCLES, list);

    errors = 0;
    foreach (names[i]) begin
      if (x_samples[names[i]] == 0) begin
        $display("reset_xcheck: %s known", names[i]);
      end else begin
        $error("reset_xcheck: %s is X in %0d samples, first at %0t", names[i],
               x_samples[names[i]], first_x[names[i]]);
        errors++;
      end
      x_samples.delete(names[i]);
    end

    // Report the data outputs without judging them
    foreach (x_samples[name]) begin
      if (x_samples[name] == 0)
        $display("reset_xcheck: %s not checked, known", name);
      else
        $display("reset_xcheck: %s not checked, X in %0d samples", name, x_samples[name]);
    end

    if (errors == 0)
      $display("reset_xcheck: PASS, %0d outputs known after reset", names.size());
    else
      $display("reset_xcheck: FAIL, %0d of %0d outputs X after reset", errors, names.size());
    $finish;
  end

endmodule
