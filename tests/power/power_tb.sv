module power_tb;

  zrb_tb bench ();

  // every cell counts from time zero, so a window is the difference of two runs that stop at
  // its two ends
  initial begin
    string name;
    real stop_ns;

    if ($value$plusargs("activity=%s", name)) begin
      if (!$value$plusargs("stop_ns=%f", stop_ns)) begin
        $fatal(1, "+activity needs +stop_ns");
      end
      power_activity::file = $fopen(name, "w");
      #(stop_ns * 1ns);
      $display("activity written at %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule
