# fails: gate u_axil_regs.u_clock_gate
# the register file's clock gate leaves the reset out of its enable, so no edge clears the register file at power-on
edit_source rtl/mtb_axil_regs.sv { \| reset;} ";"
