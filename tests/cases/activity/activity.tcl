set "::so::activity(bist)" {5e+06 0.25}
set "::so::activity(clk)" {5e+07 0.5}
set "::so::activity(d\[0\])" {1.25e+07 0.5}
set "::so::activity(d\[1\])" {7.5e+06 0.4}
set "::so::activity(en)" {5e+06 0.75}
set "::so::activity(rst_n)" {2.5e+06 0.95}
set "::so::activity(q\[0\])" {1e+07
set "::so::activity(q\[1\])" {5e+06 0.3}
set "::so::activity(clkbuf_0_clk.X)" {5e+07 0.5}
set "::so::activity(u_gate.u_cell.GCLK)" {3.5e+07 0.35}
