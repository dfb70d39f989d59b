// Port activity of the workload run at the top and at u_tile0
module workload_dump;

    string file_name;

    initial begin
        if (!$value$plusargs("dump=%s", file_name)) begin
            $fatal(1, "workload_dump: no +dump=FILE");
        end
        $dumpfile(file_name);
        $dumpvars(1, des_tb.dut);
        $dumpvars(1, des_tb.dut.u_tile0);
    end

endmodule
