module activity_bench;

  akialoa_tsu_tb bench ();

  string file;

  initial begin
    if (!$value$plusargs("saif=%s", file)) begin
      $fatal(1, "activity_bench: no +saif=FILE");
    end
    $dumpfile(file);
    $dumpvars(0, bench.dut);
  end

endmodule
