module mvr_long_frame;
  // A frame of 1,024 lines at two lanes takes about 2,000,000 cycles, five
  // times the bench's ceiling. The ceiling is raised after the run has set its
  // own, and the watchdog for a stalled transfer stays as it is.
  localparam longint CycleLimit = 2_500_000;

  initial begin
    #1;
    mvr_tb.cycle_limit = CycleLimit;
  end
endmodule

bind mvr_tb mvr_long_frame long_frame ();
