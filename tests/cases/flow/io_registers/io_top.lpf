FREQUENCY PORT "clk" 60 MHz;
FREQUENCY PORT "rx_clk" 125 MHz;
LOCATE COMP "clk" SITE "P5"; IOBUF PORT "clk" IO_TYPE=LVCMOS33;
LOCATE COMP "bus[0]" SITE "P4"; IOBUF PORT "bus[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "bus[1]" SITE "R7"; IOBUF PORT "bus[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "ready_n" SITE "T5"; IOBUF PORT "ready_n" IO_TYPE=LVCMOS33;
LOCATE COMP "strobe_n" SITE "U5"; IOBUF PORT "strobe_n" IO_TYPE=LVCMOS33;
LOCATE COMP "rx_clk" SITE "N6"; IOBUF PORT "rx_clk" IO_TYPE=LVCMOS25;
LOCATE COMP "rx_data" SITE "L4"; IOBUF PORT "rx_data" IO_TYPE=LVCMOS25;
LOCATE COMP "tx_data" SITE "J6"; IOBUF PORT "tx_data" IO_TYPE=LVCMOS25;
LOCATE COMP "top_data" SITE "B14"; IOBUF PORT "top_data" IO_TYPE=LVCMOS33;
LOCATE COMP "lamp_n" SITE "AH30"; IOBUF PORT "lamp_n" IO_TYPE=LVCMOS33;
