# Pins of the read capture test design, on bank A's sites

# clocks
FREQUENCY PORT "osc_25m" 25.0 MHz;
LOCATE COMP "osc_25m" SITE "H24";
IOBUF PORT "osc_25m" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_ret" 160.0 MHz;
LOCATE COMP "clk_ret" SITE "N6";
IOBUF PORT "clk_ret" IO_TYPE=LVCMOS25;

# read data
LOCATE COMP "in_dq[0]" SITE "A13";
IOBUF PORT "in_dq[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "in_dq[1]" SITE "A12";
IOBUF PORT "in_dq[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "in_dq[2]" SITE "D11";
IOBUF PORT "in_dq[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "in_dq[3]" SITE "E11";
IOBUF PORT "in_dq[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "in_dq[4]" SITE "B11";
IOBUF PORT "in_dq[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "in_dq[5]" SITE "C11";
IOBUF PORT "in_dq[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "in_dq[6]" SITE "A11";
IOBUF PORT "in_dq[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "in_dq[7]" SITE "A10";
IOBUF PORT "in_dq[7]" IO_TYPE=LVCMOS25;

# outputs
LOCATE COMP "out_data[0]" SITE "E10";
IOBUF PORT "out_data[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "out_data[1]" SITE "C9";
IOBUF PORT "out_data[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "out_data[2]" SITE "D9";
IOBUF PORT "out_data[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "out_data[3]" SITE "D8";
IOBUF PORT "out_data[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "out_data[4]" SITE "E8";
IOBUF PORT "out_data[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "out_data[5]" SITE "C8";
IOBUF PORT "out_data[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "out_data[6]" SITE "B8";
IOBUF PORT "out_data[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "out_data[7]" SITE "A9";
IOBUF PORT "out_data[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "out_started" SITE "A8";
IOBUF PORT "out_started" IO_TYPE=LVCMOS25;
