{
  "top": "rrq",
  "files": [
    "rtl/rrq_sync.sv",
    "rtl/rrq_clock_gate.sv",
    "rtl/rrq_sram_256x64.sv",
    "rtl/rrq_sram_256x256.sv",
    "rtl/rrq_sram_128x64.sv",
    "rtl/rrq_ecc_encode.sv",
    "rtl/rrq_ecc_decode.sv",
    "rtl/rrq_regs.sv",
    "rtl/rrq_ar_split.sv",
    "rtl/rrq_window.sv",
    "rtl/rrq_bias_cache.sv",
    "rtl/rrq_flip_tracker.sv",
    "rtl/rrq_replay_queue.sv",
    "rtl/rrq_issue.sv",
    "rtl/rrq_cxl_if.sv",
    "rtl/rrq_mem_if.sv",
    "rtl/rrq_return_buffer.sv",
    "rtl/rrq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.000, "target_ns": 1.000},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "rrq_tb", "files": ["model/rrq_ref.sv", "tb/rrq_tb.sv"], "inc": [], "data": [], "timescale": "1ns/1ps",
            "seconds": 40,
            "plusargs": ["+test=workload +seed=1",
                         "+test=flip,released_hit:26,released_hold:28,flip_row_stale:43 +seed=2",
                         "+test=miss,release_snoop:25,fill_retry_return:31,snoop_hit_stream:53 +seed=3",
                         "+test=roundtrip,wb_error:22,wb_drop_refill:32,flip_drop_refill:38,flips_in_flight:50 +seed=4",
                         "+test=errors,abort_snoop:24,fill_fail_return:30,status_held:40,failed_after_rise:47,failed_old_new:51 +seed=5",
                         "+test=reset_core,core_reset_table:48 +seed=6",
                         "+test=reset_cfg,wb_drop_flip:37,status_resets:42,cfg_reset_enable:46 +seed=7",
                         "+test=reset_both,failed_table_full:36,status_fallback:39,snoop_copy_edge:45 +seed=8",
                         "+test=regs,sequence_echo:27,fill_fail_refill:33,status_reenable:41 +seed=9",
                         "+test=backpressure,rdshared_race:23,fill_fail_drain:34,abort_new_flip:49 +seed=10",
                         "+test=snoop,snoop_fill_stream:21,fill_fail_snoops:35,return_set_pinned:44,fill_last_way:54 +seed=11",
                         "+test=random +seed=12"]},
  "spec": "doc/specification.rst",
  "model": "model/rrq_ref.sv",
  "macros": ["fakeram_256x64", "fakeram7_256x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
