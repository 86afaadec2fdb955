STIL 1.0;

// ==============================================================
// stil_shift_scan_en.stil  Shift described with scan_en low
// ==============================================================
// expect FAIL chain0
// The load_unload procedure holds scan_en at 0, so tck pulses capture
// the APB flops and the core flops get no clock. Chains and data are
// those of the design, without the cell lists.

Header {
    Title "Didgeridoo-RU scan test access";
    Source "scripts/stil_write.py";
}

Signals {
    "apb_irq" Out;
    "apb_penable" In;
    "apb_pready" Out;
    "apb_psel" In;
    "apb_pslverr" Out;
    "apb_pwrite" In;
    "clk" In;
    "cmp_credit" Out;
    "cmp_valid" In;
    "pclk" In;
    "presetn" In;
    "refetch_fail" Out;
    "refetch_thread" Out;
    "refetch_valid" Out;
    "rld_last" Out;
    "rld_ready" In;
    "rld_valid" Out;
    "rst_n" In;
    "scan_en" In;
    "tap_tdi" In;
    "tap_tdo" Out;
    "tap_tms" In;
    "tap_trst_n" In;
    "tck" In;
    "test_mode" In;
    "apb_paddr[0]" In;
    "apb_paddr[1]" In;
    "apb_paddr[2]" In;
    "apb_paddr[3]" In;
    "apb_paddr[4]" In;
    "apb_paddr[5]" In;
    "apb_paddr[6]" In;
    "apb_paddr[7]" In;
    "apb_paddr[8]" In;
    "apb_paddr[9]" In;
    "apb_paddr[10]" In;
    "apb_paddr[11]" In;
    "apb_prdata[0]" Out;
    "apb_prdata[1]" Out;
    "apb_prdata[2]" Out;
    "apb_prdata[3]" Out;
    "apb_prdata[4]" Out;
    "apb_prdata[5]" Out;
    "apb_prdata[6]" Out;
    "apb_prdata[7]" Out;
    "apb_prdata[8]" Out;
    "apb_prdata[9]" Out;
    "apb_prdata[10]" Out;
    "apb_prdata[11]" Out;
    "apb_prdata[12]" Out;
    "apb_prdata[13]" Out;
    "apb_prdata[14]" Out;
    "apb_prdata[15]" Out;
    "apb_prdata[16]" Out;
    "apb_prdata[17]" Out;
    "apb_prdata[18]" Out;
    "apb_prdata[19]" Out;
    "apb_prdata[20]" Out;
    "apb_prdata[21]" Out;
    "apb_prdata[22]" Out;
    "apb_prdata[23]" Out;
    "apb_prdata[24]" Out;
    "apb_prdata[25]" Out;
    "apb_prdata[26]" Out;
    "apb_prdata[27]" Out;
    "apb_prdata[28]" Out;
    "apb_prdata[29]" Out;
    "apb_prdata[30]" Out;
    "apb_prdata[31]" Out;
    "apb_pwdata[0]" In;
    "apb_pwdata[1]" In;
    "apb_pwdata[2]" In;
    "apb_pwdata[3]" In;
    "apb_pwdata[4]" In;
    "apb_pwdata[5]" In;
    "apb_pwdata[6]" In;
    "apb_pwdata[7]" In;
    "apb_pwdata[8]" In;
    "apb_pwdata[9]" In;
    "apb_pwdata[10]" In;
    "apb_pwdata[11]" In;
    "apb_pwdata[12]" In;
    "apb_pwdata[13]" In;
    "apb_pwdata[14]" In;
    "apb_pwdata[15]" In;
    "apb_pwdata[16]" In;
    "apb_pwdata[17]" In;
    "apb_pwdata[18]" In;
    "apb_pwdata[19]" In;
    "apb_pwdata[20]" In;
    "apb_pwdata[21]" In;
    "apb_pwdata[22]" In;
    "apb_pwdata[23]" In;
    "apb_pwdata[24]" In;
    "apb_pwdata[25]" In;
    "apb_pwdata[26]" In;
    "apb_pwdata[27]" In;
    "apb_pwdata[28]" In;
    "apb_pwdata[29]" In;
    "apb_pwdata[30]" In;
    "apb_pwdata[31]" In;
    "cmp_data[0]" In;
    "cmp_data[1]" In;
    "cmp_data[2]" In;
    "cmp_data[3]" In;
    "cmp_data[4]" In;
    "cmp_data[5]" In;
    "cmp_data[6]" In;
    "cmp_data[7]" In;
    "cmp_data[8]" In;
    "cmp_data[9]" In;
    "cmp_data[10]" In;
    "cmp_data[11]" In;
    "cmp_data[12]" In;
    "cmp_data[13]" In;
    "cmp_data[14]" In;
    "cmp_data[15]" In;
    "cmp_data[16]" In;
    "cmp_data[17]" In;
    "cmp_data[18]" In;
    "cmp_data[19]" In;
    "cmp_data[20]" In;
    "cmp_data[21]" In;
    "cmp_data[22]" In;
    "cmp_data[23]" In;
    "cmp_data[24]" In;
    "cmp_data[25]" In;
    "cmp_data[26]" In;
    "cmp_data[27]" In;
    "cmp_data[28]" In;
    "cmp_data[29]" In;
    "cmp_data[30]" In;
    "cmp_data[31]" In;
    "cmp_data[32]" In;
    "cmp_data[33]" In;
    "cmp_data[34]" In;
    "cmp_data[35]" In;
    "cmp_data[36]" In;
    "cmp_data[37]" In;
    "cmp_data[38]" In;
    "cmp_data[39]" In;
    "cmp_data[40]" In;
    "cmp_data[41]" In;
    "cmp_data[42]" In;
    "cmp_data[43]" In;
    "cmp_data[44]" In;
    "cmp_data[45]" In;
    "cmp_data[46]" In;
    "cmp_data[47]" In;
    "cmp_data[48]" In;
    "cmp_data[49]" In;
    "cmp_data[50]" In;
    "cmp_data[51]" In;
    "cmp_data[52]" In;
    "cmp_data[53]" In;
    "cmp_data[54]" In;
    "cmp_data[55]" In;
    "cmp_data[56]" In;
    "cmp_data[57]" In;
    "cmp_data[58]" In;
    "cmp_data[59]" In;
    "cmp_data[60]" In;
    "cmp_data[61]" In;
    "cmp_data[62]" In;
    "cmp_data[63]" In;
    "cmp_data[64]" In;
    "cmp_data[65]" In;
    "cmp_data[66]" In;
    "cmp_data[67]" In;
    "cmp_data[68]" In;
    "cmp_data[69]" In;
    "cmp_data[70]" In;
    "cmp_data[71]" In;
    "cmp_data[72]" In;
    "cmp_data[73]" In;
    "cmp_data[74]" In;
    "cmp_data[75]" In;
    "cmp_data[76]" In;
    "cmp_data[77]" In;
    "cmp_data[78]" In;
    "cmp_data[79]" In;
    "cmp_data[80]" In;
    "cmp_data[81]" In;
    "cmp_data[82]" In;
    "cmp_data[83]" In;
    "cmp_data[84]" In;
    "cmp_data[85]" In;
    "cmp_data[86]" In;
    "cmp_data[87]" In;
    "cmp_data[88]" In;
    "cmp_data[89]" In;
    "cmp_data[90]" In;
    "cmp_data[91]" In;
    "cmp_data[92]" In;
    "cmp_data[93]" In;
    "cmp_data[94]" In;
    "cmp_data[95]" In;
    "cmp_data[96]" In;
    "cmp_data[97]" In;
    "cmp_data[98]" In;
    "cmp_data[99]" In;
    "cmp_data[100]" In;
    "cmp_data[101]" In;
    "cmp_data[102]" In;
    "cmp_data[103]" In;
    "cmp_data[104]" In;
    "cmp_data[105]" In;
    "cmp_data[106]" In;
    "cmp_data[107]" In;
    "cmp_data[108]" In;
    "cmp_data[109]" In;
    "cmp_data[110]" In;
    "cmp_data[111]" In;
    "cmp_data[112]" In;
    "cmp_data[113]" In;
    "cmp_data[114]" In;
    "cmp_data[115]" In;
    "cmp_data[116]" In;
    "cmp_data[117]" In;
    "cmp_data[118]" In;
    "cmp_data[119]" In;
    "cmp_data[120]" In;
    "cmp_data[121]" In;
    "cmp_data[122]" In;
    "cmp_data[123]" In;
    "cmp_data[124]" In;
    "cmp_data[125]" In;
    "cmp_data[126]" In;
    "cmp_data[127]" In;
    "cmp_data[128]" In;
    "cmp_data[129]" In;
    "cmp_data[130]" In;
    "cmp_data[131]" In;
    "cmp_data[132]" In;
    "cmp_data[133]" In;
    "cmp_data[134]" In;
    "cmp_data[135]" In;
    "cmp_data[136]" In;
    "cmp_data[137]" In;
    "cmp_data[138]" In;
    "cmp_data[139]" In;
    "cmp_data[140]" In;
    "cmp_data[141]" In;
    "cmp_data[142]" In;
    "cmp_data[143]" In;
    "cmp_data[144]" In;
    "cmp_data[145]" In;
    "cmp_data[146]" In;
    "cmp_data[147]" In;
    "cmp_data[148]" In;
    "cmp_data[149]" In;
    "cmp_data[150]" In;
    "cmp_data[151]" In;
    "cmp_data[152]" In;
    "cmp_data[153]" In;
    "cmp_data[154]" In;
    "cmp_data[155]" In;
    "cmp_data[156]" In;
    "cmp_data[157]" In;
    "cmp_data[158]" In;
    "cmp_data[159]" In;
    "cmp_data[160]" In;
    "cmp_data[161]" In;
    "cmp_data[162]" In;
    "cmp_data[163]" In;
    "cmp_data[164]" In;
    "cmp_data[165]" In;
    "cmp_data[166]" In;
    "cmp_data[167]" In;
    "cmp_data[168]" In;
    "cmp_data[169]" In;
    "cmp_data[170]" In;
    "cmp_data[171]" In;
    "cmp_data[172]" In;
    "cmp_data[173]" In;
    "cmp_data[174]" In;
    "cmp_data[175]" In;
    "cmp_data[176]" In;
    "cmp_data[177]" In;
    "cmp_data[178]" In;
    "cmp_data[179]" In;
    "cmp_data[180]" In;
    "cmp_data[181]" In;
    "cmp_data[182]" In;
    "cmp_data[183]" In;
    "cmp_data[184]" In;
    "cmp_data[185]" In;
    "cmp_data[186]" In;
    "cmp_data[187]" In;
    "cmp_data[188]" In;
    "cmp_data[189]" In;
    "cmp_data[190]" In;
    "cmp_data[191]" In;
    "cmp_data[192]" In;
    "cmp_data[193]" In;
    "cmp_data[194]" In;
    "cmp_data[195]" In;
    "cmp_data[196]" In;
    "cmp_data[197]" In;
    "cmp_data[198]" In;
    "cmp_data[199]" In;
    "cmp_data[200]" In;
    "cmp_data[201]" In;
    "cmp_data[202]" In;
    "cmp_data[203]" In;
    "cmp_data[204]" In;
    "cmp_data[205]" In;
    "cmp_data[206]" In;
    "cmp_data[207]" In;
    "cmp_data[208]" In;
    "cmp_data[209]" In;
    "cmp_data[210]" In;
    "cmp_data[211]" In;
    "cmp_data[212]" In;
    "cmp_data[213]" In;
    "cmp_data[214]" In;
    "cmp_data[215]" In;
    "cmp_data[216]" In;
    "cmp_data[217]" In;
    "cmp_data[218]" In;
    "cmp_data[219]" In;
    "cmp_data[220]" In;
    "cmp_data[221]" In;
    "cmp_data[222]" In;
    "cmp_data[223]" In;
    "cmp_data[224]" In;
    "cmp_data[225]" In;
    "cmp_data[226]" In;
    "cmp_data[227]" In;
    "cmp_data[228]" In;
    "cmp_data[229]" In;
    "cmp_error[0]" Out;
    "cmp_error[1]" Out;
    "err_valid[0]" In;
    "err_valid[1]" In;
    "rld_data[0]" Out;
    "rld_data[1]" Out;
    "rld_data[2]" Out;
    "rld_data[3]" Out;
    "rld_data[4]" Out;
    "rld_data[5]" Out;
    "rld_data[6]" Out;
    "rld_data[7]" Out;
    "rld_data[8]" Out;
    "rld_data[9]" Out;
    "rld_data[10]" Out;
    "rld_data[11]" Out;
    "rld_data[12]" Out;
    "rld_data[13]" Out;
    "rld_data[14]" Out;
    "rld_data[15]" Out;
    "rld_data[16]" Out;
    "rld_data[17]" Out;
    "rld_data[18]" Out;
    "rld_data[19]" Out;
    "rld_data[20]" Out;
    "rld_data[21]" Out;
    "rld_data[22]" Out;
    "rld_data[23]" Out;
    "rld_data[24]" Out;
    "rld_data[25]" Out;
    "rld_data[26]" Out;
    "rld_data[27]" Out;
    "rld_data[28]" Out;
    "rld_data[29]" Out;
    "rld_data[30]" Out;
    "rld_data[31]" Out;
    "rld_data[32]" Out;
    "rld_data[33]" Out;
    "rld_data[34]" Out;
    "rld_data[35]" Out;
    "rld_data[36]" Out;
    "rld_data[37]" Out;
    "rld_data[38]" Out;
    "rld_data[39]" Out;
    "rld_data[40]" Out;
    "rld_data[41]" Out;
    "rld_data[42]" Out;
    "rld_data[43]" Out;
    "rld_data[44]" Out;
    "rld_data[45]" Out;
    "rld_data[46]" Out;
    "rld_data[47]" Out;
    "rld_data[48]" Out;
    "rld_data[49]" Out;
    "rld_data[50]" Out;
    "rld_data[51]" Out;
    "rld_data[52]" Out;
    "rld_data[53]" Out;
    "rld_data[54]" Out;
    "rld_data[55]" Out;
    "rld_data[56]" Out;
    "rld_data[57]" Out;
    "rld_data[58]" Out;
    "rld_data[59]" Out;
    "rld_data[60]" Out;
    "rld_data[61]" Out;
    "rld_data[62]" Out;
    "rld_data[63]" Out;
    "rld_data[64]" Out;
    "rld_data[65]" Out;
    "rld_data[66]" Out;
    "rld_data[67]" Out;
    "rld_data[68]" Out;
    "rld_data[69]" Out;
    "rld_data[70]" Out;
    "rld_data[71]" Out;
    "rld_data[72]" Out;
    "rld_data[73]" Out;
    "rld_data[74]" Out;
    "rld_data[75]" Out;
    "rld_data[76]" Out;
    "rld_data[77]" Out;
    "rld_data[78]" Out;
    "rld_data[79]" Out;
    "rld_data[80]" Out;
    "rld_data[81]" Out;
    "rld_data[82]" Out;
    "rld_data[83]" Out;
    "rld_data[84]" Out;
    "rld_data[85]" Out;
    "rld_data[86]" Out;
    "rld_data[87]" Out;
    "rld_data[88]" Out;
    "rld_data[89]" Out;
    "rld_data[90]" Out;
    "rld_data[91]" Out;
    "rld_data[92]" Out;
    "rld_data[93]" Out;
    "rld_data[94]" Out;
    "rld_data[95]" Out;
    "rld_data[96]" Out;
    "rld_data[97]" Out;
    "rld_data[98]" Out;
    "rld_data[99]" Out;
    "rld_data[100]" Out;
    "rld_data[101]" Out;
    "rld_data[102]" Out;
    "rld_data[103]" Out;
    "rld_data[104]" Out;
    "rld_data[105]" Out;
    "rld_data[106]" Out;
    "rld_data[107]" Out;
    "rld_data[108]" Out;
    "rld_data[109]" Out;
    "rld_data[110]" Out;
    "rld_data[111]" Out;
    "rld_data[112]" Out;
    "rld_data[113]" Out;
    "rld_data[114]" Out;
    "rld_data[115]" Out;
    "rld_data[116]" Out;
    "rld_data[117]" Out;
    "rld_data[118]" Out;
    "rld_data[119]" Out;
    "rld_data[120]" Out;
    "rld_data[121]" Out;
    "rld_data[122]" Out;
    "rld_data[123]" Out;
    "rld_data[124]" Out;
    "rld_data[125]" Out;
    "rld_data[126]" Out;
    "rld_data[127]" Out;
    "rld_data[128]" Out;
    "rld_data[129]" Out;
    "rld_data[130]" Out;
    "rld_data[131]" Out;
    "rld_data[132]" Out;
    "rld_data[133]" Out;
    "rld_data[134]" Out;
    "rld_data[135]" Out;
    "rld_data[136]" Out;
    "rld_data[137]" Out;
    "rld_data[138]" Out;
    "rld_data[139]" Out;
    "rld_data[140]" Out;
    "rld_data[141]" Out;
    "rld_data[142]" Out;
    "rld_data[143]" Out;
    "rld_data[144]" Out;
    "rld_data[145]" Out;
    "rld_data[146]" Out;
    "rld_data[147]" Out;
    "rld_data[148]" Out;
    "rld_data[149]" Out;
    "rld_data[150]" Out;
    "rld_data[151]" Out;
    "rld_data[152]" Out;
    "rld_data[153]" Out;
    "rld_data[154]" Out;
    "rld_data[155]" Out;
    "rld_data[156]" Out;
    "rld_data[157]" Out;
    "rld_data[158]" Out;
    "rld_data[159]" Out;
    "rld_data[160]" Out;
    "rld_data[161]" Out;
    "rld_data[162]" Out;
    "rld_data[163]" Out;
    "rld_data[164]" Out;
    "rld_data[165]" Out;
    "rld_data[166]" Out;
    "rld_data[167]" Out;
    "rld_data[168]" Out;
    "rld_data[169]" Out;
    "rld_data[170]" Out;
    "rld_data[171]" Out;
    "rld_data[172]" Out;
    "rld_data[173]" Out;
    "rld_data[174]" Out;
    "rld_data[175]" Out;
    "rld_data[176]" Out;
    "rld_data[177]" Out;
    "rld_data[178]" Out;
    "rld_data[179]" Out;
    "rld_data[180]" Out;
    "rld_data[181]" Out;
    "rld_data[182]" Out;
    "rld_data[183]" Out;
    "rld_data[184]" Out;
    "rld_data[185]" Out;
    "rld_data[186]" Out;
    "rld_data[187]" Out;
    "rld_data[188]" Out;
    "rld_data[189]" Out;
    "rld_data[190]" Out;
    "rld_data[191]" Out;
    "rld_data[192]" Out;
    "rld_data[193]" Out;
    "rld_data[194]" Out;
    "rld_data[195]" Out;
    "rld_data[196]" Out;
    "rld_data[197]" Out;
    "rld_data[198]" Out;
    "rld_data[199]" Out;
    "rld_data[200]" Out;
    "rld_data[201]" Out;
    "rld_data[202]" Out;
    "rld_data[203]" Out;
    "rld_data[204]" Out;
    "rld_data[205]" Out;
    "rld_data[206]" Out;
    "rld_data[207]" Out;
    "rld_data[208]" Out;
    "rld_data[209]" Out;
    "rld_data[210]" Out;
    "rld_data[211]" Out;
    "rld_data[212]" Out;
    "rld_data[213]" Out;
    "rld_data[214]" Out;
    "rld_data[215]" Out;
    "rld_data[216]" Out;
    "rld_data[217]" Out;
    "rld_data[218]" Out;
    "rld_data[219]" Out;
    "rld_data[220]" Out;
    "rld_data[221]" Out;
    "rld_data[222]" Out;
    "rld_data[223]" Out;
    "rld_data[224]" Out;
    "rld_data[225]" Out;
    "rld_data[226]" Out;
    "rld_data[227]" Out;
    "rld_data[228]" Out;
    "rld_data[229]" Out;
    "rld_data[230]" Out;
    "rld_data[231]" Out;
    "rld_data[232]" Out;
    "rld_data[233]" Out;
    "rld_data[234]" Out;
    "rld_data[235]" Out;
    "rld_data[236]" Out;
    "rld_data[237]" Out;
    "rld_data[238]" Out;
    "rld_data[239]" Out;
    "rld_data[240]" Out;
    "rld_data[241]" Out;
    "rld_data[242]" Out;
    "rld_data[243]" Out;
    "rld_data[244]" Out;
    "rld_data[245]" Out;
    "rld_data[246]" Out;
    "rld_data[247]" Out;
    "rld_data[248]" Out;
    "rld_data[249]" Out;
    "rld_data[250]" Out;
    "rld_data[251]" Out;
    "rld_data[252]" Out;
    "rld_data[253]" Out;
    "rld_data[254]" Out;
    "rld_data[255]" Out;
    "rld_line[0]" Out;
    "rld_line[1]" Out;
    "rld_line[2]" Out;
    "rld_line[3]" Out;
    "rld_line[4]" Out;
    "rld_line[5]" Out;
    "rld_line[6]" Out;
    "rld_line[7]" Out;
    "rld_poison[0]" Out;
    "rld_poison[1]" Out;
    "scan_in[0]" In;
    "scan_in[1]" In;
    "scan_in[2]" In;
    "scan_in[3]" In;
    "scan_in[4]" In;
    "scan_in[5]" In;
    "scan_in[6]" In;
    "scan_in[7]" In;
    "scan_in[8]" In;
    "scan_in[9]" In;
    "scan_in[10]" In;
    "scan_in[11]" In;
    "scan_in[12]" In;
    "scan_in[13]" In;
    "scan_in[14]" In;
    "scan_in[15]" In;
    "scan_out[0]" Out;
    "scan_out[1]" Out;
    "scan_out[2]" Out;
    "scan_out[3]" Out;
    "scan_out[4]" Out;
    "scan_out[5]" Out;
    "scan_out[6]" Out;
    "scan_out[7]" Out;
    "scan_out[8]" Out;
    "scan_out[9]" Out;
    "scan_out[10]" Out;
    "scan_out[11]" Out;
    "scan_out[12]" Out;
    "scan_out[13]" Out;
    "scan_out[14]" Out;
    "scan_out[15]" Out;
}

SignalGroups {
    "func_inputs" = '"apb_penable" + "apb_psel" + "apb_pwrite" + "cmp_valid" + "rld_ready" + "apb_paddr[0]"
        + "apb_paddr[1]" + "apb_paddr[2]" + "apb_paddr[3]" + "apb_paddr[4]" + "apb_paddr[5]" + "apb_paddr[6]"
        + "apb_paddr[7]" + "apb_paddr[8]" + "apb_paddr[9]" + "apb_paddr[10]" + "apb_paddr[11]" + "apb_pwdata[0]"
        + "apb_pwdata[1]" + "apb_pwdata[2]" + "apb_pwdata[3]" + "apb_pwdata[4]" + "apb_pwdata[5]" + "apb_pwdata[6]"
        + "apb_pwdata[7]" + "apb_pwdata[8]" + "apb_pwdata[9]" + "apb_pwdata[10]" + "apb_pwdata[11]" + "apb_pwdata[12]"
        + "apb_pwdata[13]" + "apb_pwdata[14]" + "apb_pwdata[15]" + "apb_pwdata[16]" + "apb_pwdata[17]" + "apb_pwdata[18]"
        + "apb_pwdata[19]" + "apb_pwdata[20]" + "apb_pwdata[21]" + "apb_pwdata[22]" + "apb_pwdata[23]" + "apb_pwdata[24]"
        + "apb_pwdata[25]" + "apb_pwdata[26]" + "apb_pwdata[27]" + "apb_pwdata[28]" + "apb_pwdata[29]" + "apb_pwdata[30]"
        + "apb_pwdata[31]" + "cmp_data[0]" + "cmp_data[1]" + "cmp_data[2]" + "cmp_data[3]" + "cmp_data[4]"
        + "cmp_data[5]" + "cmp_data[6]" + "cmp_data[7]" + "cmp_data[8]" + "cmp_data[9]" + "cmp_data[10]"
        + "cmp_data[11]" + "cmp_data[12]" + "cmp_data[13]" + "cmp_data[14]" + "cmp_data[15]" + "cmp_data[16]"
        + "cmp_data[17]" + "cmp_data[18]" + "cmp_data[19]" + "cmp_data[20]" + "cmp_data[21]" + "cmp_data[22]"
        + "cmp_data[23]" + "cmp_data[24]" + "cmp_data[25]" + "cmp_data[26]" + "cmp_data[27]" + "cmp_data[28]"
        + "cmp_data[29]" + "cmp_data[30]" + "cmp_data[31]" + "cmp_data[32]" + "cmp_data[33]" + "cmp_data[34]"
        + "cmp_data[35]" + "cmp_data[36]" + "cmp_data[37]" + "cmp_data[38]" + "cmp_data[39]" + "cmp_data[40]"
        + "cmp_data[41]" + "cmp_data[42]" + "cmp_data[43]" + "cmp_data[44]" + "cmp_data[45]" + "cmp_data[46]"
        + "cmp_data[47]" + "cmp_data[48]" + "cmp_data[49]" + "cmp_data[50]" + "cmp_data[51]" + "cmp_data[52]"
        + "cmp_data[53]" + "cmp_data[54]" + "cmp_data[55]" + "cmp_data[56]" + "cmp_data[57]" + "cmp_data[58]"
        + "cmp_data[59]" + "cmp_data[60]" + "cmp_data[61]" + "cmp_data[62]" + "cmp_data[63]" + "cmp_data[64]"
        + "cmp_data[65]" + "cmp_data[66]" + "cmp_data[67]" + "cmp_data[68]" + "cmp_data[69]" + "cmp_data[70]"
        + "cmp_data[71]" + "cmp_data[72]" + "cmp_data[73]" + "cmp_data[74]" + "cmp_data[75]" + "cmp_data[76]"
        + "cmp_data[77]" + "cmp_data[78]" + "cmp_data[79]" + "cmp_data[80]" + "cmp_data[81]" + "cmp_data[82]"
        + "cmp_data[83]" + "cmp_data[84]" + "cmp_data[85]" + "cmp_data[86]" + "cmp_data[87]" + "cmp_data[88]"
        + "cmp_data[89]" + "cmp_data[90]" + "cmp_data[91]" + "cmp_data[92]" + "cmp_data[93]" + "cmp_data[94]"
        + "cmp_data[95]" + "cmp_data[96]" + "cmp_data[97]" + "cmp_data[98]" + "cmp_data[99]" + "cmp_data[100]"
        + "cmp_data[101]" + "cmp_data[102]" + "cmp_data[103]" + "cmp_data[104]" + "cmp_data[105]" + "cmp_data[106]"
        + "cmp_data[107]" + "cmp_data[108]" + "cmp_data[109]" + "cmp_data[110]" + "cmp_data[111]" + "cmp_data[112]"
        + "cmp_data[113]" + "cmp_data[114]" + "cmp_data[115]" + "cmp_data[116]" + "cmp_data[117]" + "cmp_data[118]"
        + "cmp_data[119]" + "cmp_data[120]" + "cmp_data[121]" + "cmp_data[122]" + "cmp_data[123]" + "cmp_data[124]"
        + "cmp_data[125]" + "cmp_data[126]" + "cmp_data[127]" + "cmp_data[128]" + "cmp_data[129]" + "cmp_data[130]"
        + "cmp_data[131]" + "cmp_data[132]" + "cmp_data[133]" + "cmp_data[134]" + "cmp_data[135]" + "cmp_data[136]"
        + "cmp_data[137]" + "cmp_data[138]" + "cmp_data[139]" + "cmp_data[140]" + "cmp_data[141]" + "cmp_data[142]"
        + "cmp_data[143]" + "cmp_data[144]" + "cmp_data[145]" + "cmp_data[146]" + "cmp_data[147]" + "cmp_data[148]"
        + "cmp_data[149]" + "cmp_data[150]" + "cmp_data[151]" + "cmp_data[152]" + "cmp_data[153]" + "cmp_data[154]"
        + "cmp_data[155]" + "cmp_data[156]" + "cmp_data[157]" + "cmp_data[158]" + "cmp_data[159]" + "cmp_data[160]"
        + "cmp_data[161]" + "cmp_data[162]" + "cmp_data[163]" + "cmp_data[164]" + "cmp_data[165]" + "cmp_data[166]"
        + "cmp_data[167]" + "cmp_data[168]" + "cmp_data[169]" + "cmp_data[170]" + "cmp_data[171]" + "cmp_data[172]"
        + "cmp_data[173]" + "cmp_data[174]" + "cmp_data[175]" + "cmp_data[176]" + "cmp_data[177]" + "cmp_data[178]"
        + "cmp_data[179]" + "cmp_data[180]" + "cmp_data[181]" + "cmp_data[182]" + "cmp_data[183]" + "cmp_data[184]"
        + "cmp_data[185]" + "cmp_data[186]" + "cmp_data[187]" + "cmp_data[188]" + "cmp_data[189]" + "cmp_data[190]"
        + "cmp_data[191]" + "cmp_data[192]" + "cmp_data[193]" + "cmp_data[194]" + "cmp_data[195]" + "cmp_data[196]"
        + "cmp_data[197]" + "cmp_data[198]" + "cmp_data[199]" + "cmp_data[200]" + "cmp_data[201]" + "cmp_data[202]"
        + "cmp_data[203]" + "cmp_data[204]" + "cmp_data[205]" + "cmp_data[206]" + "cmp_data[207]" + "cmp_data[208]"
        + "cmp_data[209]" + "cmp_data[210]" + "cmp_data[211]" + "cmp_data[212]" + "cmp_data[213]" + "cmp_data[214]"
        + "cmp_data[215]" + "cmp_data[216]" + "cmp_data[217]" + "cmp_data[218]" + "cmp_data[219]" + "cmp_data[220]"
        + "cmp_data[221]" + "cmp_data[222]" + "cmp_data[223]" + "cmp_data[224]" + "cmp_data[225]" + "cmp_data[226]"
        + "cmp_data[227]" + "cmp_data[228]" + "cmp_data[229]" + "err_valid[0]" + "err_valid[1]"';
    "func_outputs" = '"apb_irq" + "apb_pready" + "apb_pslverr" + "cmp_credit" + "refetch_fail" + "refetch_thread"
        + "refetch_valid" + "rld_last" + "rld_valid" + "apb_prdata[0]" + "apb_prdata[1]" + "apb_prdata[2]"
        + "apb_prdata[3]" + "apb_prdata[4]" + "apb_prdata[5]" + "apb_prdata[6]" + "apb_prdata[7]" + "apb_prdata[8]"
        + "apb_prdata[9]" + "apb_prdata[10]" + "apb_prdata[11]" + "apb_prdata[12]" + "apb_prdata[13]" + "apb_prdata[14]"
        + "apb_prdata[15]" + "apb_prdata[16]" + "apb_prdata[17]" + "apb_prdata[18]" + "apb_prdata[19]" + "apb_prdata[20]"
        + "apb_prdata[21]" + "apb_prdata[22]" + "apb_prdata[23]" + "apb_prdata[24]" + "apb_prdata[25]" + "apb_prdata[26]"
        + "apb_prdata[27]" + "apb_prdata[28]" + "apb_prdata[29]" + "apb_prdata[30]" + "apb_prdata[31]" + "cmp_error[0]"
        + "cmp_error[1]" + "rld_data[0]" + "rld_data[1]" + "rld_data[2]" + "rld_data[3]" + "rld_data[4]"
        + "rld_data[5]" + "rld_data[6]" + "rld_data[7]" + "rld_data[8]" + "rld_data[9]" + "rld_data[10]"
        + "rld_data[11]" + "rld_data[12]" + "rld_data[13]" + "rld_data[14]" + "rld_data[15]" + "rld_data[16]"
        + "rld_data[17]" + "rld_data[18]" + "rld_data[19]" + "rld_data[20]" + "rld_data[21]" + "rld_data[22]"
        + "rld_data[23]" + "rld_data[24]" + "rld_data[25]" + "rld_data[26]" + "rld_data[27]" + "rld_data[28]"
        + "rld_data[29]" + "rld_data[30]" + "rld_data[31]" + "rld_data[32]" + "rld_data[33]" + "rld_data[34]"
        + "rld_data[35]" + "rld_data[36]" + "rld_data[37]" + "rld_data[38]" + "rld_data[39]" + "rld_data[40]"
        + "rld_data[41]" + "rld_data[42]" + "rld_data[43]" + "rld_data[44]" + "rld_data[45]" + "rld_data[46]"
        + "rld_data[47]" + "rld_data[48]" + "rld_data[49]" + "rld_data[50]" + "rld_data[51]" + "rld_data[52]"
        + "rld_data[53]" + "rld_data[54]" + "rld_data[55]" + "rld_data[56]" + "rld_data[57]" + "rld_data[58]"
        + "rld_data[59]" + "rld_data[60]" + "rld_data[61]" + "rld_data[62]" + "rld_data[63]" + "rld_data[64]"
        + "rld_data[65]" + "rld_data[66]" + "rld_data[67]" + "rld_data[68]" + "rld_data[69]" + "rld_data[70]"
        + "rld_data[71]" + "rld_data[72]" + "rld_data[73]" + "rld_data[74]" + "rld_data[75]" + "rld_data[76]"
        + "rld_data[77]" + "rld_data[78]" + "rld_data[79]" + "rld_data[80]" + "rld_data[81]" + "rld_data[82]"
        + "rld_data[83]" + "rld_data[84]" + "rld_data[85]" + "rld_data[86]" + "rld_data[87]" + "rld_data[88]"
        + "rld_data[89]" + "rld_data[90]" + "rld_data[91]" + "rld_data[92]" + "rld_data[93]" + "rld_data[94]"
        + "rld_data[95]" + "rld_data[96]" + "rld_data[97]" + "rld_data[98]" + "rld_data[99]" + "rld_data[100]"
        + "rld_data[101]" + "rld_data[102]" + "rld_data[103]" + "rld_data[104]" + "rld_data[105]" + "rld_data[106]"
        + "rld_data[107]" + "rld_data[108]" + "rld_data[109]" + "rld_data[110]" + "rld_data[111]" + "rld_data[112]"
        + "rld_data[113]" + "rld_data[114]" + "rld_data[115]" + "rld_data[116]" + "rld_data[117]" + "rld_data[118]"
        + "rld_data[119]" + "rld_data[120]" + "rld_data[121]" + "rld_data[122]" + "rld_data[123]" + "rld_data[124]"
        + "rld_data[125]" + "rld_data[126]" + "rld_data[127]" + "rld_data[128]" + "rld_data[129]" + "rld_data[130]"
        + "rld_data[131]" + "rld_data[132]" + "rld_data[133]" + "rld_data[134]" + "rld_data[135]" + "rld_data[136]"
        + "rld_data[137]" + "rld_data[138]" + "rld_data[139]" + "rld_data[140]" + "rld_data[141]" + "rld_data[142]"
        + "rld_data[143]" + "rld_data[144]" + "rld_data[145]" + "rld_data[146]" + "rld_data[147]" + "rld_data[148]"
        + "rld_data[149]" + "rld_data[150]" + "rld_data[151]" + "rld_data[152]" + "rld_data[153]" + "rld_data[154]"
        + "rld_data[155]" + "rld_data[156]" + "rld_data[157]" + "rld_data[158]" + "rld_data[159]" + "rld_data[160]"
        + "rld_data[161]" + "rld_data[162]" + "rld_data[163]" + "rld_data[164]" + "rld_data[165]" + "rld_data[166]"
        + "rld_data[167]" + "rld_data[168]" + "rld_data[169]" + "rld_data[170]" + "rld_data[171]" + "rld_data[172]"
        + "rld_data[173]" + "rld_data[174]" + "rld_data[175]" + "rld_data[176]" + "rld_data[177]" + "rld_data[178]"
        + "rld_data[179]" + "rld_data[180]" + "rld_data[181]" + "rld_data[182]" + "rld_data[183]" + "rld_data[184]"
        + "rld_data[185]" + "rld_data[186]" + "rld_data[187]" + "rld_data[188]" + "rld_data[189]" + "rld_data[190]"
        + "rld_data[191]" + "rld_data[192]" + "rld_data[193]" + "rld_data[194]" + "rld_data[195]" + "rld_data[196]"
        + "rld_data[197]" + "rld_data[198]" + "rld_data[199]" + "rld_data[200]" + "rld_data[201]" + "rld_data[202]"
        + "rld_data[203]" + "rld_data[204]" + "rld_data[205]" + "rld_data[206]" + "rld_data[207]" + "rld_data[208]"
        + "rld_data[209]" + "rld_data[210]" + "rld_data[211]" + "rld_data[212]" + "rld_data[213]" + "rld_data[214]"
        + "rld_data[215]" + "rld_data[216]" + "rld_data[217]" + "rld_data[218]" + "rld_data[219]" + "rld_data[220]"
        + "rld_data[221]" + "rld_data[222]" + "rld_data[223]" + "rld_data[224]" + "rld_data[225]" + "rld_data[226]"
        + "rld_data[227]" + "rld_data[228]" + "rld_data[229]" + "rld_data[230]" + "rld_data[231]" + "rld_data[232]"
        + "rld_data[233]" + "rld_data[234]" + "rld_data[235]" + "rld_data[236]" + "rld_data[237]" + "rld_data[238]"
        + "rld_data[239]" + "rld_data[240]" + "rld_data[241]" + "rld_data[242]" + "rld_data[243]" + "rld_data[244]"
        + "rld_data[245]" + "rld_data[246]" + "rld_data[247]" + "rld_data[248]" + "rld_data[249]" + "rld_data[250]"
        + "rld_data[251]" + "rld_data[252]" + "rld_data[253]" + "rld_data[254]" + "rld_data[255]" + "rld_line[0]"
        + "rld_line[1]" + "rld_line[2]" + "rld_line[3]" + "rld_line[4]" + "rld_line[5]" + "rld_line[6]"
        + "rld_line[7]" + "rld_poison[0]" + "rld_poison[1]"';
    "scan_inputs" = '"scan_in[0]" + "scan_in[1]" + "scan_in[2]" + "scan_in[3]" + "scan_in[4]" + "scan_in[5]"
        + "scan_in[6]" + "scan_in[7]" + "scan_in[8]" + "scan_in[9]" + "scan_in[10]" + "scan_in[11]"
        + "scan_in[12]" + "scan_in[13]" + "scan_in[14]" + "scan_in[15]"';
    "scan_outputs" = '"scan_out[0]" + "scan_out[1]" + "scan_out[2]" + "scan_out[3]" + "scan_out[4]" + "scan_out[5]"
        + "scan_out[6]" + "scan_out[7]" + "scan_out[8]" + "scan_out[9]" + "scan_out[10]" + "scan_out[11]"
        + "scan_out[12]" + "scan_out[13]" + "scan_out[14]" + "scan_out[15]"';
    "data_inputs" = '"func_inputs" + "presetn" + "rst_n" + "scan_en" + "tap_tdi" + "tap_tms"
        + "tap_trst_n" + "test_mode" + "scan_inputs"';
    "all_inputs" = '"data_inputs" + "clk" + "pclk" + "tck"';
    "all_outputs" = '"func_outputs" + "tap_tdo" + "scan_outputs"';
}

ScanStructures {
    ScanChain "chain0" {
        ScanLength 635;
        ScanIn "scan_in[0]";
        ScanOut "scan_out[0]";
        ScanInversion 1;
        ScanMasterClock "tck";
    }
    ScanChain "chain1" {
        ScanLength 634;
        ScanIn "scan_in[1]";
        ScanOut "scan_out[1]";
        ScanInversion 0;
        ScanMasterClock "tck";
    }
    ScanChain "chain2" {
        ScanLength 634;
        ScanIn "scan_in[2]";
        ScanOut "scan_out[2]";
        ScanInversion 0;
        ScanMasterClock "tck";
    }
    ScanChain "chain3" {
        ScanLength 634;
        ScanIn "scan_in[3]";
        ScanOut "scan_out[3]";
        ScanInversion 0;
        ScanMasterClock "tck";
    }
    ScanChain "chain4" {
        ScanLength 634;
        ScanIn "scan_in[4]";
        ScanOut "scan_out[4]";
        ScanInversion 0;
        ScanMasterClock "tck";
    }
    ScanChain "chain5" {
        ScanLength 634;
        ScanIn "scan_in[5]";
        ScanOut "scan_out[5]";
        ScanInversion 0;
        ScanMasterClock "tck";
    }
    ScanChain "chain6" {
        ScanLength 634;
        ScanIn "scan_in[6]";
        ScanOut "scan_out[6]";
        ScanInversion 0;
        ScanMasterClock "tck";
    }
    ScanChain "chain7" {
        ScanLength 634;
        ScanIn "scan_in[7]";
        ScanOut "scan_out[7]";
        ScanInversion 0;
        ScanMasterClock "tck";
    }
    ScanChain "chain8" {
        ScanLength 634;
        ScanIn "scan_in[8]";
        ScanOut "scan_out[8]";
        ScanInversion 0;
        ScanMasterClock "tck";
    }
    ScanChain "chain9" {
        ScanLength 634;
        ScanIn "scan_in[9]";
        ScanOut "scan_out[9]";
        ScanInversion 0;
        ScanMasterClock "tck";
    }
    ScanChain "chain10" {
        ScanLength 634;
        ScanIn "scan_in[10]";
        ScanOut "scan_out[10]";
        ScanInversion 0;
        ScanMasterClock "tck";
    }
    ScanChain "chain11" {
        ScanLength 634;
        ScanIn "scan_in[11]";
        ScanOut "scan_out[11]";
        ScanInversion 0;
        ScanMasterClock "tck";
    }
    ScanChain "chain12" {
        ScanLength 634;
        ScanIn "scan_in[12]";
        ScanOut "scan_out[12]";
        ScanInversion 0;
        ScanMasterClock "tck";
    }
    ScanChain "chain13" {
        ScanLength 634;
        ScanIn "scan_in[13]";
        ScanOut "scan_out[13]";
        ScanInversion 0;
        ScanMasterClock "tck";
    }
    ScanChain "chain14" {
        ScanLength 634;
        ScanIn "scan_in[14]";
        ScanOut "scan_out[14]";
        ScanInversion 0;
        ScanMasterClock "tck";
    }
    ScanChain "chain15" {
        ScanLength 634;
        ScanIn "scan_in[15]";
        ScanOut "scan_out[15]";
        ScanInversion 0;
        ScanMasterClock "tck";
    }
}

Timing {
    WaveformTable "shift_timing" {
        Period '20ns';
        Waveforms {
            "data_inputs" { 01 { '0ns' D/U; } }
            "all_outputs" { LHX { '8ns' L/H/X; } }
            "tck"  { 0 { '0ns' D; } P { '0ns' D; '14ns' U; } }
            "pclk" { 0 { '0ns' D; } }
            "clk"  { 0 { '0ns' D; } P { '0ns' D; '250ps' U; '838ps' D; '1426ps' U; '2015ps' D; '2603ps' U; '3191ps' D; '3779ps' U; '4368ps' D; '4956ps' U; '5544ps' D; '6132ps' U; '6721ps' D; '7309ps' U; '7897ps' D; '8485ps' U; '9074ps' D; '9662ps' U; '10250ps' D; '10838ps' U; '11426ps' D; '12015ps' U; '12603ps' D; '13191ps' U; '13779ps' D; '14368ps' U; '14956ps' D; '15544ps' U; '16132ps' D; '16721ps' U; '17309ps' D; '17897ps' U; '18485ps' D; '19074ps' U; '19662ps' D; } }
        }
    }
    WaveformTable "capture_timing" {
        Period '20ns';
        Waveforms {
            "data_inputs" { 01 { '0ns' D/U; } }
            "all_outputs" { LHX { '18ns' L/H/X; } }
            "tck"  { 0 { '0ns' D; } P { '0ns' D; '14ns' U; } }
            "pclk" { 0 { '0ns' D; } }
            "clk"  { 0 { '0ns' D; } P { '0ns' D; '250ps' U; '838ps' D; '1426ps' U; '2015ps' D; '2603ps' U; '3191ps' D; '3779ps' U; '4368ps' D; '4956ps' U; '5544ps' D; '6132ps' U; '6721ps' D; '7309ps' U; '7897ps' D; '8485ps' U; '9074ps' D; '9662ps' U; '10250ps' D; '10838ps' U; '11426ps' D; '12015ps' U; '12603ps' D; '13191ps' U; '13779ps' D; '14368ps' U; '14956ps' D; '15544ps' U; '16132ps' D; '16721ps' U; '17309ps' D; '17897ps' U; '18485ps' D; '19074ps' U; '19662ps' D; } }
        }
    }
}

PatternBurst "scan_burst" {
    PatList { "chain_test"; }
}

PatternExec {
    PatternBurst "scan_burst";
}

Procedures {
    "load_unload" {
        W "shift_timing";
        Ann {* shift mode: test_mode 1 and scan_en 1 put the core and APB flops on tck *}
        Ann {* scan_en rises a whole period before the first tck rise, with tck low *}
        V { "test_mode" = 1; "scan_en" = 0; "tck" = 0; "tap_trst_n" = 1; "tap_tms" = 0; "tap_tdi" = 0;
            "all_outputs" = \r326 X; }
        Shift {
            V { "scan_inputs" = \r16 #; "scan_outputs" = \r16 #; "tck" = P; }
        }
    }
    "capture" {
        W "capture_timing";
        Ann {* launch on capture: with SCAN_CTRL[0] clear, as loaded by test_setup, the pulse *}
        Ann {* controller gives the core two clk pulses 4 to 8 clk cycles after scan_en falls *}
        Ann {* tck stays low a whole period before and after each scan_en edge; APB flops hold *}
        V { "test_mode" = 1; "scan_en" = 1; "tck" = 0; "all_outputs" = \r326 X; }
        V { "scan_en" = 0; "func_inputs" = \r281 #; }
        V { }
        V { "func_outputs" = \r309 #; }
        V { "all_outputs" = \r326 X; }
    }
}

MacroDefs {
    "test_setup" {
        W "shift_timing";
        Ann {* resets: core, APB and TAP held low in function mode, the pulse controller cleared *}
        V { "test_mode" = 0; "scan_en" = 0; "rst_n" = 0; "presetn" = 0; "tap_trst_n" = 0;
            "tap_tms" = 1; "tap_tdi" = 0; "tck" = 0; "pclk" = 0; "clk" = P;
            "func_inputs" = \r281 0; "scan_inputs" = \r16 0;
            "all_outputs" = \r326 X; }
        V { }
        Ann {* test mode entered with scan_en high and pclk and tck low *}
        V { "scan_en" = 1; }
        V { "test_mode" = 1; }
        V { "rst_n" = 1; "presetn" = 1; "tap_trst_n" = 1; }
        Ann {* TAP: Test-Logic-Reset to Run-Test/Idle, then IR = SCAN_CTRL (0100) *}
        V { "tap_tms" = 0; "tap_tdi" = 0; "tap_tdo" = X; "tck" = P; }
        V { "tap_tms" = 1; "tap_tdi" = 0; "tap_tdo" = X; "tck" = P; }
        V { "tap_tms" = 1; "tap_tdi" = 0; "tap_tdo" = X; "tck" = P; }
        V { "tap_tms" = 0; "tap_tdi" = 0; "tap_tdo" = X; "tck" = P; }
        V { "tap_tms" = 0; "tap_tdi" = 0; "tap_tdo" = X; "tck" = P; }
        Ann {* Shift-IR, code LSB first; TDO returns the captured 0001 *}
        V { "tap_tms" = 0; "tap_tdi" = 0; "tap_tdo" = H; "tck" = P; }
        V { "tap_tms" = 0; "tap_tdi" = 0; "tap_tdo" = L; "tck" = P; }
        V { "tap_tms" = 0; "tap_tdi" = 1; "tap_tdo" = L; "tck" = P; }
        V { "tap_tms" = 1; "tap_tdi" = 0; "tap_tdo" = L; "tck" = P; }
        V { "tap_tms" = 1; "tap_tdi" = 0; "tap_tdo" = X; "tck" = P; }
        V { "tap_tms" = 0; "tap_tdi" = 0; "tap_tdo" = X; "tck" = P; }
        Ann {* SCAN_CTRL = 000: bit 0 clear for two capture pulses; TDO returns bit 0 clear *}
        V { "tap_tms" = 1; "tap_tdi" = 0; "tap_tdo" = X; "tck" = P; }
        V { "tap_tms" = 0; "tap_tdi" = 0; "tap_tdo" = X; "tck" = P; }
        V { "tap_tms" = 0; "tap_tdi" = 0; "tap_tdo" = X; "tck" = P; }
        V { "tap_tms" = 0; "tap_tdi" = 0; "tap_tdo" = L; "tck" = P; }
        V { "tap_tms" = 0; "tap_tdi" = 0; "tap_tdo" = X; "tck" = P; }
        V { "tap_tms" = 1; "tap_tdi" = 0; "tap_tdo" = X; "tck" = P; }
        V { "tap_tms" = 1; "tap_tdi" = 0; "tap_tdo" = X; "tck" = P; }
        V { "tap_tms" = 0; "tap_tdi" = 0; "tap_tdo" = X; "tck" = P; }
        Ann {* TAP rests in Run-Test/Idle with tap_tms low for the whole session *}
        V { "tap_tdo" = X; "tck" = 0; }
    }
    "pulse_count" {
        W "shift_timing";
        Ann {* read in capture mode, scan_en low, because shift clears the count *}
        Ann {* SCAN_CTRL DR: bit 0 written back clear, bits 2:1 the pulses of the last capture *}
        V { "scan_en" = 0; "tck" = 0; }
        V { "tap_tms" = 1; "tap_tdi" = 0; "tap_tdo" = X; "tck" = P; }
        V { "tap_tms" = 0; "tap_tdi" = 0; "tap_tdo" = X; "tck" = P; }
        V { "tap_tms" = 0; "tap_tdi" = 0; "tap_tdo" = X; "tck" = P; }
        V { "tap_tms" = 0; "tap_tdi" = 0; "tap_tdo" = L; "tck" = P; }
        V { "tap_tms" = 0; "tap_tdi" = 0; "tap_tdo" = L; "tck" = P; }
        V { "tap_tms" = 1; "tap_tdi" = 0; "tap_tdo" = H; "tck" = P; }
        V { "tap_tms" = 1; "tap_tdi" = 0; "tap_tdo" = X; "tck" = P; }
        V { "tap_tms" = 0; "tap_tdi" = 0; "tap_tdo" = X; "tck" = P; }
        V { "tap_tdo" = X; "tck" = 0; }
    }
}

Pattern "chain_test" {
    W "shift_timing";
    C { "data_inputs" = \r304 0; "clk" = P; "pclk" = 0; "tck" = 0;
        "all_outputs" = \r326 X; }
    Macro "test_setup";
    Ann {* load 1: 0011 repeated *}
    Call "load_unload" {
        "scan_out[0]" = \r635 X;
        "scan_in[0]" = \r158 0011 001;
        "scan_out[1]" = \r635 X;
        "scan_in[1]" = 0 \r158 0011 00;
        "scan_out[2]" = \r635 X;
        "scan_in[2]" = 0 \r158 0011 00;
        "scan_out[3]" = \r635 X;
        "scan_in[3]" = 0 \r158 0011 00;
        "scan_out[4]" = \r635 X;
        "scan_in[4]" = 0 \r158 0011 00;
        "scan_out[5]" = \r635 X;
        "scan_in[5]" = 0 \r158 0011 00;
        "scan_out[6]" = \r635 X;
        "scan_in[6]" = 0 \r158 0011 00;
        "scan_out[7]" = \r635 X;
        "scan_in[7]" = 0 \r158 0011 00;
        "scan_out[8]" = \r635 X;
        "scan_in[8]" = 0 \r158 0011 00;
        "scan_out[9]" = \r635 X;
        "scan_in[9]" = 0 \r158 0011 00;
        "scan_out[10]" = \r635 X;
        "scan_in[10]" = 0 \r158 0011 00;
        "scan_out[11]" = \r635 X;
        "scan_in[11]" = 0 \r158 0011 00;
        "scan_out[12]" = \r635 X;
        "scan_in[12]" = 0 \r158 0011 00;
        "scan_out[13]" = \r635 X;
        "scan_in[13]" = 0 \r158 0011 00;
        "scan_out[14]" = \r635 X;
        "scan_in[14]" = 0 \r158 0011 00;
        "scan_out[15]" = \r635 X;
        "scan_in[15]" = 0 \r158 0011 00;
    }
    Ann {* load 2: alternating with one phase break *}
    Call "load_unload" {
        "scan_out[0]" = \r158 HHLL HHL;
        "scan_in[0]" = \r50 01 0 \r267 01;
        "scan_out[1]" = \r158 LLHH LLX;
        "scan_in[1]" = 0 \r69 01 \r248 10;
        "scan_out[2]" = \r158 LLHH LLX;
        "scan_in[2]" = 0 \r87 01 0 \r229 01 0;
        "scan_out[3]" = \r158 LLHH LLX;
        "scan_in[3]" = 0 \r106 01 \r211 10;
        "scan_out[4]" = \r158 LLHH LLX;
        "scan_in[4]" = 0 \r124 01 0 \r192 01 0;
        "scan_out[5]" = \r158 LLHH LLX;
        "scan_in[5]" = 0 \r143 01 \r174 10;
        "scan_out[6]" = \r158 LLHH LLX;
        "scan_in[6]" = 0 \r161 01 0 \r155 01 0;
        "scan_out[7]" = \r158 LLHH LLX;
        "scan_in[7]" = 0 \r180 01 \r137 10;
        "scan_out[8]" = \r158 LLHH LLX;
        "scan_in[8]" = 0 \r198 01 0 \r118 01 0;
        "scan_out[9]" = \r158 LLHH LLX;
        "scan_in[9]" = 0 \r217 01 \r100 10;
        "scan_out[10]" = \r158 LLHH LLX;
        "scan_in[10]" = 0 \r235 01 0 \r81 01 0;
        "scan_out[11]" = \r158 LLHH LLX;
        "scan_in[11]" = 0 \r254 01 \r63 10;
        "scan_out[12]" = \r158 LLHH LLX;
        "scan_in[12]" = 0 \r272 01 0 \r44 01 0;
        "scan_out[13]" = \r158 LLHH LLX;
        "scan_in[13]" = 0 \r291 01 \r26 10;
        "scan_out[14]" = \r158 LLHH LLX;
        "scan_in[14]" = 0 \r309 01 0 \r7 01 0;
        "scan_out[15]" = \r158 LLHH LLX;
        "scan_in[15]" = 0 \r11 01 \r306 10;
    }
    Ann {* load 3: zeros *}
    Call "load_unload" {
        "scan_out[0]" = \r50 HL H \r267 HL;
        "scan_in[0]" = \r635 0;
        "scan_out[1]" = \r69 LH \r248 HL X;
        "scan_in[1]" = \r635 0;
        "scan_out[2]" = \r87 LH L \r229 LH LX;
        "scan_in[2]" = \r635 0;
        "scan_out[3]" = \r106 LH \r211 HL X;
        "scan_in[3]" = \r635 0;
        "scan_out[4]" = \r124 LH L \r192 LH LX;
        "scan_in[4]" = \r635 0;
        "scan_out[5]" = \r143 LH \r174 HL X;
        "scan_in[5]" = \r635 0;
        "scan_out[6]" = \r161 LH L \r155 LH LX;
        "scan_in[6]" = \r635 0;
        "scan_out[7]" = \r180 LH \r137 HL X;
        "scan_in[7]" = \r635 0;
        "scan_out[8]" = \r198 LH L \r118 LH LX;
        "scan_in[8]" = \r635 0;
        "scan_out[9]" = \r217 LH \r100 HL X;
        "scan_in[9]" = \r635 0;
        "scan_out[10]" = \r235 LH L \r81 LH LX;
        "scan_in[10]" = \r635 0;
        "scan_out[11]" = \r254 LH \r63 HL X;
        "scan_in[11]" = \r635 0;
        "scan_out[12]" = \r272 LH L \r44 LH LX;
        "scan_in[12]" = \r635 0;
        "scan_out[13]" = \r291 LH \r26 HL X;
        "scan_in[13]" = \r635 0;
        "scan_out[14]" = \r309 LH L \r7 LH LX;
        "scan_in[14]" = \r635 0;
        "scan_out[15]" = \r11 LH \r306 HL X;
        "scan_in[15]" = \r635 0;
    }
    Ann {* one launch-on-capture cycle, then its pulse count read over the TAP *}
    Call "capture" { "func_inputs" = \r281 0; "func_outputs" = \r309 X; }
    Macro "pulse_count";
}
