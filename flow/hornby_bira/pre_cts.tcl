# Before the clock tree: estimate clock wires on M5, where the tree is
# routed, and take the image SRAM off the clock net. The partition stays on
# it, so that the tree builder allows for its insertion delay.

source $::env(PROJECT_ROOT)/flow/scripts/cts_hooks.tcl
set_wire_rc -clock -layer M5
cts_detach_macro_clocks clk {fakeram_*}
