s/^  assign overflow = push \&\& !pop \&\& count == COUNT_W'(DEPTH);$/  bit planted;\
  initial planted = $sformatf("%m") == "fsa_tb.dut.u_reorder.u_intake.g_queue[2].u_queue";\
  assign overflow = push \&\& !pop \&\& count == (planted ? COUNT_W'(DEPTH ^ 1) : COUNT_W'(DEPTH));/
