// Refused and idle writes to the programmed set

module mutant_set_write_tb;

  localparam logic [11:0] ADDR_COMMIT = 12'h100;
  localparam logic [11:0] ADDR_STATUS = 12'h104;
  localparam logic [11:0] ADDR_INFO   = 12'h10C;
  localparam logic [11:0] ADDR_COEF   = 12'h400;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic        psel = 1'b0;
  logic [11:0] paddr = '0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic        fsync = 1'b0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;

  int errors = 0;

  always #0.4545 clk = !clk;
  always #5 pclk = !pclk;

  // Streams idle, the instance above tied off as the parent ties it
  /* verilator lint_off PINCONNECTEMPTY */
  zblend dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .pix_in_tvalid (1'b0),
    .pix_in_tready (),
    .pix_in_tdata  (20'd0),
    .pix_in_tuser  (1'b0),
    .pix_in_tlast  (1'b0),
    .ref_tvalid    (1'b0),
    .ref_tready    (),
    .ref_tdata     (128'd0),
    .ref_tuser     (1'b0),
    .ref_tlast     (1'b0),
    .mv_tvalid     (1'b0),
    .mv_tready     (),
    .mv_tdata      (32'd0),
    .mv_tuser      (1'b0),
    .mv_tlast      (1'b0),
    .win_valid     (),
    .win_ready     (1'b0),
    .win_x         (),
    .win_y         (),
    .win_sof       (),
    .pix_out_valid (),
    .pix_out_data  (),
    .pix_out_user  (),
    .pix_out_last  (),
    .s_paddr       (paddr),
    .s_pprot       (3'd0),
    .s_penable     (penable),
    .s_pwrite      (pwrite),
    .s_pwdata      (pwdata),
    .s_pstrb       (pstrb),
    .s_prdata      (prdata),
    .s_pready      (pready),
    .s_pslverr     (pslverr),
    .s_fsync       (fsync),
    .s_scan_en     (1'b0),
    .s_test_mode   (1'b0),
    .s_scan_in     (8'd0),
    .n_paddr       (),
    .n_pprot       (),
    .n_penable     (),
    .n_pwrite      (),
    .n_pwdata      (),
    .n_pstrb       (),
    .n_prdata      (32'd0),
    .n_pready      (1'b1),
    .n_pslverr     (1'b0),
    .n_fsync       (),
    .n_scan_en     (),
    .n_test_mode   (),
    .n_scan_out    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // One APB transfer with every strobe set on a write
  // Inputs change 1 ns after a pclk edge and the response is sampled at the
  // falling edge, so that no input races the edge that samples it.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
    int waits = 0;
    @(posedge pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? data : 32'd0;
    pstrb   = write ? 4'hF : 4'h0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    do begin
      @(negedge pclk);
      waits++;
    end while (!pready && waits < 100);
    read_data = prdata;
    error     = pslverr;
    if (!pready) begin
      $display("mutant_set_write: transfer to 0x%03h never completed", address);
      errors++;
    end
    @(posedge pclk);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_word(logic [11:0] address, logic [31:0] data, bit expect_error);
    logic [31:0] read_data;
    logic        error;
    transfer(1'b1, address, data, read_data, error);
    if (error !== expect_error) begin
      $display("mutant_set_write: write 0x%03h = 0x%08h: PSLVERR %b, expected %b", address, data,
               error, expect_error);
      errors++;
    end
  endtask

  task automatic read_word(logic [11:0] address, output logic [31:0] data);
    logic error;
    transfer(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0) begin
      $display("mutant_set_write: read 0x%03h: PSLVERR %b", address, error);
      errors++;
    end
  endtask

  task automatic wait_not_pending();
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      read_word(ADDR_STATUS, status);
      if (status[0] === 1'b0) begin
        return;
      end
    end
    $display("mutant_set_write: STATUS.PENDING stayed set");
    errors++;
  endtask

  // Every set word keeps the value that it read back after its last accepted
  // write. A word found changed is counted and then kept as read, so that each
  // step counts only its own changes.
  logic [11:0] words[$];
  logic [31:0] kept[$];

  task automatic check_kept(string step);
    logic [31:0] data;
    int changed = 0;
    foreach (words[i]) begin
      read_word(words[i], data);
      if (data !== kept[i]) begin
        if (changed < 8) begin
          $display("mutant_set_write: %s: 0x%03h reads 0x%08h, expected 0x%08h", step, words[i],
                   data, kept[i]);
        end
        changed++;
        kept[i] = data;
      end
    end
    $display("mutant_set_write: %s: %0d of %0d set words changed", step, changed, words.size());
    errors += changed;
  endtask

  // Rest the idle bus on each set word, with data and strobes driven
  task automatic rest_on_words();
    foreach (words[i]) begin
      @(posedge pclk);
      #1;
      pwrite = 1'b1;
      paddr  = words[i];
      pwdata = ~kept[i];
      pstrb  = 4'hF;
      repeat (3) @(posedge pclk);
    end
  endtask

  function automatic logic [31:0] pattern(int index);
    return 32'h1234_5678 ^ (32'(index) * 32'h9E37_79B9);
  endfunction

  initial begin
    logic [31:0] data;
    int phases;

    // Release both resets and wait for the reset reload
    $display("mutant_set_write: resets");
    repeat (4) @(posedge pclk);
    #3.1 presetn = 1'b1;
    #2.3 rst_n = 1'b1;
    wait_not_pending();

    // List the set words from the register map
    read_word(ADDR_INFO, data);
    phases = int'(data[7:0]);
    words = '{12'h000, 12'h004, 12'h008};
    for (int k = 0; k < 6; k++) begin
      words.push_back(12'h010 + 12'(4 * k));
      words.push_back(12'h030 + 12'(4 * k));
    end
    for (int k = 0; k < 3; k++) begin
      words.push_back(12'h050 + 12'(4 * k));
      words.push_back(12'h060 + 12'(4 * k));
    end
    for (int k = 0; k < 4; k++) begin
      words.push_back(12'h080 + 12'(4 * k));
    end
    for (int p = 0; p < phases; p++) begin
      words.push_back(ADDR_COEF + 12'(4 * p));
    end
    $display("mutant_set_write: %0d set words, %0d coefficient phases", words.size(), phases);

    // Write every set word and keep what it reads back
    foreach (words[i]) begin
      write_word(words[i], pattern(i), 1'b0);
    end
    foreach (words[i]) begin
      read_word(words[i], data);
      kept.push_back(data);
    end

    rest_on_words();
    check_kept("idle bus, no load pending");

    // Request a load, which stays pending until s_fsync
    write_word(ADDR_COMMIT, 32'd1, 1'b0);
    read_word(ADDR_STATUS, data);
    if (data[0] !== 1'b1) begin
      $display("mutant_set_write: STATUS.PENDING not set after COMMIT");
      errors++;
    end

    // Write every set word while the load is pending, each refused
    foreach (words[i]) begin
      write_word(words[i], ~kept[i], 1'b1);
    end
    check_kept("refused writes");

    rest_on_words();
    check_kept("idle bus, load pending");

    // Serve the load
    @(posedge clk);
    #0.2 fsync = 1'b1;
    repeat (2) @(posedge clk);
    #0.2 fsync = 1'b0;
    wait_not_pending();
    check_kept("after the load");

    if (errors == 0) begin
      $display("mutant_set_write: PASS");
    end else begin
      $display("mutant_set_write: FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("mutant_set_write: FAIL, timed out");
    $finish;
  end

endmodule
