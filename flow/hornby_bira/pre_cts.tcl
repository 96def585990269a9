# Before the clock tree: estimate clock wires on M5, where the tree is
# routed, and take the image SRAM and the partition off the clock net. The
# tree builder would delay the top's registers by the partition's longest
# insertion delay, which is 270 ps more than its shortest.

source $::env(PROJECT_ROOT)/flow/scripts/cts_hooks.tcl
set_wire_rc -clock -layer M5
cts_detach_macro_clocks clk {fakeram_*}
cts_detach_macro_clocks clk {bira_ra} cts_partition
