{
 "top": "sgu_slice",
 "files": [
  "rtl/common/sgu_clock_gate.sv",
  "rtl/common/sgu_reset_sync.sv",
  "rtl/common/sgu_sram_256x128.sv",
  "rtl/slice/sgu_slice_pkg.sv",
  "rtl/slice/sgu_slice.sv",
  "rtl/slice/sgu_slice_banks.sv",
  "rtl/slice/sgu_slice_keep.sv",
  "rtl/slice/sgu_slice_prefix.sv",
  "rtl/slice/sgu_slice_read_port.sv",
  "rtl/slice/sgu_slice_shift_high.sv",
  "rtl/slice/sgu_slice_shift_level.sv",
  "rtl/slice/sgu_slice_shift_low.sv",
  "rtl/slice/sgu_slice_station.sv",
  "rtl/slice/sgu_slice_at_least.sv",
  "rtl/slice/sgu_slice_top_two.sv",
  "rtl/slice/sgu_slice_writer.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.943,
   "target_ns": 0.943
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "sgu_tb",
  "files": [
   "models/fakeregfile_128x64.sv",
   "models/fakeregfile_64x64.sv",
   "rtl/common/sgu_regfile_128x64.sv",
   "rtl/common/sgu_regfile_64x64.sv",
   "rtl/common/sgu_sync.sv",
   "rtl/top/sgu_address_generator.sv",
   "rtl/top/sgu_apb_interface.sv",
   "rtl/top/sgu_context_table.sv",
   "rtl/top/sgu_drop_window.sv",
   "rtl/top/sgu_index_fetcher.sv",
   "rtl/top/sgu_index_reader.sv",
   "rtl/top/sgu_index_staging.sv",
   "rtl/top/sgu_index_stream.sv",
   "rtl/top/sgu_registers.sv",
   "rtl/top/sgu_release.sv",
   "rtl/top/sgu_reorder_store.sv",
   "rtl/top/sgu_request_arbiter.sv",
   "rtl/top/sgu_scoreboard.sv",
   "rtl/top/sgu_top.sv",
   "tb/sgu_ref_model.sv",
   "tb/sgu_mem_responder.sv",
   "tb/sgu_read_agent.sv",
   "tb/sgu_apb_driver.sv",
   "tb/sgu_stimulus.sv",
   "tb/sgu_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_slice0",
  "plusargs": [
   "+test=workload",
   "+test=latency60",
   "+test=one_slice",
   "+test=modes",
   "+test=back_to_back",
   "+test=block_diagonal",
   "+test=mreq_stall",
   "+test=bad_tags",
   "+test=wrap",
   "+test=reset_main",
   "+test=reset_apb",
   "+test=apb"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/sgu_ref_model.sv",
 "macros": [
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/slice/config.mk",
  "sdc": [
   "flow/sdc/sgu_slice_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": [
   "the reference thesis"
  ]
 }
}