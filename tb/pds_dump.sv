`timescale 1ns/1ps

module pds_dump;

  string file_name;
  real start_ns = 0.0;
  real stop_ns = 0.0;                               // 0 dumps to the end of the run

  initial begin
    if ($value$plusargs("dump_file=%s", file_name)) begin
      void'($value$plusargs("dump_start_ns=%f", start_ns));
      void'($value$plusargs("dump_stop_ns=%f", stop_ns));
      $dumpfile(file_name);
      #(start_ns);
      $dumpvars(0, pds_tb.dut);
      if (stop_ns > start_ns) begin
        #(stop_ns - start_ns);
        $dumpoff;
      end
    end
  end

endmodule
