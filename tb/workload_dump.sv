// Workload value dump

`timescale 1ps/1ps

module workload_dump (
  input logic rst_n
);

  string dump_file;
  int dump_depth;

  // Start at the release of rst_n, so that the file holds the measured window alone
  initial begin
    if (!$value$plusargs("dump_file=%s", dump_file)) begin
      $display("DUMP FAIL: no +dump_file= given");
      $fatal(1, "no dump file");
    end
    if (!$value$plusargs("dump_depth=%d", dump_depth))
      dump_depth = 0;
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    $dumpfile(dump_file);
    $dumpvars(dump_depth, karst_roi_tb.dut);
    $display("DUMP START %0t ps, depth %0d, %s", $time, dump_depth, dump_file);
  end

endmodule

bind karst_roi_tb workload_dump u_workload_dump (.rst_n(rst_n));
