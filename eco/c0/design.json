{
  "top": "rfi_top",
  "files": [
    "build/rfi_c0/src/rtl/rfi_sram_sp.sv",
    "build/rfi_c0/src/rtl/rfi_sram_tp.sv",
    "build/rfi_c0/src/rtl/rfi_clock_gate.sv",
    "build/rfi_c0/src/rtl/rfi_sync.sv",
    "build/rfi_c0/src/rtl/rfi_reset_sync.sv",
    "build/rfi_c0/src/rtl/win_rom.sv",
    "build/rfi_c0/src/rtl/win_ovl.sv",
    "build/rfi_c0/src/rtl/fft_twiddle_rom.sv",
    "build/rfi_c0/src/rtl/fft_bank_address.sv",
    "build/rfi_c0/src/rtl/fft_eng.sv",
    "build/rfi_c0/src/rtl/det_twiddle_rom.sv",
    "build/rfi_c0/src/rtl/det_mac.sv",
    "build/rfi_c0/src/rtl/det_square.sv",
    "build/rfi_c0/src/rtl/det_rank.sv",
    "build/rfi_c0/src/rtl/det_slots.sv",
    "build/rfi_c0/src/rtl/tone_det.sv",
    "build/rfi_c0/src/rtl/exc_mul.sv",
    "build/rfi_c0/src/rtl/exc_unit.sv",
    "build/rfi_c0/src/rtl/dfb_kernel_rom.sv",
    "build/rfi_c0/src/rtl/dfb_unit.sv",
    "build/rfi_c0/src/rtl/apb_regs.sv",
    "build/rfi_c0/src/rtl/rfi_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rfi_tb",
    "files": [
      "build/rfi_c0/src/tb/rfi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cases +cases=phase_step,sloped,quiet_band +apb_reset",
      "+test=cases +cases=cluster,bin_edge,band_edges +apb_reset",
      "+test=cases +cases=unloaded_centre,no_carrier,ranking",
      "+test=overlap +verilator+rand+reset+2 +verilator+seed+6",
      "+test=core_reset +cases=bin_edge +verilator+rand+reset+2 +verilator+seed+7",
      "+test=crossing +verilator+rand+reset+2 +verilator+seed+8",
      "+test=apb",
      "+test=power_up +core_first +verilator+rand+reset+2 +verilator+seed+9",
      "+test=power_up +verilator+rand+reset+2 +verilator+seed+10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rfi_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/rfi_func.sdc"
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
