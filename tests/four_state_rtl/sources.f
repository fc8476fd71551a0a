tests/four_state_rtl/cells.sv
tb/macros/fakeram7_2048x39.sv
tb/macros/fakeram7_256x256.sv
tb/macros/fakeram7_64x256.sv
tb/macros/fakeram_256x128.sv
tb/macros/fakeram_256x64.sv
