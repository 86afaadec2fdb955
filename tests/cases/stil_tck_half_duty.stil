STIL 1.0;

// ==============================================================
// stil_tck_half_duty.stil  tck described high for half its period
// ==============================================================
// expect FAIL tck_rise
// Both tables rise tck at 10 ns, high for half the period, where the
// SDCs' tck rises at 14 ns. The signals are cut to those the tables name.

Signals {
    "clk" In;
    "pclk" In;
    "tck" In;
    "scan_en" In;
    "scan_out[0]" Out;
}

SignalGroups {
    "data_inputs" = '"scan_en"';
    "all_outputs" = '"scan_out[0]"';
}

Timing {
    WaveformTable "shift_timing" {
        Period '20ns';
        Waveforms {
            "data_inputs" { 01 { '0ns' D/U; } }
            "all_outputs" { LHX { '8ns' L/H/X; } }
            "tck"  { 0 { '0ns' D; } P { '0ns' D; '10ns' U; } }
            "pclk" { 0 { '0ns' D; } }
            "clk"  { 0 { '0ns' D; } P { '0ns' D; '250ps' U; '838ps' D; '1426ps' U; '2015ps' D; '2603ps' U; '3191ps' D; '3779ps' U; '4368ps' D; '4956ps' U; '5544ps' D; '6132ps' U; '6721ps' D; '7309ps' U; '7897ps' D; '8485ps' U; '9074ps' D; '9662ps' U; '10250ps' D; '10838ps' U; '11426ps' D; '12015ps' U; '12603ps' D; '13191ps' U; '13779ps' D; '14368ps' U; '14956ps' D; '15544ps' U; '16132ps' D; '16721ps' U; '17309ps' D; '17897ps' U; '18485ps' D; '19074ps' U; '19662ps' D; } }
        }
    }
    WaveformTable "capture_timing" {
        Period '20ns';
        Waveforms {
            "data_inputs" { 01 { '0ns' D/U; } }
            "all_outputs" { LHX { '18ns' L/H/X; } }
            "tck"  { 0 { '0ns' D; } P { '0ns' D; '10ns' U; } }
            "pclk" { 0 { '0ns' D; } }
            "clk"  { 0 { '0ns' D; } P { '0ns' D; '250ps' U; '838ps' D; '1426ps' U; '2015ps' D; '2603ps' U; '3191ps' D; '3779ps' U; '4368ps' D; '4956ps' U; '5544ps' D; '6132ps' U; '6721ps' D; '7309ps' U; '7897ps' D; '8485ps' U; '9074ps' D; '9662ps' U; '10250ps' D; '10838ps' U; '11426ps' D; '12015ps' U; '12603ps' D; '13191ps' U; '13779ps' D; '14368ps' U; '14956ps' D; '15544ps' U; '16132ps' D; '16721ps' U; '17309ps' D; '17897ps' U; '18485ps' D; '19074ps' U; '19662ps' D; } }
        }
    }
}
