s/^\(ss_100C_1v60 func clk (12.500000 ns): insertion \)\([0-9.]*\)/\13.999/
s/^FAIL [0-9]* trunk nets have segments/FAIL 9999 trunk nets have segments/
s/^\(tt_025C_1v80 func clk: clock pin slew at most \)[0-9.]*/\10.999/
s/^FAIL [0-9]* of \([0-9]*\) trunk nets run/FAIL 9999 of \1 trunk nets run/
s/^\(trunk: [0-9]* segments off met3 and met4 over [0-9.]* um, [0-9.]* um in all, longest \)[0-9.]*/\199.9/
s/^FAIL [0-9]* shapes of other nets lie within/FAIL 99999 shapes of other nets lie within/
