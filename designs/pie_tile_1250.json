{
  "top": "pie_tile",
  "files": [
    "rtl/pie_pkg.sv",
    "rtl/pie_clock_gate.sv",
    "rtl/pie_element.sv",
    "rtl/pie_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pie_tb",
    "files": [
      "rtl/pie_sync.sv",
      "rtl/pie_reset_sync.sv",
      "rtl/pie_async_fifo.sv",
      "rtl/pie_packet.sv",
      "rtl/pie_coef_port.sv",
      "rtl/pie_loader.sv",
      "rtl/pie_schedule.sv",
      "rtl/pie_sequencer.sv",
      "rtl/pie_shuffle.sv",
      "rtl/pie_bank.sv",
      "rtl/pie_top.sv",
      "tb/pie_coef_store.sv",
      "tb/pie_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_stream.hex",
      "tests/cases/model_commits.hex",
      "tests/cases/model_status.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=model",
      "+test=warm",
      "+test=stall +seed=1",
      "+test=config_words",
      "+test=config_change",
      "+test=framing",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=reset_sweep",
      "+test=random +seed=2",
      "+test=random +seed=3 +resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pie_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pie_tile_1250_func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
