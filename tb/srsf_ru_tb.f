rtl/srsf_pkg.sv
rtl/srsf_clock_gate.sv
rtl/srsf_sram_256x64.sv
rtl/srsf_ingress.sv
rtl/srsf_slice_store.sv
rtl/srsf_read_path.sv
rtl/srsf_lane.sv
rtl/srsf_energy_out.sv
rtl/srsf_hold_port.sv
rtl/srsf_ru_ctrl.sv
rtl/srsf_ru.sv
sim/fakeram_256x64.v
sim/ICGx1_ASAP7_75t_L.v
tb/srsf_ru_tb.sv
