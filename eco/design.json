{
  "top": "elmshorn_snf",
  "files": [
    "build/fix_source/rtl/common/snf_pkg.sv",
    "build/fix_source/rtl/common/snf_icg.sv",
    "build/fix_source/rtl/common/snf_ram_256x128.sv",
    "build/fix_source/rtl/common/snf_regfile_32x46.sv",
    "build/fix_source/rtl/common/snf_sync2.sv",
    "build/fix_source/rtl/core/snf_bank_arbiter.sv",
    "build/fix_source/rtl/core/snf_config.sv",
    "build/fix_source/rtl/core/snf_core.sv",
    "build/fix_source/rtl/core/snf_crossbar.sv",
    "build/fix_source/rtl/core/snf_fire_unit.sv",
    "build/fix_source/rtl/core/snf_lane.sv",
    "build/fix_source/rtl/core/snf_match_queue.sv",
    "build/fix_source/rtl/core/snf_membrane_bank.sv",
    "build/fix_source/rtl/core/snf_window_buffer.sv",
    "build/fix_source/rtl/top/elmshorn_snf.sv",
    "build/fix_source/rtl/top/snf_apb_slave.sv",
    "build/fix_source/rtl/top/snf_apb_target.sv",
    "build/fix_source/rtl/top/snf_cfg_master.sv",
    "build/fix_source/rtl/top/snf_event_list.sv",
    "build/fix_source/rtl/top/snf_fabric_regs.sv",
    "build/fix_source/rtl/top/snf_octet_picker.sv",
    "build/fix_source/rtl/top/snf_sensor_filter.sv",
    "build/fix_source/rtl/top/snf_sensor_packer.sv",
    "build/fix_source/rtl/top/snf_spike_map.sv",
    "build/fix_source/rtl/top/snf_spike_packer.sv",
    "build/fix_source/rtl/top/snf_spike_port.sv",
    "build/fix_source/rtl/top/snf_spike_stream.sv",
    "build/fix_source/rtl/top/snf_step_control.sv",
    "build/fix_source/rtl/top/snf_window_tx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb",
    "files": [
      "build/fix_source/tb/snf_tb_pkg.sv",
      "build/fix_source/tb/tb_apb_master.sv",
      "build/fix_source/tb/tb_port_checks.sv",
      "build/fix_source/tb/tb_sensor_source.sv",
      "build/fix_source/tb/tb_spike_sink.sv",
      "build/fix_source/tb/tb_elmshorn_snf.sv"
    ],
    "inc": [],
    "data": [
      "build/fix_source/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=clustered",
      "+test=conflicts",
      "+test=spike_backpressure",
      "+test=sensor_errors",
      "+test=tlast_meets_spike",
      "+test=config_running",
      "+test=apb_reset",
      "+test=registers",
      "+test=random +seed=7",
      "+test=contention",
      "+test=arbitration"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "build/fix_source/doc/specification.rst",
  "model": "build/fix_source/model/snf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_32x46",
    "snf_core"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/elmshorn_snf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Multiply-and-Fire: An Event-Driven Sparse Neural Network Accelerator"
    ]
  }
}
