{
  "top": "sched_part",
  "files": [
    "rtl/sched_part.v",
    "rtl/beam_selector.v",
    "rtl/beam_shaper.v",
    "rtl/clock_gate.v",
    "rtl/config_registers.v",
    "rtl/finish_tag.v",
    "rtl/grant_arbiter.v",
    "rtl/power_control.v",
    "rtl/queue_engine.v",
    "rtl/enqueue_fifo.v",
    "rtl/free_pool.v",
    "rtl/late_link.v",
    "rtl/occupancy.v",
    "rtl/queue_state_store.v",
    "rtl/descriptor_banks.v",
    "rtl/sram_256x64.v",
    "rtl/regfile_64x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rideau_sched_tb",
    "files": [
      "rtl/rideau_sched.v",
      "rtl/reset_sync.v",
      "rtl/sync_2ff.v",
      "rtl/apb_slave.v",
      "rtl/register_block.v",
      "rtl/ingress_dispatch.v",
      "rtl/spine_relay.v",
      "rtl/spine_fifo.v",
      "rtl/partition_port.v",
      "rtl/wake_control.v",
      "rtl/egress_allocator.v",
      "rtl/gateway_port.v",
      "rtl/shadow_tables.v",
      "rtl/efficiency_table.v",
      "rtl/capacity_multiplier.v",
      "rtl/config_pipeline.v",
      "rtl/commit_control.v",
      "model/sched_model_pkg.sv",
      "tb/rideau_sched_tb.sv"
    ],
    "inc": [],
    "instance": "dut.slice[0].scheduler",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=queues",
      "+test=shaping",
      "+test=commit",
      "+test=power",
      "+test=fade",
      "+test=registers",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
      "+test=partitions",
      "+test=selection",
      "+test=pool"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/sched_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sched_part/config.mk",
    "sdc": [
      "constraints/sched_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}