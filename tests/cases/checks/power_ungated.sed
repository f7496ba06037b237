# Bad input for power_ratio.sh: every clock gate held open, on a netlist written from the database.
# The registers then lose their enables, so the traffic runs fail and no figure may be given.
s/\.ENA([^)]*)/.ENA(1'b1)/
