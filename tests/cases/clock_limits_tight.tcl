# clock figures held to limits that no built tree meets
set limit(insertion,clk_core) 50
set limit(insertion,clk_div2) 50
set limit(insertion,clk_div4) 50
set limit(skew) 5
set limit(window) 5
