rtl/acq_pkg.sv
rtl/acq_clock_gate.sv
rtl/acq_sync2.sv
rtl/acq_reset_sync.sv
rtl/acq_sram.sv
rtl/acq_live_in.sv
rtl/acq_coef_bank.sv
rtl/acq_farrow.sv
rtl/acq_timing_nco.sv
rtl/acq_derotator.sv
rtl/acq_gardner.sv
rtl/acq_loop_filter.sv
rtl/acq_fll.sv
rtl/acq_live_out.sv
rtl/acq_snapshot.sv
rtl/acq_lane_score.sv
rtl/acq_lane.sv
rtl/acq_sweep_seq.sv
rtl/acq_sweep.sv
rtl/acq_apb.sv
rtl/acq_regfile.sv
rtl/acq_mbist.sv
rtl/acq_clamp.sv
rtl/acq_rail.sv
rtl/hilsar_acq.sv
