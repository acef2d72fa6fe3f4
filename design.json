{
 "top": "ldpc_slice",
 "files": [
  "rtl/ldpc_tables_pkg.sv",
  "rtl/ldpc_ahb_slave.sv",
  "rtl/ldpc_bank_xbar.sv",
  "rtl/ldpc_check_store_ctrl.sv",
  "rtl/ldpc_clock_gate.sv",
  "rtl/ldpc_handshake_rx.sv",
  "rtl/ldpc_handshake_tx.sv",
  "rtl/ldpc_lane.sv",
  "rtl/ldpc_layer_state.sv",
  "rtl/ldpc_packer.sv",
  "rtl/ldpc_packer_syndrome.sv",
  "rtl/ldpc_post_ram.sv",
  "rtl/ldpc_processor.sv",
  "rtl/ldpc_q_buffer.sv",
  "rtl/ldpc_reg_block.sv",
  "rtl/ldpc_reset_sync.sv",
  "rtl/ldpc_ring_writer.sv",
  "rtl/ldpc_rotator.sv",
  "rtl/ldpc_scheduler.sv",
  "rtl/ldpc_seed_reader.sv",
  "rtl/ldpc_slice.sv",
  "rtl/ldpc_store_ram.sv",
  "rtl/ldpc_sync.sv",
  "rtl/ldpc_xbar_hd_stage.sv",
  "rtl/ldpc_xbar_pending.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.95,
   "target_ns": 0.95
  },
  {
   "port": "fabric_clk",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "fabric_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ldpc_slice_tb",
  "files": [
   "tb/ldpc_slice_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=rotations",
   "+test=sparse +seed=3",
   "+test=backpressure +seed=5",
   "+test=framing +seed=2",
   "+test=core_reset +seed=4",
   "+test=fabric_reset +seed=6",
   "+test=both_resets +seed=7",
   "+test=undecodable",
   "+test=registers +seed=8",
   "+test=reset_sweep +seed=9",
   "+test=random +seed=10"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/decoder.py",
 "macros": [
  "fakeram7_64x256",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "flow/ldpc_slice.sdc"
  ]
 },
 "goal": {
  "figure": "interval_cycles_x_processors",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}