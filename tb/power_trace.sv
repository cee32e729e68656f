module power_trace;

  timeunit 1ns;
  timeprecision 1ps;

  real to_ns = -1.0;
  string file_name = "activity.saif";

  // the saif writer ignores $dumpoff and counts state time from zero. every trace therefore
  // starts at zero and ends the run at +trace_to_ns, and a window is the difference of two.
  initial begin
    void'($value$plusargs("trace_file=%s", file_name));
    if ($value$plusargs("trace_to_ns=%f", to_ns)) begin
      $dumpfile(file_name);
      $dumpvars(0, limpet_wdm_tb.dut);
      #(to_ns);
      $display("TRACE 0 to %0.3f ns into %s", to_ns, file_name);
      $finish;
    end
  end

endmodule
