s/^\(ss_100C_1v60 func clk (12.500000 ns): insertion \)\([0-9.]*\)/\13.999/
s/^FAIL [0-9]* trunk nets have segments/FAIL 9999 trunk nets have segments/
