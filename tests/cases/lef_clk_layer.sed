# The clk pin moved from met2 to met3: the abstract comparison must find it
/^  PIN clk$/,/^  END clk$/ s/^      LAYER met2 ;/      LAYER met3 ;/
