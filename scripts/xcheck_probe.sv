// Samples the control outputs of the top and of every partition once a cycle after the core reset is released.
module xcheck_probe;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PARTITIONS     = 8;
  localparam int TOP_BITS       = 71;
  localparam int PARTITION_BITS = 15;
  localparam int REPORT_LIMIT   = 20;

  // TOP OUTPUTS
  wire [TOP_BITS-1:0] top_controls = {
    rideau_sched_tb.dut.cls_ready,
    rideau_sched_tb.dut.cls_hold,
    rideau_sched_tb.dut.gw0_valid,
    rideau_sched_tb.dut.gw1_valid,
    rideau_sched_tb.dut.gw2_valid,
    rideau_sched_tb.dut.gw3_valid,
    rideau_sched_tb.dut.pready,
    rideau_sched_tb.dut.pslverr
  };

  // PARTITION OUTPUTS
  wire [PARTITIONS*PARTITION_BITS-1:0] partition_controls;

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : probe
    assign partition_controls[partition*PARTITION_BITS +: PARTITION_BITS] = {
      rideau_sched_tb.dut.slice[partition].scheduler.awake,
      rideau_sched_tb.dut.slice[partition].scheduler.enq_credit,
      rideau_sched_tb.dut.slice[partition].scheduler.hold_beam,
      rideau_sched_tb.dut.slice[partition].scheduler.ready_gw,
      rideau_sched_tb.dut.slice[partition].scheduler.deq_valid
    };
  end

  // REPORT
  function automatic string field(string name, logic [63:0] value, int width);
    string bits = $sformatf("%b", value);
    if ($isunknown(value & ((64'd1 << width) - 64'd1)))
      return {" ", name, "=", bits.substr(64 - width, 63)};
    return "";
  endfunction

  function automatic string unknown_fields();
    string fields;
    logic [PARTITION_BITS-1:0] outputs;
    fields = {field("cls_ready", 64'(top_controls[70]), 1), field("cls_hold", top_controls[69:6], 64),
              field("gw_valid", 64'(top_controls[5:2]), 4), field("pready", 64'(top_controls[1]), 1),
              field("pslverr", 64'(top_controls[0]), 1)};
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      outputs = partition_controls[partition*PARTITION_BITS +: PARTITION_BITS];
      fields = {fields, field($sformatf("partition%0d.awake", partition), 64'(outputs[14]), 1),
                field($sformatf("partition%0d.enq_credit", partition), 64'(outputs[13]), 1),
                field($sformatf("partition%0d.hold_beam", partition), 64'(outputs[12:5]), 8),
                field($sformatf("partition%0d.ready_gw", partition), 64'(outputs[4:1]), 4),
                field($sformatf("partition%0d.deq_valid", partition), 64'(outputs[0]), 1)};
    end
    return fields;
  endfunction

  // SAMPLING
  // Samples are taken at the falling edge, half a cycle after the flops that drive these outputs.
  bit     released = 0;
  longint cycles = 0;
  longint unknown_cycles = 0;
  longint transfers = 0;
  longint departures = 0;

  always @(posedge rideau_sched_tb.rst_n)
    if ($realtime > 1.0)
      released = 1;

  always @(negedge rideau_sched_tb.clk)
    if (released) begin
      cycles++;
      if ($isunknown(top_controls) || $isunknown(partition_controls)) begin
        unknown_cycles++;
        if (unknown_cycles <= REPORT_LIMIT)
          $display("XCHECK unknown at %0.1f ns:%s", $realtime, unknown_fields());
      end
      if (rideau_sched_tb.cls_valid === 1'b1 && rideau_sched_tb.dut.cls_ready === 1'b1)
        transfers++;
      departures += (rideau_sched_tb.dut.gw0_valid === 1'b1) + (rideau_sched_tb.dut.gw1_valid === 1'b1)
                  + (rideau_sched_tb.dut.gw2_valid === 1'b1) + (rideau_sched_tb.dut.gw3_valid === 1'b1);
    end

  final
    $display("XCHECK bits %0d cycles %0d unknown_cycles %0d transfers %0d departures %0d",
             TOP_BITS + PARTITIONS * PARTITION_BITS, cycles, unknown_cycles, transfers, departures);

endmodule
