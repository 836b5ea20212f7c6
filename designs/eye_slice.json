{
  "top": "eye_slice",
  "files": [
    "rtl/lib/sync_cell.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/slice/coef_pkg.sv",
    "rtl/slice/coef_rom.sv",
    "rtl/slice/point_pos.sv",
    "rtl/slice/tap_select.sv",
    "rtl/slice/point_transport.sv",
    "rtl/slice/interp_fir.sv",
    "rtl/slice/level_quant.sv",
    "rtl/slice/bank_update.sv",
    "rtl/slice/bank_ram.sv",
    "rtl/slice/sweep_mux.sv",
    "rtl/slice/eye_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "skomer_eye_tb",
    "files": [
      "rtl/top/smp_pipe.sv",
      "rtl/top/rec_decode.sv",
      "rtl/top/cfg_regs.sv",
      "rtl/top/phase_seq.sv",
      "rtl/top/win_cut.sv",
      "rtl/top/ctl_fanout.sv",
      "rtl/top/sweep_ctrl.sv",
      "rtl/top/sweep_sum.sv",
      "rtl/top/hist_cross.sv",
      "rtl/top/hist_level.sv",
      "rtl/top/readout_pack.sv",
      "rtl/top/link_fifo.sv",
      "rtl/top/lnk_out.sv",
      "rtl/top/skomer_eye.sv",
      "model/eye_model_pkg.sv",
      "tb/skomer_eye_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.slice0",
    "plusargs": [
      "+test=workload",
      "+test=hazard",
      "+test=saturate",
      "+test=commands",
      "+test=invalid",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/eye_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eye_slice/config.mk",
    "sdc": [
      "flow/eye_slice/constraints.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}