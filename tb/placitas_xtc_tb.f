rtl/xtc_pkg.sv
rtl/adc_capture.sv
rtl/bank_ctrl.sv
rtl/coef_bank.sv
rtl/dark_subtract.sv
rtl/frame_ctrl.sv
rtl/integrator.sv
rtl/lms_engine.sv
rtl/lms_slice.sv
rtl/part_config.sv
rtl/pixel_out.sv
rtl/placitas_xtc.sv
rtl/reg_file.sv
rtl/reg_port.sv
rtl/reset_sync.sv
rtl/seq_input.sv
rtl/set_fifo.sv
rtl/sync_cell.sv
rtl/unmixer.sv
rtl/update_offer.sv
rtl/window.sv
rtl/xtc_partition.sv
tb/fakeram_256x128.sv
tb/xtc_model_pkg.sv
tb/placitas_xtc_tb.sv
