# Pins of the crossing test design

# clock
FREQUENCY PORT "osc_25m" 25.0 MHz;
LOCATE COMP "osc_25m" SITE "H24";
IOBUF PORT "osc_25m" IO_TYPE=LVCMOS25;

# data pins, bank 0
LOCATE COMP "in_valid" SITE "A13";
IOBUF PORT "in_valid" IO_TYPE=LVCMOS25;
LOCATE COMP "in_data[0]" SITE "A12";
IOBUF PORT "in_data[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "in_data[1]" SITE "D11";
IOBUF PORT "in_data[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "in_data[2]" SITE "E11";
IOBUF PORT "in_data[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "in_data[3]" SITE "B11";
IOBUF PORT "in_data[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "in_data[4]" SITE "C11";
IOBUF PORT "in_data[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "in_data[5]" SITE "A11";
IOBUF PORT "in_data[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "in_data[6]" SITE "A10";
IOBUF PORT "in_data[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "in_data[7]" SITE "B10";
IOBUF PORT "in_data[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "in_mode" SITE "C10";
IOBUF PORT "in_mode" IO_TYPE=LVCMOS25;
LOCATE COMP "out_valid" SITE "D10";
IOBUF PORT "out_valid" IO_TYPE=LVCMOS25;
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
LOCATE COMP "out_count[0]" SITE "A8";
IOBUF PORT "out_count[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "out_count[1]" SITE "A6";
IOBUF PORT "out_count[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "out_count[2]" SITE "A5";
IOBUF PORT "out_count[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "out_count[3]" SITE "B6";
IOBUF PORT "out_count[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "out_event" SITE "C6";
IOBUF PORT "out_event" IO_TYPE=LVCMOS25;
LOCATE COMP "out_mode" SITE "D6";
IOBUF PORT "out_mode" IO_TYPE=LVCMOS25;
LOCATE COMP "out_fault" SITE "E6";
IOBUF PORT "out_fault" IO_TYPE=LVCMOS25;
