// the locked testbench with the read checker beside it
module reads_tb;
  khanka_dve_tb bench ();
  reads_check check ();
endmodule
