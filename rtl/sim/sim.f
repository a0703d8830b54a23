rtl/sim/ICGx1_ASAP7_75t_L.sv
rtl/sim/fakeram7_2048x39.sv
rtl/sim/fakeram_256x128.sv
