set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(hclk)" {1e+09 0.5}
