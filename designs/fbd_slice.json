{
 "top": "fbd_slice",
 "files": [
  "rtl/fbd_pkg.sv",
  "rtl/fbd_behind_read.sv",
  "rtl/fbd_clock_gate.sv",
  "rtl/fbd_dequant.sv",
  "rtl/fbd_field_decode.sv",
  "rtl/fbd_field_port.sv",
  "rtl/fbd_field_request.sv",
  "rtl/fbd_message_queue.sv",
  "rtl/fbd_mode_decode.sv",
  "rtl/fbd_payload_buffer.sv",
  "rtl/fbd_pixel_link.sv",
  "rtl/fbd_recon.sv",
  "rtl/fbd_recon_final.sv",
  "rtl/fbd_residual_port.sv",
  "rtl/fbd_slice.sv",
  "rtl/fbd_sram_128x64.sv",
  "rtl/fbd_sram_64x256.sv",
  "rtl/fbd_tile_buffer.sv",
  "rtl/fbd_unpack.sv",
  "rtl/fbd_word_release.sv",
  "rtl/fbd_word_window.sv"
 ],
 "inc": [
  "rtl"
 ],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.9434,
   "target_ns": 0.9434
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "fbd_tb",
  "files": [
   "rtl/fbd_axi_reader.sv",
   "rtl/fbd_command_decoder.sv",
   "rtl/fbd_destination_list.sv",
   "rtl/fbd_header.sv",
   "rtl/fbd_header_cache.sv",
   "rtl/fbd_header_fill.sv",
   "rtl/fbd_header_lookup.sv",
   "rtl/fbd_header_parser.sv",
   "rtl/fbd_header_payload.sv",
   "rtl/fbd_message_repeater.sv",
   "rtl/fbd_read_arbiter.sv",
   "rtl/fbd_read_queue.sv",
   "rtl/fbd_regfile_64x64.sv",
   "rtl/fbd_request_fifo.sv",
   "rtl/fbd_reset_control.sv",
   "rtl/fbd_reset_leaf.sv",
   "rtl/fbd_reset_sync.sv",
   "rtl/fbd_return_buffer.sv",
   "rtl/fbd_return_bus.sv",
   "rtl/fbd_sram_64x28.sv",
   "rtl/fbd_sync.sv",
   "rtl/fbd_top.sv",
   "tb/fbd_tb.sv",
   "tb/fbd_tb_axi_memory.sv",
   "tb/fbd_tb_link_monitor.sv"
  ],
  "instance": "dut.u_slice0",
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+case=workload +floor_pixels=8000 +ceiling_gap=128",
   "+case=exact27 +floor_pixels=8000 +ceiling_gap=128 +segment_floor_pixels=8000 +segment_ceiling_gap=128",
   "+case=hits +test=hits +segment_latency=64 +segment_r_gap=0 +segment_rate",
   "+case=skewed +full_rate=128 +segment_latency=64 +segment_rate",
   "+case=errors +test=backpressure +seed=5 +segment_latency=128 +segment_r_gap=0 +segment_ar_gap=0 +segment_ready=100 +segment_floor_pixels=8000 +segment_ceiling_gap=128",
   "+case=config +latency=400 +segment_latency=128 +segment_floor_pixels=8000 +segment_ceiling_gap=128",
   "+case=resets +test=fabric_reset +seed=7",
   "+case=resets +test=core_reset +seed=8",
   "+case=resets +test=reset_sweep +seed=9 +verilator+rand+reset+2",
   "+case=random +test=backpressure +seed=10 +segment_latency=128 +segment_r_gap=0 +segment_ready=30",
   "+case=config +test=fabric_reset +seed=11",
   "+case=pages +test=core_reset +seed=12"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/fbd_model.py",
 "macros": [
  "fakeram7_64x256",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/fbd_slice/config.mk",
  "sdc": [
   "constraints/fbd_slice_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
