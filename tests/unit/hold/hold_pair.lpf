# Pins of the hold test design

# clocks
FREQUENCY PORT "osc_25m" 25.0 MHz;
FREQUENCY PORT "adc_dco" 150.0 MHz;
LOCATE COMP "osc_25m" SITE "H24";
IOBUF PORT "osc_25m" IO_TYPE=LVCMOS25;
LOCATE COMP "adc_dco" SITE "H3";
IOBUF PORT "adc_dco" IO_TYPE=LVDS;
LOCATE COMP "adc_lane" SITE "K2";
IOBUF PORT "adc_lane" IO_TYPE=LVDS;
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
LOCATE COMP "out_a[0]" SITE "C10";
IOBUF PORT "out_a[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "out_a[1]" SITE "D10";
IOBUF PORT "out_a[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "out_a[2]" SITE "E10";
IOBUF PORT "out_a[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "out_a[3]" SITE "C9";
IOBUF PORT "out_a[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "out_b" SITE "D9";
IOBUF PORT "out_b" IO_TYPE=LVCMOS25;
LOCATE COMP "out_clk" SITE "D8";
IOBUF PORT "out_clk" IO_TYPE=LVCMOS25;
LOCATE COMP "out_product" SITE "E8";
IOBUF PORT "out_product" IO_TYPE=LVCMOS25;
LOCATE COMP "out_ram" SITE "C8";
IOBUF PORT "out_ram" IO_TYPE=LVCMOS25;
LOCATE COMP "out_lane" SITE "B8";
IOBUF PORT "out_lane" IO_TYPE=LVCMOS25;
LOCATE COMP "in_mode" SITE "A9";
IOBUF PORT "in_mode" IO_TYPE=LVCMOS25;
