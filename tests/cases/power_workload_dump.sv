// the locked testbench under a top that dumps the design, for flow/activity_groups.py
module power_workload;
  khanka_dve_tb bench ();

  string vcd_path;

  initial begin
    if (!$value$plusargs("vcd=%s", vcd_path))
      vcd_path = "workload.vcd";
    $dumpfile(vcd_path);
    $dumpvars(0, bench.dut);
  end
endmodule
