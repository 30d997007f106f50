tb/models/fakeram_256x128.sv
