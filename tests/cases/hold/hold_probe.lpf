# CLOCKS
FREQUENCY PORT "clk" 50 MHZ;
FREQUENCY NET "late_clk" 50 MHZ;
LOCATE COMP "clk" SITE "D13";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;

# PINS
LOCATE COMP "in" SITE "B4";
LOCATE COMP "out" SITE "D5";
IOBUF PORT "in" IO_TYPE=LVCMOS25;
IOBUF PORT "out" IO_TYPE=LVCMOS25;
