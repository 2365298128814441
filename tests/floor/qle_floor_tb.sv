// Top bench with a check that the stamps at every bank's event port never step back.
module qle_floor_tb;

    qle_tb bench ();

    // STAMP FLOOR
    // Between events the distributor shows the banks a stamp that no later event
    // undercuts. A stamp that steps back would let a bank judge an entry stored
    // after it as aged, and one that runs ahead of a waiting event would let it
    // scrub an entry that the event can still find.
    logic [3:0][21:0] stamps;
    logic [3:0]       resets;
    logic [21:0]      previous;
    bit               started = 1'b0;
    longint           steps_back = 0;
    longint           changes = 0;

    assign stamps = {bench.dut.u_bank3.evt_stamp, bench.dut.u_bank2.evt_stamp,
                     bench.dut.u_bank1.evt_stamp, bench.dut.u_bank0.evt_stamp};
    assign resets = {bench.dut.u_bank3.rst_n, bench.dut.u_bank2.rst_n,
                     bench.dut.u_bank1.rst_n, bench.dut.u_bank0.rst_n};

    always @(negedge bench.core_clk) begin
        if (resets !== 4'b1111) begin
            started = 1'b0;
        end else begin
            for (int b = 1; b < 4; b++) begin
                if (stamps[b] !== stamps[0]) begin
                    $display("FLOOR FAIL bank %0d sees stamp %h, bank 0 %h", b, stamps[b], stamps[0]);
                    steps_back++;
                end
            end
            if (started && 22'(stamps[0] - previous) >= 22'h200000) begin
                $display("FLOOR FAIL stamp stepped back from %h to %h", previous, stamps[0]);
                steps_back++;
            end
            if (started && stamps[0] !== previous) begin
                changes++;
            end
            previous = stamps[0];
            started = 1'b1;
        end
    end

    final begin
        if (steps_back == 0 && changes > 0)
            $display("FLOOR PASS: %0d changes of the stamp floor, none back", changes);
        else
            $display("FLOOR FAIL: %0d steps back in %0d changes", steps_back, changes);
    end

endmodule
