{
  "top": "cacique_sync",
  "files": [
    "rtl/cs_pkg.sv",
    "rtl/cs_clock_gate.sv",
    "rtl/cs_sync.sv",
    "rtl/cs_reset_sync.sv",
    "rtl/cs_bank_ram.sv",
    "rtl/cs_payload_ram.sv",
    "rtl/cs_sweep.sv",
    "rtl/cs_port.sv",
    "rtl/cs_bank_arbiter.sv",
    "rtl/cs_request_xbar.sv",
    "rtl/cs_bank.sv",
    "rtl/cs_response_xbar.sv",
    "rtl/cs_monitor.sv",
    "rtl/cs_reread.sv",
    "rtl/cs_monitor_array.sv",
    "rtl/cs_emitter.sv",
    "rtl/cs_ring_target.sv",
    "rtl/cs_ring_node.sv",
    "rtl/cs_notify.sv",
    "rtl/cacique_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_ring",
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
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cacique_sync_tb",
    "files": [
      "tb/cacique_sync_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 16,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=conflicts +seed=3",
      "+test=forwarding +seed=4",
      "+test=monitors +seed=5",
      "+test=emitters +seed=6",
      "+test=ring +seed=7",
      "+test=core_reset +seed=8",
      "+test=ring_reset +seed=9",
      "+test=random +seed=10",
      "+test=rearm +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cacique_model/__init__.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/cacique_sync_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
