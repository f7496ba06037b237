# vsd functional mode, scan inputs into the register port, read by sign-off after vsd_func.sdc

# The register-port flops head chain 0, so scan_in reaches cfg_clk flops. The crossing bound of
# vsd_func.sdc would count the core clock's input delay there, which starts at the registers'
# mean arrival (535 ps in r16) and so leaves less than nothing of the 909 ps. In this mode
# scan_en is held at 0 and the chains carry no data, so these paths keep only the capturing
# clock's period as their bound. The shift mode times them at 100 MHz.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks cfg_clk]
