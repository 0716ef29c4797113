{
  "top": "seosan_mtb",
  "files": [
    "rtl/mtb_pkg.sv",
    "rtl/mtb_axil_regs.sv",
    "rtl/mtb_clock_gate.sv",
    "rtl/mtb_clock_mux.sv",
    "rtl/mtb_clock_reset.sv",
    "rtl/mtb_const_store.sv",
    "rtl/mtb_leaf_in.sv",
    "rtl/mtb_loader.sv",
    "rtl/mtb_mix_layer.sv",
    "rtl/mtb_mod_mul.sv",
    "rtl/mtb_node_out.sv",
    "rtl/mtb_power_unit.sv",
    "rtl/mtb_quad_lane.sv",
    "rtl/mtb_sram_256x128.sv",
    "rtl/mtb_sram_256x32.sv",
    "rtl/mtb_sram_64x256.sv",
    "rtl/mtb_state_store.sv",
    "rtl/mtb_tree_walker.sv",
    "rtl/seosan_mtb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "seosan_mtb_tb",
    "files": [
      "sim/ICGx2_ASAP7_75t_L.sv",
      "sim/AO22x2_ASAP7_75t_L.sv",
      "sim/INVx2_ASAP7_75t_L.sv",
      "tb/mtb_tb_reference.sv",
      "tb/seosan_mtb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=known",
      "+test=framing",
      "+test=random +seed=1",
      "+test=stalls +seed=2",
      "+test=registers",
      "+test=errors",
      "+test=reset_core +seed=3",
      "+test=reset_lite +seed=4",
      "+test=reset_both +seed=5",
      "+test=reset_backpressure",
      "+test=workload",
      "+test=idle +seed=6"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/griffin.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_compression_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
