LOCATE COMP "clk" SITE "C2";
LOCATE COMP "d" SITE "H2";
LOCATE COMP "q" SITE "H1";
FREQUENCY PORT "clk" 100 MHZ;
FREQUENCY NET "divided" 50 MHZ;
