{
  "top": "stx_top",
  "files": [
    "rtl/stx_pkg.sv",
    "rtl/stx_axi_slave.sv",
    "rtl/stx_cfd.sv",
    "rtl/stx_cfd_divider.sv",
    "rtl/stx_clock_gate.sv",
    "rtl/stx_drain_select.sv",
    "rtl/stx_fit_chi.sv",
    "rtl/stx_fit_divider.sv",
    "rtl/stx_fit_lane.sv",
    "rtl/stx_fit_store.sv",
    "rtl/stx_ingress.sv",
    "rtl/stx_ingress_bank.sv",
    "rtl/stx_ingress_channel.sv",
    "rtl/stx_pairing.sv",
    "rtl/stx_queue.sv",
    "rtl/stx_regs.sv",
    "rtl/stx_reset_sync.sv",
    "rtl/stx_sync.sv",
    "rtl/stx_core_reset.sv",
    "rtl/stx_sram_cal.sv",
    "rtl/stx_sram_queue.sv",
    "rtl/stx_sram_template.sv",
    "rtl/stx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "axi_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "defines": [
    "FUNCTIONAL"
  ],
  "bench": {
    "top": "stx_tb",
    "files": [
      "tb/stx_tb_axi.sv",
      "tb/stx_tb_sink.sv",
      "tb/stx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +sink=after_valid",
      "+test=workload +sink=odd",
      "+test=workload +sink=random",
      "+test=resets",
      "+test=backpressure",
      "+test=framing",
      "+test=channels",
      "+test=registers"
    ],
    "timescale": "1ns/1ps",
    "defines": [
      "FUNCTIONAL"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/stx_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/stx_top.sdc"
    ]
  },
  "goal": {
    "figure": "hit_interval_x_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "V. M. Aulchenko et al., Structure and operating algorithm of the electronics of a multichannel crystal calorimeter for high loads, section on the amplitude and time algorithms",
      "N. M. Nikityuk, Processing of signals registered in calorimeters"
    ]
  }
}
