# SRAM pins of the spy timing wrapper, on their board sites
LOCATE COMP "sram_dq[36]" SITE "C25";
IOBUF PORT "sram_dq[36]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[37]" SITE "C26";
IOBUF PORT "sram_dq[37]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[38]" SITE "C23";
IOBUF PORT "sram_dq[38]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[39]" SITE "C24";
IOBUF PORT "sram_dq[39]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[40]" SITE "D23";
IOBUF PORT "sram_dq[40]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[41]" SITE "D24";
IOBUF PORT "sram_dq[41]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[42]" SITE "B26";
IOBUF PORT "sram_dq[42]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[43]" SITE "B24";
IOBUF PORT "sram_dq[43]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[44]" SITE "D25";
IOBUF PORT "sram_dq[44]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[45]" SITE "E26";
IOBUF PORT "sram_dq[45]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[46]" SITE "E24";
IOBUF PORT "sram_dq[46]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[47]" SITE "D26";
IOBUF PORT "sram_dq[47]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[48]" SITE "F25";
IOBUF PORT "sram_dq[48]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[49]" SITE "F26";
IOBUF PORT "sram_dq[49]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[50]" SITE "E23";
IOBUF PORT "sram_dq[50]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[51]" SITE "F24";
IOBUF PORT "sram_dq[51]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[52]" SITE "F22";
IOBUF PORT "sram_dq[52]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[53]" SITE "F23";
IOBUF PORT "sram_dq[53]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[54]" SITE "H22";
IOBUF PORT "sram_dq[54]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[55]" SITE "H21";
IOBUF PORT "sram_dq[55]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[56]" SITE "J21";
IOBUF PORT "sram_dq[56]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[57]" SITE "K21";
IOBUF PORT "sram_dq[57]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[58]" SITE "H23";
IOBUF PORT "sram_dq[58]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[59]" SITE "L22";
IOBUF PORT "sram_dq[59]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[60]" SITE "K22";
IOBUF PORT "sram_dq[60]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[61]" SITE "J23";
IOBUF PORT "sram_dq[61]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[62]" SITE "M21";
IOBUF PORT "sram_dq[62]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[63]" SITE "M23";
IOBUF PORT "sram_dq[63]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[64]" SITE "K23";
IOBUF PORT "sram_dq[64]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[65]" SITE "L23";
IOBUF PORT "sram_dq[65]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[66]" SITE "N21";
IOBUF PORT "sram_dq[66]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[67]" SITE "N22";
IOBUF PORT "sram_dq[67]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[10]" SITE "K24";
IOBUF PORT "sram_a[10]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[11]" SITE "L24";
IOBUF PORT "sram_a[11]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[12]" SITE "L25";
IOBUF PORT "sram_a[12]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[13]" SITE "M26";
IOBUF PORT "sram_a[13]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[14]" SITE "K26";
IOBUF PORT "sram_a[14]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[15]" SITE "L26";
IOBUF PORT "sram_a[15]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[16]" SITE "N26";
IOBUF PORT "sram_a[16]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[17]" SITE "N25";
IOBUF PORT "sram_a[17]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[18]" SITE "N24";
IOBUF PORT "sram_a[18]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[19]" SITE "M24";
IOBUF PORT "sram_a[19]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_bw_n[1]" SITE "K25";
IOBUF PORT "sram_bw_n[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_clk_pad[1]" SITE "J26";
IOBUF PORT "sram_clk_pad[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[68]" SITE "H24";
IOBUF PORT "sram_dq[68]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[69]" SITE "J24";
IOBUF PORT "sram_dq[69]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[70]" SITE "H25";
IOBUF PORT "sram_dq[70]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[71]" SITE "H26";
IOBUF PORT "sram_dq[71]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[20]" SITE "AA22";
IOBUF PORT "sram_a[20]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_adv_n" SITE "AB25";
IOBUF PORT "sram_adv_n" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_ce_n" SITE "AA23";
IOBUF PORT "sram_ce_n" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_cke_n" SITE "AA25";
IOBUF PORT "sram_cke_n" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_oe_n" SITE "AA24";
IOBUF PORT "sram_oe_n" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_we_n" SITE "AB24";
IOBUF PORT "sram_we_n" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_zz" SITE "AE25";
IOBUF PORT "sram_zz" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[0]" SITE "K3";
IOBUF PORT "sram_a[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[1]" SITE "L3";
IOBUF PORT "sram_a[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[2]" SITE "L2";
IOBUF PORT "sram_a[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[3]" SITE "M1";
IOBUF PORT "sram_a[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[4]" SITE "K1";
IOBUF PORT "sram_a[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[5]" SITE "L1";
IOBUF PORT "sram_a[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[6]" SITE "N1";
IOBUF PORT "sram_a[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[7]" SITE "N2";
IOBUF PORT "sram_a[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[8]" SITE "N3";
IOBUF PORT "sram_a[8]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[9]" SITE "M3";
IOBUF PORT "sram_a[9]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_bw_n[0]" SITE "K2";
IOBUF PORT "sram_bw_n[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_clk_pad[0]" SITE "J1";
IOBUF PORT "sram_clk_pad[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[32]" SITE "H3";
IOBUF PORT "sram_dq[32]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[33]" SITE "J3";
IOBUF PORT "sram_dq[33]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[34]" SITE "H2";
IOBUF PORT "sram_dq[34]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[35]" SITE "H1";
IOBUF PORT "sram_dq[35]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[0]" SITE "C2";
IOBUF PORT "sram_dq[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[1]" SITE "C1";
IOBUF PORT "sram_dq[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[2]" SITE "C4";
IOBUF PORT "sram_dq[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[3]" SITE "C3";
IOBUF PORT "sram_dq[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[4]" SITE "D4";
IOBUF PORT "sram_dq[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[5]" SITE "D3";
IOBUF PORT "sram_dq[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[6]" SITE "B1";
IOBUF PORT "sram_dq[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[7]" SITE "B3";
IOBUF PORT "sram_dq[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[8]" SITE "D2";
IOBUF PORT "sram_dq[8]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[9]" SITE "E1";
IOBUF PORT "sram_dq[9]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[10]" SITE "E3";
IOBUF PORT "sram_dq[10]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[11]" SITE "D1";
IOBUF PORT "sram_dq[11]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[12]" SITE "F2";
IOBUF PORT "sram_dq[12]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[13]" SITE "F1";
IOBUF PORT "sram_dq[13]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[14]" SITE "E4";
IOBUF PORT "sram_dq[14]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[15]" SITE "F3";
IOBUF PORT "sram_dq[15]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[16]" SITE "F5";
IOBUF PORT "sram_dq[16]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[17]" SITE "F4";
IOBUF PORT "sram_dq[17]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[18]" SITE "H5";
IOBUF PORT "sram_dq[18]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[19]" SITE "H6";
IOBUF PORT "sram_dq[19]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[20]" SITE "J6";
IOBUF PORT "sram_dq[20]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[21]" SITE "K6";
IOBUF PORT "sram_dq[21]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[22]" SITE "H4";
IOBUF PORT "sram_dq[22]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[23]" SITE "L5";
IOBUF PORT "sram_dq[23]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[24]" SITE "K5";
IOBUF PORT "sram_dq[24]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[25]" SITE "J4";
IOBUF PORT "sram_dq[25]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[26]" SITE "M6";
IOBUF PORT "sram_dq[26]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[27]" SITE "M4";
IOBUF PORT "sram_dq[27]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[28]" SITE "K4";
IOBUF PORT "sram_dq[28]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[29]" SITE "L4";
IOBUF PORT "sram_dq[29]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[30]" SITE "N6";
IOBUF PORT "sram_dq[30]" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_dq[31]" SITE "N5";
IOBUF PORT "sram_dq[31]" IO_TYPE=LVCMOS25;
LOCATE COMP "link_clk" SITE "A12";
IOBUF PORT "link_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "sram_clk" SITE "E11";
IOBUF PORT "sram_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "reset_n" SITE "E6";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33;
LOCATE COMP "scan_in" SITE "A6";
IOBUF PORT "scan_in" IO_TYPE=LVCMOS33;
LOCATE COMP "scan_out" SITE "C6";
IOBUF PORT "scan_out" IO_TYPE=LVCMOS33;
