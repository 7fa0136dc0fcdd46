# Design revision 1 on the routed base layout, with one moved pin
#
# Names are those of the base layout's final netlist. The base layers clear
# the AWREADY and ARREADY flops with ready_reset_n, the NOR at
# u_clock_reset/_24_ of ~core_reset_n (a buffered copy, net7594) and
# ~axil_reset_n (u_clock_reset/_01_). With both inputs on ~axil_reset_n it
# is axil_reset_n, as rtl/mps_axil.sv has it.

# spare cell and the function it takes
set spare_use {}

# spare input, net
set joins {}

# spare output, new net
set drives {}

# Existing pins moved to another net: cell, pin, net now, new net
set moves {
  {u_clock_reset/_24_ A u_clock_reset/net7594 u_clock_reset/_01_}
}
