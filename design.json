{
  "top": "tsp_top",
  "files": [
    "rtl/tsp_pkg.sv",
    "rtl/tsp_apb.sv",
    "rtl/tsp_clock_gate.sv",
    "rtl/tsp_clock_mux.sv",
    "rtl/tsp_clock_reset.sv",
    "rtl/tsp_delivery.sv",
    "rtl/tsp_descriptor.sv",
    "rtl/tsp_ecc_correct.sv",
    "rtl/tsp_ecc_syndrome.sv",
    "rtl/tsp_gather.sv",
    "rtl/tsp_probe.sv",
    "rtl/tsp_reorder_buffer.sv",
    "rtl/tsp_req_port.sv",
    "rtl/tsp_reset_sync.sv",
    "rtl/tsp_rob_bank.sv",
    "rtl/tsp_rob_write.sv",
    "rtl/tsp_rsp_port.sv",
    "rtl/tsp_slice_queue.sv",
    "rtl/tsp_slot_table.sv",
    "rtl/tsp_snoop_port.sv",
    "rtl/tsp_sram_2p128x64.sv",
    "rtl/tsp_sram_sp128x64.sv",
    "rtl/tsp_status.sv",
    "rtl/tsp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_slice_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsp_tb",
    "files": [
      "tb/tsp_bench_pkg.sv",
      "tb/tsp_scoreboard_pkg.sv",
      "tb/tsp_tb_engine.sv",
      "tb/tsp_tb_snoop.sv",
      "tb/tsp_tb_slice.sv",
      "tb/tsp_tb_apb.sv",
      "tb/tsp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=dirty,pitch65,pitch256 +seed=2",
      "+test=latency,bank_age +seed=4",
      "+test=backpressure +seed=5",
      "+test=ecc +seed=6",
      "+test=reset_slice,reset_pulse +seed=7",
      "+test=reset_core,reset_void +seed=8",
      "+test=divider +seed=9",
      "+test=apb +seed=10",
      "+test=collision,stale_dirty +seed=11",
      "+test=peak,slot_reuse +seed=12",
      "+test=bundle +seed=13"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tsp_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tsp_func.sdc"
    ]
  },
  "goal": {
    "figure": "rows_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
