// Test word keys of the macro wrappers

module macro_keys;

  // Print each macro's key from the package, for the fault planter
  initial begin
    for (int index = 0; index < 10; index++)
      $display("macro_keys: %0d %h", index, zblend_pkg::macro_key(index));
    $finish;
  end

endmodule
