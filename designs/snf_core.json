{
  "top": "snf_core",
  "files": [
    "rtl/common/snf_pkg.sv",
    "rtl/common/snf_icg.sv",
    "rtl/common/snf_ram_256x128.sv",
    "rtl/common/snf_regfile_32x46.sv",
    "rtl/common/snf_sync2.sv",
    "rtl/core/snf_bank_arbiter.sv",
    "rtl/core/snf_config.sv",
    "rtl/core/snf_core.sv",
    "rtl/core/snf_crossbar.sv",
    "rtl/core/snf_fire_unit.sv",
    "rtl/core/snf_lane.sv",
    "rtl/core/snf_match_queue.sv",
    "rtl/core/snf_membrane_bank.sv",
    "rtl/core/snf_window_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "tb",
    "files": [
      "rtl/top/elmshorn_snf.sv",
      "rtl/top/snf_apb_slave.sv",
      "rtl/top/snf_apb_target.sv",
      "rtl/top/snf_cfg_master.sv",
      "rtl/top/snf_event_list.sv",
      "rtl/top/snf_fabric_regs.sv",
      "rtl/top/snf_octet_picker.sv",
      "rtl/top/snf_sensor_filter.sv",
      "rtl/top/snf_sensor_packer.sv",
      "rtl/top/snf_spike_map.sv",
      "rtl/top/snf_spike_packer.sv",
      "rtl/top/snf_spike_port.sv",
      "rtl/top/snf_spike_stream.sv",
      "rtl/top/snf_step_control.sv",
      "rtl/top/snf_window_tx.sv",
      "tb/snf_tb_pkg.sv",
      "tb/tb_apb_master.sv",
      "tb/tb_port_checks.sv",
      "tb/tb_sensor_source.sv",
      "tb/tb_spike_sink.sv",
      "tb/tb_elmshorn_snf.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
    "timescale": "1ns/1ps",
    "instance": "dut.u_core0"
  },
  "spec": "doc/specification.rst",
  "model": "model/snf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/snf_core_func.sdc"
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
