{
  "top": "eye_slice",
  "files": [
    "build/stop/rtl/lib/sync_cell.sv",
    "build/stop/rtl/lib/clock_gate.sv",
    "build/stop/rtl/slice/coef_pkg.sv",
    "build/stop/rtl/slice/coef_rom.sv",
    "build/stop/rtl/slice/point_pos.sv",
    "build/stop/rtl/slice/tap_select.sv",
    "build/stop/rtl/slice/point_transport.sv",
    "build/stop/rtl/slice/interp_fir.sv",
    "build/stop/rtl/slice/level_quant.sv",
    "build/stop/rtl/slice/bank_update.sv",
    "build/stop/rtl/slice/bank_ram.sv",
    "build/stop/rtl/slice/sweep_mux.sv",
    "build/stop/rtl/slice/eye_slice.sv"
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
      "build/stop/rtl/top/smp_pipe.sv",
      "build/stop/rtl/top/rec_decode.sv",
      "build/stop/rtl/top/cfg_regs.sv",
      "build/stop/rtl/top/phase_seq.sv",
      "build/stop/rtl/top/win_cut.sv",
      "build/stop/rtl/top/ctl_fanout.sv",
      "build/stop/rtl/top/sweep_ctrl.sv",
      "build/stop/rtl/top/sweep_sum.sv",
      "build/stop/rtl/top/hist_cross.sv",
      "build/stop/rtl/top/hist_level.sv",
      "build/stop/rtl/top/readout_pack.sv",
      "build/stop/rtl/top/link_fifo.sv",
      "build/stop/rtl/top/lnk_out.sv",
      "build/stop/rtl/top/skomer_eye.sv",
      "build/stop/model/eye_model_pkg.sv",
      "build/stop/tb/skomer_eye_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.slice0",
    "plusargs": [
      "+test=workload +revision=stop",
      "+test=hazard +revision=stop",
      "+test=saturate +revision=stop",
      "+test=commands +revision=stop",
      "+test=invalid +revision=stop",
      "+test=reset_core +revision=stop",
      "+test=reset_link +revision=stop",
      "+test=reset_min +seed=1 +revision=stop",
      "+test=reset_min +seed=2 +revision=stop",
      "+test=stop_slices +revision=stop",
      "+test=stop_drain +revision=stop",
      "+test=stop_release +revision=stop"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/stop/model/eye_model_pkg.sv",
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
