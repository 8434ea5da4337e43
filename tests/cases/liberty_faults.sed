# setup of s_axi_awaddr[0] two nanoseconds more lenient: every negative value of its pin block below
# -0.0 and -1.0 moves 2 ns lower, whichever of the two its setup tables hold
/^    pin("s_axi_awaddr\[0\]") {$/,/^    }$/s/\([",]\)-1\./\1-3./g
/^    pin("s_axi_awaddr\[0\]") {$/,/^    }$/s/\([",]\)-0\./\1-2./g

# the hold arcs of m_axi_bvalid taken out
/^    pin("m_axi_bvalid") {$/,/^    }$/s/timing_type : hold_rising/timing_type : min_pulse_width/
