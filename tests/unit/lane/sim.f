sim/ICGx1_ASAP7_75t_R.sv
sim/fakeram7_256x32.sv
sim/fakeram_256x64.sv
sim/fakeram_256x128.sv
tests/unit/lane/tb_ec_lane.sv
