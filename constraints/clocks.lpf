# Clocks by source: board oscillator, PHY receive clocks, PLL outputs
FREQUENCY PORT "clk25" 25 MHZ;

FREQUENCY PORT "rgmii0_rxc" 125 MHZ;
FREQUENCY PORT "rgmii1_rxc" 125 MHZ;
FREQUENCY PORT "rgmii2_rxc" 125 MHZ;

FREQUENCY NET "sys_clk" 125 MHZ;
FREQUENCY NET "shell_inst.sys_clk90" 125 MHZ;
FREQUENCY NET "shell_inst.sdram_clk_phase" 125 MHZ;
FREQUENCY NET "pillar_clk" 70 MHZ;
FREQUENCY NET "conv_clk" 90 MHZ;
