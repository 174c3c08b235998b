`timescale 1ns/1ps

module power_wrapper;

  paua_tdn_tb bench ();

  // the whole run, from time zero to the bench's $finish
  initial begin
    string file;
    if (!$value$plusargs("activity=%s", file)) file = "activity.saif";
    $dumpfile(file);
    $dumpvars(0, bench.dut);
  end

endmodule
