{
  "top": "pamlico_cmp",
  "files": [
    "rtl/pamlico_pkg.sv",
    "rtl/mean_divider.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/bank_ram.sv",
    "rtl/fp32_add.sv",
    "rtl/fp32_mul.sv",
    "rtl/fp32_div.sv",
    "rtl/stall_counter.sv",
    "rtl/ingest.sv",
    "rtl/crossbar.sv",
    "rtl/bank_update.sv",
    "rtl/mean_unit.sv",
    "rtl/regression_unit.sv",
    "rtl/solve_sequencer.sv",
    "rtl/padding_unit.sv",
    "rtl/output_unit.sv",
    "rtl/frame_control.sv",
    "rtl/register_file.sv",
    "rtl/register_port.sv",
    "rtl/reference_bus.sv",
    "rtl/pamlico_cmp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pamlico_cmp_tb",
    "files": [
      "tb/pamlico_cmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=directed",
      "+test=one_cell",
      "+test=grey",
      "+test=edges",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_min +seed=1",
      "+test=ref_bus",
      "+test=results",
      "+test=stall_count"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pamlico_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "uhd_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}