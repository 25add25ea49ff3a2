{
  "top": "act_top",
  "files": [
    "rtl/act_pkg.sv",
    "rtl/act_fifo.sv",
    "rtl/act_sram_128x64.sv",
    "rtl/act_mem_collar.sv",
    "rtl/act_clock_gate.sv",
    "rtl/act_ecc_encode.sv",
    "rtl/act_ecc_decode.sv",
    "rtl/act_event_queue.sv",
    "rtl/act_mbist.sv",
    "rtl/act_bank.sv",
    "rtl/act_tracker.sv",
    "rtl/act_ingress.sv",
    "rtl/act_flush_windows.sv",
    "rtl/act_flush.sv",
    "rtl/act_fold_queue.sv",
    "rtl/act_fold.sv",
    "rtl/act_retire.sv",
    "rtl/act_axi_regs.sv",
    "rtl/act_clock_div.sv",
    "rtl/act_top.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "act_tb",
    "files": ["tb/act_tb.sv"],
    "inc": [],
    "data": ["tests/cases/act_events.hex"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency,ordering",
      "+test=mbist +bist_fault=u_tracker_se.u_bank1_state:23:1:8000:14500,u_tracker_sw.u_bank1_acks:40:0:14500:21000,u_target_hi:5:1:21000:27500",
      "+test=stale",
      "+test=ecc",
      "+test=flush",
      "+test=fold",
      "+test=backpressure",
      "+test=reset",
      "+test=vectors",
      "+test=random +seed=7",
      "+test=close_order,flush_overtake,stale_sent,release,count_wrap,release_depth,lost_hold"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/act_model.py",
  "macros": ["fakeregfile_128x64", "act_tracker"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/act_top_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
