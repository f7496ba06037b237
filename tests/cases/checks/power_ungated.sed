# Bad input for power_ratio.sh: every clock gate held open, on a netlist written from the database
s/\.ENA([^)]*)/.ENA(1'b1)/
