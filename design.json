{
 "top": "lc_top",
 "files": [
  "rtl/common/lc_reset_sync.v",
  "rtl/common/lc_sram_256x128.v",
  "rtl/common/lc_sram_256x32.v",
  "rtl/common/lc_sync_bit.v",
  "rtl/slice/lc_booth_rows.v",
  "rtl/slice/lc_carry_save_tree.v",
  "rtl/slice/lc_complex_multiplier.v",
  "rtl/slice/lc_factor_memory.v",
  "rtl/slice/lc_factor_write_port.v",
  "rtl/slice/lc_gauss.v",
  "rtl/slice/lc_icdf.v",
  "rtl/slice/lc_icdf_table.v",
  "rtl/slice/lc_input_register.v",
  "rtl/slice/lc_matrix_vector.v",
  "rtl/slice/lc_noise_vector.v",
  "rtl/slice/lc_round_add_saturate.v",
  "rtl/slice/lc_sample_delay.v",
  "rtl/slice/lc_slice.v",
  "rtl/slice/lc_tap.v",
  "rtl/slice/lc_taus88.v",
  "rtl/top/lc_bus_stage.v",
  "rtl/top/lc_cholesky.v",
  "rtl/top/lc_cholesky_accumulator.v",
  "rtl/top/lc_cholesky_multiplier.v",
  "rtl/top/lc_cholesky_seed.v",
  "rtl/top/lc_cholesky_window.v",
  "rtl/top/lc_estimator.v",
  "rtl/top/lc_refit.v",
  "rtl/top/lc_reg_core.v",
  "rtl/top/lc_reg_file.v",
  "rtl/top/lc_reg_port.v",
  "rtl/top/lc_reset_fanout.v",
  "rtl/top/lc_target_memory.v",
  "rtl/top/lc_top.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.941176,
   "target_ns": 0.941176
  },
  {
   "port": "clk_bus",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "clk_reg",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_bus_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_reg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "lc_top_tb",
  "files": [
   "tb/lc_top_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": ["tests/cases/generator_seeds.txt"],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=registers",
   "+test=reset_core",
   "+test=stale_memory +fill_256x32=0f0f0f0f +fill_256x128=10000c00f4001800ec00f400e800f000 +fill_edge=5",
   "+test=reset_reg",
   "+test=reset_bus",
   "+test=refit",
   "+test=fullrate_refit",
   "+test=estimator",
   "+test=frames",
   "+test=generator"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/lc_slice.py",
 "macros": [
  "fakeram7_256x32",
  "fakeram_256x128",
  "lc_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/lc_top/settings.tcl",
  "sdc": [
   "constraints/lc_top.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_samples_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
