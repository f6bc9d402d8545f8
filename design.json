{
  "top": "reghin_tcf",
  "files": [
    "rtl/tcf_pkg.sv",
    "rtl/tcf_sync.sv",
    "rtl/tcf_reset_sync.sv",
    "rtl/tcf_clock_gate.sv",
    "rtl/tcf_clock_mux.sv",
    "rtl/tcf_sram_2p_128x64.sv",
    "rtl/tcf_sram_1p_64x28.sv",
    "rtl/tcf_hec.sv",
    "rtl/tcf_header_fifo.sv",
    "rtl/tcf_queue.sv",
    "rtl/tcf_ingress_input.sv",
    "rtl/tcf_ingress.sv",
    "rtl/tcf_map.sv",
    "rtl/tcf_builder.sv",
    "rtl/tcf_align.sv",
    "rtl/tcf_line_fifo.sv",
    "rtl/tcf_line_out.sv",
    "rtl/tcf_port.sv",
    "rtl/tcf_passthrough.sv",
    "rtl/tcf_reg_port.sv",
    "rtl/tcf_regs.sv",
    "rtl/reghin_tcf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "line_clk", "period_ns": 1.286008, "target_ns": 1.286008},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "line_rst_n", "active": "low", "sync": false},
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tcf_tb",
    "files": ["sim/fakeregfile_128x64.sv", "sim/fakeram7_64x28.sv", "sim/AO22x2_ASAP7_75t_L.sv",
              "sim/ICGx2_ASAP7_75t_L.sv", "sim/INVx2_ASAP7_75t_L.sv", "tb/tcf_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=directed", "+test=short_sdus", "+test=dry_queue", "+test=swap",
                 "+test=lit", "+test=core_reset", "+test=line_reset", "+test=reg_reset", "+test=registers",
                 "+test=stalls", "+test=added"]
  },
  "spec": "doc/specification.rst",
  "model": "model/tcf_model.py",
  "macros": ["fakeregfile_128x64", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/reghin_tcf_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
