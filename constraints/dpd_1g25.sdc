# speed grade dpd_1g25, axi_clk still derived 2:1
set grade_clk_period 800
source constraints/dpd_func.sdc
