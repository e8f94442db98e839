rtl/srsf_pkg.sv
rtl/srsf_clock_gate.sv
rtl/srsf_sram_256x64.sv
rtl/srsf_sync.sv
rtl/srsf_reset_sync.sv
rtl/srsf_ingress.sv
rtl/srsf_slice_store.sv
rtl/srsf_read_path.sv
rtl/srsf_lane.sv
rtl/srsf_energy_out.sv
rtl/srsf_hold_port.sv
rtl/srsf_ru_ctrl.sv
rtl/srsf_ru.sv
rtl/srsf_ahb_slave.sv
rtl/srsf_cdc_handshake.sv
rtl/srsf_regs.sv
rtl/srsf_bseq_table.sv
rtl/srsf_corr_seq.sv
rtl/srsf_energy_sum.sv
rtl/srsf_sorter.sv
rtl/srsf_combiner.sv
rtl/srsf_egress.sv
rtl/srsf_passthru.sv
rtl/srsf_top.sv
sim/fakeram_256x64.v
sim/ICGx1_ASAP7_75t_L.v
tb/srsf_tb.sv
