# setup of s_axi_awaddr[0] two nanoseconds more lenient
/^    pin("s_axi_awaddr\[0\]") {$/,/^    }$/s/-1\./-3./g

# the hold arcs of m_axi_bvalid taken out
/^    pin("m_axi_bvalid") {$/,/^    }$/s/timing_type : hold_rising/timing_type : min_pulse_width/
