{
 "top": "fordyce_dpd",
 "files": [
  "rtl/dpd_actuator.sv",
  "rtl/dpd_align.sv",
  "rtl/dpd_analysis.sv",
  "rtl/dpd_analysis_filter.sv",
  "rtl/dpd_analysis_lane.sv",
  "rtl/dpd_analysis_mixer.sv",
  "rtl/dpd_analysis_ram.sv",
  "rtl/dpd_basis.sv",
  "rtl/dpd_capture.sv",
  "rtl/dpd_capture_error.sv",
  "rtl/dpd_carry_save.sv",
  "rtl/dpd_clock.sv",
  "rtl/dpd_clock_gate.sv",
  "rtl/dpd_clock_mux.sv",
  "rtl/dpd_clock_or.sv",
  "rtl/dpd_coef_store.sv",
  "rtl/dpd_dac_out.sv",
  "rtl/dpd_delay_line.sv",
  "rtl/dpd_divider.sv",
  "rtl/dpd_gain_estimate.sv",
  "rtl/dpd_lms.sv",
  "rtl/dpd_lms_increment.sv",
  "rtl/dpd_lms_term.sv",
  "rtl/dpd_lms_term_shared.sv",
  "rtl/dpd_lms_update.sv",
  "rtl/dpd_lowpass.sv",
  "rtl/dpd_main_delay.sv",
  "rtl/dpd_mixer.sv",
  "rtl/dpd_nco.sv",
  "rtl/dpd_packet.sv",
  "rtl/dpd_regfile_128x64.sv",
  "rtl/dpd_sincos.sv",
  "rtl/dpd_source_gate.sv",
  "rtl/dpd_sram_256x128.sv",
  "rtl/dpd_sram_256x64.sv",
  "rtl/dpd_sram_64x256.sv",
  "rtl/dpd_status_fifo.sv",
  "rtl/dpd_subband.sv",
  "rtl/dpd_sync.sv",
  "rtl/dpd_tx_in.sv",
  "rtl/dpd_weighting.sv",
  "rtl/fordyce_dpd.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_rf",
   "period_ns": 0.88889,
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
   "tb/dpd_tb_pkg.sv",
   "tb/fordyce_dpd_tb.sv"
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
   "+test=config,write_sets,state_order",
   "+test=reset",
   "+test=soft_reset,gain_soft_reset",
   "+test=power_state,capture_kept",
   "+test=scan_clock",
   "+test=clock_switch,switch_offer",
   "+test=state_slots",
   "+test=wide,identify_rate",
   "+test=clipped,pass_busy"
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
