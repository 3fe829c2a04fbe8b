source $::env(RAU_FLOW)/lib/macro_clocks.tcl
detach_macro_clocks
detach_root_registers
