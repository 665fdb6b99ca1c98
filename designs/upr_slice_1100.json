{
  "top": "upr_slice",
  "files": [
    "rtl/upr_pkg.sv",
    "rtl/upr_clock_gate.sv",
    "rtl/upr_rf128x64.sv",
    "rtl/upr_spare_group.sv",
    "rtl/upr_find_first.sv",
    "rtl/upr_mod3.sv",
    "rtl/upr_event_counter.sv",
    "rtl/upr_header_queue.sv",
    "rtl/upr_hdm_decoder.sv",
    "rtl/upr_tag_allocator.sv",
    "rtl/upr_tag_table.sv",
    "rtl/upr_request_dispatch.sv",
    "rtl/upr_crossbar_source.sv",
    "rtl/upr_fence.sv",
    "rtl/upr_own_completion.sv",
    "rtl/upr_request_egress.sv",
    "rtl/upr_completion_egress.sv",
    "rtl/upr_write_counters.sv",
    "rtl/upr_handle_release.sv",
    "rtl/upr_slice_registers.sv",
    "rtl/upr_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "upr_tb",
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/hdm_vectors.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=fences +seed=2",
      "+test=timeouts +seed=3",
      "+test=errors +seed=4",
      "+test=hdm +seed=5 +hdm_vectors=tests/cases/hdm_vectors.txt",
      "+test=tags +seed=6",
      "+test=registers +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_other +seed=9",
      "+test=reset_all +seed=10",
      "+test=credits +seed=11"
    ],
    "timescale": "1ns/1ps",
    "files": [
      "rtl/upr_sync.sv",
      "rtl/upr_reset_sync.sv",
      "rtl/upr_xbar_arbiter.sv",
      "rtl/upr_xbar_mux.sv",
      "rtl/upr_fence_aggregate.sv",
      "rtl/upr_cto_tick.sv",
      "rtl/upr_axil_slave.sv",
      "rtl/upr_metal_revision.sv",
      "rtl/upr_reg_master.sv",
      "rtl/upr_top.sv",
      "tb/upr_tb_pkg.sv",
      "tb/upr_tb.sv"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/interface.rst",
  "model": "model/upr_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/upr_slice_1100_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
