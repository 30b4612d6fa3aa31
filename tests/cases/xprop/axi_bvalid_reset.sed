# Bad input for the four-state reset check: the AXI reset no longer clears s_axi_bvalid.
# Applied to a copy of the AXI port's RTL at run time.
/^      s_axi_bvalid <= 1'b0;$/d
