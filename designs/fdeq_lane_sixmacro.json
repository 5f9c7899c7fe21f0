{
  "top": "fdeq_lane",
  "files": [
    "rtl/lane_clock_gate.v",
    "rtl/sram_32x46_1r1w.v",
    "rtl/bin_store.v",
    "rtl/weight_cmul.v",
    "rtl/weight_round.v",
    "rtl/bin_weight.v",
    "rtl/cfg_axi.v",
    "eco/fix1/rtl/cfg_core.v",
    "rtl/sram_64x64_1r1w.v",
    "sixmacro/rtl/coef_store.v",
    "rtl/fft_block_phase.v",
    "rtl/fft_butterfly.v",
    "rtl/fft_commutator.v",
    "rtl/fft_event_count.v",
    "rtl/fft_rotator.v",
    "rtl/fft_twiddle_rom.v",
    "rtl/fft_twiddle.v",
    "rtl/fwd_fft.v",
    "rtl/in_framer.v",
    "rtl/inv_fft.v",
    "rtl/iq_matrix.v",
    "rtl/out_select.v",
    "rtl/fdeq_lane.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.77778,
      "target_ns": 1.77778
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fdeq_lane_tb",
    "files": [
      "eco/fix1/tb/fdeq_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=pairing",
      "+test=load_reset",
      "+test=swap",
      "+test=core_reset",
      "+test=reset_pulse",
      "+test=cfg_reset",
      "+test=axi_order",
      "+test=saturation",
      "+test=framing",
      "+test=matrix",
      "+test=counters"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fdeq_model.py",
  "macros": [
    {
      "name": "fakeregfile_32x46",
      "model": "models/fakeregfile_32x46.v"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "models/fakeregfile_64x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fdeq_lane_sixmacro/setup.tcl",
    "sdc": [
      "constraints/fdeq_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
