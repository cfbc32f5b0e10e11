{
  "generated": "by scripts/design_files.py, which lists the RTL in dependency order",
  "top": "ec_estimator",
  "files": [
    "rtl/pkg/ec_pkg.sv",
    "rtl/common/ec_clock_gate.sv",
    "rtl/common/ec_reset_sync.sv",
    "rtl/common/ec_sram_256x128.sv",
    "rtl/common/ec_sram_256x32.sv",
    "rtl/common/ec_sram_256x64.sv",
    "rtl/common/ec_sram_32x46.sv",
    "rtl/common/ec_sync.sv",
    "rtl/est/ec_est_cmul.sv",
    "rtl/est/ec_est_control.sv",
    "rtl/est/ec_est_link_rx.sv",
    "rtl/est/ec_est_matrix.sv",
    "rtl/est/ec_est_peak.sv",
    "rtl/est/ec_est_recip.sv",
    "rtl/est/ec_est_regs.sv",
    "rtl/est/ec_est_shift.sv",
    "rtl/est/ec_est_square.sv",
    "rtl/est/ec_estimator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "griffin_ec_tb",
    "files": [
      "rtl/lane/ec_lane.sv",
      "rtl/lane/ec_lane_acq.sv",
      "rtl/lane/ec_lane_canceller.sv",
      "rtl/lane/ec_lane_cmul.sv",
      "rtl/lane/ec_lane_correlator.sv",
      "rtl/lane/ec_lane_link_rx.sv",
      "rtl/lane/ec_lane_link_tx.sv",
      "rtl/lane/ec_lane_regs.sv",
      "rtl/lane/ec_lane_round.sv",
      "rtl/lane/ec_lane_stream.sv",
      "rtl/lane/ec_lane_taps.sv",
      "rtl/top/ec_top_cfg_bus.sv",
      "rtl/top/ec_top_cfg_port.sv",
      "rtl/top/ec_top_config.sv",
      "rtl/top/ec_top_metal_bit.sv",
      "rtl/top/ec_top_regs.sv",
      "rtl/top/ec_top_resets.sv",
      "rtl/top/ec_top_sequencer.sv",
      "rtl/top/ec_top_snapshot.sv",
      "rtl/top/ec_top_strip.sv",
      "rtl/top/griffin_ec.sv",
      "tb/ec_tb_pkg.sv",
      "tb/ec_cfg_host.sv",
      "tb/ec_frontend.sv",
      "tb/griffin_ec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=latency",
      "+test=correlation",
      "+test=tracking",
      "+test=resets",
      "+test=pursuit",
      "+test=workload",
      "+test=shift",
      "+test=track_during_acq",
      "+test=track_change"
    ],
    "instance": "dut.u_est"
  },
  "spec": "doc/spec.rst",
  "model": "model/estimator.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "sim/fakeram_256x128.sv"
    },
    {
      "name": "fakeram_256x64",
      "model": "sim/fakeram_256x64.sv"
    },
    {
      "name": "fakeram7_256x32",
      "model": "sim/fakeram7_256x32.sv"
    },
    {
      "name": "fakeram_32x46",
      "model": "sim/fakeram_32x46.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/ec_estimator.tcl",
    "sdc": [
      "constraints/ec_estimator.func.sdc",
      "constraints/ec_estimator.flow.sdc"
    ]
  },
  "goal": {
    "figure": "utilisation_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Signal Processing Logic Implementation for Compressive Sensing Digital Receiver, section 5"
    ]
  }
}
