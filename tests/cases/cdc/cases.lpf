# CLOCKS
FREQUENCY PORT "clk_a" 100 MHZ;
FREQUENCY PORT "clk_b" 75 MHZ;
LOCATE COMP "clk_a" SITE "D13";
LOCATE COMP "clk_b" SITE "A2";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS25;
IOBUF PORT "clk_b" IO_TYPE=LVCMOS25;

# PINS
LOCATE COMP "request" SITE "B4";
LOCATE COMP "result" SITE "D5";
LOCATE COMP "shortcut" SITE "C5";
IOBUF PORT "request" IO_TYPE=LVCMOS25;
IOBUF PORT "result" IO_TYPE=LVCMOS25;
IOBUF PORT "shortcut" IO_TYPE=LVCMOS25;
