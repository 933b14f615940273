// ------------------------------------------------------------------
// reset_state.f  Sources of the unknown-state reset test
// ------------------------------------------------------------------

rtl/dpd_actuator.sv
rtl/dpd_align.sv
rtl/dpd_analysis.sv
rtl/dpd_analysis_filter.sv
rtl/dpd_analysis_lane.sv
rtl/dpd_analysis_mixer.sv
rtl/dpd_analysis_ram.sv
rtl/dpd_basis.sv
rtl/dpd_capture.sv
rtl/dpd_capture_error.sv
rtl/dpd_carry_save.sv
rtl/dpd_clock.sv
rtl/dpd_clock_gate.sv
rtl/dpd_clock_mux.sv
rtl/dpd_clock_or.sv
rtl/dpd_coef_store.sv
rtl/dpd_dac_out.sv
rtl/dpd_delay_line.sv
rtl/dpd_divider.sv
rtl/dpd_gain_estimate.sv
rtl/dpd_lms.sv
rtl/dpd_lms_increment.sv
rtl/dpd_lms_term.sv
rtl/dpd_lms_term_shared.sv
rtl/dpd_lms_update.sv
rtl/dpd_lowpass.sv
rtl/dpd_main_delay.sv
rtl/dpd_mixer.sv
rtl/dpd_nco.sv
rtl/dpd_packet.sv
rtl/dpd_regfile_128x64.sv
rtl/dpd_sincos.sv
rtl/dpd_source_gate.sv
rtl/dpd_sram_256x128.sv
rtl/dpd_sram_256x64.sv
rtl/dpd_sram_64x256.sv
rtl/dpd_status_fifo.sv
rtl/dpd_subband.sv
rtl/dpd_sync.sv
rtl/dpd_tx_in.sv
rtl/dpd_weighting.sv
rtl/fordyce_dpd.sv

tb/macros/fakeram7_64x256.sv
tb/macros/fakeram_256x128.sv
tb/macros/fakeram_256x64.sv
tb/macros/fakeregfile_128x64.sv
tb/cells/asap7_cells.sv
tests/reset_state_tb.sv
