set "::so::activity(clk)" {2e+08 0.5}
set "::so::activity(hclk)" {1e+08 0.5}
set "::so::activity(u_ram.csb0)" {4e+07 0.75}
set "::so::activity(u_ram.csb1)" {0 1}
set "::so::activity(r_bus.Q)" {1e+07 0.9}
