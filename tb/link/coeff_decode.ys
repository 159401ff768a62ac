read_verilog rtl/calibration.v
read_verilog rtl/secded.v
read_verilog rtl/tmr.v
read_verilog rtl/ram.v
read_verilog tb/link/coeff_decode_check.v
prep
miter -equiv -flatten -make_outputs coeff_decode_whole coeff_decode_split miter
hierarchy -top miter
sat -verify -prove trigger 0 -show-ports miter
