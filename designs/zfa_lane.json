{
  "top": "zfa_lane",
  "files": [
    "rtl/zfa_fse_pkg.sv",
    "rtl/zfa_clock_gate.sv",
    "rtl/zfa_sram_256x128.sv",
    "rtl/zfa_regfile_128x64.sv",
    "rtl/zfa_lane_memory.sv",
    "rtl/zfa_lane_packer.sv",
    "rtl/zfa_lane_table.sv",
    "rtl/zfa_lane_huffman.sv",
    "rtl/zfa_lane_sequence.sv",
    "rtl/zfa_lane_ingress.sv",
    "rtl/zfa_lane_drain.sv",
    "rtl/zfa_lane_control.sv",
    "rtl/zfa_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "zfa_tb",
    "instance": "dut.g_lane[0].u_lane",
    "files": [
      "rtl/zfa_sync.sv",
      "rtl/zfa_reset_sync.sv",
      "rtl/zfa_ingress.sv",
      "rtl/zfa_broadcast.sv",
      "rtl/zfa_drain.sv",
      "rtl/zfa_framer.sv",
      "rtl/zfa_aligner.sv",
      "rtl/zfa_egress.sv",
      "rtl/zfa_patch.sv",
      "rtl/zfa_regs.sv",
      "rtl/zfa_top.sv",
      "tb/models/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=edges",
      "+test=random +seed=1",
      "+test=stall",
      "+test=allfinish",
      "+test=burst",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=regs",
      "+test=lone",
      "+test=far",
      "+test=workload",
      "+test=incompressible"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/assembler.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/zfa_lane.mk", "sdc": ["constraints/zfa_lane.func.sdc"]},
  "goal": {"figure": "bytes_per_cycle_per_lane", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
