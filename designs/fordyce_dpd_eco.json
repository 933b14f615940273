{
 "top": "fordyce_dpd",
 "files": [
  "build/eco/rtl/dpd_actuator.sv",
  "build/eco/rtl/dpd_align.sv",
  "build/eco/rtl/dpd_analysis.sv",
  "build/eco/rtl/dpd_analysis_filter.sv",
  "build/eco/rtl/dpd_analysis_lane.sv",
  "build/eco/rtl/dpd_analysis_mixer.sv",
  "build/eco/rtl/dpd_analysis_ram.sv",
  "build/eco/rtl/dpd_basis.sv",
  "build/eco/rtl/dpd_capture.sv",
  "build/eco/rtl/dpd_capture_error.sv",
  "build/eco/rtl/dpd_carry_save.sv",
  "build/eco/rtl/dpd_clock.sv",
  "build/eco/rtl/dpd_clock_gate.sv",
  "build/eco/rtl/dpd_clock_mux.sv",
  "build/eco/rtl/dpd_clock_or.sv",
  "build/eco/rtl/dpd_coef_store.sv",
  "build/eco/rtl/dpd_dac_out.sv",
  "build/eco/rtl/dpd_divider.sv",
  "build/eco/rtl/dpd_gain_estimate.sv",
  "build/eco/rtl/dpd_lms.sv",
  "build/eco/rtl/dpd_lms_increment.sv",
  "build/eco/rtl/dpd_lms_term.sv",
  "build/eco/rtl/dpd_lms_term_shared.sv",
  "build/eco/rtl/dpd_lms_update.sv",
  "build/eco/rtl/dpd_lowpass.sv",
  "build/eco/rtl/dpd_main_delay.sv",
  "build/eco/rtl/dpd_mixer.sv",
  "build/eco/rtl/dpd_nco.sv",
  "build/eco/rtl/dpd_packet.sv",
  "build/eco/rtl/dpd_regfile_128x64.sv",
  "build/eco/rtl/dpd_sincos.sv",
  "build/eco/rtl/dpd_source_gate.sv",
  "build/eco/rtl/dpd_sram_256x128.sv",
  "build/eco/rtl/dpd_sram_256x64.sv",
  "build/eco/rtl/dpd_sram_64x256.sv",
  "build/eco/rtl/dpd_status_fifo.sv",
  "build/eco/rtl/dpd_subband.sv",
  "build/eco/rtl/dpd_sync.sv",
  "build/eco/rtl/dpd_tx_in.sv",
  "build/eco/rtl/dpd_weighting.sv",
  "build/eco/rtl/fordyce_dpd.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_rf",
   "period_ns": 0.94118,
   "target_ns": 0.94118
  },
  {
   "port": "clk_bb",
   "period_ns": 2.03451,
   "target_ns": 2.03451
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "fordyce_dpd_tb",
  "files": [
   "build/eco/tb/dpd_tb_pkg.sv",
   "build/eco/tb/fordyce_dpd_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/eco"
  ],
  "timescale": "1ns/1ps",
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=mode_b",
   "+test=backpressure",
   "+test=config",
   "+test=reset",
   "+test=soft_reset",
   "+test=power_state",
   "+test=scan_clock",
   "+test=clock_switch",
   "+test=state_slots",
   "+test=wide"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/dpd_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeram7_64x256",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.mk",
  "sdc": [
   "constraints/func_a.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
