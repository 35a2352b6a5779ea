// The descriptor count of beam 5 in partition 3 turns unknown in mid-traffic, as a flop without reset would.
module xcheck_case;
  initial begin
    wait (xcheck_probe.transfers >= 100);
    @(negedge rideau_sched_tb.clk);
    rideau_sched_tb.dut.slice[3].scheduler.engine.beams.count[5] = 11'bx;
  end
endmodule
